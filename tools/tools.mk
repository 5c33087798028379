# ============================================================================
# tools.mk  tool commands and their own recipes
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH        := gatesyn
PNR          := laypnr
PNR_EXE      := /usr/local/bin/laypnr
EQUIV        := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
PNR_RUN      := $(PNR) -exit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,top,sources,constraints,parameters,black boxes,folder)
define synthesize
	@mkdir -p $(6)
	@echo "synthesis of $(1) $(4) in $(6)"
	@SYNTH_TOP='$(1)' \
	SYNTH_SOURCES='$(2)' \
	SYNTH_SDC='$(3)' \
	SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_PARAMETERS='$(4)' \
	SYNTH_BLACKBOXES='$(5)' \
	SYNTH_LIBERTY='$(SYNTH_LIBERTY)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS='$(THREADS)' \
	SYNTH_OUTPUT='$(6)' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
	@grep -h "FLOW-04[012]" $(6)/synth.log || true
	@if grep -h "SDC-002" $(6)/synth.log; then echo "constraints of $(1) did not read cleanly"; rm -f $(6)/synth.v; exit 1; fi
endef

# Equivalence of two versions of one unit's RTL. The golden is read as RTL,
# the candidate is synthesized, and both start from a reset held for two
# cycles, with registers free to differ in number and name. With golden_free
# the golden's registers that the reset leaves unset start in whatever state
# serves (mode replace), which a unit needs where synthesis drops such a
# register as constant.
# $(call rtl_equivalence,top,golden sources,candidate sources,clock,reset,folder[,golden_free])
define rtl_equivalence
	@rm -rf $(6) && mkdir -p $(6)/inputs
	@echo "equivalence of $(1) in $(3) with $(2) in $(6)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) \
		-o $(6)/inputs/golden.v $(2) > $(6)/golden.log 2>&1 || { tail -20 $(6)/golden.log; exit 1; }
	@$(SYNTH) --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) --threads $(THREADS) --same-polarity \
		$(foreach cell,$(CELL_DONT_USE),--dont-use '$(cell)') \
		-o $(6)/inputs/candidate.v $(3) > $(6)/candidate.log 2>&1 || { tail -20 $(6)/candidate.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
	   echo "  - ['inputs/candidate.v', 'inputs/golden.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $(call equiv_list,$(SLOW_LIBERTY))"; \
	   echo "mode: $(if $(filter golden_free,$(7)),replace,reset)"; \
	   echo "reset: {$(5): 1}"; \
	   echo "reset_cycles: 2"; \
	   echo "coarse_cells: true"; \
	   echo "fine_cells: both"; \
	   echo "clock: ['$(4)']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'checker.log'"; } > $(6)/job.yaml
	@cd $$(realpath $(6)) && timeout $$(( $(EQUIV_WALL) + 120 )) $(EQUIV) --config job.yaml > equivalence.log 2>&1; \
		status=$$?; grep -h "Verdict" equivalence.log || tail -5 equivalence.log; \
		if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed with exit $$status"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Warnings of the constraint reader for a name or list that matches nothing:
# port, instance, pin, net, clock and library not found, and an exception
# whose list came out empty.
PNR_UNMATCHED := STA-0349|STA-0351|STA-0353|STA-0359|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473

# $(call unmatched_constraints,logs) fails on the first constraint that
# matched nothing in any of the logs.
define unmatched_constraints
	@logs=""; \
	for pattern in $(1); do \
		found=$$(ls $$pattern 2> /dev/null) || { echo "no log to read at $$pattern"; exit 1; }; \
		logs="$$logs $$found"; \
	done; \
	if grep -H -E '\[WARNING ($(PNR_UNMATCHED))\]' $$logs; then \
		echo "constraints name objects that do not exist"; exit 1; fi; \
	echo "constraints: every object named was found ($$(echo $$logs | wc -w) logs read)"
endef

# Equivalence of a placed level with its RTL. The scan outputs are taken off
# both designs and scan enable is held low, so the functional logic is
# compared. The checker refuses inputs in its working folder and paths
# through links, so it runs in the real folder with its inputs one below.
EQUIV_WALL := 600
empty :=
space := $(empty) $(empty)
comma := ,
equiv_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# $(call equivalence,top,sources,netlist,clocks,folder)
define equivalence
	@rm -rf $(5) && mkdir -p $(5)/inputs
	@echo "equivalence of $(3) with the RTL of $(1) in $(5)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
		--findings $(5)/inputs/findings.txt -o $(5)/inputs/reference.v $(2) \
		> $(5)/reference.log 2>&1 || { tail -20 $(5)/reference.log; exit 1; }
	@sed -e '/^module /,/);/{/^ *scan_out,$$/d}' \
		-e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
		$(3) > $(5)/inputs/netlist.v
	@if grep -q -E '^ *output.* scan_out;' $(5)/inputs/netlist.v; then \
		echo "scan_out could not be taken off $(3)"; exit 1; fi
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $(call equiv_list,$(SLOW_LIBERTY))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call equiv_list,$(4))"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'checker.log'"; } > $(5)/job.yaml
	@cd $$(realpath $(5)) && timeout $$(( $(EQUIV_WALL) + 120 )) $(EQUIV) --config job.yaml > equivalence.log 2>&1; \
		status=$$?; grep -h "Verdict" equivalence.log || tail -5 equivalence.log; \
		if [ $$status -ne 0 ]; then grep -h "diagnosis" equivalence.log | head -8; \
		echo "equivalence of $(1) failed with exit $$status"; exit 1; fi
endef

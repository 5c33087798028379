# ============================================================================
# equivalence.mk  patched units with REPEAT at zero against release 1.3
# ============================================================================

ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

# The recipe reads its golden as RTL and synthesizes its candidate, and where
# the golden starts free the claim goes one way. Each unit is therefore
# proven twice. The targets that end in -patched synthesize the patched
# unit, and those that end in -release the unit of release 1.3.

# ----------------------------------------------------------------------------
# Sequencer with REPEAT at zero
# ----------------------------------------------------------------------------
# Every register of the sequencer is reset, so both designs start from reset.
ECO_SEQ_PATCHED := $(ECO_SOURCE)/equivalence_seq.sv $(ECO_DIR)/rtl/snap_seq.sv
ECO_SEQ_RELEASE := $(ECO_SOURCE)/equivalence_seq_release.sv rtl/snap_seq.sv
ECO_SEQ_RUN     := $(ECO_EQUIV_DIR)/seq

.PHONY: eco-equivalence-seq eco-equivalence-seq-patched eco-equivalence-seq-release
eco-equivalence-seq-patched: $(ECO_DIR)/sources.done
	$(call rtl_equivalence,equivalence_seq,$(ECO_SEQ_RELEASE),$(ECO_SEQ_PATCHED),clk,rst,$(ECO_SEQ_RUN)/patched)

eco-equivalence-seq-release: $(ECO_DIR)/sources.done
	$(call rtl_equivalence,equivalence_seq,$(ECO_SEQ_PATCHED),$(ECO_SEQ_RELEASE),clk,rst,$(ECO_SEQ_RUN)/release)

eco-equivalence-seq:
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence-seq-patched || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-seq-release || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Registers with REPEAT written as zero
# ----------------------------------------------------------------------------
# The golden's registers that the reset leaves unset start in whatever state
# serves. Synthesis drops such a register where the RTL never sets it to one,
# as bit 2 of ack_status, and a compare from every start state then fails
# even on two copies of one release.
ECO_REGS_PATCHED := $(ECO_SOURCE)/equivalence_regs.sv $(ECO_DIR)/rtl/snap_regs.sv $(ECO_DIR)/rtl/snap_sync.sv
ECO_REGS_RELEASE := $(ECO_SOURCE)/equivalence_regs_release.sv rtl/snap_regs.sv rtl/snap_sync.sv
ECO_REGS_RUN     := $(ECO_EQUIV_DIR)/regs

.PHONY: eco-equivalence-regs eco-equivalence-regs-patched eco-equivalence-regs-release
eco-equivalence-regs-patched: $(ECO_DIR)/sources.done
	$(call rtl_equivalence,equivalence_regs,$(ECO_REGS_RELEASE),$(ECO_REGS_PATCHED),clk,rst,$(ECO_REGS_RUN)/patched,golden_free)

eco-equivalence-regs-release: $(ECO_DIR)/sources.done
	$(call rtl_equivalence,equivalence_regs,$(ECO_REGS_PATCHED),$(ECO_REGS_RELEASE),clk,rst,$(ECO_REGS_RUN)/release,golden_free)

eco-equivalence-regs:
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence-regs-patched || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-regs-release || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# All proofs
# ----------------------------------------------------------------------------
# The proofs run one after the other within THREADS, and all run even when
# one fails.
.PHONY: eco-equivalence
eco-equivalence:
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence-seq || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-regs || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each must end as a proven difference (exit 1). A run that gives no answer
# or cannot start does not count as a failure found.
ECO_EQUIV_BAD_DIR := $(ECO_EQUIV_DIR)/bad

# $(call eco_equivalence_bad,target,variable overrides,log,what it is)
define eco_equivalence_bad
	@$(MAKE) --no-print-directory $(1) $(2) > $(3) 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $(3); echo "equivalence passed $(4)"; exit 1; fi; \
	if ! grep -q "failed with exit 1$$" $(3); then cat $(3); echo "equivalence of $(4) ended without a proven difference"; exit 1; fi; \
	grep -h "Verdict" $(3); echo "equivalence failed on $(4), as it must"
endef

# sequencer with REPEAT tied to one, so a halt keeps the arm
$(ECO_EQUIV_BAD_DIR)/seq_repeat/equivalence_seq.sv: $(ECO_SOURCE)/equivalence_seq.sv
	@mkdir -p $(@D)
	@sed "/\.halt_repeat/s/1'b0/1'b1/" $< > $@
	@! cmp -s $< $@ || { echo "the copy of the sequencer wrapper with REPEAT set is unchanged"; exit 1; }

# REPEAT taken from bit 49, which the wrapper leaves as written
$(ECO_EQUIV_BAD_DIR)/regs_bit/snap_regs.sv: $(ECO_DIR)/sources.done
	@mkdir -p $(@D)
	@sed 's/halt_repeat <= held_data\[48\];/halt_repeat <= held_data[49];/' $(ECO_DIR)/rtl/snap_regs.sv > $@
	@! cmp -s $(ECO_DIR)/rtl/snap_regs.sv $@ || { echo "the copy of the registers with REPEAT on bit 49 is unchanged"; exit 1; }

# REPEAT read back inverted
$(ECO_EQUIV_BAD_DIR)/regs_read/snap_regs.sv: $(ECO_DIR)/sources.done
	@mkdir -p $(@D)
	@sed 's/\(read_source\[ADDRESS_HALT_CYCLE\]\[48\] *= \)halt_repeat;/\1!halt_repeat;/' $(ECO_DIR)/rtl/snap_regs.sv > $@
	@! cmp -s $(ECO_DIR)/rtl/snap_regs.sv $@ || { echo "the copy of the registers that reads REPEAT inverted is unchanged"; exit 1; }

# REPEAT reset to one
$(ECO_EQUIV_BAD_DIR)/regs_reset/snap_regs.sv: $(ECO_DIR)/sources.done
	@mkdir -p $(@D)
	@sed "s/halt_repeat <= 1'b0;/halt_repeat <= 1'b1;/" $(ECO_DIR)/rtl/snap_regs.sv > $@
	@! cmp -s $(ECO_DIR)/rtl/snap_regs.sv $@ || { echo "the copy of the registers with REPEAT reset to one is unchanged"; exit 1; }

ECO_SEQ_REPEAT := $(ECO_EQUIV_BAD_DIR)/seq_repeat/equivalence_seq.sv $(ECO_DIR)/rtl/snap_seq.sv
ECO_REGS_BIT   := $(ECO_SOURCE)/equivalence_regs.sv $(ECO_EQUIV_BAD_DIR)/regs_bit/snap_regs.sv $(ECO_DIR)/rtl/snap_sync.sv
ECO_REGS_READ  := $(ECO_SOURCE)/equivalence_regs.sv $(ECO_EQUIV_BAD_DIR)/regs_read/snap_regs.sv $(ECO_DIR)/rtl/snap_sync.sv
ECO_REGS_RESET := $(ECO_SOURCE)/equivalence_regs.sv $(ECO_EQUIV_BAD_DIR)/regs_reset/snap_regs.sv $(ECO_DIR)/rtl/snap_sync.sv

# Each direction is seen to fail once per unit.
.PHONY: eco-equivalence-bad eco-equivalence-seq-bad eco-equivalence-regs-bad
eco-equivalence-bad:
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence-seq-bad || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-regs-bad || status=1; \
	exit $$status

eco-equivalence-seq-bad: $(ECO_EQUIV_BAD_DIR)/seq_repeat/equivalence_seq.sv
	$(call eco_equivalence_bad,eco-equivalence-seq-patched,ECO_SEQ_PATCHED='$(ECO_SEQ_REPEAT)' \
		ECO_SEQ_RUN=$(ECO_EQUIV_BAD_DIR)/seq_repeat,$(ECO_EQUIV_BAD_DIR)/seq_repeat/patched.log,a sequencer with REPEAT set as candidate)
	$(call eco_equivalence_bad,eco-equivalence-seq-release,ECO_SEQ_PATCHED='$(ECO_SEQ_REPEAT)' \
		ECO_SEQ_RUN=$(ECO_EQUIV_BAD_DIR)/seq_repeat,$(ECO_EQUIV_BAD_DIR)/seq_repeat/release.log,a sequencer with REPEAT set as golden)

eco-equivalence-regs-bad: $(ECO_EQUIV_BAD_DIR)/regs_bit/snap_regs.sv $(ECO_EQUIV_BAD_DIR)/regs_read/snap_regs.sv \
		$(ECO_EQUIV_BAD_DIR)/regs_reset/snap_regs.sv
	$(call eco_equivalence_bad,eco-equivalence-regs-patched,ECO_REGS_PATCHED='$(ECO_REGS_BIT)' \
		ECO_REGS_RUN=$(ECO_EQUIV_BAD_DIR)/regs_bit,$(ECO_EQUIV_BAD_DIR)/regs_bit/patched.log,registers with REPEAT on bit 49 as candidate)
	$(call eco_equivalence_bad,eco-equivalence-regs-release,ECO_REGS_PATCHED='$(ECO_REGS_BIT)' \
		ECO_REGS_RUN=$(ECO_EQUIV_BAD_DIR)/regs_bit,$(ECO_EQUIV_BAD_DIR)/regs_bit/release.log,registers with REPEAT on bit 49 as golden)
	$(call eco_equivalence_bad,eco-equivalence-regs-patched,ECO_REGS_PATCHED='$(ECO_REGS_RESET)' \
		ECO_REGS_RUN=$(ECO_EQUIV_BAD_DIR)/regs_reset,$(ECO_EQUIV_BAD_DIR)/regs_reset/patched.log,registers with REPEAT reset to one as candidate)
	$(call eco_equivalence_bad,eco-equivalence-regs-patched,ECO_REGS_PATCHED='$(ECO_REGS_READ)' \
		ECO_REGS_RUN=$(ECO_EQUIV_BAD_DIR)/regs_read,$(ECO_EQUIV_BAD_DIR)/regs_read/patched.log,registers that read REPEAT inverted as candidate)

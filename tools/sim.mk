# ============================================================================
# sim.mk  simulator commands
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# The two-state simulator builds the bench as sign-off does; the four-state
# simulator compiles and runs in one step.
SIM          := verilator
SIM4         := poppy

SIM_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP
SIM_OPT      := OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1
# Builds that run only a few short runs take no C++ optimization, which
# takes the bench with its bound assertions from 13 minutes to under 3.
SIM_OPT_QUICK := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
SIM4_FLAGS   := --timescale 1ns/1ps
# Plusarg of a built bench that lifts the stop at the first assertion, so
# that a run on a bad copy reports the testbench's own error
SIM_RUN_NO_STOP := +verilator+error+limit+1000

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------
# $(call sim_build,top,files,folder): the program is folder/obj/Vtop
define sim_build
	@mkdir -p $(3)
	$(SIM) $(SIM_FLAGS) --top-module $(1) -Mdir $(3)/obj -j $(THREADS) -MAKEFLAGS "$(SIM_OPT)" \
		$(2) > $(3)/build.log 2>&1 || { grep -m 10 %Error $(3)/build.log; exit 1; }
endef

# $(call sim4_run,top,files,plusargs,log)
define sim4_run
	$(SIM4) sim $(SIM4_FLAGS) --top $(1) $(2) $(3) > $(4) 2>&1
endef

# ----------------------------------------------------------------------------
# Unknown-value check
# ----------------------------------------------------------------------------
# Four-state runs of the unknown-value testbench, on the RTL or on a netlist
# with the kit's cell models. Timing checks are off, so a netlist starts from
# unknown values and leaves them only through its resets.
SIM4_XCHECK_FLAGS := $(SIM4_FLAGS) --threads 2 --build-threads 2 -nospecify

# $(call sim4_xcheck,top,files,log,plusargs)
sim4_xcheck = $(SIM4) sim $(SIM4_XCHECK_FLAGS) --top $(1) $(2) $(4) > $(3) 2>&1

# $(call sim4_cells,folder) writes the kit's cell models under the netlist's names
sim4_cells = tools/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $(1)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(call sim4_scan,top,files) is completed by the scan shift check, which
# adds the netlists and its plusargs and keeps the log.
sim4_scan = $(SIM4) sim $(SIM4_XCHECK_FLAGS) --top $(1) $(2)

# ============================================================================
# equivalence.mk  patched units against their release 1.1 RTL
# ============================================================================

ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

# In both proofs the registers of release 1.1 that the reset leaves unset
# may start in whatever state serves. Synthesis drops such a register where
# the RTL never sets it to one, as bit 2 of the registers' ack_status, and a
# compare from every start state then fails even on two copies of 1.1.

# ----------------------------------------------------------------------------
# Replay with the mask at zero
# ----------------------------------------------------------------------------
# The wrapper of each side holds its replay as u_replay, so that register
# names agree, and the patched one ties the restore mask to zero.
ECO_REPLAY_GOLDEN    := $(ECO_SOURCE)/equivalence_replay_release.sv rtl/snap_replay.sv rtl/snap_clock_gate.sv
ECO_REPLAY_CANDIDATE := $(ECO_SOURCE)/equivalence_replay.sv $(ECO_DIR)/rtl/snap_replay.sv $(ECO_DIR)/rtl/snap_clock_gate.sv
ECO_REPLAY_RUN       := $(ECO_EQUIV_DIR)/replay

.PHONY: eco-equivalence-replay
eco-equivalence-replay: $(ECO_DIR)/sources.done
	$(call rtl_equivalence,equivalence_replay,$(ECO_REPLAY_GOLDEN),$(ECO_REPLAY_CANDIDATE),clk,rst,$(ECO_REPLAY_RUN),golden_free)

# ----------------------------------------------------------------------------
# Registers away from the restore mask address
# ----------------------------------------------------------------------------
# The patched registers answer at 0x000B by design, so both designs get the
# same wrapper, which sends register-space requests for 0x000B to 0x000C.
# The wrapper of release 1.1 drives the restore mask port at zero, so the
# patched mask is proven to stay zero.
ECO_REGS_GOLDEN    := $(ECO_SOURCE)/equivalence_regs_release.sv rtl/snap_regs.sv rtl/snap_sync.sv
ECO_REGS_CANDIDATE := $(ECO_SOURCE)/equivalence_regs.sv $(ECO_DIR)/rtl/snap_regs.sv $(ECO_DIR)/rtl/snap_sync.sv
ECO_REGS_RUN       := $(ECO_EQUIV_DIR)/regs

.PHONY: eco-equivalence-regs
eco-equivalence-regs: $(ECO_DIR)/sources.done
	$(call rtl_equivalence,equivalence_regs,$(ECO_REGS_GOLDEN),$(ECO_REGS_CANDIDATE),clk,rst,$(ECO_REGS_RUN),golden_free)

# ----------------------------------------------------------------------------
# Both proofs
# ----------------------------------------------------------------------------
# The proofs run one after the other within THREADS, and both run even when
# the first fails.
.PHONY: eco-equivalence
eco-equivalence:
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence-replay || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-regs || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each must end as a proven difference (exit 1). A run that gives no answer
# or cannot start does not count as a failure found.
ECO_EQUIV_BAD_DIR := $(ECO_EQUIV_DIR)/bad

# $(call eco_equivalence_bad,target,variable overrides,folder,what it is)
define eco_equivalence_bad
	@$(MAKE) --no-print-directory $(1) $(2) > $(3).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $(3).log; echo "equivalence passed $(4)"; exit 1; fi; \
	if ! grep -q "failed with exit 1$$" $(3).log; then cat $(3).log; echo "equivalence of $(4) ended without a proven difference"; exit 1; fi; \
	grep -h "Verdict" $(3).log; echo "equivalence failed on $(4), as it must"
endef

# mask read inverted, so a lane with the mask at zero never reads its bank
$(ECO_EQUIV_BAD_DIR)/replay_inverted/snap_replay.sv: $(ECO_DIR)/sources.done
	@mkdir -p $(@D)
	@sed 's/!restore_mask\[i\]/restore_mask[i]/' $(ECO_DIR)/rtl/snap_replay.sv > $@
	@! cmp -s $(ECO_DIR)/rtl/snap_replay.sv $@ || { echo "the inverted copy of the replay is unchanged"; exit 1; }

# read_more loaded without the capture count, so an empty lane reads its bank
$(ECO_EQUIV_BAD_DIR)/replay_count/snap_replay.sv: $(ECO_DIR)/sources.done
	@mkdir -p $(@D)
	@sed 's/read_more    <= capture_count\[i\] != 9.d0 \&\& !restore_mask\[i\];/read_more    <= !restore_mask[i];/' $(ECO_DIR)/rtl/snap_replay.sv > $@
	@! cmp -s $(ECO_DIR)/rtl/snap_replay.sv $@ || { echo "the copy of the replay without the capture count is unchanged"; exit 1; }

# mask reset to lane 0 alone
$(ECO_EQUIV_BAD_DIR)/regs_reset/snap_regs.sv: $(ECO_DIR)/sources.done
	@mkdir -p $(@D)
	@sed "s/restore_mask <= 4'd0;/restore_mask <= 4'd1;/" $(ECO_DIR)/rtl/snap_regs.sv > $@
	@! cmp -s $(ECO_DIR)/rtl/snap_regs.sv $@ || { echo "the copy of the registers with a set mask is unchanged"; exit 1; }

.PHONY: eco-equivalence-bad
eco-equivalence-bad: $(ECO_EQUIV_BAD_DIR)/replay_inverted/snap_replay.sv $(ECO_EQUIV_BAD_DIR)/replay_count/snap_replay.sv \
		$(ECO_EQUIV_BAD_DIR)/regs_reset/snap_regs.sv
	$(call eco_equivalence_bad,eco-equivalence-replay,ECO_REPLAY_CANDIDATE='$(ECO_SOURCE)/equivalence_replay.sv $(ECO_EQUIV_BAD_DIR)/replay_inverted/snap_replay.sv $(ECO_DIR)/rtl/snap_clock_gate.sv' \
		ECO_REPLAY_RUN=$(ECO_EQUIV_BAD_DIR)/replay_inverted/run,$(ECO_EQUIV_BAD_DIR)/replay_inverted,a replay that reads the mask inverted)
	$(call eco_equivalence_bad,eco-equivalence-replay,ECO_REPLAY_CANDIDATE='$(ECO_SOURCE)/equivalence_replay.sv $(ECO_EQUIV_BAD_DIR)/replay_count/snap_replay.sv $(ECO_DIR)/rtl/snap_clock_gate.sv' \
		ECO_REPLAY_RUN=$(ECO_EQUIV_BAD_DIR)/replay_count/run,$(ECO_EQUIV_BAD_DIR)/replay_count,a replay that starts every lane without its capture count)
	$(call eco_equivalence_bad,eco-equivalence-regs,ECO_REGS_CANDIDATE='$(ECO_SOURCE)/equivalence_regs.sv $(ECO_EQUIV_BAD_DIR)/regs_reset/snap_regs.sv $(ECO_DIR)/rtl/snap_sync.sv' \
		ECO_REGS_RUN=$(ECO_EQUIV_BAD_DIR)/regs_reset/run,$(ECO_EQUIV_BAD_DIR)/regs_reset,registers whose mask leaves reset at one)

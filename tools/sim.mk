# ============================================================================
# sim.mk
# Simulator rules for unit benches and reset check
# ============================================================================

SIM         ?= poppy
SIM_THREADS ?= 2
SIM_BUILD   ?= build/sim
SIM_OPTIONS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# A run passes only on exit status 0, and its last lines are shown
define sim_run
	@mkdir -p $(dir $(2))
	$(SIM) sim $(SIM_OPTIONS) $(1) > $(2) 2>&1; status=$$?; tail -n 3 $(2); exit $$status
endef

.PHONY: sim-unit-cfg sim-unit-fab sim-unit-track sim-unit-freq sim-xcheck

# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

$(SIM_BUILD)/cfg/vectors.hex: tb/unit/cfg/make_vectors.py model/regs.py rtl/common/wasaga_pkg.sv
	@mkdir -p $(@D)
	python3 tb/unit/cfg/make_vectors.py --seed 1 --count 4000 > $@

sim-unit-cfg: $(SIM_BUILD)/cfg/vectors.hex
	$(call sim_run,-f tb/unit/cfg/config_regs.f --top tb_config_regs +vectors=$<,$(SIM_BUILD)/cfg/tb_config_regs.log)

# ----------------------------------------------------------------------------
# Fabric pass-through
# ----------------------------------------------------------------------------

sim-unit-fab:
	$(call sim_run,-f tb/unit/cfg/fabric_pipe.f --top tb_fabric_pipe --seed 7,$(SIM_BUILD)/fab/tb_fabric_pipe.log)

# ----------------------------------------------------------------------------
# Tracking and egress
# ----------------------------------------------------------------------------

TRACK_CASES        := echo load spacing reset limits
TRACK_OPTIONS_echo := --cycles 9000 --config 4,8,6,2

$(SIM_BUILD)/track/%/summary.hex: tb/unit/track/gen_vectors.py model/track.py model/egress.py rtl/common/wasaga_pkg.sv
	@mkdir -p $(@D)
	python3 tb/unit/track/gen_vectors.py $* $(@D) --seed 1 $(TRACK_OPTIONS_$*)

sim-unit-track-%: $(SIM_BUILD)/track/%/summary.hex
	$(call sim_run,-f tb/unit/track/files.f --top tb_track +vectors=$(<D),$(SIM_BUILD)/track/$*/tb_track.log)

.PRECIOUS: $(SIM_BUILD)/track/%/summary.hex

sim-unit-track: $(addprefix sim-unit-track-,$(TRACK_CASES))

# ----------------------------------------------------------------------------
# Frequency estimator and Farrow interpolator
# ----------------------------------------------------------------------------

# One set of vectors holds the estimator's jobs and five interpolator
# streams: plain, single-cycle gaps, gap runs, a stale position and timing
# jumps. FREQ_VECTOR_OPTIONS=--corrupt changes one expected value in each,
# and every run must then fail.
FARROW_CASES        := farrow farrow_gaps farrow_runs farrow_stale farrow_jump
FREQ_VECTOR_OPTIONS ?=

$(SIM_BUILD)/freq/settings.txt: tb/unit/freq/make_vectors.py tb/unit/freq/synthetic.py model/farrow.py model/freq.py \
                                rtl/common/wasaga_pkg.sv FORCE
	@mkdir -p $(@D)
	python3 tb/unit/freq/make_vectors.py $(@D) --seed 1 $(FREQ_VECTOR_OPTIONS) > /dev/null
	@for key in jobs $(foreach case,$(FARROW_CASES),$(case)_cycles $(case)_outputs); do \
	    tr ' ' '\n' < $@ | grep -q "^$$key=[0-9][0-9]*$$" || { echo "sim: no $$key in $@"; rm -f $@; exit 1; }; \
	done

# $(call freq_setting,NAME) reads one value of the vector settings
freq_setting = $$(tr ' ' '\n' < $(SIM_BUILD)/freq/settings.txt | sed -n 's/^$(1)=//p')

sim-unit-freq-estimator: $(SIM_BUILD)/freq/settings.txt
	$(call sim_run,-f tb/unit/freq/freq_estimator.f --top freq_estimator_tb +vectors=$(<D) +jobs=$(call freq_setting,jobs),$(SIM_BUILD)/freq/freq_estimator.log)

sim-unit-freq-%: $(SIM_BUILD)/freq/settings.txt
	$(call sim_run,-f tb/unit/freq/farrow_interpolator.f --top farrow_interpolator_tb +vectors=$(<D) +prefix=$* \
	    +cycles=$(call freq_setting,$*_cycles) +outputs=$(call freq_setting,$*_outputs),$(SIM_BUILD)/freq/$*.log)

sim-unit-freq: sim-unit-freq-estimator $(addprefix sim-unit-freq-,$(FARROW_CASES))

# ----------------------------------------------------------------------------
# Four-state reset check of the whole block
# ----------------------------------------------------------------------------

XCHECK_CYCLES ?= 30000

# A patched copy of the sources runs from its own folder
XCHECK_ROOT ?= .

sim-xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	cd $(XCHECK_ROOT) && $(SIM) sim $(SIM_OPTIONS) -f tb/xcheck/files.f --top tb_xcheck --seed 1 +cycles=$(XCHECK_CYCLES) \
	    > $(abspath $(SIM_BUILD))/xcheck/tb_xcheck.log 2>&1; status=$$?; tail -n 3 $(abspath $(SIM_BUILD))/xcheck/tb_xcheck.log; exit $$status

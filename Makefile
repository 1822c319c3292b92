# ============================================================================
# Makefile
# Synthesis, layout and checks of the block
# ============================================================================

DESIGN         := wasaga_demod
BUILD          ?= build/$(DESIGN)
# The layout repeats byte for byte at a fixed thread count, and release 2.2
# is built at 8
THREADS        ?= 8
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
MACROS         := fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
SDC            := constraints/func.sdc
CONSTRAINTS    := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

GRADE  := $(BUILD)/grade
SYNTH  := $(BUILD)/1_synth
FLOOR  := $(BUILD)/2_floorplan
PLACE  := $(BUILD)/3_place
CTS    := $(BUILD)/4_cts
ROUTE  := $(BUILD)/5_route
FINAL  := $(BUILD)/final
EQ     := $(BUILD)/eq
STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs

include tools/flow.mk
include tools/views.mk
include tools/eco.mk
-include tools/sim.mk
-include tools/scan.mk

.PHONY: all grade synth floorplan place cts route layout floorplan-check early equivalence ci-flow ci picture \
        clock-report slvt-check fabric-check leakage views model-check model-check-fault signoff clean FORCE
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change, so that a stage is redone for new content, never for a new date.
# $(call stamp,FILES)
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ============================================================================
# Grade and sources
# ============================================================================

# Derived from the installed kit on every run, kept only when it changed
$(GRADE)/kit.tcl $(GRADE)/constraints.tcl &: FORCE
	@mkdir -p $(GRADE).new
	@tclsh flow/grade.tcl $(PLATFORM_DIR) $(GRADE).new $(MACROS) > /dev/null
	@mkdir -p $(GRADE)
	@for file in kit.tcl constraints.tcl; do \
	    cmp -s $(GRADE).new/$$file $(GRADE)/$$file || mv $(GRADE).new/$$file $(GRADE)/$$file; \
	done
	@rm -rf $(GRADE).new

grade: $(GRADE)/kit.tcl

# Sources as design.json lists them once it names more than the top and the
# package, else every file under rtl/ with the package first. FILE_LIST
# names another list.
FILE_LIST ?=

$(BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@if [ -n "$(FILE_LIST)" ]; then \
	    cp $(FILE_LIST) $@.new; \
	elif python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@.new 2>/dev/null \
	    && [ $$(wc -l < $@.new) -gt 2 ]; then \
	    :; \
	else \
	    { echo rtl/common/wasaga_pkg.sv; find rtl -name '*.sv' ! -name wasaga_pkg.sv | sort; } > $@.new; \
	fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := tools/synth.tcl tools/flow.mk flow/settings.tcl $(CONSTRAINTS) $(GRADE)/kit.tcl $(GRADE)/constraints.tcl

$(STAMPS)/1_synth.sha: $(BUILD)/files.f $(SYNTH_INPUTS) FORCE
	$(call stamp,$(BUILD)/files.f $(SYNTH_INPUTS) $$(grep -v '^#' $(BUILD)/files.f))

$(SYNTH)/$(DESIGN).v: $(STAMPS)/1_synth.sha
	$(call run_synth,$(SYNTH))
	@cat $(SYNTH)/counts.txt

synth: $(SYNTH)/$(DESIGN).v

# ============================================================================
# Layout stages
# ============================================================================

STAGE_INPUTS := flow/open.tcl flow/settings.tcl tools/flow.mk tools/stage.tcl $(CONSTRAINTS) $(GRADE)/kit.tcl $(GRADE)/constraints.tcl

# $(call layout_stage,NAME,SCRIPT,INPUT,DIR)
define layout_stage
$(STAMPS)/$(1).sha: $(2) $(3) $(STAGE_INPUTS) FORCE
	$$(call stamp,$(2) $(3) $(STAGE_INPUTS))

$(4)/$(1).odb: $(STAMPS)/$(1).sha
	$$(call run_stage,$(2),$(3),$(4)/$(1))
endef

$(eval $(call layout_stage,2_1_floorplan,flow/floorplan.tcl,$(SYNTH)/$(DESIGN).v,$(FLOOR)))
$(eval $(call layout_stage,2_2_macros,flow/macros.tcl,$(FLOOR)/2_1_floorplan.odb,$(FLOOR)))
$(eval $(call layout_stage,2_3_pins,flow/pins.tcl,$(FLOOR)/2_2_macros.odb,$(FLOOR)))
$(eval $(call layout_stage,2_4_power,flow/power_grid.tcl,$(FLOOR)/2_3_pins.odb,$(FLOOR)))
$(eval $(call layout_stage,2_5_scan,flow/scan_swap.tcl,$(FLOOR)/2_4_power.odb,$(FLOOR)))
$(eval $(call layout_stage,3_1_global,flow/global_place.tcl,$(FLOOR)/2_5_scan.odb,$(PLACE)))
$(eval $(call layout_stage,3_2_stitch,flow/scan_stitch.tcl,$(PLACE)/3_1_global.odb,$(PLACE)))
$(eval $(call layout_stage,3_3_spares,flow/spares.tcl,$(PLACE)/3_2_stitch.odb,$(PLACE)))
$(eval $(call layout_stage,3_4_detail,flow/detail_place.tcl,$(PLACE)/3_3_spares.odb,$(PLACE)))

# Timing, constraint, macro and supply checks of the placed design, and its
# netlist. The stage fails when a check fails.
$(STAMPS)/3_5_report.sha: flow/report.tcl $(PLACE)/3_4_detail.odb $(STAGE_INPUTS) FORCE
	$(call stamp,flow/report.tcl $(PLACE)/3_4_detail.odb $(STAGE_INPUTS))

$(PLACE)/3_5_report.v: $(STAMPS)/3_5_report.sha
	$(call run_stage,flow/report.tcl,$(PLACE)/3_4_detail.odb,$(PLACE)/3_5_report)
	@cat $(PLACE)/timing.txt $(PLACE)/area.txt $(PLACE)/checks.txt

floorplan: $(FLOOR)/2_5_scan.odb

place: $(PLACE)/3_5_report.v

# ============================================================================
# Clock tree and routing
# ============================================================================

# The stages after placement also read both corners and the clock tree walk
TREE_INPUTS := flow/corners.tcl flow/clock_nets.tcl flow/clock_trim.tcl flow/sizing.tcl flow/route_markers.tcl \
               flow/fabric_nets.tcl flow/final_timing.tcl

# $(call tree_stage,NAME,SCRIPT,INPUT,DIR)
define tree_stage
$(STAMPS)/$(1).sha: $(2) $(3) $(STAGE_INPUTS) $(TREE_INPUTS) FORCE
	$$(call stamp,$(2) $(3) $(STAGE_INPUTS) $(TREE_INPUTS))

$(4)/$(1).odb: $(STAMPS)/$(1).sha
	$$(call run_stage,$(2),$(3),$(4)/$(1))
endef

$(eval $(call tree_stage,4_1_cts,flow/cts.tcl,$(PLACE)/3_4_detail.odb,$(CTS)))
$(eval $(call tree_stage,5_1_global,flow/global_route.tcl,$(CTS)/4_1_cts.odb,$(ROUTE)))
$(eval $(call tree_stage,5_2_detail,flow/detail_route.tcl,$(ROUTE)/5_1_global.odb,$(ROUTE)))
$(eval $(call tree_stage,5_3_eco,flow/eco.tcl,$(ROUTE)/5_2_detail.odb,$(ROUTE)))
ifeq ($(ECO_BASE),)
$(eval $(call tree_stage,$(DESIGN),flow/finish.tcl,$(ROUTE)/5_3_eco.odb,$(FINAL)))
else
# A metal-only change: the base's routed database with the change made on
# its spare cells, only the changed nets routed in a session of their own,
# and their wires spliced into the edited DEF
ECO_SCRIPT ?= eco/revision.tcl
export ECO_SCRIPT
ECO_WORK := $(BUILD)/eco

$(STAMPS)/eco_edit.sha: flow/eco_edit.tcl $(ECO_SCRIPT) $(ECO_BASE)/final/$(DESIGN).odb $(STAGE_INPUTS) \
                        tools/eco.mk tools/eco_stage.tcl FORCE
	$(call stamp,flow/eco_edit.tcl $(ECO_SCRIPT) $(ECO_BASE)/final/$(DESIGN).odb $(STAGE_INPUTS) tools/eco.mk tools/eco_stage.tcl)

$(ECO_WORK)/edit.odb: $(STAMPS)/eco_edit.sha
	$(call run_eco_stage,flow/eco_edit.tcl,$(ECO_BASE)/final/$(DESIGN).odb,$(ECO_WORK)/edit)

$(ECO_WORK)/edit.def $(ECO_WORK)/edit.nets: $(ECO_WORK)/edit.odb

$(STAMPS)/eco_route.sha: flow/eco_route.tcl $(ECO_WORK)/edit.def $(ECO_WORK)/edit.nets tools/eco.mk tools/eco_stage.tcl FORCE
	$(call stamp,flow/eco_route.tcl $(ECO_WORK)/edit.def $(ECO_WORK)/edit.nets tools/eco.mk tools/eco_stage.tcl)

$(ECO_WORK)/route.def: $(STAMPS)/eco_route.sha
	$(call run_eco_stage,flow/eco_route.tcl,$(ECO_WORK)/edit.def,$(ECO_WORK)/route,$(ECO_WORK)/edit.nets)

$(ECO_WORK)/spliced.def: $(ECO_WORK)/route.def flow/eco_splice.py
	python3 flow/eco_splice.py --edited $(ECO_WORK)/edit.def --routed $(ECO_WORK)/route.def \
	    --splice $(ECO_WORK)/route.splice --out $@

$(STAMPS)/$(DESIGN).sha: flow/eco_metal.tcl $(ECO_WORK)/spliced.def $(STAGE_INPUTS) $(TREE_INPUTS) \
                         tools/eco.mk tools/eco_stage.tcl FORCE
	$(call stamp,flow/eco_metal.tcl $(ECO_WORK)/spliced.def $(ECO_WORK)/route.splice $(STAGE_INPUTS) $(TREE_INPUTS) \
	    tools/eco.mk tools/eco_stage.tcl)

$(FINAL)/$(DESIGN).odb: $(STAMPS)/$(DESIGN).sha
	$(call run_eco_stage,flow/eco_metal.tcl,$(ECO_WORK)/spliced.def,$(FINAL)/$(DESIGN),$(ECO_WORK)/route.splice)
endif

# The routed netlist is written with the final database
$(FINAL)/$(DESIGN).v: $(FINAL)/$(DESIGN).odb

# Cell layouts and LEFs as the grade set-up found them
KIT_VALUE = $(shell sed -n 's/^set $(1) {\{0,1\}\([^}]*\)}\{0,1\}$$/\1/p' $(GRADE)/kit.tcl)
GDS_LEFS  = $(call KIT_VALUE,grade_tech_lef) $(call KIT_VALUE,grade_cell_lef(LVT)) \
            $(call KIT_VALUE,grade_cell_lef(SLVT)) $(call KIT_VALUE,grade_macro_lefs)
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)

# The fake memories have no layout, and stay empty cells in the GDS
$(STAMPS)/gds.sha: $(FINAL)/$(DESIGN).odb flow/gds_merge.py FORCE
	$(call stamp,$(FINAL)/$(DESIGN).def flow/gds_merge.py $(GDS_CELLS))

$(FINAL)/$(DESIGN).gds: $(STAMPS)/gds.sha
	python3 flow/gds_merge.py --def $(FINAL)/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --allow-empty 'fake.*' --out $@ > $(LOGS)/gds_merge.log 2>&1 || { tail -20 $(LOGS)/gds_merge.log; exit 1; }
	@tail -1 $(LOGS)/gds_merge.log

cts: $(CTS)/4_1_cts.odb

route: $(ROUTE)/5_3_eco.odb

layout: $(FINAL)/$(DESIGN).gds
	@cat $(FINAL)/timing.txt

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS      := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_INPUTS := $(FINAL)/$(DESIGN).odb flow/open.tcl flow/settings.tcl tools/views.mk tools/view_stage.tcl \
               $(CONSTRAINTS) $(GRADE)/kit.tcl $(GRADE)/constraints.tcl

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .v _physical.v .lef _ss.spef _tt.spef _ff.spef \
                _func.sdc _shift.sdc _grade.tcl _ss_eol.lib _ff.lib _trunk_layers.txt)

$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists, abstract, parasitics and port constraints, and the constraints
# that the models are written from
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v $(VIEWS)/$(DESIGN).lef \
$(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_tt.spef $(VIEWS)/$(DESIGN)_ff.spef \
$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_grade.tcl \
$(VIEWS_WORK)/model_func.sdc &: flow/views.tcl $(VIEW_INPUTS)
	$(call run_view,flow/views.tcl,$(FINAL)/$(DESIGN).odb,$(VIEWS_WORK)/views)

# One session a corner. The timer's model lacks the derates on its
# clock-to-output and clock tree arcs, which model_derate.py adds.
MODEL_INPUTS := flow/views_model.tcl flow/model_derate.py $(VIEWS_WORK)/model_func.sdc $(VIEWS)/$(DESIGN)_grade.tcl \
                $(VIEW_INPUTS)

$(VIEWS)/$(DESIGN)_ss_eol.lib: $(MODEL_INPUTS) $(VIEWS)/$(DESIGN)_ss.spef
	$(call run_view,flow/views_model.tcl,$(FINAL)/$(DESIGN).odb,$(VIEWS_WORK)/model_ss,ss)
	python3 flow/model_derate.py --model $(VIEWS_WORK)/model_ss.lib --times $(VIEWS_WORK)/model_times_ss.txt \
	    --checks $(VIEWS_WORK)/model_checks_ss.txt --out $@

$(VIEWS)/$(DESIGN)_ff.lib: $(MODEL_INPUTS) $(VIEWS)/$(DESIGN)_ff.spef
	$(call run_view,flow/views_model.tcl,$(FINAL)/$(DESIGN).odb,$(VIEWS_WORK)/model_ff,ff)
	python3 flow/model_derate.py --model $(VIEWS_WORK)/model_ff.lib --times $(VIEWS_WORK)/model_times_ff.txt \
	    --checks $(VIEWS_WORK)/model_checks_ff.txt --out $@

$(VIEWS)/$(DESIGN)_trunk_layers.txt: flow/views_trunk.tcl flow/clock_nets.tcl $(VIEW_INPUTS)
	$(call run_view,flow/views_trunk.tcl,$(FINAL)/$(DESIGN).odb,$(VIEWS_WORK)/trunk)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Each model against the routed block's port timing at its corner, and
# the same check on copies of the slow model with one fault each
$(VIEWS_WORK)/model_check_%.txt: tests/model_check.tcl $(VIEWS)/$(DESIGN)_%.spef $(MODEL_INPUTS)
	$(call run_view,tests/model_check.tcl,$(FINAL)/$(DESIGN).odb,$(VIEWS_WORK)/model_check_$*,$*)

MODEL_CHECK = python3 tests/model_check.py

model-check: $(VIEWS)/$(DESIGN)_ss_eol.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS_WORK)/model_check_ss.txt $(VIEWS_WORK)/model_check_ff.txt
	@status=0; \
	$(MODEL_CHECK) --model $(VIEWS)/$(DESIGN)_ss_eol.lib --reference $(VIEWS_WORK)/model_check_ss.txt || status=1; \
	$(MODEL_CHECK) --model $(VIEWS)/$(DESIGN)_ff.lib --reference $(VIEWS_WORK)/model_check_ff.txt || status=1; \
	exit $$status

model-check-fault: $(VIEWS)/$(DESIGN)_ss_eol.lib $(VIEWS_WORK)/model_check_ss.txt
	@mkdir -p $(VIEWS_WORK)/faults
	@status=0; \
	for fault in arc group syntax; do \
	    python3 tests/faults/model_fault.py --fault $$fault $(VIEWS)/$(DESIGN)_ss_eol.lib $(VIEWS_WORK)/faults/$$fault.lib; \
	    if $(MODEL_CHECK) --model $(VIEWS_WORK)/faults/$$fault.lib --reference $(VIEWS_WORK)/model_check_ss.txt; then \
	        echo "model check: fault $$fault not caught"; status=1; \
	    else \
	        echo "model check: fault $$fault caught"; \
	    fi; \
	done; \
	exit $$status

# ============================================================================
# Checks
# ============================================================================

floorplan-check: $(PLACE)/3_5_report.v
	python3 tests/floorplan_check.py --def $(PLACE)/3_4_detail.def --floorplan $(FLOOR)/2_5_scan.def \
	    --settings flow/settings.tcl --kit $(GRADE)/kit.tcl

early: $(PLACE)/3_5_report.v
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE)/3_4_detail.def

$(EQ)/in/ref.v: $(STAMPS)/1_synth.sha
	$(call run_reference,$(EQ)/in)

equivalence: $(PLACE)/3_5_report.v $(EQ)/in/ref.v
	$(call run_equivalence,$(EQ),$(PLACE)/3_5_report.v,$(SYNTH)/stages)

# Skew, insertion delay, clock transition and trunk layers of the routed
# layout, and the share of SLVT cells. Each fails on a missed limit.
clock-report: $(FINAL)/$(DESIGN).odb
	$(call run_stage,flow/clock_report.tcl,$(FINAL)/$(DESIGN).odb,$(FINAL)/clock_report)

slvt-check: $(FINAL)/$(DESIGN).odb
	python3 tests/slvt_check.py --def $(FINAL)/$(DESIGN).def

# Leakage of the layout at both corners, the spare cells' apart
leakage: $(FINAL)/$(DESIGN).odb flow/leakage.tcl
	$(call run_stage,flow/leakage.tcl,$(FINAL)/$(DESIGN).odb,$(FINAL)/leakage)
	@cat $(FINAL)/leakage.txt

# Fabric bus wire by layer; fails on any wire outside the bus's range
fabric-check: $(FINAL)/$(DESIGN).odb
	$(call run_stage,flow/fabric_check.tcl,$(FINAL)/$(DESIGN).odb,$(FINAL)/fabric_check)
	@grep "fabric bus:" $(LOGS)/fabric_check.log

# From a clean checkout to GDS and the hand-off views, then the sign-off
# command and the own checks. The views come first, because the sign-off
# run compares the committed ones with them. Every part runs, and the
# target fails if any part failed.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS := clock-report slvt-check fabric-check scan-check sim-xcheck model-check leakage

signoff:
	$(MAKE) --no-print-directory layout
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    > build/signoff/$(DESIGN).log 2>&1 & base=$$!; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	wait $$base || status=1; \
	cat build/signoff/$(DESIGN).log; \
	exit $$status

# ============================================================================
# Metal-only ECO
# ============================================================================

# A trial of the change stages on a routed base, by default this build's
# own layout: the layout revision in ID advanced by one on its ties, and
# nothing else. Its sign-off configuration, eco/trial.toml, judges the
# frozen layers and the routing. The trial is not released.
TRIAL_BUILD ?= build/$(DESIGN)_trial

.PHONY: eco-trial

eco-trial:
ifeq ($(ECO_BASE),)
	$(MAKE) --no-print-directory $(FINAL)/$(DESIGN).odb
endif
	$(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) ECO_BASE=$(or $(ECO_BASE),$(BUILD)) $(TRIAL_BUILD)/final/$(DESIGN).odb

ci-flow: place
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equivalence

# The test of every landing: locked limits, design, testbench, mutant and
# coverage checks, then the flow through placement with its checks
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci
	$(MAKE) --no-print-directory ci-flow

# ============================================================================
# Picture
# ============================================================================

# Drawn at full size, then shrunk to a small palette image
doc/layout_placed.png: $(PLACE)/3_4_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen GRADE_DIR=$(GRADE) STAGE_IN=$(PLACE)/3_4_detail.def IMAGE=$(PLACE)/layout_placed.png \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }
	convert $(PLACE)/layout_placed.png -resize 75% -colors 32 PNG8:$@

# Shrunk the same way, with the macro rows boxed and named by unit and the
# pin groups named by interface
doc/layout_routed.png: $(FINAL)/$(DESIGN).odb flow/picture_routed.tcl flow/picture_labels.py
	QT_QPA_PLATFORM=offscreen GRADE_DIR=$(GRADE) STAGE_IN=$(FINAL)/$(DESIGN).def IMAGE=$(FINAL)/layout_routed.png \
	    openroad -threads $(THREADS) -no_splash -exit flow/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1 \
	    || { tail -20 $(LOGS)/picture_routed.log; exit 1; }
	python3 flow/picture_labels.py --def $(FINAL)/$(DESIGN).def $(foreach lef,$(call KIT_VALUE,grade_macro_lefs),--lef $(lef)) \
	    --image $(FINAL)/layout_routed.png --out $@

picture: doc/layout_placed.png doc/layout_routed.png

clean:
	rm -rf $(BUILD)

# ============================================================================
# views.mk
# Command line of the hand-off view sessions
# ============================================================================

# Each view session reads the routed database in the layout tool. A model
# session loads one corner only, named by VIEW_CORNER, because with two
# corners loaded the fast model took the slow clock-to-output. The session
# that writes the port constraints reads each mode under its own name, and
# the first named mode replaces the default one (STA-3451).
# $(call run_view,SCRIPT,INPUT,RECORD_WITHOUT_SUFFIX,CORNER)
define run_view
	@mkdir -p $(dir $(3)) $(VIEWS) $(LOGS)
	GRADE_DIR=$(GRADE) DESIGN=$(DESIGN) SDC=$(SDC) REPORTS=$(dir $(3)) \
	STAGE_IN=$(2) STAGE_OUT=$(3) STAGE_SCRIPT=$(1) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(4) \
	laypnr --no-guess $(if $(filter flow/views.tcl,$(1)),--allow STA-3451) --run-record $(3).run.json -threads $(THREADS) -no_splash -exit tools/view_stage.tcl \
	    > $(LOGS)/$(notdir $(3)).log 2>&1 || { tail -20 $(LOGS)/$(notdir $(3)).log; exit 1; }
endef

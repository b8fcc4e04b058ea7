# hand-off views of the final database, each read back by the tool that consumes it
VIEWS_OUT ?= build/handoff
VIEWS_DB ?= $(FINAL_DB)
VIEWS_NETLIST ?= $(FINAL_NETLIST)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_CORNERS := SS TT FF
STA ?= sta
export VIEWS_OUT VIEWS_DB
export MACRO_VIEWS_DIR := $(VIEWS_DIR)

HANDOFF := $(VIEWS_OUT)/reedling_tma
# The func constraints come once for each speed grade: func for the standard grade and
# func_fast for the fast one. Shift and the models are the same in both.
VIEWS_FUNC_MODES := func func_fast
HANDOFF_VIEWS := $(HANDOFF).gds $(HANDOFF).lef $(HANDOFF).v $(HANDOFF).spef \
  $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF).$(corner).lib $(HANDOFF).shift.$(corner).sdc \
    $(foreach mode,$(VIEWS_FUNC_MODES),$(HANDOFF).$(mode).$(corner).sdc))
READBACK_DIR := $(VIEWS_OUT)/readback
READBACKS := $(READBACK_DIR)/gds.txt $(READBACK_DIR)/lef.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(READBACK_DIR)/model.$(corner).txt $(READBACK_DIR)/shift.$(corner).txt \
    $(foreach mode,$(VIEWS_FUNC_MODES),$(READBACK_DIR)/$(mode).$(corner).txt))

$(VIEWS_OUT)/%: private LOG_DIR = $(VIEWS_OUT)/logs

.PHONY: views
views: macro-views $(HANDOFF_VIEWS) $(READBACKS)
	@cat $(READBACKS)
	@ls -l $(HANDOFF_VIEWS)

VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS) constraints/func.sdc constraints/shift.sdc \
  flow/views.tcl flow/views_libraries.tcl flow/views_parasitics.tcl flow/views_lef.py flow/bump_sources.py \
  flow/libraries.tcl flow/read_constraints.tcl flow/parasitics.tcl checks/corner_libraries.tcl
VIEWS_SETTINGS = $(KEEPOUT) $(BUMP_PITCH) $(BUMP_OFFSET) $(BUMP_SIZE) $(SYNTH_VT) $(MACRO_NAMES)

$(VIEWS_OUT)/views.md5: $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS) FORCE
	$(call content_stamp,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(HANDOFF).gds: $(VIEWS_OUT)/views.md5
	cp $(VIEWS_GDS) $@

$(HANDOFF).v: $(VIEWS_OUT)/views.md5
	cp $(VIEWS_NETLIST) $@

$(HANDOFF).lef: $(VIEWS_OUT)/views.md5
	$(call run,7_1_lef,$(OPENROAD_PYTHON) flow/views_lef.py $(VIEWS_DB) $@ $(VIEWS_OUT)/bump_sources.toml)

$(HANDOFF).spef: $(VIEWS_OUT)/views.md5
	$(call run,7_2_parasitics,env VIEWS_SPEF=$@ $(OPENROAD_RUN) flow/views_parasitics.tcl)

# one session for each mode and corner, as sign-off times them
$(HANDOFF).func.%.sdc: $(HANDOFF).spef
	$(call run,7_3_func_$*,env VIEWS_MODE=func SPEED_GRADE=standard VIEWS_CORNER=$* VIEWS_SDC=constraints/func.sdc \
	  VIEWS_SPEF=$< $(OPENROAD_RUN) flow/views.tcl)

$(HANDOFF).func_fast.%.sdc: $(HANDOFF).spef
	$(call run,7_3_func_fast_$*,env VIEWS_MODE=func_fast SPEED_GRADE=fast VIEWS_CORNER=$* VIEWS_SDC=constraints/func.sdc \
	  VIEWS_SPEF=$< $(OPENROAD_RUN) flow/views.tcl)

$(HANDOFF).shift.%.sdc: $(HANDOFF).spef
	$(call run,7_3_shift_$*,env VIEWS_MODE=shift VIEWS_CORNER=$* VIEWS_SDC=constraints/shift.sdc VIEWS_SPEF=$< \
	  $(OPENROAD_RUN) flow/views.tcl)

# The models come from sessions of their own, one for each corner, on the func constraints
# without the input drivers.
$(HANDOFF).%.lib: $(HANDOFF).spef
	$(call run,7_3_model_$*,env VIEWS_MODE=model SPEED_GRADE=standard VIEWS_CORNER=$* VIEWS_SDC=constraints/func.sdc \
	  VIEWS_SPEF=$< $(OPENROAD_RUN) flow/views.tcl)

# read-back, each view in the tool that consumes it
$(READBACK_DIR)/gds.txt: $(HANDOFF).gds flow/views_read_gds.py
	@mkdir -p $(@D)
	$(call run,7_4_read_gds,env VIEWS_GDS=$< $(KLAYOUT) -zz -r flow/views_read_gds.py)
	@grep '^views' $(LOG_DIR)/7_4_read_gds.log > $@

$(READBACK_DIR)/lef.txt: $(HANDOFF).lef $(HANDOFF).v flow/views_read_lef.tcl
	@mkdir -p $(@D)
	$(call run,7_4_read_lef,$(OPENROAD_RUN) flow/views_read_lef.tcl)
	@grep '^views' $(LOG_DIR)/7_4_read_lef.log > $@

$(VIEWS_OUT)/wrapper.v: $(HANDOFF).v flow/views_wrapper.py
	$(PYTHON) flow/views_wrapper.py $< $(DESIGN_TOP) $@

$(READBACK_DIR)/model.%.txt: $(HANDOFF).%.lib $(HANDOFF).func.%.sdc $(VIEWS_OUT)/wrapper.v flow/views_read_model.tcl
	@mkdir -p $(@D)
	$(call run,7_4_read_model_$*,env VIEWS_CORNER=$* VIEWS_WRAPPER=$(VIEWS_OUT)/wrapper.v $(STA) -no_init -exit flow/views_read_model.tcl)
	@grep '^views' $(LOG_DIR)/7_4_read_model_$*.log > $@

$(READBACK_DIR)/func.%.txt: $(HANDOFF).func.%.sdc $(HANDOFF).v $(HANDOFF).spef flow/views_read_timing.tcl
	@mkdir -p $(@D)
	$(call run,7_4_read_func_$*,env VIEWS_MODE=func VIEWS_CORNER=$* $(STA) -no_init -exit flow/views_read_timing.tcl)
	@grep '^views' $(LOG_DIR)/7_4_read_func_$*.log > $@

$(READBACK_DIR)/func_fast.%.txt: $(HANDOFF).func_fast.%.sdc $(HANDOFF).v $(HANDOFF).spef flow/views_read_timing.tcl
	@mkdir -p $(@D)
	$(call run,7_4_read_func_fast_$*,env VIEWS_MODE=func_fast VIEWS_CORNER=$* $(STA) -no_init -exit flow/views_read_timing.tcl)
	@grep '^views' $(LOG_DIR)/7_4_read_func_fast_$*.log > $@

$(READBACK_DIR)/shift.%.txt: $(HANDOFF).shift.%.sdc $(HANDOFF).v $(HANDOFF).spef flow/views_read_timing.tcl
	@mkdir -p $(@D)
	$(call run,7_4_read_shift_$*,env VIEWS_MODE=shift VIEWS_CORNER=$* $(STA) -no_init -exit flow/views_read_timing.tcl)
	@grep '^views' $(LOG_DIR)/7_4_read_shift_$*.log > $@

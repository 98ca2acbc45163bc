# HAND-OFF VIEWS
# What chip integration takes: the top's GDS, abstract, timing views, netlist,
# parasitics and constraints, the slice's and the sensor's views, and the
# slice's budgets (its SDC). Everything is copied into one folder.
HANDOFF ?= $(BUILD)/handoff
TOP_VIEW_DIR = $(TOP_BUILD)/views

$(TOP_VIEW_DIR)/methone_rre_%.lib: $(TOP_BUILD)/final/final.odb flow/methone_rre/views.tcl \
  $(SLICE_VIEWS)/rre_slice_%.lib constraints/methone_rre.sdc
	@$(TOP_ENV) VIEW_CORNER=$* scripts/run_stage.sh $(TOP_VIEW_DIR) views_$* $(PNR_RUN) flow/methone_rre/views.tcl

$(TOP_VIEW_DIR)/methone_rre.lef: $(TOP_VIEW_DIR)/methone_rre_ss.lib

# CONSTRAINTS BY MODE
# The project's SDCs source the sign-off command's helper and take their mode from a variable,
# and an integrator's timer has neither. A session of its own for each level and mode reads
# the final layout, sources the SDC and writes the constraints as the timer holds them.
MODE_SDC_SCRIPT = scripts/write_mode_sdc.tcl
# The top also hands off shift_enable, its shift mode with scan_en timed.
SDC_MODES = func shift
TOP_MODE_SDCS = $(foreach mode,$(SDC_MODES) shift_enable,$(TOP_VIEW_DIR)/methone_rre_$(mode).sdc)
SLICE_MODE_SDCS = $(foreach mode,$(SDC_MODES),$(SLICE_VIEWS)/rre_slice_$(mode).sdc)
MODE_SDCS = $(TOP_MODE_SDCS) $(SLICE_MODE_SDCS)
MODE_SDC_CHECKS = $(MODE_SDCS:.sdc=.checked)

# The top takes the slice's own views at each corner, not the budget view, and no more
# threads than the other sessions.
TOP_MODE_ENV = $(TOP_ENV) THREADS=$(PNR_THREADS) \
  CORNER_VIEWS="$(SLICE_VIEWS)/rre_slice_%.lib views/droop_temp_sensor_%.lib"

# With AS_BUILT=1 the built layouts and views are taken as they stand.
TOP_MODE_INPUTS = $(if $(AS_BUILT),,$(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/final.spef $(SLICE_VIEW_LIBS))
SLICE_MODE_INPUTS = $(if $(AS_BUILT),,$(SLICE_BUILD)/final/final.odb $(SLICE_BUILD)/final/final.spef)

# write_mode_sdc ENVIRONMENT
define write_mode_sdc
	@rm -f $@ $@.new
	@$(1) SDC_MODE=$* MODE_SDC=$@.new scripts/run_stage.sh $(@D) sdc_$* $(PNR_RUN) $(MODE_SDC_SCRIPT)
	@mv $@.new $@
endef

$(TOP_MODE_SDCS): $(TOP_VIEW_DIR)/methone_rre_%.sdc: $(TOP_MODE_INPUTS) $(TOP_SDC) $(MODE_SDC_SCRIPT) \
  $(wildcard views/droop_temp_sensor_*.lib)
	$(call write_mode_sdc,$(TOP_MODE_ENV))

$(SLICE_MODE_SDCS): $(SLICE_VIEWS)/rre_slice_%.sdc: $(SLICE_MODE_INPUTS) $(SLICE_SDC) $(MODE_SDC_SCRIPT)
	$(call write_mode_sdc,$(SLICE_ENV))

# READ-BACK
# Any SDC in a level's views folder is read back in a fresh session on the level's final
# netlist. The check fails on a path under /opt, on a session that stops and on an object that
# the netlist lacks, and only a pass writes the .checked stamp.
# check_mode_sdc ENVIRONMENT
define check_mode_sdc
	@rm -f $@
	@if grep -n /opt $<; then echo "$< names a path under /opt"; exit 1; fi
	@$(1) CHECK_SDC=$< scripts/run_stage.sh $(@D) $(*F)_check $(PNR_RUN) $(MODE_SDC_SCRIPT)
	@scripts/sdc_warnings.sh $(@D)/$(*F)_check.log '^read back '
	@echo "$(<F) read back on the final netlist" | tee $@
endef

$(TOP_VIEW_DIR)/%.checked: $(TOP_VIEW_DIR)/%.sdc $(MODE_SDC_SCRIPT)
	$(call check_mode_sdc,$(TOP_MODE_ENV))

$(SLICE_VIEWS)/%.checked: $(SLICE_VIEWS)/%.sdc $(MODE_SDC_SCRIPT)
	$(call check_mode_sdc,$(SLICE_ENV))

.PHONY: handoff-sdc
handoff-sdc: $(MODE_SDC_CHECKS)
	@mkdir -p $(HANDOFF)
	cp $(MODE_SDCS) $(HANDOFF)/

HANDOFF_FILES = $(TOP_BUILD)/final/final.gds $(TOP_BUILD)/final/final.v $(TOP_BUILD)/final/final.spef \
  $(TOP_VIEW_DIR)/methone_rre.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/methone_rre_$(corner).lib) \
  $(SLICE_VIEWS)/rre_slice.lef $(SLICE_VIEWS)/rre_slice.gds \
  $(foreach corner,ss tt ff,$(SLICE_VIEWS)/rre_slice_$(corner).lib) \
  $(SLICE_BUILD)/final/final.v $(SLICE_BUILD)/final/final.spef \
  constraints/methone_rre.sdc constraints/rre_slice.sdc $(MODE_SDCS) \
  views/droop_temp_sensor.lef $(wildcard views/droop_temp_sensor_*.lib) models/droop_temp_sensor.sv

.PHONY: views
views: final-rre_slice views-rre_slice final-methone_rre $(HANDOFF_FILES) $(MODE_SDC_CHECKS)
	@mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/final/final.gds $(HANDOFF)/methone_rre.gds
	cp $(TOP_BUILD)/final/final.v $(HANDOFF)/methone_rre.v
	cp $(TOP_BUILD)/final/final.spef $(HANDOFF)/methone_rre.spef
	cp $(SLICE_BUILD)/final/final.v $(HANDOFF)/rre_slice.v
	cp $(SLICE_BUILD)/final/final.spef $(HANDOFF)/rre_slice.spef
	cp $(TOP_VIEW_DIR)/methone_rre.lef $(TOP_VIEW_DIR)/methone_rre_*.lib $(HANDOFF)/
	cp $(SLICE_VIEWS)/rre_slice.lef $(SLICE_VIEWS)/rre_slice.gds $(SLICE_VIEWS)/rre_slice_*.lib $(HANDOFF)/
	cp constraints/methone_rre.sdc constraints/rre_slice.sdc $(MODE_SDCS) $(HANDOFF)/
	cp views/droop_temp_sensor.lef views/droop_temp_sensor_*.lib models/droop_temp_sensor.sv $(HANDOFF)/
	@ls $(HANDOFF)

# HAND-OFF READ-BACK
# The files of the hand-off folder, read back in fresh sessions as an integrator would take
# them: the abstracts and the top's routed DEF in the router, each level's netlist, SPEF and
# mode SDCs in the timer, the Liberty views of all corners against the abstracts' pins, and
# the top GDS in KLayout. Each session must reach its closing line, and the timer's sessions
# must find every object that the SDC names. With AS_BUILT=1 the hand-off folder is read as it
# stands.
READBACK ?= $(BUILD)/handoff_readback
READBACK_SCRIPT = scripts/handoff_readback.tcl
READBACK_ENV = HANDOFF=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) \
  LOG_DIR=$(READBACK) TOP_DEF=$(TOP_BUILD)/final/final.def

# readback NAME, ENVIRONMENT
define readback
	@mkdir -p $(READBACK)
	@$(READBACK_ENV) $(2) scripts/run_stage.sh $(READBACK) $(1) $(PNR_RUN) $(READBACK_SCRIPT)
	@grep -q '^read back ' $(READBACK)/$(1).log || { echo "$(1): no closing line"; exit 1; }
endef

.PHONY: handoff-readback
handoff-readback: $(if $(AS_BUILT),,views) $(READBACK_SCRIPT) scripts/handoff_gds.py
	$(call readback,abstracts,STEP=abstracts)
	$(call readback,top_def,STEP=top_def)
	$(call readback,views,STEP=views)
	$(call readback,timing_methone_rre_func,STEP=timing LEVEL=methone_rre MODE=func)
	@scripts/sdc_warnings.sh $(READBACK)/timing_methone_rre_func.log '^read back '
	$(call readback,timing_methone_rre_shift,STEP=timing LEVEL=methone_rre MODE=shift)
	@scripts/sdc_warnings.sh $(READBACK)/timing_methone_rre_shift.log '^read back '
	$(call readback,timing_methone_rre_shift_enable,STEP=timing LEVEL=methone_rre MODE=shift_enable)
	@scripts/sdc_warnings.sh $(READBACK)/timing_methone_rre_shift_enable.log '^read back '
	$(call readback,timing_rre_slice_func,STEP=timing LEVEL=rre_slice MODE=func)
	@scripts/sdc_warnings.sh $(READBACK)/timing_rre_slice_func.log '^read back '
	$(call readback,timing_rre_slice_shift,STEP=timing LEVEL=rre_slice MODE=shift)
	@scripts/sdc_warnings.sh $(READBACK)/timing_rre_slice_shift.log '^read back '
	@scripts/run_stage.sh $(READBACK) gds $(PYTHON_EXE) scripts/handoff_gds.py \
	  --top-gds $(HANDOFF)/methone_rre.gds --slice-gds $(HANDOFF)/rre_slice.gds \
	  --lef $(HANDOFF)/methone_rre.lef
	@for log in $(READBACK)/*.log; do grep -h -E '^(read back|[a-z_]+(\.[a-z]+)?: |[a-z_]+, |die |hard macros|u_)' $$log; done \
	  | grep -v '^read /' | tee $(READBACK)/summary.txt

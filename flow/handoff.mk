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

HANDOFF_FILES = $(TOP_BUILD)/final/final.gds $(TOP_BUILD)/final/final.v $(TOP_BUILD)/final/final.spef \
  $(TOP_VIEW_DIR)/methone_rre.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/methone_rre_$(corner).lib) \
  $(SLICE_VIEWS)/rre_slice.lef $(SLICE_VIEWS)/rre_slice.gds \
  $(foreach corner,ss tt ff,$(SLICE_VIEWS)/rre_slice_$(corner).lib) \
  $(SLICE_BUILD)/final/final.v $(SLICE_BUILD)/final/final.spef \
  constraints/methone_rre.sdc constraints/rre_slice.sdc \
  views/droop_temp_sensor.lef $(wildcard views/droop_temp_sensor_*.lib) models/droop_temp_sensor.sv

.PHONY: views
views: final-rre_slice views-rre_slice final-methone_rre $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/final/final.gds $(HANDOFF)/methone_rre.gds
	cp $(TOP_BUILD)/final/final.v $(HANDOFF)/methone_rre.v
	cp $(TOP_BUILD)/final/final.spef $(HANDOFF)/methone_rre.spef
	cp $(SLICE_BUILD)/final/final.v $(HANDOFF)/rre_slice.v
	cp $(SLICE_BUILD)/final/final.spef $(HANDOFF)/rre_slice.spef
	cp $(TOP_VIEW_DIR)/methone_rre.lef $(TOP_VIEW_DIR)/methone_rre_*.lib $(HANDOFF)/
	cp $(SLICE_VIEWS)/rre_slice.lef $(SLICE_VIEWS)/rre_slice.gds $(SLICE_VIEWS)/rre_slice_*.lib $(HANDOFF)/
	cp constraints/methone_rre.sdc constraints/rre_slice.sdc $(HANDOFF)/
	cp views/droop_temp_sensor.lef views/droop_temp_sensor_*.lib models/droop_temp_sensor.sv $(HANDOFF)/
	@ls $(HANDOFF)

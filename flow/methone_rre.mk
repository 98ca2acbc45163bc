# METHONE_RRE
# The top's layout stages, in the slice flow's form: each stage reruns only when the content of
# its inputs changes. The slice's abstract and the sensor's views stand in for the macros.
TOP_BUILD ?= $(BUILD)/methone_rre
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TOP_SDC ?= constraints/methone_rre.sdc
SLICE_LEF ?= $(BUILD)/rre_slice/views/rre_slice.lef
SLICE_LIB ?= $(BUILD)/rre_slice/views/rre_slice_ss.lib
SENSOR_LEF ?= views/droop_temp_sensor.lef
SENSOR_LIB ?= views/droop_temp_sensor_ss.lib
TOP_VIEWS = $(SLICE_LEF) $(SLICE_LIB) $(SENSOR_LEF) $(SENSOR_LIB)
TOP_SETUP := flow/methone_rre/setup.tcl
TOP_ENV = DESIGN=methone_rre BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  SDC_FILES="$(TOP_SDC)" THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SENSOR_LEF=$(SENSOR_LEF) SENSOR_LIB=$(SENSOR_LIB)

# top_stage NAME, PREVIOUS DATABASE OR NETLIST, OTHER INPUTS
define top_stage
$(TOP_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@STAMP_WORDS="$$(TOP_ENV)" scripts/content_stamp.sh $$@ $(2) flow/methone_rre/$(1).tcl \
	  $(3) $$(FLOW_COMMON) $$(TOP_SETUP) $$(TOP_SDC) $$(TOP_VIEWS)

$(TOP_BUILD)/$(1)/$(1).odb: $(TOP_BUILD)/$(1)/inputs.sha256
	@$$(TOP_ENV) scripts/run_stage.sh $(TOP_BUILD)/$(1) $(1) $$(PNR_RUN) flow/methone_rre/$(1).tcl
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST),))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan/floorplan.odb,))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/pdn/pdn.odb,scripts/top_scan_swap.tcl))
$(eval $(call top_stage,gplace,$(TOP_BUILD)/scan_swap/scan_swap.odb,))
$(eval $(call top_stage,scan_stitch,$(TOP_BUILD)/gplace/gplace.odb,scripts/top_scan.tcl))
$(eval $(call top_stage,place,$(TOP_BUILD)/scan_stitch/scan_stitch.odb,scripts/top_scan_trace.tcl))

# BUMPS AND IR
# The bump pins of the grid become the IR sources, for the router's analysis here and as a
# [power] table that the sign-off configuration includes.
$(TOP_BUILD)/pdn/sources.toml: $(TOP_BUILD)/pdn/pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP_BUILD)/pdn/pdn.def $(TOP_BUILD)/pdn

$(TOP_BUILD)/ir/ir.rpt: $(TOP_BUILD)/pdn/sources.toml flow/methone_rre/ir.tcl
	@$(TOP_ENV) scripts/run_stage.sh $(TOP_BUILD)/ir ir $(PNR_RUN) flow/methone_rre/ir.tcl
	@cat $@

# PICTURES
# The open viewer reads the stage's DEF, not its database.
# top_picture STAGE, DEF
define top_picture
$(TOP_BUILD)/$(1)/top.png: $(TOP_BUILD)/$(1)/$(1).odb flow/common/picture.tcl
	@$$(TOP_ENV) DEF=$(TOP_BUILD)/$(1)/$(2) IMAGE=$$(abspath $$@) QT_QPA_PLATFORM=offscreen \
	  scripts/run_stage.sh $(TOP_BUILD)/$(1) picture $$(OPENROAD) -exit -no_init flow/common/picture.tcl
endef

$(eval $(call top_picture,floorplan,floorplan.def))
$(eval $(call top_picture,place,placed.def))

# FLOORPLAN CHECK
# Holds the placed top, the slice's latest database and the flow's settings to the floorplan
# and scan targets. The slice counts from its routed DEF once there is one.
SLICE_CHECK_DEF = $(firstword $(wildcard $(BUILD)/rre_slice/route/routed.def) $(BUILD)/rre_slice/place/placed.def)
TOP_CHECK = $(OPENROAD) -python -exit scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
  --slice-lef $(SLICE_LEF) --sensor-lef $(SENSOR_LEF) --slice-def $(SLICE_CHECK_DEF) \
  --limits signoff

$(TOP_BUILD)/place/floorplan_check.txt: $(TOP_BUILD)/place/place.odb scripts/check_floorplan.py FORCE
	@$(TOP_CHECK) --top-def $(TOP_BUILD)/place/placed.def > $@.log 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@; cat $@; exit $$status

.PHONY: floorplan-methone_rre place-methone_rre check-floorplan-methone_rre
floorplan-methone_rre: $(TOP_BUILD)/floorplan/top.png $(TOP_BUILD)/pdn/pdn.odb $(TOP_BUILD)/ir/ir.rpt
place-methone_rre: $(TOP_BUILD)/place/top.png
check-floorplan-methone_rre: $(TOP_BUILD)/place/floorplan_check.txt

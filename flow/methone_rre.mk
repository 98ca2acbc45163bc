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
TOP_SETUP := flow/methone_rre/setup.tcl

# SLICE BUDGET VIEW
# The top is placed and repaired against the slice's budgets, not against the slice's own
# times, so that the top's side of every boundary path keeps within its 60% of the period. The
# budget view is the slice's slow view with each boundary arc raised to the slice's 40% share.
# Synthesis, the hand-off views, flat timing and sign-off keep the slice's own views.
SLICE_BUDGET_LIB ?= $(TOP_BUILD)/budget/rre_slice_ss_budget.lib
BUDGET_OPTIONS = --period 1111 --top-share 0.6 --early 0.95 --late 1.05

$(SLICE_BUDGET_LIB): $(SLICE_LIB) scripts/budget_view.py
	@mkdir -p $(@D)
	python3 scripts/budget_view.py $(SLICE_LIB) $@ $(BUDGET_OPTIONS)

TOP_VIEWS = $(SLICE_LEF) $(SLICE_BUDGET_LIB) $(SENSOR_LEF) $(SENSOR_LIB)

# The top's placement and repair depend on the thread count, so it is pinned: at 8 threads two
# builds from one netlist give the same DEF at every stage.
TOP_PNR_THREADS ?= 8
TOP_ENV = DESIGN=methone_rre BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  SDC_FILES="$(TOP_SDC)" THREADS=$(TOP_PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_BUDGET_LIB) SENSOR_LEF=$(SENSOR_LEF) SENSOR_LIB=$(SENSOR_LIB)

# top_stage NAME, PREVIOUS DATABASE OR NETLIST, OTHER INPUTS
define top_stage
$(TOP_BUILD)/$(1)/inputs.sha256: $(2) $$(TOP_VIEWS) FORCE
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

# DOCUMENT PICTURES
# Small copies of both levels' final pictures for the README, named after their run:
# make doc-pictures RUN=r12
RUN ?= latest
.PHONY: doc-pictures
doc-pictures: $(TOP_BUILD)/final/top.png $(SLICE_BUILD)/final/slice.png
	convert $(TOP_BUILD)/final/top.png -resize 220x -colors 64 doc/top_final_$(RUN).png
	convert $(SLICE_BUILD)/final/slice.png -resize 260x -colors 64 doc/slice_final_$(RUN).png

# FLOORPLAN CHECK
# Holds the placed top, the slice's latest database and the flow's settings to the floorplan
# and scan targets. The slice counts from its routed DEF once there is one. With AS_BUILT=1
# (tests/tests.mk) the check reads the DEFs as they stand and remakes no stage.
SLICE_CHECK_DEF = $(firstword $(wildcard $(BUILD)/rre_slice/route/routed.def) $(BUILD)/rre_slice/place/placed.def)
TOP_CHECK = $(OPENROAD) -python -exit scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
  --slice-lef $(SLICE_LEF) --sensor-lef $(SENSOR_LEF) --slice-def $(SLICE_CHECK_DEF) \
  --limits signoff

$(TOP_BUILD)/place/floorplan_check.txt: $(if $(AS_BUILT),,$(TOP_BUILD)/place/place.odb) scripts/check_floorplan.py FORCE
	@$(TOP_CHECK) --top-def $(TOP_BUILD)/place/placed.def > $@.log 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@; cat $@; exit $$status

.PHONY: floorplan-methone_rre place-methone_rre check-floorplan-methone_rre
floorplan-methone_rre: $(TOP_BUILD)/floorplan/top.png $(TOP_BUILD)/pdn/pdn.odb $(TOP_BUILD)/ir/ir.rpt
place-methone_rre: $(TOP_BUILD)/place/top.png
check-floorplan-methone_rre: $(TOP_BUILD)/place/floorplan_check.txt

# CLOCK TREE TO FILL
# From the tree on, the stages load a slow and a fast view of each macro, and the router's own
# stages may use more threads than the rest. The ECO stage repairs the nets that break a limit
# once extracted.
TOP_ROUTE_THREADS ?= 8
SLICE_LIB_FAST ?= $(BUILD)/rre_slice/views/rre_slice_ff.lib
SENSOR_LIB_FAST ?= views/droop_temp_sensor_ff.lib
TOP_CORNERS := flow/methone_rre/corners.tcl
TOP_ROUTE_ENV = $(TOP_ENV) SLICE_LIB_FAST=$(SLICE_LIB_FAST) SENSOR_LIB_FAST=$(SENSOR_LIB_FAST)

# top_routed_stage NAME, PREVIOUS DATABASE, THREADS
define top_routed_stage
$(TOP_BUILD)/$(1)/inputs.sha256: $(2) $$(TOP_VIEWS) FORCE
	@STAMP_WORDS="$$(TOP_ROUTE_ENV) THREADS=$(3)" scripts/content_stamp.sh $$@ $(2) flow/methone_rre/$(1).tcl \
	  $$(TOP_CORNERS) $$(FLOW_COMMON) $$(TOP_SETUP) $$(TOP_SDC) $$(TOP_VIEWS) $$(SLICE_LIB_FAST) $$(SENSOR_LIB_FAST)

$(TOP_BUILD)/$(1)/$(1).odb: $(TOP_BUILD)/$(1)/inputs.sha256
	@$$(TOP_ROUTE_ENV) THREADS=$(3) scripts/run_stage.sh $(TOP_BUILD)/$(1) $(1) $$(PNR_RUN) flow/methone_rre/$(1).tcl
endef

$(eval $(call top_routed_stage,cts,$(TOP_BUILD)/place/place.odb,$(TOP_PNR_THREADS)))
$(eval $(call top_routed_stage,groute,$(TOP_BUILD)/cts/cts.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_routed_stage,route,$(TOP_BUILD)/groute/groute.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_routed_stage,eco,$(TOP_BUILD)/route/route.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_routed_stage,final,$(TOP_BUILD)/eco/eco.odb,$(TOP_ROUTE_THREADS)))
$(eval $(call top_picture,final,final.def))

# GDS
# The kit's cells and the slice's GDS fill the final DEF's cells. The sensor has no GDS and
# stays an empty cell, as do the SRAMs inside the slice.
SLICE_GDS ?= $(BUILD)/rre_slice/views/rre_slice.gds
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(SLICE_LEF) $(SENSOR_LEF)

$(TOP_BUILD)/final/final.gds: $(TOP_BUILD)/final/final.odb $(SLICE_GDS) scripts/gds_merge.py
	@scripts/run_stage.sh $(TOP_BUILD)/final gds $(PYTHON_EXE) scripts/gds_merge.py \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_BUILD)/final/final.def --top methone_rre \
	  --lef $(TOP_LEFS) --gds $(SLICE_CELL_GDS) $(SLICE_GDS) \
	  --allow-empty 'droop_temp_sensor|fakeram_.*' --out $@

# The routed top is held to the floorplan's rules too, wires over the sensor included.
$(TOP_BUILD)/final/floorplan_check.txt: $(if $(AS_BUILT),,$(TOP_BUILD)/final/final.odb) scripts/check_floorplan.py FORCE
	@$(TOP_CHECK) --top-def $(TOP_BUILD)/final/final.def > $@.log 2>&1; status=$$?; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@; cat $@; exit $$status

.PHONY: route-methone_rre final-methone_rre
route-methone_rre: $(TOP_BUILD)/route/route.odb
final-methone_rre: $(TOP_BUILD)/final/final.odb $(TOP_BUILD)/final/final.gds $(TOP_BUILD)/final/top.png \
  $(TOP_BUILD)/final/floorplan_check.txt $(TOP_BUILD)/pdn/sources.toml

# WORST PATH OF THE TOP
# Where the worst func path at SS of the top's whole sign-off run lies on the routed top, and
# which of its cells the layout added. It reads the run's report and the layout as they stand,
# and builds nothing, so it follows `make signoff`.
SIGNOFF_TOP_DIR ?= $(BUILD)/signoff/methone_rre
.PHONY: worst-path-methone_rre
worst-path-methone_rre: scripts/path_geometry.py
	python3 scripts/path_geometry.py --report $(SIGNOFF_TOP_DIR)/timing/func/SS/setup.rpt \
	  --group clk --def $(TOP_BUILD)/final/final.def --netlist $(TOP_NETLIST) \
	  > $(TOP_BUILD)/final/worst_path.txt
	@cat $(TOP_BUILD)/final/worst_path.txt

# LAYOUT MEASUREMENT
# Setup by kind of path, the worst endpoints by register class with their length against the
# distance of their ends, the top's side of the release paths and the cells that the layout
# added, for the top of any build folder. It builds nothing and writes only into OUT:
# make measure-layout STAGE=final MEASURE_BUILD=/path/to/build OUT=folder
# The routed top is timed by the slice's own views and the placed top by the budget view that
# placement used, unless MEASURE_VIEW names the other.
STAGE ?= final
MEASURE_BUILD ?= $(BUILD)
OUT ?= $(BUILD)/measure/$(STAGE)
MEASURE_VIEW ?= $(if $(filter place,$(STAGE)),budget,own)
MEASURE_PATHS ?= 200
MEASURE_REPORT_PATHS ?= 300
MEASURE_SLICE_LIB_own = $(MEASURE_BUILD)/rre_slice/views/rre_slice_ss.lib
MEASURE_SLICE_LIB_budget = $(MEASURE_BUILD)/methone_rre/budget/rre_slice_ss_budget.lib
MEASURE_SLICE_LIB = $(MEASURE_SLICE_LIB_$(MEASURE_VIEW))
MEASURE_INPUTS = $(MEASURE_BUILD)/methone_rre/$(STAGE)/$(STAGE).odb $(MEASURE_BUILD)/methone_rre/synth/synth.v \
  $(MEASURE_SLICE_LIB) $(MEASURE_BUILD)/rre_slice/views/rre_slice_ff.lib $(MEASURE_BUILD)/rre_slice/views/rre_slice.lef \
  $(if $(filter final,$(STAGE)),$(MEASURE_BUILD)/methone_rre/final/final.spef)

# The timer's report holds more paths a group than are ranked, since scan ports drop out of the
# ranking. The summary fails when a ranked endpoint is missing from it.
MEASURE_ENV = DESIGN=methone_rre BUILD_DIR=$(MEASURE_BUILD)/methone_rre SDC_FILES="$(TOP_SDC)" \
  THREADS=$(NPROC) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(MEASURE_BUILD)/rre_slice/views/rre_slice.lef \
  SLICE_LIB=$(MEASURE_SLICE_LIB) SLICE_LIB_FAST=$(MEASURE_BUILD)/rre_slice/views/rre_slice_ff.lib \
  SENSOR_LEF=$(SENSOR_LEF) SENSOR_LIB=$(SENSOR_LIB) SENSOR_LIB_FAST=$(SENSOR_LIB_FAST) \
  STAGE=$(STAGE) OUT_DIR=$(OUT) MODE=func PATH_COUNT=$(MEASURE_REPORT_PATHS)

.PHONY: measure-layout measure-picture
measure-layout: scripts/layout_measure.tcl scripts/layout_measure.py
	@[ -n "$(MEASURE_SLICE_LIB)" ] || { echo "MEASURE_VIEW must be own or budget"; exit 1; }
	@for input in $(MEASURE_INPUTS); do [ -f $$input ] || { echo "missing $$input"; exit 1; }; done
	@$(MEASURE_ENV) scripts/run_stage.sh $(OUT) measure $(PNR_RUN) scripts/layout_measure.tcl
	python3 scripts/layout_measure.py $(OUT) --netlist $(MEASURE_BUILD)/methone_rre/synth/synth.v \
	  --slice-lib $(MEASURE_SLICE_LIB) $(BUDGET_OPTIONS) --paths $(MEASURE_PATHS)

# The ingress's placement from a measurement's folder: make measure-picture OUT=folder IMAGE=file.png
IMAGE ?= $(OUT)/ingress.png
PICTURE_TITLE ?= methone_rre $(STAGE), ingress cells
measure-picture: scripts/ingress_picture.py
	python3 scripts/ingress_picture.py $(OUT) --title "$(PICTURE_TITLE)" > $(OUT)/ingress.svg
	convert $(OUT)/ingress.svg -strip -colors 64 $(IMAGE)

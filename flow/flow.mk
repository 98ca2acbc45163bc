# PLATFORM AND THREADS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 4
FLOW_COMMON := $(addprefix flow/common/,stage.tcl lef.tcl liberty.tcl rc.tcl)

.PHONY: FORCE
FORCE:

# RRE_SLICE
SLICE_BUILD ?= $(BUILD)/rre_slice
SLICE_NETLIST ?= $(BUILD)/rre_slice/synth/synth.v
SLICE_SDC ?= constraints/rre_slice.sdc
SLICE_SETUP := flow/rre_slice/setup.tcl flow/rre_slice/outline.tcl
SLICE_ENV = DESIGN=rre_slice BUILD_DIR=$(SLICE_BUILD) NETLIST=$(SLICE_NETLIST) \
  SDC_FILES="$(SLICE_SDC)" THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# slice_stage NAME, PREVIOUS DATABASE OR NETLIST, OTHER INPUTS
# The stamp runs every time but rewrites inputs.sha256 only when the inputs' content changes,
# so a stage reruns on new content and never on a new date alone.
define slice_stage
$(SLICE_BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@STAMP_WORDS="$$(SLICE_ENV)" scripts/content_stamp.sh $$@ $(2) flow/rre_slice/$(1).tcl \
	  $(3) $$(FLOW_COMMON) $$(SLICE_SETUP) $$(SLICE_SDC)

$(SLICE_BUILD)/$(1)/$(1).odb: $(SLICE_BUILD)/$(1)/inputs.sha256
	@$$(SLICE_ENV) scripts/run_stage.sh $(SLICE_BUILD)/$(1) $(1) $$(PNR_RUN) flow/rre_slice/$(1).tcl
endef

$(eval $(call slice_stage,floorplan,$(SLICE_NETLIST),))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/floorplan/floorplan.odb,))
$(eval $(call slice_stage,scan_swap,$(SLICE_BUILD)/pdn/pdn.odb,scripts/scan_swap.tcl))
$(eval $(call slice_stage,gplace,$(SLICE_BUILD)/scan_swap/scan_swap.odb,))
$(eval $(call slice_stage,scan_stitch,$(SLICE_BUILD)/gplace/gplace.odb,scripts/scan_stitch.tcl))
$(eval $(call slice_stage,place,$(SLICE_BUILD)/scan_stitch/scan_stitch.odb,))
$(eval $(call slice_stage,cts,$(SLICE_BUILD)/place/place.odb,))
$(eval $(call slice_stage,groute,$(SLICE_BUILD)/cts/cts.odb,))
$(eval $(call slice_stage,route,$(SLICE_BUILD)/groute/groute.odb,))
$(eval $(call slice_stage,final,$(SLICE_BUILD)/route/route.odb,))

# GDS
# The PDK has no layout of the SRAMs, so they stay empty cells.
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SLICE_CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(SLICE_BUILD)/final/final.gds: $(SLICE_BUILD)/final/final.odb scripts/gds_merge.py
	@scripts/run_stage.sh $(SLICE_BUILD)/final gds $(PYTHON_EXE) scripts/gds_merge.py \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(SLICE_BUILD)/final/final.def --top rre_slice \
	  --lef $(SLICE_LEFS) --gds $(SLICE_CELL_GDS) --allow-empty 'fakeram_.*' --out $@

# TIMING VIEWS AND ABSTRACT
SLICE_VIEWS ?= $(SLICE_BUILD)/views
SLICE_VIEW_INPUTS = $(SLICE_BUILD)/final/final.odb $(SLICE_BUILD)/final/final.spef flow/rre_slice/views.tcl

$(SLICE_VIEWS)/inputs.sha256: $(SLICE_BUILD)/final/final.odb FORCE
	@STAMP_WORDS="$(SLICE_ENV)" scripts/content_stamp.sh $@ $(SLICE_VIEW_INPUTS) \
	  $(FLOW_COMMON) $(SLICE_SETUP) $(SLICE_SDC)

$(SLICE_VIEWS)/rre_slice_ss.lib $(SLICE_VIEWS)/rre_slice.lef &: $(SLICE_VIEWS)/inputs.sha256
	@$(SLICE_ENV) VIEW_CORNER=ss scripts/run_stage.sh $(SLICE_VIEWS) views_ss $(PNR_RUN) flow/rre_slice/views.tcl

$(SLICE_VIEWS)/rre_slice_%.lib: $(SLICE_VIEWS)/inputs.sha256
	@$(SLICE_ENV) VIEW_CORNER=$* scripts/run_stage.sh $(SLICE_VIEWS) views_$* $(PNR_RUN) flow/rre_slice/views.tcl

$(SLICE_VIEWS)/rre_slice.gds: $(SLICE_BUILD)/final/final.gds
	cp $< $@

# VIEW ORDER CHECK
SLICE_VIEW_LIBS = $(foreach corner,ss tt ff,$(SLICE_VIEWS)/rre_slice_$(corner).lib)
$(SLICE_VIEWS)/arcs.txt: $(SLICE_VIEW_LIBS) flow/rre_slice/view_check.tcl
	@VIEW_DIR=$(SLICE_VIEWS) scripts/run_stage.sh $(SLICE_VIEWS) view_check $(PNR_RUN) flow/rre_slice/view_check.tcl
	@cat $@

# PICTURES
$(SLICE_BUILD)/place/slice.png: $(SLICE_BUILD)/place/place.odb flow/common/picture.tcl
	@DESIGN=rre_slice DEF=$(SLICE_BUILD)/place/placed.def IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen scripts/run_stage.sh $(SLICE_BUILD)/place picture \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl

$(SLICE_BUILD)/final/slice.png: $(SLICE_BUILD)/final/final.odb flow/common/picture.tcl
	@DESIGN=rre_slice DEF=$(SLICE_BUILD)/final/final.def IMAGE=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen scripts/run_stage.sh $(SLICE_BUILD)/final picture \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl

# SLICE TARGETS
.PHONY: place-rre_slice route-rre_slice final-rre_slice views-rre_slice ci-place-rre_slice
place-rre_slice: $(SLICE_BUILD)/place/place.odb $(SLICE_BUILD)/place/slice.png
route-rre_slice: $(SLICE_BUILD)/route/route.odb
final-rre_slice: $(SLICE_BUILD)/final/final.odb $(SLICE_BUILD)/final/final.gds $(SLICE_BUILD)/final/slice.png
views-rre_slice: $(SLICE_VIEWS)/rre_slice.lef $(SLICE_VIEWS)/rre_slice.gds $(SLICE_VIEW_LIBS) $(SLICE_VIEWS)/arcs.txt

# CI PLACEMENT CHECKS
SLICE_CHECK_DB ?= $(SLICE_BUILD)/scan_stitch/scan_stitch.odb
ci-place-rre_slice: $(SLICE_CHECK_DB)
	@$(SLICE_ENV) CHECK_DB=$(SLICE_CHECK_DB) scripts/run_stage.sh $(SLICE_BUILD)/ci placement_checks \
	  $(PNR_RUN) flow/common/placement_checks.tcl
	@scripts/sdc_warnings.sh $(SLICE_BUILD)/ci/placement_checks.log

# METHONE_RRE
include flow/methone_rre.mk

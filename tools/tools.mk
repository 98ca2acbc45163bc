# Tool commands. Every other make file and script reaches the tools only through these variables.

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --build-threads $(NPROC)
SIM_BENCH = $(SIM_RUN) --cache $(BUILD)/tb/simulator_cache
# A run's own cache folder follows SIM_CACHE, and a macro definition follows SIM_DEFINE.
SIM_CACHE = --cache
SIM_DEFINE = +define+
BENCH_VERILATOR ?= verilator
BENCH_VERILATOR_TIMESCALE = --timescale 1ns/1ps
BENCH_VERILATOR_FLAGS = --binary --timing $(BENCH_VERILATOR_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs $(NPROC) --output-split 4000 --output-split-cfuncs 4000

# Own checks: four states from X, one seed. Netlists run on cell models that synthesis writes
# from the Liberty views. Clock gates get none, so the bench's clock gate model stands in.
VERIF_SIM = $(SIM) sim --timescale 1ns/1ps --build-threads $(NPROC) --threads $(NPROC) --seed 1
SIM_CELL_LIBS = $(SYNTH_CELL_LIBS) $(wildcard $(foreach flavour,RVT SLVT,$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib))
SIM_CELL_MODELS = $(BUILD)/verif/cells/cells.v

$(SIM_CELL_MODELS): tools/tools.mk
	@mkdir -p $(@D)
	@$(SYNTH) models $(addprefix --lib ,$(SIM_CELL_LIBS)) -o $@ > $(@D)/models.log 2>&1 \
	  || { tail -5 $(@D)/models.log; exit 1; }

# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach flavour,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib.gz)))
SYNTH_RAM_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_256x128.lib
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The pending-write table size, for trials. Empty takes the RTL's default.
PW_ENTRIES ?=

# synthesize TOP, OUT_DIR, SDC, OPTIONS, FILES
define synthesize
	@mkdir -p $(2)
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@cat $(2)/counts.txt
endef

SLICE_FILES := $(call design_files,designs/rre_slice.json)
SLICE_SYNTH_OPTIONS = $(addprefix -lib ,$(SYNTH_RAM_LIBS)) $(if $(PW_ENTRIES),-parameter PW_ENTRIES=$(PW_ENTRIES))

$(BUILD)/rre_slice/synth/synth.v: $(SLICE_FILES) constraints/rre_slice.sdc tools/synth.tcl
	$(call synthesize,rre_slice,$(@D),constraints/rre_slice.sdc,$(SLICE_SYNTH_OPTIONS),$(SLICE_FILES))

# Trial sizes of the pending-write table, beside the main netlist: make synth-rre_slice-pw12
$(BUILD)/rre_slice/synth_pw%/synth.v: $(SLICE_FILES) constraints/rre_slice.sdc tools/synth.tcl
	$(call synthesize,rre_slice,$(@D),constraints/rre_slice.sdc,$(addprefix -lib ,$(SYNTH_RAM_LIBS)) -parameter PW_ENTRIES=$*,$(SLICE_FILES))

# The slice and the sensor stay boxes at the top, timed by their slow views. The top therefore
# waits for the slice's layout, so that its netlist does not depend on the order of the build.
TOP_FILES := $(call design_files,design.json)
TOP_MACRO_LIBS = views/droop_temp_sensor_ss.lib $(BUILD)/rre_slice/views/rre_slice_ss.lib
TOP_SYNTH_OPTIONS = -blackbox rre_slice -blackbox droop_temp_sensor $(addprefix -lib ,$(TOP_MACRO_LIBS))

$(BUILD)/methone_rre/synth/synth.v: $(TOP_FILES) $(TOP_MACRO_LIBS) constraints/methone_rre.sdc tools/synth.tcl
	$(call synthesize,methone_rre,$(@D),constraints/methone_rre.sdc,$(TOP_SYNTH_OPTIONS),$(TOP_FILES))

.PHONY: synth synth-rre_slice synth-methone_rre
synth: synth-rre_slice synth-methone_rre
synth-rre_slice: $(BUILD)/rre_slice/synth/synth.v
synth-methone_rre: $(BUILD)/methone_rre/synth/synth.v
synth-rre_slice-pw%: $(BUILD)/rre_slice/synth_pw%/synth.v ;

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -exit

# EQUIVALENCE
EQUIV ?= eqcheck

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
SLICE_EQUIV_DIR = $(realpath $(BUILD))/rre_slice/equiv

$(BUILD)/rre_slice/equiv/job.yaml: $(BUILD)/rre_slice/synth/synth.v
	rm -rf $(SLICE_EQUIV_DIR)
	mkdir -p $(SLICE_EQUIV_DIR)/in
	cp -r $(BUILD)/rre_slice/synth/synth.v $(BUILD)/rre_slice/synth/stages $(SLICE_EQUIV_DIR)/in/
	$(SYNTH) ref --top rre_slice $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_RAM_LIBS)) \
	  $(if $(PW_ENTRIES),-G PW_ENTRIES=$(PW_ENTRIES)) --findings $(SLICE_EQUIV_DIR)/in/findings.txt \
	  -o $(SLICE_EQUIV_DIR)/in/ref.v $(SLICE_FILES) > $(SLICE_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(SLICE_EQUIV_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rre_slice'"; \
	  echo "verilog_design2_top: 'rre_slice'"; \
	  printf "liberty_files: ["; separator=""; \
	  for lib in $(SYNTH_CELL_LIBS) $(SYNTH_RAM_LIBS); do printf "%s'%s'" "$$separator" "$$lib"; separator=", "; done; \
	  echo "]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $@

.PHONY: equiv-rre_slice
equiv-rre_slice: $(BUILD)/rre_slice/equiv/job.yaml
	cd $(SLICE_EQUIV_DIR) && $(EQUIV) --config job.yaml

# Placed slice. The router writes the netlist of the CI flow's last database, and a copy
# without the scan outputs, in tests/tests.mk. Shift is held off, so the chains are unseen.
PLACED_EQUIV = $(BUILD)/verif/equiv-rre_slice-placed

$(PLACED_EQUIV)/job.yaml: $(PLACED_EQUIV)/in/netlist.v $(if $(AS_BUILT),,$(BUILD)/rre_slice/synth/synth.v) $(SLICE_FILES) tools/tools.mk
	$(SYNTH) ref --top rre_slice $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_RAM_LIBS)) --remove-port scan_out \
	  $(if $(PW_ENTRIES),-G PW_ENTRIES=$(PW_ENTRIES)) --findings $(@D)/in/findings.txt \
	  -o $(@D)/in/ref.v $(SLICE_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	rm -rf $(@D)/in/stages
	cp -r $(BUILD)/rre_slice/synth/stages $(@D)/in/
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rre_slice'"; \
	  echo "verilog_design2_top: 'rre_slice'"; \
	  printf "liberty_files: ["; separator=""; \
	  for lib in $(SYNTH_CELL_LIBS) $(SYNTH_RAM_LIBS); do printf "%s'%s'" "$$separator" "$$lib"; separator=", "; done; \
	  echo "]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NPROC)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $@

# equiv_run NAME, INPUT: the checker runs in the real folder, since it refuses paths through links.
define equiv_run
	@folder=$(realpath $(BUILD))/verif/$(1); start=$$(date +%s); \
	rm -f $$folder/report.json $$folder/run.log; \
	( cd $$folder && $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	figure=$$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print(report["verdict"], report["comparison"]["compare_points_compared"], "compare points")' \
	  $$folder/report.json 2>/dev/null || echo "no report"); \
	case "$$figure" in "EQUIVALENT "[1-9]*) proved=0 ;; NOT-EQUIVALENT*) proved=1; figure="differs from the RTL, $$figure" ;; *) proved=1 ;; esac; \
	tail -n 1 $$folder/run.log | cut -c 1-200; \
	scripts/verif_result.sh $(BUILD)/verif/results $(1) $$((status | proved)) "$(2): $$figure, exit $$status, $$seconds s"
endef

.PHONY: equiv-rre_slice-placed
equiv-rre_slice-placed: $(PLACED_EQUIV)/job.yaml
	$(call equiv_run,equiv-rre_slice-placed,rre_slice netlist of $(notdir $(SLICE_CHECK_DB)))

# VIEWER, open tools
OPENROAD ?= openroad

# PRESENCE
# A missing tool stops the run here rather than in the middle of a step.
.PHONY: tools-check
tools-check:
	@for tool in $(SIM) $(SYNTH) $(PNR) $(EQUIV) $(OPENROAD); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(SIM) $(SYNTH) $(PNR) $(EQUIV) $(OPENROAD)"

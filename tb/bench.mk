# TESTBENCH

BENCH_BUILD = $(BUILD)/tb
# The sign-off command takes at most 12 runs, so some runs name two or three tests in turn.
BENCH_RUNS = workload latency droop ordering,replica_order full_table collapse_release ack_errors resets,epoch_ring_after_core \
  ring_registers,register_writes unknown_opcodes random:1 random:7

# The sensor's simulation model, where present, replaces its port stub and imports
# sensor_stim_pkg, so the package is compiled first.
BENCH_SENSOR_MODEL = $(wildcard models/droop_temp_sensor.sv)
BENCH_RTL = $(filter-out rtl/rre_pkg.sv $(if $(BENCH_SENSOR_MODEL),rtl/droop_temp_sensor.sv),$(sort $(wildcard rtl/*.sv)))
BENCH_FILES = rtl/rre_pkg.sv tb/sensor_stim_pkg.sv $(BENCH_RTL) models/fakeram_256x64.sv models/fakeram_256x128.sv \
  $(BENCH_SENSOR_MODEL) $(BENCH_BUILD)/icg_model.sv tb/rre_ref_model.sv tb/methone_rre_tb.sv

# The PDK's clock gate has no model in the repository, so the bench uses a behavioral one.
$(BENCH_BUILD)/icg_model.sv:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# FILE LIST
$(BENCH_BUILD)/bench.f: $(BENCH_FILES) tb/bench.mk
	@printf '%s\n' $(BENCH_FILES) > $@

# RUN LOOP
define bench_loop
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; start=$$(date +%s); \
	for run in $(BENCH_RUNS); do \
	  args="+test=$${run%%:*}"; \
	  case $$run in *:*) args="$$args +seed=$${run#*:}";; esac; \
	  log=$(BENCH_BUILD)/logs/$(1)_$$(echo $$run | tr : _).log; \
	  $(2) $$args +period_ns=1.111 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$run  see $$log"; status=1; \
	    grep -m 4 -i -E 'error|fail|scope' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$(1): all runs took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# VERILATOR BUILD
$(BENCH_BUILD)/verilator/methone_rre_tb: $(BENCH_FILES)
	$(BENCH_VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module methone_rre_tb -Mdir $(BENCH_BUILD)/verilator \
	  -o methone_rre_tb $(BENCH_FILES) > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_BUILD)/verilator_build.log; exit 1; }

# TARGETS
.PHONY: sim sim-verilator sim-lint
sim: $(BENCH_BUILD)/bench.f
	$(call bench_loop,sim,$(SIM_BENCH) -f $(BENCH_BUILD)/bench.f --top methone_rre_tb)

sim-verilator: $(BENCH_BUILD)/verilator/methone_rre_tb
	$(call bench_loop,verilator,$(BENCH_BUILD)/verilator/methone_rre_tb +verilator+quiet)

sim-lint: $(BENCH_BUILD)/bench.f
	$(BENCH_VERILATOR) --lint-only --timing $(BENCH_VERILATOR_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module methone_rre_tb $(BENCH_FILES)
	$(SIM_BENCH) -f $(BENCH_BUILD)/bench.f --top methone_rre_tb --lint-only

# SEED SWEEP
# Each test of the bench with more seeds than its runs above use: seeds 1 to SWEEP_SEEDS, and
# the random test with seeds 1 to SWEEP_RANDOM_SEEDS, NPROC runs at a time. SWEEP_FILES can name
# another file list, such as an older bench's. Outside CI, since it takes several minutes.
SWEEP_SEEDS ?= 40
SWEEP_RANDOM_SEEDS ?= 300
SWEEP_FILES ?= $(BENCH_BUILD)/bench.f

.PHONY: sim-sweep
sim-sweep: $(BENCH_BUILD)/bench.f
	@SWEEP_COMMAND="$(SIM_RUN) $(SIM_CACHE) $(BENCH_BUILD)/sweep_cache -f $(SWEEP_FILES) --top methone_rre_tb" \
	  scripts/bench_sweep.sh $(BENCH_BUILD)/sweep $(NPROC) $(SWEEP_SEEDS) $(SWEEP_RANDOM_SEEDS) \
	  $(sort $(foreach run,$(BENCH_RUNS),$(firstword $(subst :, ,$(run)))))

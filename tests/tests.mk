# OWN CHECKS
# Each writes PASS or FAIL with its figure to build/verif/results/NAME.txt. The [[fault]] entries
# of the sign-off configurations run each of them on a bad input. Include this file after
# flow/flow.mk and tb/bench.mk, since its rules name their variables.
VERIF = $(BUILD)/verif
VERIF_RESULT = scripts/verif_result.sh $(VERIF)/results

# With AS_BUILT=1 the checks take the built netlists, databases and DEFs as they stand and remake
# none of them. The fault copies hold only the last stages, so their commands set it.
layout_input = $(if $(AS_BUILT),,$(1))

# The IR split reads both levels' sign-off reports, so it runs after them, apart from the
# checks on the layouts.
.PHONY: verif verif-layout
verif-layout: equiv-rre_slice-placed scan-sim-rre_slice scan-sim-methone_rre xcheck slvt-share
verif: verif-layout ir-split

# PLACED NETLIST
# The equivalence check's inputs, from the last database of the CI flow (tools/tools.mk).
$(VERIF)/equiv-rre_slice-placed/in/netlist.v: $(call layout_input,$(SLICE_CHECK_DB) scripts/write_netlist.tcl)
	@mkdir -p $(@D)
	@DB=$(SLICE_CHECK_DB) NETLIST=$(VERIF)/equiv-rre_slice-placed/placed.v TRIMMED_NETLIST=$@ \
	  TRIMMED_PORTS=scan_out scripts/run_stage.sh $(VERIF)/equiv-rre_slice-placed write_netlist \
	  $(PNR_RUN) scripts/write_netlist.tcl

# SCAN SHIFT
SCAN_SIM_FILES = tb/sensor_stim_pkg.sv $(SIM_CELL_MODELS) $(BENCH_BUILD)/icg_model.sv \
  models/fakeram_256x64.sv models/fakeram_256x128.sv models/droop_temp_sensor.sv

# scan_shift NAME, TOP, NETLISTS (the top's first), CHAINS, CLOCKS, OTHER OPTIONS
# The trace writes the bench even when it finds a fault, so that the shift shows it too.
define scan_shift
	@rm -rf $(VERIF)/$(1)
	@mkdir -p $(VERIF)/$(1)
	@start=$$(date +%s); \
	python3 scripts/scan_shift_check.py --netlist $(3) --top $(2) --chains $(4) --clock $(5) $(6) \
	  --out $(VERIF)/$(1) > $(VERIF)/$(1)/trace.log 2>&1; trace=$$?; \
	printf '%s\n' $(SCAN_SIM_FILES) $(3) $(VERIF)/$(1)/scan_shift_tb.sv > $(VERIF)/$(1)/files.f; \
	$(VERIF_SIM) --cache $(VERIF)/$(1)/cache -f $(VERIF)/$(1)/files.f --top scan_shift_tb \
	  > $(VERIF)/$(1)/sim.log 2>&1; shift=$$?; \
	grep -q '^SCAN PASS' $(VERIF)/$(1)/sim.log || shift=1; \
	grep -h -m 4 'FAIL\|rror' $(VERIF)/$(1)/trace.log $(VERIF)/$(1)/sim.log; \
	lengths=$$(awk '!/^#/ {printf "%s%s", separator, $$5; separator=","}' $(VERIF)/$(1)/chains.txt 2>/dev/null); \
	parities=$$(awk '!/^#/ {printf "%s%s", separator, $$6; separator=","}' $(VERIF)/$(1)/chains.txt 2>/dev/null); \
	cycles=$$(sed -n 's/^SCAN PASS .*, \([0-9]*\) cycles/\1/p' $(VERIF)/$(1)/sim.log); \
	$(VERIF_RESULT) $(1) $$((trace | shift)) "$(2), $(firstword $(3)): chains of $$lengths flops," \
	  "parity $$parities, trace exit $$trace, shift exit $$shift, $${cycles:-no} cycles, $$(( $$(date +%s) - start )) s"
endef

.PHONY: scan-sim-rre_slice scan-sim-methone_rre
scan-sim-rre_slice: $(call layout_input,$(SLICE_BUILD)/final/final.odb) $(SCAN_SIM_FILES)
	$(call scan_shift,scan-sim-rre_slice,rre_slice,$(SLICE_BUILD)/final/final.v,2,clk)

# The top's netlist holds the slices as instances, so the slice's netlist comes too. Its own
# chains (16 to 19) are timed by clk and ring_clk.
TOP_SCAN_NETLIST ?= $(TOP_BUILD)/final/final.v
scan-sim-methone_rre: $(TOP_SCAN_NETLIST) $(call layout_input,$(SLICE_BUILD)/final/final.odb) $(SCAN_SIM_FILES)
	$(call scan_shift,scan-sim-methone_rre,methone_rre,$(TOP_SCAN_NETLIST) $(SLICE_BUILD)/final/final.v,20,clk ring_clk,--hold rst_n=1 ring_rst_n=1)

# RESET X CHECK
# The top's RTL, with the sensor's model in place of its port stub, and the SRAMs starting from X.
XCHECK_RTL = $(filter-out rtl/rre_pkg.sv rtl/droop_temp_sensor.sv,$(TOP_FILES))
XCHECK_FILES = rtl/rre_pkg.sv tb/sensor_stim_pkg.sv $(XCHECK_RTL) models/fakeram_256x64.sv \
  models/fakeram_256x128.sv models/droop_temp_sensor.sv $(BENCH_BUILD)/icg_model.sv \
  tests/xcheck/reset_xcheck_tb.sv

# xcheck_run NAME, FILES, INPUT
define xcheck_run
	@mkdir -p $(VERIF)/$(1)
	@printf '%s\n' $(2) > $(VERIF)/$(1)/files.f
	@start=$$(date +%s); \
	$(VERIF_SIM) --cache $(VERIF)/$(1)/cache -f $(VERIF)/$(1)/files.f --top reset_xcheck_tb \
	  > $(VERIF)/$(1)/sim.log 2>&1; status=$$?; \
	grep -q '^XCHECK PASS' $(VERIF)/$(1)/sim.log || status=1; \
	grep -m 4 'unknown\|FAIL\|rror' $(VERIF)/$(1)/sim.log; \
	checked=$$(sed -n 's/^XCHECK PASS \([0-9]*\) cycles.*/\1/p' $(VERIF)/$(1)/sim.log); \
	unknown=$$(sed -n 's/^XCHECK FAIL \([0-9]*\) errors.*/\1/p' $(VERIF)/$(1)/sim.log); \
	text="$${checked:+no control output unknown in $$checked cycles}$${unknown:+$$unknown unknown control outputs}"; \
	$(VERIF_RESULT) $(1) $$status "$(3): $${text:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s"
endef

.PHONY: xcheck
xcheck: $(XCHECK_FILES)
	$(call xcheck_run,xcheck,$(XCHECK_FILES),methone_rre RTL)

# SLVT SHARE
# Both levels' netlists are judged, and a missing one fails.
SLVT_LIMIT ?= 25
SLVT_TOP_NETLIST ?= $(TOP_BUILD)/final/final.v

.PHONY: slvt-share
slvt-share: $(call layout_input,$(SLICE_BUILD)/final/final.odb)
	@mkdir -p $(VERIF)/slvt-share
	@python3 scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLICE_BUILD)/final/final.v $(SLVT_TOP_NETLIST) \
	  > $(VERIF)/slvt-share/share.txt 2>&1; status=$$?; \
	cat $(VERIF)/slvt-share/share.txt; \
	$(VERIF_RESULT) slvt-share $$status "$$(sed 's/^[A-Z]* //' $(VERIF)/slvt-share/share.txt | paste -sd ' ')"

# IR SPLIT
# The static drops of both levels' sign-off runs add from bump to slice cell, so their sum is
# held to the sum of the two levels' limits.
IR_SLICE_REPORT ?= $(BUILD)/signoff/rre_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/methone_rre/report.json

.PHONY: ir-split
ir-split:
	@mkdir -p $(VERIF)/ir-split
	@python3 scripts/ir_split.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT) \
	  --slice-limits signoff/rre_slice.limits.toml --top-limits signoff/methone_rre.limits.toml \
	  > $(VERIF)/ir-split/split.txt 2>&1; status=$$?; \
	cat $(VERIF)/ir-split/split.txt; \
	$(VERIF_RESULT) ir-split $$status "$$(sed 's/^[A-Z]* //' $(VERIF)/ir-split/split.txt | paste -sd ',' | sed 's/,/, /g')"

# FLAT TIMING
# Both levels' routed netlists and extracted parasitics in one session for each corner and mode,
# the slice's netlist standing in for its view in every copy. The router's timer runs it, since
# it reads the hierarchy many times faster than the open timer. Reports go to
# build/verif/flat/CORNER/MODE, and a missing netlist or SPEF fails the run.
FLAT = $(VERIF)/flat
FLAT_MODES ?= func shift shift_enable
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_BUILD)/final/final.v
FLAT_SLICE_SPEF ?= $(SLICE_BUILD)/final/final.spef
FLAT_DESIGN = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
FLAT_SENSOR_LIB_slow = $(SENSOR_LIB)
FLAT_SENSOR_LIB_fast = $(SENSOR_LIB_FAST)
flat_figure = $$(sed -n 's/^$(1) //p' $$folder/summary.txt)

# flat_run NAME, FOLDER, CORNER, MODES
define flat_run
	@start=$$(date +%s); status=0; text="$(3)"; \
	for input in $(FLAT_DESIGN); do \
	  [ -f $$input ] || { echo "missing $$input"; status=1; text="$$text, missing $$input"; }; \
	done; \
	for mode in $(4); do \
	  [ $$status = 0 ] || break; \
	  folder=$(FLAT)/$(2)/$$mode; rm -rf $$folder; \
	  FLAT_CORNER=$(3) FLAT_MODE=$$mode OUT_DIR=$$folder THREADS=$(PNR_THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SENSOR_LIB=$(FLAT_SENSOR_LIB_$(3)) SDC_FILE=$(TOP_SDC) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    scripts/run_stage.sh $$folder flat_timing $(PNR_RUN) scripts/flat_timing.tcl || status=1; \
	  if [ -f $$folder/summary.txt ]; then \
	    [ "$(call flat_figure,failures)" = 0 ] || status=1; \
	    sed -n 's/^failure //p' $$folder/summary.txt; \
	    text="$$text, $$mode at $(call flat_figure,period_ps) ps: WNS $(call flat_figure,setup_wns_ps) ps,"; \
	    text="$$text TNS $(call flat_figure,setup_tns_ps) ps, worst hold $(call flat_figure,hold_wns_ps) ps"; \
	  else \
	    status=1; text="$$text, $$mode: no result"; \
	  fi; \
	done; \
	$(VERIF_RESULT) $(1) $$status "$$text, $$(( $$(date +%s) - start )) s"
endef

FLAT_SCRIPTS = scripts/flat_timing.tcl flow/common/liberty.tcl $(TOP_SDC)

.PHONY: flat-timing flat-timing-slow flat-timing-fast
flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%: $(FLAT_SCRIPTS)
	$(call flat_run,flat_timing_$*,$*,$*,$(FLAT_MODES))

# MUTANT DIFFERENCES
# The bench's mutants that survive the sign-off command's samples, rebuilt by text changes and
# simulated beside the unchanged RTL, with every slice output compared at every edge of every
# bench run and 16 more random seeds. Three controls show that two caught mutants differ and that
# a comment does not. The RTL's own checks are left out (SYNTHESIS defined), as they are from the
# mutated netlists of the sign-off command's samples, so that only outputs judge. Outside CI.
MUTANT_DIFF = $(VERIF)/mutant-diff
MUTANT_DIFF_RUNS ?= $(BENCH_RUNS) $(foreach seed,2 3 4 5 6 8 9 10 11 12 13 14 15 16 17 18,random:$(seed))

.PHONY: mutant-diff
mutant-diff: $(BENCH_BUILD)/bench.f $(BENCH_BUILD)/icg_model.sv
	@mkdir -p $(MUTANT_DIFF)
	@start=$$(date +%s); \
	python3 scripts/mutant_diff.py --files $(BENCH_BUILD)/bench.f \
	  --logger tests/mutant_diff/slice_port_log.sv --mutants $(or $(MUTANT_LIST),tests/mutant_diff/mutants.json) \
	  --runs "$(MUTANT_DIFF_RUNS)" --out $(MUTANT_DIFF) --jobs $(NPROC) $(if $(MUTANTS),--only $(MUTANTS)) \
	  --sim "$(SIM_RUN) $(SIM_CACHE) {cache} -f {files} --top methone_rre_tb $(SIM_DEFINE)SYNTHESIS" \
	  > $(MUTANT_DIFF)/diff.txt 2>&1; status=$$?; \
	cat $(MUTANT_DIFF)/diff.txt; \
	passed=$$(grep -c '^PASS' $(MUTANT_DIFF)/diff.txt); judged=$$(grep -c '^PASS\|^FAIL' $(MUTANT_DIFF)/diff.txt); \
	$(VERIF_RESULT) mutant-diff $$status "$$passed of $$judged variants as expected, $$(( $$(date +%s) - start )) s"

# ==========================================================================
# checks.mk : poppy runs of the own sign-off checks
# ==========================================================================

# The design description whose RTL and bench the runs take
CHECKS_DESIGN ?= design.json

POPPY         := poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1
CELL_MODELS   := $(addprefix $(CHECKS_WORK)/cells/,primitives.v cells_R.v cells_L.v cells_SL.v)
MACRO_MODELS  := $(sort $(wildcard tb/macros/*.v))
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["bench"]["files"]))')
BENCH_INCLUDE := $(addprefix -I,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["bench"]["inc"]))'))

# clk period of the bench runs, that of the design description unless given
BENCH_PERIOD  ?= $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(CHECKS_DESIGN)"))["clocks"] if c["port"] == "clk"))')

# The netlist runs from X with the kit's cell models and no timing.
NETLIST_RUN   := $(POPPY) -nospecify $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_WORK)/usedom_cdr.v
RTL_RUN       := $(POPPY) $(CELL_MODELS) $(MACRO_MODELS) $(DESIGN_FILES)

WINDOW_ARGS    = sed -n -E 's/^FIGURE ((load|idle)_(start|end)_ns) (.*)$$/+\1=\4/p' $(1)

.PHONY: scan-shift reset-x reset-x-rtl reset-x-netlist

# ==========================================================================
# Scan shift through every chain
# ==========================================================================

scan-shift: $(CELL_MODELS) $(CHECKS_WORK)/usedom_cdr.v $(CHECKS_WORK)/chains.f
	$(NETLIST_RUN) scripts/scan_shift_tb.sv -f $(CHECKS_WORK)/chains.f \
		--top scan_shift_tb 2>&1 | tee $(CHECKS_WORK)/scan_shift.log

# ==========================================================================
# Four-state reset check, RTL and final netlist
# ==========================================================================

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(CELL_MODELS)
	@mkdir -p $(CHECKS_WORK)
	$(RTL_RUN) scripts/reset_x_tb.sv --top reset_x_tb 2>&1 | tee $(CHECKS_WORK)/reset_x_rtl.log

reset-x-netlist: $(CELL_MODELS) $(CHECKS_WORK)/usedom_cdr.v
	$(NETLIST_RUN) scripts/reset_x_tb.sv --top reset_x_tb 2>&1 | tee $(CHECKS_WORK)/reset_x_netlist.log

# ==========================================================================
# Workload activity for the idle power
# ==========================================================================

# The RTL run gives the windows, and the netlist run dumps them. Both must
# print the same window times, or the dump does not match the windows.
$(CHECKS_WORK)/windows.f: $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES)
	$(RTL_RUN) $(BENCH_INCLUDE) $(BENCH_FILES) --top usedom_cdr_tb +test=workload \
		+period_ns=$(BENCH_PERIOD) > $(CHECKS_WORK)/workload_rtl.log 2>&1
	grep -q '^BENCH PASS' $(CHECKS_WORK)/workload_rtl.log
	$(call WINDOW_ARGS,$(CHECKS_WORK)/workload_rtl.log) > $@.new
	test $$(wc -l < $@.new) -eq 4
	mv $@.new $@

$(CHECKS_WORK)/workload.vcd: $(CELL_MODELS) $(CHECKS_WORK)/usedom_cdr.v $(CHECKS_WORK)/windows.f \
		$(BENCH_FILES) scripts/power_window.sv
	$(NETLIST_RUN) $(BENCH_INCLUDE) $(BENCH_FILES) scripts/power_window.sv --top power_window \
		+test=workload +period_ns=$(BENCH_PERIOD) -f $(CHECKS_WORK)/windows.f +dump=$@ \
		> $(CHECKS_WORK)/workload_netlist.log 2>&1
	grep -q '^BENCH PASS' $(CHECKS_WORK)/workload_netlist.log
	$(call WINDOW_ARGS,$(CHECKS_WORK)/workload_netlist.log) | cmp - $(CHECKS_WORK)/windows.f

# ==========================================================================
# Qualified crossings of the APB bridge, every bench run on the RTL
# ==========================================================================

# The sign-off bench may not reach inside the design, so the bound check
# runs here, in the same bench and runs.
CROSSING_CHECK := tb/cdr_bridge_crossing_check.sv
CROSSING_WORK  := $(CHECKS_WORK)/crossings
CROSSING_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.removeprefix("+test=") for a in json.load(open("$(CHECKS_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: crossing-check

crossing-check: $(CELL_MODELS) $(CROSSING_CHECK) scripts/crossing_verdict.py
	rm -rf $(CROSSING_WORK)
	@mkdir -p $(CROSSING_WORK)
	for run in $(CROSSING_RUNS); do \
		$(RTL_RUN) $(BENCH_INCLUDE) $(BENCH_FILES) $(CROSSING_CHECK) --top usedom_cdr_tb \
			+test=$$run +period_ns=$(BENCH_PERIOD) > $(CROSSING_WORK)/$$run.log 2>&1; \
		echo $$? > $(CROSSING_WORK)/$$run.status; \
	done
	python3 scripts/crossing_verdict.py $(CROSSING_WORK) $(CROSSING_RUNS) | tee $(CROSSING_WORK)/verdict.log

# ==========================================================================
# Makefile : build, checks and sign-off of the engine
# ==========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/usedom_cdr.toml
SYNTH_NETLIST  := build/synth/usedom_cdr.v

# Set by the layout include, which writes the placed design as DEF
PLACED_DEF     ?=

# Checks of the bench run; coverage since the RTL freeze
BENCH_CHECKS   ?= lock,design,bench,mutants,coverage

# ==========================================================================
# Tool steps
# ==========================================================================

include tools/synth.mk
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
all: final
clean: layout-clean
endif

all: synth equiv

# ==========================================================================
# Sign-off
# ==========================================================================

# Early checks on the placed layout where there is one, else on the netlist
EARLY_INPUT := $(or $(PLACED_DEF),$(SYNTH_NETLIST))

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# The bench checks write a folder of their own, so that they leave the whole
# sign-off's folder, which a run empties, as it is
BENCH_OUT      := build/signoff/usedom_cdr-bench

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BENCH_OUT)

# The bench at other clk periods, pclk staying at 10 ns: the design
# description with clk's period changed, its bench checks, and the crossing
# check at that period
BENCH_PERIODS ?= 1.0 0.8
PERIOD_WORK   := build/period

bench-periods: $(addprefix bench-period-,$(BENCH_PERIODS))

bench-period-%: design.json scripts/design_period.py
	@mkdir -p $(PERIOD_WORK)/$*
	python3 scripts/design_period.py design.json clk $* > $(PERIOD_WORK)/$*/design.json
	signoff run $(SIGNOFF_CONFIG) -D design=$(PERIOD_WORK)/$*/design.json --only lock,design,bench \
		--out $(PERIOD_WORK)/$*/signoff
	$(MAKE) --no-print-directory CHECKS_WORK=$(PERIOD_WORK)/$*/checks BENCH_PERIOD=$* crossing-check

# Layout checks of the routed design, in a folder of their own
LAYOUT_CHECKS  ?= slack,electrical,clocks,placement,routing,antenna

signoff-layout: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out build/signoff-layout

# Full sign-off: the configuration as built, a whole run again with the chip's
# M8 straps shifted by half their pitch, and the own checks. Every step runs,
# and the target fails if any of them fails.
SIGNOFF_OUT   := build/signoff/usedom_cdr-aligned
SHIFTED_OUT   := build/signoff/usedom_cdr-shifted
SIGNOFF_STEPS := signoff-run signoff-shifted macro-margin check-floorplan check-clock \
	check-final scan-shift reset-x idle-power crossing-check abstract-check

signoff: all
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

# Feed points of the IR drop, written from the final layout (own checks below).
# They are named here, ahead of the rules that need them, since make reads a
# rule's prerequisites where the rule stands.
IR_SOURCES    := signoff/usedom_cdr.ir_aligned.toml signoff/usedom_cdr.ir_shifted.toml

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

# Release: the same steps under the release bars, then the hand-off views,
# each read back. A release compares its figures with runs/signoff.csv and
# cannot write it, so the record comes from a whole make signoff with
# --record beforehand.
RELEASE_FLAGS ?= --release

release: all
	$(MAKE) --no-print-directory -k SIGNOFF_FLAGS="$(RELEASE_FLAGS)" $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory handoff

signoff-run: $(IR_SOURCES)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

signoff-shifted: $(IR_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -D straps=shifted $(SIGNOFF_FLAGS) --out $(SHIFTED_OUT)

# ==========================================================================
# Own checks
# ==========================================================================

# What the sign-off command does not measure, on the final layout, and the
# assertions of the bridge's crossings on the RTL. The simulator's runs are
# in tools/checks.mk, the clock report in the layout include.
CHECKS_WORK   ?= build/checks
CHECKS_DEF    ?= build/flow/final/usedom_cdr.def
CHECKS_SPEF   ?= $(SIGNOFF_OUT)/parasitics/TT.spef
CHECK_THREADS ?= 4

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS    := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeram_256x64.lef)
POWER_LIBS    := $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LAYOUT_TCL    := LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CHECKS_DEF) openroad -no_init -exit

include tools/checks.mk

# Netlist, cell models and scan chains of the layout
$(CHECKS_WORK)/usedom_cdr.v: $(CHECKS_DEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_FILE=$@ $(LAYOUT_TCL) scripts/def_netlist.tcl > $(CHECKS_WORK)/netlist.log 2>&1

$(CHECKS_WORK)/cells/primitives.v $(CHECKS_WORK)/cells/cells_R.v \
$(CHECKS_WORK)/cells/cells_L.v $(CHECKS_WORK)/cells/cells_SL.v &: scripts/cell_models.sh
	scripts/cell_models.sh $(CHECKS_WORK)/cells

$(CHECKS_WORK)/chains.f: $(CHECKS_DEF) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	CHAINS_FILE=$@ $(LAYOUT_TCL) scripts/scan_chains.tcl 2>&1 | tee $(CHECKS_WORK)/scan_chains.log

# Feed points of the IR drop, aligned with the chip's straps and shifted
ir-sources: $(IR_SOURCES)

$(IR_SOURCES) &: $(CHECKS_DEF) scripts/ir_sources.tcl
	@mkdir -p $(CHECKS_WORK)
	ALIGNED_FILE=$(word 1,$(IR_SOURCES)) SHIFTED_FILE=$(word 2,$(IR_SOURCES)) \
		$(LAYOUT_TCL) scripts/ir_sources.tcl > $(CHECKS_WORK)/ir_sources.log 2>&1

# SLVT share, utilization, cells by class, hold buffers and spare cells
check-final: $(CHECKS_DEF) scripts/check_final.tcl flow/cell_classes.tcl
	@mkdir -p $(CHECKS_WORK)
	CHECKS_WORK=$(CHECKS_WORK) $(LAYOUT_TCL) scripts/check_final.tcl 2>&1 | tee $(CHECKS_WORK)/check_final.log

# Idle against full-load power, standard cells alone. The limit is judged at
# SS (0.63 V, 100 C) on the 8 Gb/s workload at a 1.0 ns clk period, the full
# load of the specification. The same ratio at the release's 0.909 ns period
# is reported beside it, and the typical corner at 0.909 ns judges the power
# goals. The SRAMs have typical views only. An empty CHECKS_SPEF or SS_SPEF
# estimates the parasitics from placement.
$(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd &: $(CHECKS_WORK)/workload.vcd scripts/vcd_window.py
	python3 scripts/vcd_window.py $(CHECKS_WORK)/usedom_cdr.v $< \
		$(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd

POWER_PERIOD  := 1.0
POWER_WORK    := $(CHECKS_WORK)/power_$(POWER_PERIOD)
SS_SPEF       ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SS_POWER_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The workload's windows at the full-load period, in a folder of their own
$(POWER_WORK)/load.vcd $(POWER_WORK)/idle.vcd &: $(CHECKS_DEF)
	$(MAKE) --no-print-directory CHECKS_WORK=$(POWER_WORK) BENCH_PERIOD=$(POWER_PERIOD) \
		$(POWER_WORK)/load.vcd $(POWER_WORK)/idle.vcd

IDLE_POWER     = POWER_CORNER=$(1) LIB_FILES="$(2)" SPEF_FILE=$(3) CLOCK_PERIOD_NS=$(4) \
	LOAD_VCD=$(5)/load.vcd IDLE_VCD=$(5)/idle.vcd RATIO_LIMIT_PCT=$(6) LOAD_GOAL_MW=$(7) \
	LEAKAGE_GOAL_MW=$(8) SDC_FILE=constraints/usedom_cdr_func.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	VCD_SCOPE=power_window/bench/dut $(LAYOUT_TCL) scripts/idle_power.tcl

idle-power: idle-power-ss idle-power-ss-grade idle-power-typical

idle-power-ss: $(POWER_WORK)/load.vcd $(POWER_WORK)/idle.vcd scripts/idle_power.tcl
	$(call IDLE_POWER,SS,$(SS_POWER_LIBS),$(SS_SPEF),$(POWER_PERIOD),$(POWER_WORK),15,,) \
		2>&1 | tee $(CHECKS_WORK)/idle_power.log

idle-power-ss-grade: $(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd scripts/idle_power.tcl
	$(call IDLE_POWER,SS,$(SS_POWER_LIBS),$(SS_SPEF),$(BENCH_PERIOD),$(CHECKS_WORK),,,) \
		2>&1 | tee $(CHECKS_WORK)/idle_power_grade.log

idle-power-typical: $(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd scripts/idle_power.tcl
	$(call IDLE_POWER,TT,$(POWER_LIBS),$(CHECKS_SPEF),$(BENCH_PERIOD),$(CHECKS_WORK),,19.4,0.05446) \
		2>&1 | tee $(CHECKS_WORK)/idle_power_typical.log

# Pin names, sides and order of the abstract against the abstract of release
# 3.0, which is kept in tests/cases. Other differences are listed only.
RELEASE_ABSTRACT := tests/cases/release_3_0_abstract.lef

# The pin sides and order of release 3.0, which flow/pins.tcl spreads on the outline
pin-positions: $(RELEASE_ABSTRACT) scripts/pin_positions.py
	python3 scripts/pin_positions.py $(RELEASE_ABSTRACT) > flow/pin_positions.tcl

abstract-check: build/handoff/usedom_cdr.lef scripts/abstract_compare.py
	@mkdir -p $(CHECKS_WORK)
	python3 scripts/abstract_compare.py $(RELEASE_ABSTRACT) build/handoff/usedom_cdr.lef \
		| tee $(CHECKS_WORK)/abstract_compare.log

checks-clean:
	rm -rf $(CHECKS_WORK)

# ==========================================================================
# Hand-off views
# ==========================================================================

# GDS, abstract LEF, Liberty, netlist, SPEF and SDC of the final layout, and
# the timing margin of its SRAM paths, which shares their corner libraries
ifneq ($(wildcard tools/layout.mk),)
include tools/handoff.mk
include tools/margin.mk
all: handoff
clean: handoff-clean
endif

# ==========================================================================
# Continuous integration
# ==========================================================================

# The bench takes most of the time and shares nothing with the layout steps,
# so the two strands run side by side, each in a folder of its own
ci:
	$(MAKE) --no-print-directory -j2 bench ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j1 crossing-check place equiv-placed signoff-early

clean: checks-clean
	rm -rf build/synth build/eq build/signoff

.PHONY: all signoff-early bench bench-periods signoff-layout signoff release signoff-run signoff-shifted ci ci-layout clean \
	ir-sources check-final idle-power idle-power-ss idle-power-ss-grade idle-power-typical checks-clean abstract-check pin-positions

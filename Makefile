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

# Layout checks of the routed design, in a folder of their own
LAYOUT_CHECKS  ?= slack,electrical,clocks,placement,routing,antenna

signoff-layout: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out build/signoff-layout

# Full sign-off: the configuration as built, the IR drop again with the chip's
# M8 straps shifted by half their pitch, and the own checks. Every step runs,
# and the target fails if any of them fails.
SIGNOFF_OUT   := build/signoff/usedom_cdr-aligned
SHIFTED_OUT   := build/signoff/usedom_cdr-shifted
SIGNOFF_STEPS := signoff-run signoff-shifted macro-margin check-floorplan check-clock \
	check-final scan-shift reset-x idle-power crossing-check abstract-check

signoff: all eco-layout
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

# Release: the same steps under the release bars for release 2.0 and for
# the metal-only change of release 2.1 on it, and then the hand-off views of
# both layouts, each read back. A release compares its figures with
# runs/signoff.csv and cannot write it, so the record comes from a whole
# make signoff with --record beforehand.
RELEASE_FLAGS ?= --release

release: all eco-layout
	$(MAKE) --no-print-directory -k SIGNOFF_FLAGS="$(RELEASE_FLAGS)" $(SIGNOFF_STEPS) $(ECO_SIGNOFF_STEPS)
	$(MAKE) --no-print-directory handoff eco-handoff

signoff-run: $(IR_SOURCES)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

signoff-shifted: $(IR_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -D straps=shifted --only power,ir --out $(SHIFTED_OUT)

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
	asap7sc7p5t_28_R_1x_220121a.lef fakeram7_128x64.lef fakeram_256x64.lef)
POWER_LIBS    := $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LAYOUT_TCL    := LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CHECKS_DEF) openroad -no_init -exit

IR_SOURCES    := signoff/usedom_cdr.ir_aligned.toml signoff/usedom_cdr.ir_shifted.toml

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

# Idle against full-load power, standard cells alone, at the typical corner.
# An empty CHECKS_SPEF estimates the parasitics from placement.
$(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd &: $(CHECKS_WORK)/workload.vcd scripts/vcd_window.py
	python3 scripts/vcd_window.py $(CHECKS_WORK)/usedom_cdr.v $< \
		$(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd

idle-power: $(CHECKS_WORK)/load.vcd $(CHECKS_WORK)/idle.vcd scripts/idle_power.tcl
	LIB_FILES="$(POWER_LIBS)" SDC_FILE=constraints/usedom_cdr_func.sdc SPEF_FILE=$(CHECKS_SPEF) \
		RC_FILE=$(PLATFORM_DIR)/setRC.tcl LOAD_VCD=$(CHECKS_WORK)/load.vcd \
		IDLE_VCD=$(CHECKS_WORK)/idle.vcd VCD_SCOPE=power_window/bench/dut \
		$(LAYOUT_TCL) scripts/idle_power.tcl 2>&1 | tee $(CHECKS_WORK)/idle_power.log

# Outline and pins of the abstract against those of release 1.1, whose
# abstract is kept in tests/cases; other differences are listed
RELEASE_ABSTRACT := tests/cases/release_1_1_abstract.lef

# The pin positions of release 1.1, which the layout keeps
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
# Release 2.1: metal-only ECO on the release 2.0 layout
# ==========================================================================

# A functional change is made as patches in eco/, which are applied to a copy
# of the sources, and as a scripted stage on the final database of the
# current layout, with a sign-off configuration of its own.
ECO_DIR     ?= build/eco
ECO_SOURCE  := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_CONFIG  ?= signoff/usedom_cdr_eco.toml
ECO_VARS     = -D eco=$(ECO_DIR)

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(ECO_PATCHES) scripts/eco_design.py $(wildcard rtl/*.v tb/*.sv tb/*.svh model/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE) > $@.new
	mv $@.new $@

ifneq ($(wildcard tools/layout.mk),)
include tools/eco.mk
endif

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) $(ECO_VARS) --only $(BENCH_CHECKS) --out $(ECO_DIR)/signoff-bench

# The crossing check on the patched RTL, which the configuration's seeded
# faults of the bridge must fail
crossing-check-eco: $(ECO_DESIGN)
	$(MAKE) --no-print-directory CHECKS_DESIGN=$(ECO_DESIGN) CHECKS_WORK=$(ECO_DIR)/checks crossing-check

# Sign-off of an ECO: its configuration, the IR drop with shifted straps, and
# the own checks on the ECO layout
ECO_SIGNOFF_OUT := build/signoff/usedom_cdr-eco-aligned
ECO_SHIFTED_OUT := build/signoff/usedom_cdr-eco-shifted
ECO_CHECKS_VARS  = CHECKS_DESIGN=$(ECO_DESIGN) CHECKS_WORK=$(ECO_DIR)/checks \
	CHECKS_DEF=$(ECO_FINAL_DEF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_SIGNOFF_STEPS := eco-signoff-run eco-signoff-shifted eco-checks eco-check-layout eco-lef-check \
	eco-abstract-check eco-equiv-final

eco-signoff: eco-layout
	$(MAKE) --no-print-directory -k $(ECO_SIGNOFF_STEPS)

# The ECO layout is made from the 2.0 database and does not need the
# synthesis of the patched RTL, which the configuration names as its netlist
eco-signoff-run: $(ECO_DESIGN) $(ECO_SYNTH)
	signoff run $(ECO_CONFIG) $(ECO_VARS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

eco-signoff-shifted: $(ECO_DESIGN) $(ECO_SYNTH)
	signoff run $(ECO_CONFIG) $(ECO_VARS) -D straps=shifted --only power,ir --out $(ECO_SHIFTED_OUT)

eco-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -k $(ECO_CHECKS_VARS) macro-margin check-final scan-shift \
		reset-x idle-power crossing-check

# The ECO abstract against that of release 1.1, as for release 2.0
eco-abstract-check: eco-lef-check
	python3 scripts/abstract_compare.py $(RELEASE_ABSTRACT) $(ECO_DIR)/handoff/usedom_cdr.lef \
		| tee $(ECO_DIR)/abstract_compare.log

.PHONY: eco-source eco-bench crossing-check-eco eco-abstract-check eco-signoff eco-signoff-run eco-signoff-shifted eco-checks

# ==========================================================================
# Continuous integration
# ==========================================================================

# The two benches take most of the time and share nothing with the layout
# steps, so the three strands run side by side; each writes a folder of its
# own. The patched sources are made once beforehand.
ci: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -j3 bench eco-bench ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j1 crossing-check crossing-check-eco place ci-equiv signoff-early

# The equivalence checks of the placed layout and of the 2.1 patch on it are
# independent and run side by side
ci-equiv: place
	$(MAKE) --no-print-directory -j2 equiv-placed eco-placed

clean: checks-clean
	rm -rf build/synth build/eq build/signoff

.PHONY: all signoff-early bench signoff-layout signoff release signoff-run signoff-shifted ci ci-layout ci-equiv clean \
	ir-sources check-final idle-power checks-clean abstract-check pin-positions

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

# Checks of the bench run; mutants and coverage join as the RTL matures
BENCH_CHECKS   ?= lock,design,bench

# ==========================================================================
# Tool steps
# ==========================================================================

include tools/synth.mk
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
all: final
clean: layout-clean
endif

all: synth eqcheck

# ==========================================================================
# Sign-off
# ==========================================================================

# Early checks on the placed layout where there is one, else on the netlist
EARLY_INPUT := $(or $(PLACED_DEF),$(SYNTH_NETLIST))

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)

# Layout checks of the routed design, in a folder of their own
LAYOUT_CHECKS  ?= slack,electrical,clocks,placement,routing,antenna

signoff-layout: final
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out build/signoff-layout

signoff: all
	signoff run $(SIGNOFF_CONFIG)

# ==========================================================================
# Continuous integration
# ==========================================================================

ci: bench place eqcheck-placed signoff-early

clean:
	rm -rf build/synth build/eq build/signoff

.PHONY: all signoff-early bench signoff-layout signoff ci clean

# ==========================================================================
# synth.mk : gatesyn synthesis and eqcheck targets
# ==========================================================================

RTL_SOURCES := $(sort $(wildcard rtl/*.v))

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/usedom_cdr_func.sdc $(RTL_SOURCES)
	@mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/census.rpt

# ==========================================================================
# Equivalence
# ==========================================================================

# The synthesized netlist, and the placed layout with its scan chains
equiv: $(SYNTH_NETLIST)
	tools/eqcheck $(SYNTH_NETLIST) -name synth

equiv-placed:
	@test -n "$(PLACED_DEF)" || { echo "no placed layout: the layout include sets PLACED_DEF"; exit 1; }
	tools/eqcheck $(PLACED_DEF) -scan -name placed

.PHONY: synth equiv equiv-placed

# =============================================================================
# config.mk : flow settings of the usedom_cdr block
# =============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# -----------------------------------------------------------------------------
# Design and kit
# -----------------------------------------------------------------------------
export DESIGN_NAME                        = usedom_cdr
export DESIGN_NICKNAME                    = usedom_cdr
export PLATFORM                           = asap7

export SYNTH_NETLIST_FILES               ?= $(PROJECT_ROOT)/build/synth/usedom_cdr.v
export SDC_FILE                          ?= $(PROJECT_ROOT)/constraints/usedom_cdr_func.sdc

# The flow unsets SDC_FILE after synthesis, so the hooks from the clock tree
# on read it under this name, and the shift mode's beside it.
export CDR_SDC_FILE                       = $(SDC_FILE)
export CDR_SHIFT_SDC_FILE                 = $(PROJECT_ROOT)/constraints/usedom_cdr_shift.sdc

# -----------------------------------------------------------------------------
# Cells, macros and corners
# -----------------------------------------------------------------------------
# RVT gives the port drivers of the constraints and the spare cells. The
# list of barred cells below keeps it out of synthesis and repair.
export ASAP7_USE_VT                       = LVT SLVT RVT
export CORNER                             = WC
export CORNERS                            = slow fast

export MACRO_NAMES                        = fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS                    = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS                    = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY                    = fake.*

export SLOW_LIB_FILES                     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit's list is replaced whole. DFFHQx4 has no scan twin, scan flip-flops
# and clock gates come only from the scan script and the RTL, and RVT serves
# only as the port driver and the spare cells.
override export DONT_USE_CELLS            = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# floorplan.tcl sets the outline again from these figures, counting the scan
# flip-flops that replace the plain ones, and keeps exactly 1.2:1.
export CORE_UTILIZATION                   = 46
export CORE_ASPECT_RATIO                  = 0.8333
export CORE_MARGIN                        = 2.16

export POST_FLOORPLAN_TCL                 = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL               = $(FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL                   = $(FLOW_DIR)/spares.tcl
export PDN_TCL                            = $(FLOW_DIR)/pdn.tcl

# floorplan.tcl fixes the macros and puts in the taps, so the macro placer
# finds nothing to place and the tap step has nothing to do.
export MACRO_PLACE_HALO                   = 2 2
export TAPCELL_TCL                        = $(SCRIPTS_DIR)/noop.tcl

export REMOVE_ABC_BUFFERS                 = 0
export SKIP_REPAIR_TIE_FANOUT             = 0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Signals run on M1 (cell pins only) to M7. M8 and M9 are the chip's.
export MIN_ROUTING_LAYER                  = M2
export MAX_ROUTING_LAYER                  = M7
export MIN_CLK_ROUTING_LAYER              = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL      = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL               = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                        = M4
export IO_PLACER_V                        = M5
export PLACE_PINS_ARGS                    = -min_distance 0.4 -corner_avoidance 5

# The placer packs cells a quarter of the way from the even spread to full
# density, so that they cover the core instead of a cluster at 60%.
export PLACE_DENSITY_LB_ADDON             = 0.25
export GPL_TIMING_DRIVEN                  = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export DONT_BUFFER_PORTS                  = 0

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
export TNS_END_PERCENT                    = 100
export SETUP_SLACK_MARGIN                 = 0
export HOLD_SLACK_MARGIN                  = 10

# The flow drops the margins after global routing, so the hold repair on the
# routed layout reads a margin of its own. It aims 3 ps higher, because the
# router's extraction reads more wire capacitance than sign-off's and so
# makes hold look 2 to 3 ps better: the first 2.0 layout had +10.3 ps at FF
# by the router and +7.8 ps at sign-off.
export CDR_ROUTED_HOLD_MARGIN             = 13

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints can name only once the tree exists: post_cts.tcl reads them
# again and repairs then.
export SKIP_CTS_REPAIR_TIMING             = 1
export PRE_CTS_TCL                        = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL                       = $(FLOW_DIR)/post_cts.tcl

# Skew is bounded, since the tree builder otherwise spends it on timing, and
# the root gates are never copied.
export CTS_ARGS                           = -max_skew 20 -no_gate_clones

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# global_route.tcl repairs on the global routes itself, then recovers power.
export PRE_GLOBAL_ROUTE_TCL               = $(FLOW_DIR)/modes.tcl
export POST_GLOBAL_ROUTE_TCL              = $(FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR            = 1

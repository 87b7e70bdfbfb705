# =============================================================================
# layout.mk : floorplan to GDS targets
# =============================================================================

LAYOUT_NETLIST ?= build/synth/usedom_cdr.v
LAYOUT_SDC     ?= constraints/usedom_cdr_func.sdc
LAYOUT_WORK    ?= build/flow
LAYOUT_THREADS ?= 8

LAYOUT_RESULTS := $(abspath $(LAYOUT_WORK))/results/asap7/usedom_cdr/base
LAYOUT_REPORTS := $(abspath $(LAYOUT_WORK))/reports/asap7/usedom_cdr/base
LAYOUT_LOGS    := $(abspath $(LAYOUT_WORK))/logs/asap7/usedom_cdr/base
PLACED_DEF     := $(abspath $(LAYOUT_WORK))/usedom_cdr.placed.def
PLACED_FULL    := $(abspath $(LAYOUT_WORK))/usedom_cdr.placed.png
PLACED_IMAGE   := $(abspath runs/placed.png)

CTS_DEF        := $(abspath $(LAYOUT_WORK))/usedom_cdr.cts.def
GRT_DEF        := $(abspath $(LAYOUT_WORK))/usedom_cdr.grt.def
ROUTED_DEF     := $(abspath $(LAYOUT_WORK))/usedom_cdr.route.def
FINAL_DIR      := $(abspath $(LAYOUT_WORK))/final
FINAL_DEF      := $(FINAL_DIR)/usedom_cdr.def
FINAL_GDS      := $(FINAL_DIR)/usedom_cdr.gds
ROUTED_FULL    := $(abspath $(LAYOUT_WORK))/usedom_cdr.routed.png
ROUTED_IMAGE   := $(abspath runs/routed.png)
CONGESTION_FULL  := $(abspath $(LAYOUT_WORK))/usedom_cdr.congestion.png
CONGESTION_IMAGE := $(abspath runs/congestion.png)

# laypnr's hold repair pads ends that already meet the margin, and more so
# under planned skew; -hold_missed_only keeps it to the ends that miss.
REPAIR_HOLD_ARGS ?= -hold_missed_only

LAYPNR   := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)

# The netlist and constraints are copied in by the rules below, so the flow
# is told that its own synthesis outputs are current.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	REPAIR_HOLD_ARGS="$(REPAIR_HOLD_ARGS)" \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route final check-floorplan check-place \
	check-clock layout-clean

CHECK_FLOORPLAN = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	CHECK_STAGE=floorplan RUN_LOG_NAME_STEM=check_floorplan
CHECK_PLACE = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	CHECK_STAGE=place RUN_LOG_NAME_STEM=check_place

STAGE_REPORT = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl
CHECK_CLOCK  = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

# Pictures are drawn large, since cells narrower than a pixel vanish, and
# then shrunk for the run records.
define shrink_image
	if command -v convert >/dev/null; then \
		convert $(1) -resize 560x -colors 16 -strip $(2); \
	else \
		cp $(1) $(2); \
	fi
endef

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Floorplan: outline, macros, taps, grid and scan flip-flops
# -----------------------------------------------------------------------------
# The floorplan's repair runs under ideal clocks and wire loads. With any
# path short there, laypnr's threshold-voltage swap moved some 21,000 cells
# to RVT at once (release 4.0, trials t1 to t3), so it only sizes and
# buffers here, and the netlist keeps the thresholds of synthesis.
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth
	$(LAYOUT_FLOW) do-floorplan SKIP_VT_SWAP=1
	$(CHECK_FLOORPLAN)

check-floorplan:
	$(CHECK_FLOORPLAN)

# -----------------------------------------------------------------------------
# Place: global placement, scan chains, pins, repair, detailed placement
# -----------------------------------------------------------------------------
place: floorplan
	$(LAYOUT_FLOW) do-place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl \
		PLACED_DEF=$(PLACED_DEF) RUN_LOG_NAME_STEM=place_report
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl IMAGE_DEF=$(PLACED_DEF) \
		IMAGE_FILE=$(PLACED_FULL) IMAGE_WIDTH=800 RUN_LOG_NAME_STEM=placed_image
	$(call shrink_image,$(PLACED_FULL),$(PLACED_IMAGE))
	$(CHECK_PLACE)

check-place:
	$(CHECK_PLACE)

# -----------------------------------------------------------------------------
# Stages from the placed design on
# -----------------------------------------------------------------------------
# Each stage keeps its database and a DEF, and runs again only when its input
# or its own scripts change. A change of the flow settings or the placement
# scripts takes the run back to the floorplan.
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk tools/layout.mk \
		flow/floorplan.tcl flow/spares.tcl flow/pdn.tcl flow/pins.tcl flow/pin_positions.tcl \
		flow/scan_swap.tcl \
		flow/scan_stitch.tcl
	$(MAKE) --no-print-directory place

# Clock tree: root gates at the center, macros on the register tree, repair
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb flow/cts.tcl \
		flow/post_cts.tcl flow/scan_stitch.tcl flow/modes.tcl flow/hold_report.tcl \
		constraints/usedom_cdr_shift.sdc
	$(LAYOUT_FLOW) do-cts
	$(STAGE_REPORT) REPORT_STAGE=4_cts REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc \
		REPORT_DEF=$(CTS_DEF) RUN_LOG_NAME_STEM=4_cts_report
	$(CHECK_CLOCK) CLOCK_DESIGN=4_cts.odb RUN_LOG_NAME_STEM=4_cts_clock
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/hold_report.tcl HOLD_ODB=4_0_tree.odb \
		RUN_LOG_NAME_STEM=4_cts_hold_plan

# Global route, with repair, and the gate to detailed routing
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/global_route.tcl \
		flow/power_recovery.tcl flow/stage_report.tcl flow/cell_classes.tcl
	$(LAYOUT_FLOW) do-5_1_grt REPORT_DEF=$(GRT_DEF)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/congestion_image.tcl IMAGE_DEF=$(GRT_DEF) \
		IMAGE_FILE=$(CONGESTION_FULL) IMAGE_WIDTH=800 RUN_LOG_NAME_STEM=congestion_image
	$(call shrink_image,$(CONGESTION_FULL),$(CONGESTION_IMAGE))

# Detailed route with antenna repair, then fill cells
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb tools/routed_repair.tcl
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(STAGE_REPORT) REPORT_STAGE=5_route REPORT_ODB=5_route.odb REPORT_SDC=5_route.sdc \
		REPORT_DEF=$(ROUTED_DEF) RUN_LOG_NAME_STEM=5_route_report

# Final database, DEF and GDS for sign-off
$(FINAL_GDS): $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_GDS)
	$(STAGE_REPORT) REPORT_STAGE=6_final REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
		REPORT_DEF= RUN_LOG_NAME_STEM=6_final_report
	$(CHECK_CLOCK) CLOCK_DESIGN=6_final.odb RUN_LOG_NAME_STEM=6_final_clock
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl IMAGE_DEF=$(FINAL_DEF) \
		IMAGE_FILE=$(ROUTED_FULL) IMAGE_WIDTH=800 RUN_LOG_NAME_STEM=routed_image
	$(call shrink_image,$(ROUTED_FULL),$(ROUTED_IMAGE))

cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(FINAL_GDS)

check-clock:
	$(CHECK_CLOCK) CLOCK_DESIGN=$(or $(CLOCK_DESIGN),6_final.odb) RUN_LOG_NAME_STEM=check_clock

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects
	rm -rf $(FINAL_DIR)
	rm -f $(PLACED_DEF) $(CTS_DEF) $(GRT_DEF) $(ROUTED_DEF)

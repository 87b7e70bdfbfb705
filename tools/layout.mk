# =============================================================================
# layout.mk : floorplan and placement targets
# =============================================================================

LAYOUT_NETLIST ?= build/synth/usedom_cdr.v
LAYOUT_SDC     ?= constraints/usedom_cdr_func.sdc
LAYOUT_WORK    ?= build/flow
LAYOUT_THREADS ?= 6

LAYOUT_RESULTS := $(abspath $(LAYOUT_WORK))/results/asap7/usedom_cdr/base
LAYOUT_REPORTS := $(abspath $(LAYOUT_WORK))/reports/asap7/usedom_cdr/base
PLACED_DEF     := $(abspath $(LAYOUT_WORK))/usedom_cdr.placed.def
PLACED_FULL    := $(abspath $(LAYOUT_WORK))/usedom_cdr.placed.png
PLACED_IMAGE   := $(abspath runs/placed.png)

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
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place check-floorplan check-place layout-clean

CHECK_FLOORPLAN = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	CHECK_STAGE=floorplan RUN_LOG_NAME_STEM=check_floorplan
CHECK_PLACE = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	CHECK_STAGE=place RUN_LOG_NAME_STEM=check_place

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
floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth
	$(LAYOUT_FLOW) do-floorplan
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
	# Cells vanish when narrower than a pixel, so the picture is drawn large
	# and then shrunk for the run records.
	if command -v convert >/dev/null; then \
		convert $(PLACED_FULL) -resize 560x -colors 16 -strip $(PLACED_IMAGE); \
	else \
		cp $(PLACED_FULL) $(PLACED_IMAGE); \
	fi
	$(CHECK_PLACE)

check-place:
	$(CHECK_PLACE)

layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects
	rm -f $(PLACED_DEF)

# =============================================================================
# eco.mk : functional ECO, gatesyn and laypnr steps
# =============================================================================

ECO_SYNTH     := $(ECO_DIR)/synth/usedom_cdr.v
ECO_WORK      := $(abspath $(ECO_DIR))/flow
ECO_RESULTS   := $(ECO_WORK)/results/asap7/usedom_cdr/base
ECO_LOGS      := $(ECO_WORK)/logs/asap7/usedom_cdr/base
ECO_NETLIST   := $(abspath $(ECO_DIR))/spliced_netlist.v
ECO_NEW_CELLS := $(abspath $(ECO_DIR))/new_cells.txt
ECO_REPAIR_CELLS := $(abspath $(ECO_DIR))/repair_cells.txt
ECO_FINAL_DIR := $(abspath $(ECO_DIR))/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/usedom_cdr.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/usedom_cdr.gds
ECO_IMAGE     := $(abspath runs/eco_routed.png)

# The ECO runs in a flow folder of its own, from a copy of the final database
# of the current layout.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	ECO_START_ODB=eco_0_start.odb ECO_START_SDC=eco_0_start.sdc \
	ECO_NETLIST=$(ECO_NETLIST) ECO_NEW_CELLS=$(ECO_NEW_CELLS) \
	ECO_REPAIR_CELLS=$(ECO_REPAIR_CELLS)

.PHONY: eco eco-synth eco-equiv eco-layout eco-clean

eco: eco-layout
clean: eco-clean

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
eco-synth: $(ECO_SYNTH)

# The synthesis runs again only when the patched RTL's content changes, not
# when the copy is made anew for a change of the model or bench.
ECO_RTL_SUM   := $(ECO_DIR)/rtl.sha256

$(ECO_RTL_SUM): $(ECO_DESIGN)
	cat $(ECO_SOURCE)/rtl/*.v | sha256sum > $@.new
	cmp -s $@.new $@ || cp $@.new $@
	rm -f $@.new

$(ECO_SYNTH): $(ECO_RTL_SUM) tools/synth.tcl constraints/usedom_cdr_func.sdc
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) gatesyn --run-record $(@D)/run.json tools/synth.tcl $(ECO_SOURCE)/rtl \
		2>&1 | tee $(@D)/synth.log
	@cat $(@D)/census.rpt

# The synthesized netlist of the change against the patched RTL
eco-equiv: $(ECO_SYNTH)
	tools/eqcheck $(ECO_SYNTH) -name eco-synth -rtl $(ECO_SOURCE)/rtl -stages $(ECO_DIR)/synth/stages

# -----------------------------------------------------------------------------
# Start: the final database of the current layout, and its netlist with the
# cones of the changed registers from the new synthesis
# -----------------------------------------------------------------------------
# Registers of the modules that the patches change are compared; all others
# keep the layout's cells as they are. The ECO names its modules, as release
# 1.1 did with u_regs. u_lock_detect. u_phase_detector.
ECO_MODULES   ?=

ECO_START := $(addprefix $(ECO_RESULTS)/eco_0_start.,odb sdc v)

$(ECO_START) &: $(FINAL_GDS)
	mkdir -p $(ECO_RESULTS)
	for view in odb sdc v; do cp $(LAYOUT_RESULTS)/6_final.$$view $(ECO_RESULTS)/eco_0_start.$$view; done

$(ECO_NETLIST): $(ECO_START) $(SYNTH_NETLIST) $(ECO_SYNTH) flow/eco_splice.py
	python3 flow/eco_splice.py $(ECO_RESULTS)/eco_0_start.v $(SYNTH_NETLIST) $(ECO_SYNTH) $@ \
		$(ECO_MODULES) | tee $(ECO_DIR)/splice.log

# -----------------------------------------------------------------------------
# ECO steps on the routed database, one database each
# -----------------------------------------------------------------------------
$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_RESULTS)/eco_0_start.odb $(ECO_NETLIST) tools/eco_import.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/tools/eco_import.tcl RUN_LOG_NAME_STEM=eco_1_netlist

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_netlist.odb flow/eco_place.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_place.tcl RUN_LOG_NAME_STEM=eco_2_place

$(ECO_RESULTS)/eco_3_grt.odb: $(ECO_RESULTS)/eco_2_place.odb flow/eco_repair.tcl flow/modes.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_3_grt

$(ECO_RESULTS)/eco_4_route.odb: $(ECO_RESULTS)/eco_3_grt.odb flow/eco_route.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_4_route

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_4_route.odb flow/eco_final.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=eco_5_final

# Final DEF and GDS for sign-off, and the picture
$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.odb
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_FLOW) do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl REPORT_STAGE=eco_final \
		REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc REPORT_DEF= RUN_LOG_NAME_STEM=eco_final_report
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_DESIGN=6_final.odb \
		RUN_LOG_NAME_STEM=eco_final_clock
	QT_QPA_PLATFORM=offscreen $(ECO_FLOW) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl IMAGE_DEF=$(ECO_FINAL_DEF) \
		IMAGE_FILE=$(ECO_WORK)/eco_routed.png IMAGE_WIDTH=800 RUN_LOG_NAME_STEM=eco_image
	$(call shrink_image,$(ECO_WORK)/eco_routed.png,$(ECO_IMAGE))

eco-layout: $(ECO_FINAL_GDS)

eco-clean:
	rm -rf $(ECO_DIR)

# -----------------------------------------------------------------------------
# Own checks of the ECO layout that run in its flow folder
# -----------------------------------------------------------------------------
.PHONY: eco-check-layout eco-handoff eco-lef-check

eco-check-layout: $(ECO_FINAL_GDS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_STAGE=place \
		CHECK_DESIGN=6_final.odb RUN_LOG_NAME_STEM=eco_check_floorplan
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_DESIGN=6_final.odb \
		RUN_LOG_NAME_STEM=eco_check_clock

# Hand-off views of the ECO layout, and its abstract against that of the
# current layout
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_DEF=$(ECO_FINAL_DEF) \
	HANDOFF_GDS_IN=$(ECO_FINAL_GDS)

eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff

eco-lef-check: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory build/handoff/usedom_cdr.lef
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) $(ECO_DIR)/handoff/usedom_cdr.lef
	python3 scripts/lef_compare.py build/handoff/usedom_cdr.lef $(ECO_DIR)/handoff/usedom_cdr.lef \
		| tee $(ECO_DIR)/lef_compare.log

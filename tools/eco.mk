# =============================================================================
# eco.mk : functional ECO, gatesyn and laypnr steps
# =============================================================================

ECO_SYNTH     := $(ECO_DIR)/synth/usedom_cdr.v
ECO_WORK      := $(abspath $(ECO_DIR))/flow
ECO_RESULTS   := $(ECO_WORK)/results/asap7/usedom_cdr/base
ECO_LOGS      := $(ECO_WORK)/logs/asap7/usedom_cdr/base
ECO_EDITS     := $(abspath $(ECO_DIR))/patch_edits.tcl
ECO_PLAN      := $(abspath $(ECO_DIR))/patch_plan.txt
ECO_SLACK     := $(abspath $(ECO_DIR))/cut_slack.txt
ECO_FINAL_DIR := $(abspath $(ECO_DIR))/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/usedom_cdr.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/usedom_cdr.gds
ECO_IMAGE     := $(abspath runs/release_2_1_routed.png)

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
	ECO_EDITS=$(ECO_EDITS) ECO_SLACK=$(ECO_SLACK)

.PHONY: eco eco-synth eco-equiv eco-equiv-final eco-layout eco-placed eco-clean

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

# The synthesized netlist of the change against the patched RTL, and the
# final ECO layout with its scan chains against that netlist, register by
# register, with the spare flip-flop paired to the new register. Against the
# RTL directly, the search ran out of its 20 minutes without an answer.
ECO_REGISTER = u_regs.trigger_missed
eco_flag = $$(awk '$$1 == "flag" {print $$3}' $(1))=$(ECO_REGISTER)

eco-equiv: $(ECO_SYNTH)
	tools/eqcheck $(ECO_SYNTH) -name eco-synth -rtl $(ECO_SOURCE)/rtl -stages $(ECO_DIR)/synth/stages

eco-equiv-final: $(ECO_FINAL_GDS) eco-equiv
	tools/eqcheck $(ECO_FINAL_DEF) -scan -name eco-final -golden $(ECO_SYNTH) -rename "$(call eco_flag,$(ECO_PLAN))"

# -----------------------------------------------------------------------------
# The same patch on the placed layout, for CI, which builds no routed
# database: the stage's scripts on 3_place.odb, and its netlist against the
# patched RTL. Placement estimates, with no clock tree, do not decide a cut,
# so each cut takes the place with the most slack even where that falls
# short (ECO_CUT_ANY).
# -----------------------------------------------------------------------------
ECO_PLACED_WORK    := $(abspath $(ECO_DIR))/placed
ECO_PLACED_RESULTS := $(ECO_PLACED_WORK)/results/asap7/usedom_cdr/base
ECO_PLACED_DEF     := $(ECO_PLACED_WORK)/usedom_cdr.eco.placed.def
ECO_PLACED_FLOW     = $(subst WORK_HOME=$(ECO_WORK),WORK_HOME=$(ECO_PLACED_WORK),$(ECO_FLOW)) \
	ECO_EDITS=$(ECO_PLACED_WORK)/patch_edits.tcl ECO_SLACK=$(ECO_PLACED_WORK)/cut_slack.txt

eco-placed: eco-equiv $(LAYOUT_RESULTS)/3_place.odb
	rm -rf $(ECO_PLACED_WORK)
	mkdir -p $(ECO_PLACED_RESULTS)
	for view in odb sdc; do cp $(LAYOUT_RESULTS)/3_place.$$view $(ECO_PLACED_RESULTS)/eco_0_start.$$view; done
	$(ECO_PLACED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_slack.tcl RUN_LOG_NAME_STEM=eco_0_slack
	ECO_CUT_ANY=1 python3 flow/eco_patch.py $(PLACED_DEF) $(ECO_PLACED_WORK)/cut_slack.txt $(ECO_PLACED_WORK)/patch_edits.tcl \
		$(ECO_PLACED_WORK)/patch_plan.txt $(POWER_LIBS) | tee $(ECO_PLACED_WORK)/patch.log
	$(ECO_PLACED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_connect.tcl ECO_CONNECT_DEF=$(ECO_PLACED_DEF) \
		RUN_LOG_NAME_STEM=eco_1_connect
	tools/eqcheck $(ECO_PLACED_DEF) -scan -name eco-placed -golden $(ECO_SYNTH) \
		-rename "$(call eco_flag,$(ECO_PLACED_WORK)/patch_plan.txt)"

# -----------------------------------------------------------------------------
# Start: the final database of the current layout, and the patch planned on
# its DEF
# -----------------------------------------------------------------------------
ECO_START := $(addprefix $(ECO_RESULTS)/eco_0_start.,odb sdc def)

$(ECO_START) &: $(FINAL_GDS)
	mkdir -p $(ECO_RESULTS)
	for view in odb sdc def; do cp $(LAYOUT_RESULTS)/6_final.$$view $(ECO_RESULTS)/eco_0_start.$$view; done

$(ECO_SLACK): $(ECO_START) flow/eco_slack.tcl flow/modes.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_slack.tcl RUN_LOG_NAME_STEM=eco_0_slack

$(ECO_EDITS) $(ECO_PLAN) &: $(ECO_START) $(ECO_SLACK) flow/eco_patch.py
	python3 flow/eco_patch.py $(ECO_RESULTS)/eco_0_start.def $(ECO_SLACK) $(ECO_EDITS) $(ECO_PLAN) \
		$(POWER_LIBS) | tee $(ECO_DIR)/patch.log

# -----------------------------------------------------------------------------
# ECO steps on the routed database, one database each
# -----------------------------------------------------------------------------
$(ECO_RESULTS)/eco_1_connect.odb: $(ECO_START) $(ECO_EDITS) flow/eco_connect.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_connect.tcl RUN_LOG_NAME_STEM=eco_1_connect

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/eco_1_connect.odb flow/eco_route.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_2_route.odb flow/eco_final.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=eco_3_final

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
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_paths.tcl ECO_PLAN=$(ECO_PLAN) \
		ECO_PATHS=$(abspath $(ECO_DIR))/patch_paths.txt RUN_LOG_NAME_STEM=eco_final_paths
	python3 scripts/eco_wire.py $(FINAL_DEF) $(ECO_FINAL_DEF) > $(ECO_DIR)/wire_by_layer.txt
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
		CHECK_DESIGN=6_final.odb SPARES_USED=$(ECO_PLAN) RUN_LOG_NAME_STEM=eco_check_floorplan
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

# =============================================================================
# handoff.mk : hand-off views of the final layout
# =============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4

HANDOFF_DEF     ?= $(FINAL_DEF)
HANDOFF_GDS_IN  ?= $(FINAL_GDS)
HANDOFF_LIBS     = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS       = $(HANDOFF_LIBS)/fakeregfile_128x64.lib $(HANDOFF_LIBS)/fakeram_256x64.lib

# Cells of one corner, LVT, SLVT and RVT (power recovery and spare cells),
# with the SRAMs' typical views. The kit's second, later RVT SIMPLE view at FF
# is left out, since it repeats the cells of the first.
corner_libs = $(filter-out %_250407.lib.gz,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT RVT, \
	$(wildcard $(HANDOFF_LIBS)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) $(MACRO_LIBS)

# The constraints' port driver is an RVT buffer, which corner_libs holds
driver_lib  =

HANDOFF_LEF     := $(HANDOFF_DIR)/usedom_cdr.lef
HANDOFF_GDS     := $(HANDOFF_DIR)/usedom_cdr.gds
HANDOFF_NETLIST := $(HANDOFF_DIR)/usedom_cdr.v
HANDOFF_SPEF    := $(HANDOFF_DIR)/usedom_cdr_ss.spef $(HANDOFF_DIR)/usedom_cdr_ff.spef
HANDOFF_SDC     := $(HANDOFF_DIR)/usedom_cdr_func.sdc $(HANDOFF_DIR)/usedom_cdr_shift.sdc
HANDOFF_RUNS    := func_ss func_ff shift_ss shift_ff
HANDOFF_LIBERTY := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_DIR)/usedom_cdr_$(run).lib)

HANDOFF_VIEWS   := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
	$(HANDOFF_SDC) $(HANDOFF_LIBERTY)

LAYPNR_RUN      := laypnr -threads $(HANDOFF_THREADS) -exit
OPENROAD_RUN    := openroad -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-views handoff-check handoff-check-views handoff-check-corners \
	handoff-check-gds \
	handoff-clean $(addprefix handoff-check-,$(HANDOFF_RUNS))

handoff: handoff-check

handoff-views: $(HANDOFF_VIEWS)

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------
$(HANDOFF_GDS): $(HANDOFF_GDS_IN)
	@mkdir -p $(@D)
	cp $< $@

# laypnr opens the abstract with a comment line of its own, which gives way
# to one that names the make target and the source commit.
HANDOFF_COMMIT    = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
HANDOFF_LEF_TITLE = \# Abstract of usedom_cdr, written by make $(HANDOFF_LEF) at commit $(HANDOFF_COMMIT)

$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_DEF) $(HANDOFF_GDS_IN) scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(HANDOFF_DEF) LEF_OUT=$(HANDOFF_LEF) \
		NETLIST_OUT=$(HANDOFF_NETLIST) \
		$(LAYPNR_RUN) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1
	{ echo "$(HANDOFF_LEF_TITLE)"; sed '1{/^#/d}' $(HANDOFF_LEF); } > $(HANDOFF_LEF).new
	mv $(HANDOFF_LEF).new $(HANDOFF_LEF)

# The router's extraction read 9% more capacitance than sign-off's, which
# would make the FF views optimistic for hold, so OpenROAD's extractor runs
# here with the rules and cut resistances of sign-off.
$(HANDOFF_SPEF) &: $(HANDOFF_DEF) $(HANDOFF_GDS_IN) scripts/handoff_extract.tcl
	@mkdir -p $(HANDOFF_WORK)
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(call corner_libs,SS)" DEF_FILE=$(HANDOFF_DEF) \
		RC_FILE=$(PLATFORM_DIR)/setRC.tcl RULES_FILE=$(PLATFORM_DIR)/rcx_patterns.rules \
		SPEF_OUT="$(HANDOFF_SPEF)" \
		$(OPENROAD_RUN) scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Written at SS from the final layout, with the port references resolved
$(HANDOFF_DIR)/usedom_cdr_%.sdc: constraints/usedom_cdr_%.sdc $(HANDOFF_DIR)/usedom_cdr_ss.spef \
		scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(call corner_libs,SS) $(call driver_lib,SS)" \
		DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DIR)/usedom_cdr_ss.spef \
		SDC_FILE=$< SDC_OUT=$@ \
		$(LAYPNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1

# The timing models leave out the port drivers, since write_timing_model
# would count the driver of the clock port into every arc.
$(HANDOFF_WORK)/model_%.sdc: constraints/usedom_cdr_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n driving_cell $@

# -----------------------------------------------------------------------------
# Timing models, one corner a session
# -----------------------------------------------------------------------------
define timing_model
$(HANDOFF_DIR)/usedom_cdr_$(1)_$(2).lib: $(HANDOFF_WORK)/model_$(1).sdc \
		$(HANDOFF_DIR)/usedom_cdr_$(2).spef scripts/handoff_timing.tcl
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(call corner_libs,$(3))" DEF_FILE=$(HANDOFF_DEF) \
		SPEF_FILE=$(HANDOFF_DIR)/usedom_cdr_$(2).spef SDC_FILE=$(HANDOFF_WORK)/model_$(1).sdc \
		LIBRARY_NAME=usedom_cdr_$(1)_$(2) LIBERTY_OUT=$$@ \
		$(LAYPNR_RUN) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1
endef

$(foreach mode,func shift,$(eval $(call timing_model,$(mode),ss,SS)))
$(foreach mode,func shift,$(eval $(call timing_model,$(mode),ff,FF)))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The abstract and the timing models are read back by OpenROAD, the GDS by
# KLayout. The netlist is timed with the hand-off SDC and SPEF in each mode
# and corner, one a session. OpenROAD times the functional mode. Shift mode
# is timed by laypnr, since OpenROAD's timer passes no clock through a gate
# whose test enable is held high and so leaves the gated registers untimed.

handoff-check: $(HANDOFF_VIEWS) handoff-check-views handoff-check-corners \
		$(addprefix handoff-check-,$(HANDOFF_RUNS)) handoff-check-gds
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | tee work/sizes.log

handoff-check-views: $(HANDOFF_LEF) $(HANDOFF_LIBERTY) scripts/handoff_check.tcl
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(HANDOFF_DEF) ABSTRACT_LEF=$(HANDOFF_LEF) \
		LIBERTY_VIEWS="$(foreach run,$(HANDOFF_RUNS),$(firstword $(subst _, ,$(run))):$(HANDOFF_DIR)/usedom_cdr_$(run).lib)" \
		$(OPENROAD_RUN) scripts/handoff_check.tcl 2>&1 | tee $(HANDOFF_WORK)/check_views.log

# Every FF arc must be faster than its SS twin, which a model written with
# both corners loaded would not be.
handoff-check-corners: $(HANDOFF_LIBERTY) scripts/handoff_corners.py
	python3 scripts/handoff_corners.py $(HANDOFF_LIBERTY) 2>&1 | tee $(HANDOFF_WORK)/check_corners.log

define netlist_check
handoff-check-$(1)_$(2): $(HANDOFF_NETLIST) $(HANDOFF_DIR)/usedom_cdr_$(1).sdc \
		$(HANDOFF_DIR)/usedom_cdr_$(2).spef scripts/handoff_netlist.tcl
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(call corner_libs,$(3)) $(call driver_lib,$(3))" \
		NETLIST_FILE=$(HANDOFF_NETLIST) \
		SDC_FILE=$(HANDOFF_DIR)/usedom_cdr_$(1).sdc SPEF_FILE=$(HANDOFF_DIR)/usedom_cdr_$(2).spef \
		$(4) scripts/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_WORK)/check_$(1)_$(2).log
endef

$(eval $(call netlist_check,func,ss,SS,$(OPENROAD_RUN)))
$(eval $(call netlist_check,func,ff,FF,$(OPENROAD_RUN)))
$(eval $(call netlist_check,shift,ss,SS,$(LAYPNR_RUN)))
$(eval $(call netlist_check,shift,ff,FF,$(LAYPNR_RUN)))

handoff-check-gds: $(HANDOFF_GDS) $(HANDOFF_LEF) scripts/handoff_gds.py
	python3 scripts/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_LEF) 2>&1 | tee $(HANDOFF_WORK)/check_gds.log

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# =============================================================================
# margin.mk : delay margin of the SRAM macros
# =============================================================================

MARGIN_DIR     ?= $(CHECKS_WORK)/margin
MARGIN_DEF     ?= $(CHECKS_DEF)
MARGIN_RUNS    := func_SS func_FF shift_SS shift_FF
MARGIN_TABLES  := $(foreach run,$(MARGIN_RUNS),$(MARGIN_DIR)/$(run).tsv)

.PHONY: macro-margin

macro-margin: $(MARGIN_TABLES) scripts/macro_margin.py
	python3 scripts/macro_margin.py $(MARGIN_TABLES) 2>&1 | tee $(MARGIN_DIR)/summary.log

# -----------------------------------------------------------------------------
# Sessions, one mode and corner each
# -----------------------------------------------------------------------------
# OpenROAD times the functional mode. Shift mode is timed by laypnr, since
# OpenROAD's timer passes no clock through a gate whose test enable is held
# high and so leaves the macros' clocks untimed.
define margin_session
$(MARGIN_DIR)/$(1)_$(2).tsv: $(MARGIN_DEF) $(SIGNOFF_OUT)/parasitics/$(2).spef \
		constraints/usedom_cdr_$(1).sdc scripts/macro_margin.tcl
	@mkdir -p $$(@D)
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(call corner_libs,$(2)) $(call driver_lib,$(2))" \
		DEF_FILE=$(MARGIN_DEF) SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$(2).spef \
		SDC_FILE=constraints/usedom_cdr_$(1).sdc MARGIN_MODE=$(1) MARGIN_CORNER=$(2) \
		MARGIN_OUT=$$@ $(3) scripts/macro_margin.tcl \
		> $(MARGIN_DIR)/$(1)_$(2).log 2>&1
endef

$(eval $(call margin_session,func,SS,$(OPENROAD_RUN)))
$(eval $(call margin_session,func,FF,$(OPENROAD_RUN)))
$(eval $(call margin_session,shift,SS,$(LAYPNR_RUN)))
$(eval $(call margin_session,shift,FF,$(LAYPNR_RUN)))

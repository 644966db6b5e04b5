# Project checks of the targets that sign-off does not measure

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_PYTHON ?= python3
CHECK_DIR    ?= build/checks

PARTITION_PLACED ?= build/subchannel_scheduler/place.def
TOP_PLACED       ?= build/bannerstone_sch/place.def
PARTITION_VT     ?= $(PARTITION_PLACED)
TOP_VT           ?= $(TOP_PLACED)

# The partition's outline at the top comes from its placed DEF. Name the abstract that the top
# was placed with here to have the two compared.
TOP_PARTITION_LEF ?=

CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              views/sram_2p_128x64.lef views/sram_1p_256x64.lef
FLOORPLAN_CHECK := $(CHECK_PYTHON) scripts/check_floorplan.py
CHECK_CASES     := tests/cases

.PHONY: check-floorplan check-floorplan-partition check-floorplan-top check-utilization check-vt check-scripts-fail

# Run a check into its log and show it; a failure is kept in $$status so that every level runs.
define run_check
	{ $(2); } > $(CHECK_DIR)/$(1).log 2>&1 || status=1; cat $(CHECK_DIR)/$(1).log
endef

check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call run_check,floorplan_subchannel_scheduler,$(FLOORPLAN_CHECK) subchannel_scheduler $(PARTITION_PLACED) \
	  --lef $(CHECK_LEFS) --settings $(wildcard flow/partition/*.tcl)); \
	exit $$status

check-floorplan-top:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call run_check,floorplan_bannerstone_sch,$(FLOORPLAN_CHECK) bannerstone_sch $(TOP_PLACED) \
	  --lef $(CHECK_LEFS) $(TOP_PARTITION_LEF) --settings $(wildcard flow/top/*.tcl) \
	  --partition-def $(PARTITION_PLACED)); \
	exit $$status

check-utilization:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call run_check,utilization,$(CHECK_PYTHON) scripts/utilization.py $(TOP_PLACED) $(PARTITION_PLACED) \
	  --lef $(CHECK_LEFS) $(TOP_PARTITION_LEF)); \
	exit $$status

# Each level is held to the limit on its own, which also holds the flat mix to it.
check-vt:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call run_check,vt_subchannel_scheduler,$(CHECK_PYTHON) scripts/vt_mix.py $(PARTITION_VT)); \
	$(call run_check,vt_bannerstone_sch,$(CHECK_PYTHON) scripts/vt_mix.py $(TOP_VT)); \
	exit $$status

# Bad inputs
# Each case must end with the exit status given and print the line given: 1 and the sub-check's
# FAIL line for a bad input, 0 for the good partition, 2 for a missing file. The good case keeps a
# check that always fails from passing here.
define check_case
	@{ $(4); } > $(CHECK_DIR)/cases/$(1).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq $(2) ] && grep -q -- '$(3)' $(CHECK_DIR)/cases/$(1).log; then \
	  echo "case $(1): exit $$status with '$(3)'"; \
	else \
	  echo "case $(1): exit $$status, wanted $(2) with '$(3)'"; tail -8 $(CHECK_DIR)/cases/$(1).log; exit 1; \
	fi
endef

check-scripts-fail:
	@mkdir -p $(CHECK_DIR)/cases
	$(call check_case,floorplan_good,0,^CHECK floorplan/subchannel_scheduler: PASS,\
	  $(FLOORPLAN_CHECK) subchannel_scheduler $(CHECK_CASES)/floorplan_good.def --lef $(CHECK_LEFS) \
	  --settings $(CHECK_CASES)/floorplan_settings.tcl)
	$(foreach item,utilization halos orientation pin.sides layers chains,\
	  $(call check_case,floorplan_bad_$(subst .,_,$(item)),1,^$(subst ., ,$(item)): FAIL,\
	    $(FLOORPLAN_CHECK) subchannel_scheduler $(CHECK_CASES)/floorplan_bad.def --lef $(CHECK_LEFS))$(newline))
	$(call check_case,floorplan_bad_settings,1,^layers: FAIL.*signal_layers names M8,\
	  $(FLOORPLAN_CHECK) subchannel_scheduler $(CHECK_CASES)/floorplan_good.def --lef $(CHECK_LEFS) \
	  --settings $(CHECK_CASES)/floorplan_settings_bad.tcl)
	$(call check_case,floorplan_unstitched,1,^chains: FAIL chains not stitched yet,\
	  $(FLOORPLAN_CHECK) subchannel_scheduler $(CHECK_CASES)/floorplan_unstitched.def --lef $(CHECK_LEFS) \
	  --settings $(CHECK_CASES)/floorplan_settings.tcl)
	$(foreach item,utilization orientation pin.sides,\
	  $(call check_case,floorplan_top_bad_$(subst .,_,$(item)),1,^$(subst ., ,$(item)): FAIL,\
	    $(FLOORPLAN_CHECK) bannerstone_sch $(CHECK_CASES)/utilization_top_bad.def --lef $(CHECK_LEFS) \
	    --partition-def $(CHECK_CASES)/floorplan_good.def)$(newline))
	$(call check_case,floorplan_missing,2,could not run,\
	  $(FLOORPLAN_CHECK) subchannel_scheduler $(CHECK_CASES)/missing.def --lef $(CHECK_LEFS))
	$(call check_case,utilization_bad,1,^CHECK utilization: FAIL failed top utilization$(comma) channels,\
	  $(CHECK_PYTHON) scripts/utilization.py $(CHECK_CASES)/utilization_top_bad.def \
	  $(CHECK_CASES)/floorplan_good.def --lef $(CHECK_LEFS))
	$(call check_case,vt_mix_bad,1,^CHECK vt_mix: FAIL,\
	  $(CHECK_PYTHON) scripts/vt_mix.py $(CHECK_CASES)/vt_mix_bad.v)
	$(call check_case,scan_trace_broken,1,^CHECK scan_trace: FAIL failed chain 1 ends at net g0_qn,$(CHECK_PYTHON) scripts/scan_trace.py $(CHECK_CASES)/scan_shift_broken.sv --top scan_shift_small)

comma := ,
define newline


endef

# Targets that the sign-off command does not measure: flat timing, idle power and the IR-drop maps

include tools/reports.mk

REPORTS_DIR := $(BUILD)/reports
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: flat-timing flat-timing-placed idle-power-partition idle-power-top ir-maps check-reports-fail

# Flat timing
# The top's netlist and SPEF come from its routed database. The partition's netlist and SPEF serve
# all four copies.
FLAT_TOP_NETLIST       ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF          ?= $(TOP_DIR)/final.spef
FLAT_TOP_CLOCK_TREE    ?= 1
FLAT_PARTITION_NETLIST ?= $(PARTITION_HANDOFF)/$(PARTITION).v
FLAT_PARTITION_SPEF    ?= $(PARTITION_HANDOFF)/$(PARTITION).spef
FLAT_DIR               ?= $(REPORTS_DIR)/flat

flat_timing_env = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(FLAT_DIR) TOP=$(TOP) PARTITION=$(PARTITION) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_CLOCK_TREE=$(FLAT_TOP_CLOCK_TREE) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) SDC_FILE=$(TOP_SDC) \
  MACRO_LIBS_SS="$(call macro_libs,$(TOP_MACROS) $(PARTITION_MACROS),SS)" \
  MACRO_LIBS_FF="$(call macro_libs,$(TOP_MACROS) $(PARTITION_MACROS),FF)"

# Both corners run, and either one failing fails the target.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in slow fast; do \
	  rm -f $(FLAT_DIR)/flat_$$corner.txt; \
	  CORNER=$$corner $(flat_timing_env) $(call report_timer,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_$$corner.log) \
	    > /dev/null 2>&1 || status=1; \
	  cat $(FLAT_DIR)/flat_$$corner.txt 2>/dev/null || { echo "FLAT TIMING $$corner: FAIL no summary"; status=1; }; \
	done; exit $$status

# Before the top is routed, its placed database gives the netlist and estimated parasitics, and
# the top's clock stays ideal.
FLAT_PLACED_DATABASE ?= $(TOP_DIR)/place.odb
FLAT_PLACED_DIR      := $(REPORTS_DIR)/flat_placed

flat-timing-placed:
	@mkdir -p $(FLAT_PLACED_DIR)
	@test -r $(FLAT_PLACED_DATABASE) || { echo "FLAT TIMING: FAIL $(FLAT_PLACED_DATABASE) cannot be read"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(top_lefs)" MACRO_LIBS="$(top_libs)" SDC_FILE=$(TOP_SDC) \
	  TOP_DATABASE=$(FLAT_PLACED_DATABASE) TOP_SPEF=$(FLAT_PLACED_DIR)/top.spef TOP_NETLIST=$(FLAT_PLACED_DIR)/top.v \
	  $(call report_timer,scripts/top_estimate.tcl,$(FLAT_PLACED_DIR)/top_estimate.log) > /dev/null \
	  || { tail -20 $(FLAT_PLACED_DIR)/top_estimate.log; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(FLAT_PLACED_DIR)/top.v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED_DIR)/top.spef FLAT_TOP_CLOCK_TREE=0 FLAT_DIR=$(FLAT_PLACED_DIR)

# Activity of the idle run and the sustained workload
# The testbench runs on the final netlists with the kit's cell models. The models ship for RVT
# alone, so the LVT and SLVT copies are made by renaming the cells.
ACTIVITY_MODEL_DIR := $(REPORTS_DIR)/cell_models
ACTIVITY_CELLS = $(foreach file,$(filter-out %/dff.v %/empty.v,$(wildcard $(STDCELL_MODELS)/*.v)),\
  $(foreach vt,R L SL,$(ACTIVITY_MODEL_DIR)/$(vt)_$(notdir $(file))))

$(ACTIVITY_MODEL_DIR)/%.v:
	@mkdir -p $(@D)
	vt=$(firstword $(subst _, ,$*)); \
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(STDCELL_MODELS)/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).v > $@

ACTIVITY_RUNS := idle workload
ACTIVITY_SEED_idle     := 2
ACTIVITY_SEED_workload := 1

# $(call activity_rules,LEVEL,NETLISTS,SCOPE)
define activity_rules
$(REPORTS_DIR)/activity_$(1)/files.f: $(2) tb/bench.f
	@mkdir -p $$(@D)
	{ printf '%s\n' $(2); cat tb/bench.f; } > $$@

$(REPORTS_DIR)/activity_$(1)/%.vcd: $(REPORTS_DIR)/activity_$(1)/files.f $$(ACTIVITY_CELLS) scripts/activity_dump.sv
	$$(call activity_run,$$<,+test=$$* +seed=$$(ACTIVITY_SEED_$$*),$$(ACTIVITY_SEED_$$*),$(3),$$@) \
	  > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; rm -f $$@; exit 1; }
endef

$(eval $(call activity_rules,$(PARTITION),$(PARTITION_DIR)/final.v,bannerstone_tb.dut.u_subchannel0))
$(eval $(call activity_rules,$(TOP),$(PARTITION_DIR)/final.v $(TOP_DIR)/final.v,bannerstone_tb.dut))

# Idle power
# Power is read at the typical corner, which the sign-off configurations leave as their power
# corner. The partition is measured as subchannel 0.
POWER_CORNER ?= TT

# $(call idle_power,LEVEL,NETLISTS,SPEF,SDC,MACROS,SCOPE,PARTITION_SPEF)
idle_power = rm -f $(REPORTS_DIR)/idle_power_$(1).txt; DESIGN=$(1) NETLISTS="$(2)" SPEF=$(3) SDC_FILE=$(4) \
  MACRO_LIBS="$(call macro_libs,$(5),$(POWER_CORNER))" VCD_SCOPE=$(6) \
  $(if $(7),PARTITION=$(PARTITION) PARTITION_SPEF=$(7)) \
  PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=$(POWER_CORNER) REPORT_DIR=$(REPORTS_DIR) \
  IDLE_LOG=$(REPORTS_DIR)/activity_$(1)/idle.log IDLE_VCD=$(REPORTS_DIR)/activity_$(1)/idle.vcd \
  WORKLOAD_LOG=$(REPORTS_DIR)/activity_$(1)/workload.log WORKLOAD_VCD=$(REPORTS_DIR)/activity_$(1)/workload.vcd \
  $(call report_timer,scripts/idle_power.tcl,$(REPORTS_DIR)/idle_power_$(1).log) > /dev/null; \
  status=$$?; cat $(REPORTS_DIR)/idle_power_$(1).txt 2>/dev/null || echo "IDLE POWER $(1): FAIL no summary"; \
  exit $$status

idle-power-partition: $(foreach run,$(ACTIVITY_RUNS),$(REPORTS_DIR)/activity_$(PARTITION)/$(run).vcd)
	@$(call idle_power,$(PARTITION),$(PARTITION_DIR)/final.v,$(PARTITION_HANDOFF)/$(PARTITION).spef,\
	  $(PARTITION_SDC),$(PARTITION_MACROS),bannerstone_tb/dut/u_subchannel0)

TOP_SPEF ?= $(TOP_DIR)/final.spef

idle-power-top: $(foreach run,$(ACTIVITY_RUNS),$(REPORTS_DIR)/activity_$(TOP)/$(run).vcd)
	@$(call idle_power,$(TOP),$(PARTITION_DIR)/final.v $(TOP_DIR)/final.v,$(TOP_SPEF),$(TOP_SDC),\
	  $(PARTITION_MACROS) $(TOP_MACROS),bannerstone_tb/dut,$(PARTITION_HANDOFF)/$(PARTITION).spef)

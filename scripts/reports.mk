# Targets that the sign-off command does not measure: flat timing, idle power and the IR-drop maps

include tools/reports.mk

REPORTS_DIR := $(BUILD)/reports
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: hold-classes flat-timing flat-timing-placed idle-power-partition idle-power-top ir-maps-partition ir-maps-top \
        check-reports-fail

# Hold cells of the routed top, by the class of path that each one pads
HOLD_DATABASE ?= $(TOP_DIR)/final.odb
HOLD_REPORT   ?= $(REPORTS_DIR)/hold_classes.txt

hold-classes:
	@mkdir -p $(dir $(HOLD_REPORT))
	@rm -f $(HOLD_REPORT)
	@$(top_env) DATABASE=$(HOLD_DATABASE) REPORT=$(HOLD_REPORT) \
	  $(call report_timer,scripts/hold_classes.tcl,$(HOLD_REPORT:.txt=.log)) > /dev/null \
	  || { tail -20 $(HOLD_REPORT:.txt=.log); exit 1; }
	@cat $(HOLD_REPORT)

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
# The testbench runs on the final netlists with the kit's cell models, which ship for RVT alone.
# The LVT and SLVT copies are made by renaming the cells. The platform's register models for
# power tools (dff.v) would define the kit's flip-flops twice, so they are left out.
ACTIVITY_MODEL_DIR := $(REPORTS_DIR)/cell_models
ACTIVITY_CELLS = $(foreach file,$(filter-out %/dff.v,$(wildcard $(STDCELL_MODELS)/*.v)),\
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
TOP_NETLISTS ?= $(PARTITION_DIR)/final.v $(TOP_DIR)/final.v
$(eval $(call activity_rules,$(TOP),$(TOP_NETLISTS),bannerstone_tb.dut))

# Idle power
# Power is read at the typical corner, which the sign-off configurations leave as their power
# corner. The partition is measured as subchannel 0.
POWER_CORNER ?= TT

# $(call idle_power,LEVEL,NETLISTS,SPEF,SDC,MACROS,SCOPE,PARTITION_SPEF,CLOCK_TREE)
idle_power = rm -f $(REPORTS_DIR)/idle_power_$(1).txt; DESIGN=$(1) NETLISTS="$(2)" SPEF=$(3) SDC_FILE=$(4) \
  CLOCK_TREE=$(if $(8),$(8),1) \
  MACRO_LIBS="$(call macro_libs,$(5),$(POWER_CORNER))" VCD_SCOPE=$(6) \
  $(if $(7),PARTITION=$(PARTITION) PARTITION_SPEF=$(7)) \
  PLATFORM_DIR=$(PLATFORM_DIR) POWER_CORNER=$(POWER_CORNER) REPORT_DIR=$(REPORTS_DIR) \
  IDLE_LOG=$(REPORTS_DIR)/activity_$(1)/idle.log IDLE_VCD=$(REPORTS_DIR)/activity_$(1)/idle.vcd \
  WORKLOAD_LOG=$(REPORTS_DIR)/activity_$(1)/workload.log WORKLOAD_VCD=$(REPORTS_DIR)/activity_$(1)/workload.vcd \
  $(call report_timer,scripts/idle_power.tcl,$(REPORTS_DIR)/idle_power_$(1).log) > /dev/null; \
  status=$$?; cat $(REPORTS_DIR)/idle_power_$(1).txt 2>/dev/null || echo "IDLE POWER $(1): FAIL no summary"; \
  exit $$status

PARTITION_SPEF  := $(PARTITION_HANDOFF)/$(PARTITION).spef
PARTITION_SCOPE := bannerstone_tb/dut/u_subchannel0

idle-power-partition: $(foreach run,$(ACTIVITY_RUNS),$(REPORTS_DIR)/activity_$(PARTITION)/$(run).vcd)
	@$(call idle_power,$(PARTITION),$(PARTITION_DIR)/final.v,$(PARTITION_SPEF),$(PARTITION_SDC),$(PARTITION_MACROS),$(PARTITION_SCOPE))

TOP_SPEF         ?= $(TOP_DIR)/final.spef
TOP_CLOCK_TREE   ?= 1
TOP_POWER_MACROS := $(PARTITION_MACROS) $(TOP_MACROS)

idle-power-top: $(foreach run,$(ACTIVITY_RUNS),$(REPORTS_DIR)/activity_$(TOP)/$(run).vcd)
	@$(call idle_power,$(TOP),$(TOP_NETLISTS),$(TOP_SPEF),$(TOP_SDC),$(TOP_POWER_MACROS),bannerstone_tb/dut,$(PARTITION_SPEF),$(TOP_CLOCK_TREE))

# IR-drop maps
# The sign-off command's ir check writes the voltage of every node of each rail. Its power corner
# is the typical one, at 0.7 V. The maps are committed under doc/images. The SRAMs draw the fixed
# power of the configuration through their abstract views, so every map is an estimate.
IR_RESULTS ?= $(BUILD)/so_ir_part
IR_SUPPLY  ?= 0.70
IR_IMAGES  ?= doc/images
IR_NOTE    ?= estimate: SRAM macros at their fixed power

# $(call ir_maps,LEVEL,SIGNOFF_OUT)
ir_maps = status=0; \
  python3 scripts/ir_map.py $(2)/ir/VDD.voltage.csv $(IR_IMAGES)/$(1)_ir_VDD.png --net VDD \
    --supply $(IR_SUPPLY) --label $(1) --note "$(IR_NOTE)" || status=1; \
  python3 scripts/ir_map.py $(2)/ir/VSS.voltage.csv $(IR_IMAGES)/$(1)_ir_VSS.png --net VSS --ground \
    --supply $(IR_SUPPLY) --label $(1) --note "$(IR_NOTE)" || status=1; \
  exit $$status

ir-maps-partition:
	@$(call ir_maps,$(PARTITION),$(IR_RESULTS))

IR_TOP_RESULTS ?= $(BUILD)/so_ir_top

ir-maps-top:
	@$(call ir_maps,$(TOP),$(IR_TOP_RESULTS))

# Bad inputs
# Each report must fail on an input that it cannot use: flat timing without the top's netlist, idle
# power on runs that never passed, and a map of a file with no voltage columns.
check-reports-fail:
	@mkdir -p $(CHECK_DIR)/cases
	$(call check_case,flat_timing_missing_top,1,^FLAT TIMING slow: FAIL TOP_NETLIST,\
	  CORNER=slow $(flat_timing_env) TOP_NETLIST=$(CHECK_DIR)/cases/missing.v REPORT_DIR=$(CHECK_DIR)/cases \
	  $(call report_timer,scripts/flat_timing.tcl,$(CHECK_DIR)/cases/flat_timing.log))
	$(call check_case,idle_power_no_run,1,^IDLE POWER $(PARTITION): FAIL /dev/null: the run did not pass,\
	  DESIGN=$(PARTITION) NETLISTS=/dev/null SPEF=/dev/null SDC_FILE=/dev/null IDLE_LOG=/dev/null \
	  IDLE_VCD=/dev/null WORKLOAD_LOG=/dev/null WORKLOAD_VCD=/dev/null REPORT_DIR=$(CHECK_DIR)/cases \
	  $(call report_timer,scripts/idle_power.tcl,$(CHECK_DIR)/cases/idle_power.log))
	$(call check_case,ir_map_no_columns,1,^IR MAP VDD: FAIL .* has no X$(comma) Y and voltage columns,\
	  python3 scripts/ir_map.py tb/runs.txt $(CHECK_DIR)/cases/ir_map.png --net VDD --supply $(IR_SUPPLY))

check-scripts-fail: check-reports-fail

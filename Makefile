# Bannerstone-SCH build; the tools and their options are in tools/flow.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/flow.mk
include views/views.mk
include tests/cases/unit.mk
include scripts/checks.mk
include model/murphi/model.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VIEWS_DIR    ?= views
BUILD        := build

# Partition
PARTITION      := subchannel_scheduler
PARTITION_DIR  := $(BUILD)/$(PARTITION)
PARTITION_FLOW := flow/partition
PARTITION_SDC  := constraints/$(PARTITION).sdc
PARTITION_RTL  ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*_pkg.sv) \
                  $(filter-out %_pkg.sv,$(wildcard rtl/partition/*.sv))
PARTITION_MACROS := sram_2p_128x64
# RTL parameters for trial synthesis, such as QUEUE_DEPTH=16; the RTL's own values otherwise
PARTITION_PARAMETERS ?=

macro_lefs = $(foreach macro,$(1),$(VIEWS_DIR)/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(VIEWS_DIR)/$(macro)_$(2).lib)

.PHONY: all synth-partition floorplan-partition place-partition partition-place cts-partition route-partition \
        eco-partition finish-partition handoff-partition ci-partition clean-partition FORCE
all: place-partition

# Content stamps
# A stamp holds a hash of a stage's settings and of the content of its input files. Its recipe runs
# every time but rewrites the stamp only when the hash changes, so stages follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; { printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Environment of the partition's layout stages
partition_env = DESIGN=$(PARTITION) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PARTITION_DIR) \
                SDC_FILE=$(PARTITION_SDC) FLOW_DIR=$(PARTITION_FLOW) \
                MACRO_LEFS="$(call macro_lefs,$(PARTITION_MACROS))" \
                MACRO_LIBS="$(call macro_libs,$(PARTITION_MACROS),SS)" \
                MACRO_LIBS_SS="$(call macro_libs,$(PARTITION_MACROS),SS)" \
                MACRO_LIBS_TT="$(call macro_libs,$(PARTITION_MACROS),TT)" \
                MACRO_LIBS_FF="$(call macro_libs,$(PARTITION_MACROS),FF)"
partition_common = $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/load.tcl $(PARTITION_SDC) \
                   $(call macro_lefs,$(PARTITION_MACROS)) $(call macro_libs,$(PARTITION_MACROS),SS)
# Stages behind the clock tree time both corners
partition_corners = flow/corners.tcl $(call macro_libs,$(PARTITION_MACROS),FF)

# Synthesis
$(PARTITION_DIR)/synth.stamp: FORCE
	$(call stamp,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPTS) \
	  $(call macro_libs,$(PARTITION_MACROS),SS),$(SYNTH_RUN) $(PARTITION_RTL) $(PLATFORM_DIR) \
	  $(PARTITION_PARAMETERS))

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.stamp
	DESIGN=$(PARTITION) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(PARTITION_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(PARTITION_RTL)" SDC_FILE=$(PARTITION_SDC) \
	MACRO_LIBS="$(call macro_libs,$(PARTITION_MACROS),SS)" SYNTH_PARAMETERS="$(PARTITION_PARAMETERS)" \
	$(SYNTH_RUN) > $(PARTITION_DIR)/synth.log 2>&1 || { tail -20 $(PARTITION_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(PARTITION_DIR)/synth.log || true

# Layout stages: each reads the database of the stage before it
partition_stage_inputs = $(if $(filter floorplan,$(1)),$(PARTITION_DIR)/synth.v,$(PARTITION_DIR)/$(2).odb)

define partition_stage
$(PARTITION_DIR)/$(1).stamp: $(call partition_stage_inputs,$(1),$(2)) FORCE
	$$(call stamp,$(call partition_stage_inputs,$(1),$(2)) $(PARTITION_FLOW)/$(1).tcl $(partition_common) $(3) \
	  $(PNR_SCRIPTS),$(PNR_RUN) $(PLATFORM_DIR) $(PARTITION_MACROS))

$(PARTITION_DIR)/$(1).odb: $(PARTITION_DIR)/$(1).stamp
	$(partition_env) $(PNR_RUN) -log $(PARTITION_DIR)/$(1).log $(PARTITION_FLOW)/$(1).tcl > /dev/null \
	  || { tail -30 $(PARTITION_DIR)/$(1).log; exit 1; }
endef

$(eval $(call partition_stage,floorplan,synth))
$(eval $(call partition_stage,pdn,floorplan))
$(eval $(call partition_stage,scan,pdn))
$(eval $(call partition_stage,place,scan))
$(eval $(call partition_stage,cts,place,$(partition_corners)))
$(eval $(call partition_stage,route,cts,$(partition_corners)))
$(eval $(call partition_stage,eco,route,$(partition_corners)))
$(eval $(call partition_stage,finish,eco,$(partition_corners)))

# Layout stream: the routed DEF with the cells' GDS, the write-buffer macros left as black boxes
$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/finish.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(call macro_lefs,$(PARTITION_MACROS))" \
	  -rd cells="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd black_boxes="$(PARTITION_MACROS)" -rd design=$(PARTITION) \
	  -rd def_in=$(PARTITION_DIR)/final.def -rd gds_out=$@ > $(PARTITION_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(PARTITION_DIR)/merge_gds.log; rm -f $@; exit 1; }

# Hand-off views
# The SPEF and SDC come from one session, the abstract and each corner's timing view from
# sessions of their own. The timing views read an SDC without the input driving cells, which a
# timing model would otherwise count into every arc.
PARTITION_HANDOFF := $(BUILD)/handoff/$(PARTITION)
partition_views = $(PARTITION_HANDOFF)/$(PARTITION).lef $(PARTITION_HANDOFF)/$(PARTITION).spef \
                  $(foreach corner,SS TT FF,$(PARTITION_HANDOFF)/$(PARTITION)_$(corner).lib)
partition_view_run = $(partition_env) HANDOFF_DIR=$(PARTITION_HANDOFF) VIEW=$(1) \
  $(PNR_RUN) -log $(PARTITION_HANDOFF)/$(1).log flow/views.tcl > /dev/null \
  || { tail -30 $(PARTITION_HANDOFF)/$(1).log; exit 1; }

$(PARTITION_HANDOFF)/views.stamp: $(PARTITION_DIR)/finish.odb FORCE
	$(call stamp,$(PARTITION_DIR)/final.odb flow/views.tcl $(partition_common) $(partition_corners) \
	  $(call macro_libs,$(PARTITION_MACROS),TT) $(PNR_SCRIPTS),$(PNR_RUN) $(PLATFORM_DIR) $(PARTITION_MACROS))

$(PARTITION_HANDOFF)/$(PARTITION).spef: $(PARTITION_HANDOFF)/views.stamp
	$(call partition_view_run,parasitics)

$(PARTITION_HANDOFF)/$(PARTITION).lef: $(PARTITION_HANDOFF)/views.stamp
	$(call partition_view_run,abstract)

$(PARTITION_HANDOFF)/$(PARTITION)_shift.sdc: $(PARTITION_HANDOFF)/$(PARTITION).spef
	$(call partition_view_run,shift)

$(PARTITION_HANDOFF)/timing.sdc: $(PARTITION_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(PARTITION_HANDOFF)/$(PARTITION)_%.lib: $(PARTITION_HANDOFF)/$(PARTITION).spef $(PARTITION_HANDOFF)/timing.sdc
	$(call partition_view_run,$*)

$(PARTITION_HANDOFF)/$(PARTITION).gds: $(PARTITION_DIR)/final.gds
	cp $< $@

$(PARTITION_HANDOFF)/$(PARTITION).v: $(PARTITION_DIR)/finish.odb
	@mkdir -p $(@D)
	cp $(PARTITION_DIR)/final.v $@

# Picture of the placed partition, drawn by OpenROAD from the DEF
$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/place.odb flow/picture.tcl
	$(partition_env) DEF_FILE=$(PARTITION_DIR)/place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PARTITION_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PARTITION_DIR)/picture.log; exit 1; }

synth-partition: $(PARTITION_DIR)/synth.v
floorplan-partition: $(PARTITION_DIR)/pdn.odb
place-partition: $(PARTITION_DIR)/place.odb $(PARTITION_DIR)/place.png
partition-place: place-partition
cts-partition: $(PARTITION_DIR)/cts.odb
route-partition: $(PARTITION_DIR)/route.odb
eco-partition: $(PARTITION_DIR)/eco.odb
finish-partition: $(PARTITION_DIR)/finish.odb $(PARTITION_DIR)/final.gds
handoff-partition: $(partition_views) $(PARTITION_HANDOFF)/$(PARTITION).gds $(PARTITION_HANDOFF)/$(PARTITION).v \
                   $(PARTITION_HANDOFF)/$(PARTITION)_shift.sdc

# CI runs the partition's flow at full size through detailed routing, and fails on a router
# violation or on negative slack at the routed stage
partition_route_faults = awk '($$1 == "drc_count" && $$2 > 0) || ($$1 ~ /_wns_/ && $$2 < 0) \
  { print FILENAME ": " $$0; faults = 1 } END { exit faults }'
ci-partition: place-partition route-partition
	@$(partition_route_faults) $(PARTITION_DIR)/route_figures.txt

clean-partition:
	rm -rf $(PARTITION_DIR) $(PARTITION_HANDOFF)

# Top level
include flow/top/top.mk

all: place-top

.PHONY: ci-top
ci-top: handoff-partition place-top

# Equivalence of the routed partition with its RTL
include tools/equivalence.mk

# Scan shift and four-state reset checks of the final netlists
include tools/scan_shift.mk
include tools/reset_xcheck.mk

# Memory BIST on the final netlists
# Each level's final netlist runs the block's BIST started from APB, started from the pin, and
# with a stuck-at bit planted in one macro. The partition's netlist runs in all four places under
# the top's RTL, and the top's netlist runs with the partition's. A case passes only when
# mbist_fail, STATUS and MBIST_FAIL show the result that it expects.
include tools/memory_bist.mk

MEMORY_BIST_DIR               ?= $(BUILD)/memory_bist
MEMORY_BIST_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/final.v
MEMORY_BIST_TOP_NETLIST       ?= $(BUILD)/$(TOP)/final.v
MEMORY_BIST_BENCH             := tests/cases/memory_bist_netlist_tb.sv
MEMORY_BIST_SRAMS             := views/sram_fault_pkg.sv views/sram_2p_128x64.v views/sram_1p_256x64.v

# Expected MBIST_FAIL, in hex
MEMORY_BIST_CLEAN_EXPECT ?= 00000

# Planted faults
# Bit 13 of word 77 stuck at 1 in write-buffer macro 1 of partition 2 (MBIST_FAIL bit 9), and bit
# 40 of word 200 stuck at 0 in the tracker macro of port 1 (bit 17), so that each level's netlist
# has to carry the failing read to the register.
MEMORY_BIST_PARTITION_FAULT        ?= +fault_scope=u_subchannel2.u_write_buffer.u_ram1.u_macro \
                                      +fault_word=77 +fault_bit=13 +fault_value=1
MEMORY_BIST_PARTITION_FAULT_EXPECT ?= 00200
MEMORY_BIST_TOP_FAULT              ?= +fault_scope=u_read_tracker1.u_ram.u_macro +fault_word=200 \
                                      +fault_bit=40 +fault_value=0
MEMORY_BIST_TOP_FAULT_EXPECT       ?= 20000

memory_bist_partition_design = $(MEMORY_BIST_SRAMS) $(wildcard rtl/common/*.sv) $(wildcard rtl/partition/*_pkg.sv) \
  $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)) $(MEMORY_BIST_PARTITION_NETLIST)
# The top's netlist may hold the partition's module. If it does not, the partition's own netlist
# is read with it.
memory_bist_top_design = $(MEMORY_BIST_SRAMS) $(MEMORY_BIST_TOP_NETLIST) \
  $$(grep -q '^module $(PARTITION)\b' $(MEMORY_BIST_TOP_NETLIST) 2> /dev/null || echo $(MEMORY_BIST_PARTITION_NETLIST))

# $(call memory_bist_case,LEVEL,CASE,DESIGN,PLUSARGS)
define memory_bist_case
	@dir=$(MEMORY_BIST_DIR)/$(1)-$(2); mkdir -p $$dir; \
	printf '%s\n' $(3) $(MEMORY_BIST_BENCH) > $$dir/files.f; \
	for file in $$(cat $$dir/files.f); do \
	  [ -f $$file ] || { echo "memory-bist-$(1)-$(2): FAIL, no file $$file"; exit 1; }; \
	done; \
	start=$$(date +%s); \
	$(call memory_bist_simulate,$$dir/files.f,$(4)) > $$dir/sim.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(FAIL|MEMORY BIST|FIGURE|MBIST_FAIL|mbist_done)' $$dir/sim.log | head -20; \
	echo "memory-bist-$(1)-$(2): simulation exit $$status after $$(( $$(date +%s) - start )) s, log in $$dir/sim.log"; \
	[ $$status -eq 0 ] && grep -q '^MEMORY BIST: PASS' $$dir/sim.log
endef

MEMORY_BIST_CASES := $(foreach level,partition top,$(foreach case,apb pin fault,memory-bist-$(level)-$(case)))

.PHONY: memory-bist memory-bist-partition memory-bist-top memory-bist-fail $(MEMORY_BIST_CASES)

memory-bist-partition-apb: $(SCAN_CELLS)
	$(call memory_bist_case,partition,apb,$(memory_bist_partition_design),+start=apb +expect_fail=$(MEMORY_BIST_CLEAN_EXPECT))

memory-bist-partition-pin: $(SCAN_CELLS)
	$(call memory_bist_case,partition,pin,$(memory_bist_partition_design),+start=pin +expect_fail=$(MEMORY_BIST_CLEAN_EXPECT))

memory-bist-partition-fault: $(SCAN_CELLS)
	$(call memory_bist_case,partition,fault,$(memory_bist_partition_design),\
	  +start=apb $(MEMORY_BIST_PARTITION_FAULT) +expect_fail=$(MEMORY_BIST_PARTITION_FAULT_EXPECT))

memory-bist-top-apb: $(SCAN_CELLS)
	$(call memory_bist_case,top,apb,$(memory_bist_top_design),+start=apb +expect_fail=$(MEMORY_BIST_CLEAN_EXPECT))

memory-bist-top-pin: $(SCAN_CELLS)
	$(call memory_bist_case,top,pin,$(memory_bist_top_design),+start=pin +expect_fail=$(MEMORY_BIST_CLEAN_EXPECT))

memory-bist-top-fault: $(SCAN_CELLS)
	$(call memory_bist_case,top,fault,$(memory_bist_top_design),\
	  +start=pin $(MEMORY_BIST_TOP_FAULT) +expect_fail=$(MEMORY_BIST_TOP_FAULT_EXPECT))

# Every case runs, and the target fails when any of them fails.
memory_bist_all = status=0; for target in $(1); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; exit $$status

memory-bist-partition:
	@$(call memory_bist_all,$(filter memory-bist-partition-%,$(MEMORY_BIST_CASES)))

memory-bist-top:
	@$(call memory_bist_all,$(filter memory-bist-top-%,$(MEMORY_BIST_CASES)))

memory-bist:
	@$(call memory_bist_all,$(MEMORY_BIST_CASES))

# Bad inputs
# Each case must fail with its expectation turned over (a clean run expecting the planted bit, a
# fault run expecting no fault), and so must a run on a netlist that does not exist.
memory_bist_bad = $(MAKE) --no-print-directory $(1) MEMORY_BIST_DIR=$(MEMORY_BIST_DIR)/bad $(2) \
	  > $(MEMORY_BIST_DIR)/bad/$(1).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE '$(3)' $(MEMORY_BIST_DIR)/bad/$(1).log; then \
	  echo "bad input $(1) $(2): fails as it should"; \
	else \
	  echo "bad input $(1) $(2): exit $$status without '$(3)'"; failed=1; \
	fi

memory-bist-fail: $(SCAN_CELLS)
	@mkdir -p $(MEMORY_BIST_DIR)/bad; failed=0; \
	$(call memory_bist_bad,memory-bist-partition-apb,MEMORY_BIST_CLEAN_EXPECT=00200,^FAIL .*mbist_fail 0. expected 1); \
	$(call memory_bist_bad,memory-bist-partition-pin,MEMORY_BIST_CLEAN_EXPECT=00200,^FAIL .*mbist_fail 0. expected 1); \
	$(call memory_bist_bad,memory-bist-partition-fault,MEMORY_BIST_PARTITION_FAULT_EXPECT=00000,^FAIL .*mbist_fail 1. expected 0); \
	$(call memory_bist_bad,memory-bist-top-apb,MEMORY_BIST_CLEAN_EXPECT=20000,^FAIL .*mbist_fail 0. expected 1); \
	$(call memory_bist_bad,memory-bist-top-pin,MEMORY_BIST_CLEAN_EXPECT=20000,^FAIL .*mbist_fail 0. expected 1); \
	$(call memory_bist_bad,memory-bist-top-fault,MEMORY_BIST_TOP_FAULT_EXPECT=00000,^FAIL .*mbist_fail 1. expected 0); \
	$(call memory_bist_bad,memory-bist-top-apb,MEMORY_BIST_TOP_NETLIST=$(MEMORY_BIST_DIR)/bad/missing.v,FAIL. no file); \
	exit $$failed

# Flat timing, idle power and IR-drop maps
include scripts/reports.mk

# Sign-off of every level
# Both levels are rebuilt to GDS and their hand-off views, the sign-off command judges each in turn,
# and the project's own checks follow on the final netlists. Every part runs, and the target fails
# when any part fails. The runs go to the sign-off command's own folders, where the top's levels
# check reads the partition's verdict. SIGNOFF_FLAGS passes options to both runs, such as
# -j 14 --release for a release.
SIGNOFF_DIR   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-floorplan check-utilization check-vt equivalence reset-xcheck \
                  reset-xcheck-partition-netlist reset-xcheck-top-netlist scan-shift-partition scan-shift-top \
                  memory-bist flat-timing idle-power-partition idle-power-top

.PHONY: signoff
signoff:
	$(MAKE) handoff-partition handoff-top
	@status=0; \
	signoff run signoff/$(PARTITION).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(PARTITION) || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	$(MAKE) ir-maps-partition IR_RESULTS=$(SIGNOFF_DIR)/$(PARTITION) || status=1; \
	$(MAKE) ir-maps-top IR_TOP_RESULTS=$(SIGNOFF_DIR)/$(TOP) || status=1; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Release runs
# A release run judges each level at the release bars and compares its figures with runs/signoff.csv,
# so it follows a whole run of both levels made with --record. The levels run one after the other
# with the whole machine each: side by side, the two runs' timing sessions outgrow the memory of a
# 47 GB machine. Both run even when the first fails, and the verdicts stay in RELEASE_DIR.
RELEASE_DIR   := $(BUILD)/signoff-release
RELEASE_FLAGS ?= -j 14

.PHONY: release
release:
	@mkdir -p $(RELEASE_DIR)
	@status=0; \
	signoff run signoff/$(PARTITION).toml --release $(RELEASE_FLAGS) --out $(RELEASE_DIR)/$(PARTITION) \
	  > $(RELEASE_DIR)/$(PARTITION).log 2>&1 || status=1; \
	signoff run signoff/$(TOP).toml --release $(RELEASE_FLAGS) --out $(RELEASE_DIR)/$(TOP) \
	  > $(RELEASE_DIR)/$(TOP).log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_DIR)/$(PARTITION).log $(RELEASE_DIR)/$(TOP).log; \
	exit $$status

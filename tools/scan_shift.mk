# Scan shift simulation of the final netlists, run by Poppy

SCAN_DIR               ?= $(BUILD)/scan
SCAN_SEED              ?= 1
SCAN_THREADS           ?= 2
SCAN_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/final.v
SCAN_TOP_NETLIST       ?= $(BUILD)/$(TOP)/final.v
SCAN_UNSCANNED         := '*reset_sync*'
SCAN_TRACE             := $(CHECK_PYTHON) scripts/scan_trace.py

# Cell models
# The kit models the RVT cells only, so each threshold gets a renamed copy. In the copy every
# flip-flop and latch output takes 50 ps, so that the zero-delay buffers and gates of a clock tree
# can't race the shift data.
SCAN_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_CELLS      := $(foreach vt,R L SL,$(SCAN_DIR)/cells/asap7_$(vt).v)

$(SCAN_DIR)/cells/asap7_%.v: $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.05 (\2,/' $^ > $@

scan_simulate = poppy sim $(addprefix -v ,$(SCAN_CELLS)) $(1) --top $(2) -nospecify \
                --threads $(SCAN_THREADS) --seed $(SCAN_SEED)

# Netlists
# The top's netlist may hold the partition's module. If it does not, the partition's own netlist
# is read with it.
$(SCAN_DIR)/partition/netlists.f: FORCE
	@mkdir -p $(@D)
	@echo $(SCAN_PARTITION_NETLIST) > $@

$(SCAN_DIR)/top/netlists.f: FORCE
	@mkdir -p $(@D)
	@{ echo $(SCAN_TOP_NETLIST); grep -q '^module $(PARTITION)\b' $(SCAN_TOP_NETLIST) 2> /dev/null \
	  || echo $(SCAN_PARTITION_NETLIST); } > $@

# Trace, then shift
# $(call scan_shift,LEVEL,MODULE,SRAM MODELS,BENCH)
# The trace writes the chain lengths and inversions that the bench checks against.
define scan_shift
	@dir=$(SCAN_DIR)/$(1); \
	$(SCAN_TRACE) $$(cat $$dir/netlists.f) --top $(2) --unscanned $(SCAN_UNSCANNED) \
	  --plan $$dir/scan_plan.sv --listing $$dir/chains.tsv > $$dir/trace.log 2>&1 && status=0 || status=$$?; \
	grep -vE '^  (lockup|[^ ]+ \()' $$dir/trace.log; \
	if [ $$status -ne 0 ]; then echo "scan-shift-$(1): the chain trace failed, see $$dir/trace.log"; exit 1; fi; \
	start=$$(date +%s); \
	$(call scan_simulate,$(3) -f $$dir/netlists.f $$dir/scan_plan.sv tests/cases/scan_shift_checker.sv $(4),$(basename $(notdir $(4)))) \
	  > $$dir/sim.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(chain [0-9]+: FAIL|MISMATCH|SCAN SHIFT)' $$dir/sim.log; \
	echo "scan-shift-$(1): simulation exit $$status after $$(( $$(date +%s) - start )) s, chains in $$dir/chains.tsv"; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT: PASS' $$dir/sim.log
endef

.PHONY: scan-shift-partition scan-shift-top scan-shift-fail

scan-shift-partition: $(SCAN_CELLS) $(SCAN_DIR)/partition/netlists.f
	$(call scan_shift,partition,$(PARTITION),views/sram_fault_pkg.sv views/sram_2p_128x64.v,\
	  tests/cases/scan_shift_partition_tb.sv)

scan-shift-top: $(SCAN_CELLS) $(SCAN_DIR)/top/netlists.f
	$(call scan_shift,top,$(TOP),views/sram_fault_pkg.sv views/sram_2p_128x64.v views/sram_1p_256x64.v,\
	  tests/cases/scan_shift_top_tb.sv)

# Bad inputs
# The small netlist must pass. With its clock gate's test enable tied low its chains still trace,
# and the shift must fail on chain 0.
scan_small_case = $(SCAN_TRACE) tests/cases/scan_shift_$(1).sv --top scan_shift_small \
  --plan $(CHECK_DIR)/cases/scan_plan_$(1).sv && $(call scan_simulate,tests/cases/scan_shift_$(1).sv \
  $(CHECK_DIR)/cases/scan_plan_$(1).sv tests/cases/scan_shift_checker.sv tests/cases/scan_shift_small_tb.sv,scan_shift_small_tb)

scan-shift-fail: $(SCAN_CELLS)
	@mkdir -p $(CHECK_DIR)/cases
	$(call check_case,scan_shift_small,0,^SCAN SHIFT: PASS 2 chains,$(call scan_small_case,small))
	$(call check_case,scan_shift_gated,1,^SCAN SHIFT: FAIL 1 of 2 chains,$(call scan_small_case,gated))
	$(call check_case,scan_trace_missing,2,could not run,$(SCAN_TRACE) $(CHECK_CASES)/missing.v --top scan_shift_small)

check-scripts-fail: scan-shift-fail

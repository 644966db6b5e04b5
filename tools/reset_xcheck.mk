# Four-state reset check of the top, run by Poppy

RESET_XCHECK_DIR ?= build/checks/reset_xcheck
RESET_XCHECK_RTL := views/sram_fault_pkg.sv views/sram_2p_128x64.v views/sram_1p_256x64.v \
                    $(wildcard rtl/common/*.sv) \
                    $(wildcard rtl/partition/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/partition/*.sv)) \
                    $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)) \
                    tb/cells/asap7_cells.sv
# For the final netlists, give them with the SRAM models and the kit's cell models here, and
# -nospecify in the options.
RESET_XCHECK_DESIGN  ?= $(RESET_XCHECK_RTL)
RESET_XCHECK_OPTIONS ?=
RESET_XCHECK_SEED    ?= 1
RESET_XCHECK_THREADS ?= 2
RESET_XCHECK_BENCH   := tests/cases/reset_xcheck_tb.sv

reset_xcheck_run = poppy sim -f $(RESET_XCHECK_DIR)/files.f $(1) --top reset_xcheck_tb $(2) \
                   --seed $(RESET_XCHECK_SEED) --threads $(RESET_XCHECK_THREADS) $(RESET_XCHECK_OPTIONS)

.PHONY: reset-xcheck reset-xcheck-fail reset-xcheck-partition-netlist reset-xcheck-top-netlist \
        reset-xcheck-netlist-fail

$(RESET_XCHECK_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RESET_XCHECK_DESIGN) $(RESET_XCHECK_BENCH) > $@

# Passes only when Poppy exits 0 and the bench prints its PASS line.
reset-xcheck: $(RESET_XCHECK_DIR)/files.f
	@$(call reset_xcheck_run) > $(RESET_XCHECK_DIR)/sim.log 2>&1 && status=0 || status=$$?; \
	grep -E '^(ERROR|UNKNOWN|RESET XCHECK)' $(RESET_XCHECK_DIR)/sim.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET XCHECK: PASS' $(RESET_XCHECK_DIR)/sim.log; then \
	  echo "reset-xcheck failed: exit $$status, see $(RESET_XCHECK_DIR)/sim.log"; exit 1; \
	fi

# A planted unknown on mesh0_req_ready must make the check fail.
reset-xcheck-fail: $(RESET_XCHECK_DIR)/files.f
	@$(call reset_xcheck_run,tests/cases/reset_xcheck_plant.sv,--top reset_xcheck_plant) \
	  > $(RESET_XCHECK_DIR)/plant.log 2>&1 && status=0 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^RESET XCHECK: FAIL' $(RESET_XCHECK_DIR)/plant.log \
	  && grep -q '^UNKNOWN .* mesh0_req_ready$$' $(RESET_XCHECK_DIR)/plant.log; then \
	  echo "case reset_xcheck_plant: exit 1 with the planted unknown caught"; \
	else \
	  echo "case reset_xcheck_plant: exit $$status, the planted unknown was not caught"; exit 1; \
	fi

check-scripts-fail: reset-xcheck-fail

# Netlist variants
# The partition's final netlist runs in all four places under the top's RTL, and the top's final
# netlist runs with its partitions. Both take the kit's cell models from the scan simulation's
# copy in place of tb/cells.
reset_xcheck_netlist_options = -nospecify $(addprefix -v ,$(SCAN_CELLS))
reset_xcheck_srams = views/sram_fault_pkg.sv views/sram_2p_128x64.v views/sram_1p_256x64.v
reset_xcheck_partition_netlist = $(reset_xcheck_srams) $(wildcard rtl/common/*.sv) \
  $(wildcard rtl/partition/*_pkg.sv) $(wildcard rtl/top/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)) \
  $(SCAN_PARTITION_NETLIST)
reset_xcheck_variant = $(MAKE) --no-print-directory $(1) RESET_XCHECK_DIR=$(RESET_XCHECK_DIR)/$(2) \
  RESET_XCHECK_DESIGN="$(3)" RESET_XCHECK_OPTIONS="$(reset_xcheck_netlist_options)"

reset-xcheck-partition-netlist: $(SCAN_CELLS)
	@test -f $(SCAN_PARTITION_NETLIST) || { echo "no partition netlist $(SCAN_PARTITION_NETLIST)"; exit 1; }
	@$(call reset_xcheck_variant,reset-xcheck,partition_netlist,$(reset_xcheck_partition_netlist))

reset-xcheck-top-netlist: $(SCAN_CELLS) $(SCAN_DIR)/top/netlists.f
	@test -f $(SCAN_TOP_NETLIST) || { echo "no top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@$(call reset_xcheck_variant,reset-xcheck,top_netlist,$(reset_xcheck_srams) $$(xargs echo < $(SCAN_DIR)/top/netlists.f))

# The planted unknown on the partition netlist variant. It needs the partition's final netlist,
# so it stays out of check-scripts-fail.
reset-xcheck-netlist-fail: $(SCAN_CELLS)
	@test -f $(SCAN_PARTITION_NETLIST) || { echo "no partition netlist $(SCAN_PARTITION_NETLIST)"; exit 1; }
	@$(call reset_xcheck_variant,reset-xcheck-fail,partition_netlist,$(reset_xcheck_partition_netlist))

FORCE:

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
RESET_XCHECK_BENCH   := tests/cases/reset_xcheck_tb.sv

reset_xcheck_run = poppy sim -f $(RESET_XCHECK_DIR)/files.f $(1) --top reset_xcheck_tb $(2) \
                   --seed $(RESET_XCHECK_SEED) --threads 4 $(RESET_XCHECK_OPTIONS)

.PHONY: reset-xcheck reset-xcheck-fail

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

FORCE:

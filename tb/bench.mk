# Testbench runs in Verilator

BUILD           ?= build
BENCH_DIR       := $(BUILD)/bench
BENCH_PERIOD_NS := 0.952
BENCH_SOURCES   := $(filter %.sv %.v,$(filter-out +%,$(shell cat tb/bench.f))) $(wildcard rtl/*/*.sv)

# The two kit cells that the RTL instantiates come from the project's behavioural models. With the
# kit's primitive-based models the reset_min run fails on a core reset asserted on a clock edge.
BENCH_CELLS     := tb/cells/asap7_cells.sv

.PHONY: bench

$(BENCH_DIR)/verilator/bench: tb/bench.f $(BENCH_SOURCES) $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 3 --top-module bannerstone_tb $(BENCH_CELLS) -f tb/bench.f \
	  -Mdir $(BENCH_DIR)/verilator -o bench \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

# One run for each line of tb/runs.txt; a run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/verilator/bench
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/runs/$$(echo $$name | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	    printf '%-28s pass %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 -E 'Error|BENCH FAIL' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < tb/runs.txt; \
	printf 'bench: %d failed, %.1f s of simulation\n' $$failed $$total; \
	[ $$failed -eq 0 ]

# Testbench runs in Poppy, with the file list and runs of tb/

BUILD             ?= build
FLOW_HOME         ?= /opt/orfs/flow
POPPY             := poppy
BENCH_POPPY_DIR   := $(BUILD)/bench/poppy
BENCH_POPPY_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: bench-poppy

# Each line of tb/runs.txt, with the simulator's seed taken from +seed. The simulator's own summary
# lines of repeated warnings follow the bench's last line, so they are left out of the verdict.
bench-poppy:
	@mkdir -p $(BENCH_POPPY_DIR)
	@failed=0; total=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  seed=$$(echo $$args | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_POPPY_DIR)/$$(echo $$name | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f tb/bench.f $(addprefix -v ,$(BENCH_POPPY_CELLS)) --top bannerstone_tb --seed $${seed:-1} \
	    $$args +period_ns=0.952 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^poppy: ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    printf '%-28s pass %6.2f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < tb/runs.txt; \
	printf 'bench-poppy: %d failed, %.1f s including compilation\n' $$failed $$total; \
	[ $$failed -eq 0 ]

# Unit tests of single RTL units, in Verilator and in the simulator
#
# Each test NAME has its bench tests/cases/NAME_tb.sv with top NAME_tb and its
# file list in unit_files_NAME. The simulator is run through the macro
# simulate (file list, top, seed) that the tools make include defines.

UNIT_BUILD ?= build/periphery
UNIT_TESTS += dfi_command write_buffer memory_bist partition_registers top_smoke partition_smoke \
  partition_refresh

UNIT_MODELS := views/sram_fault_pkg.sv views/sram_2p_128x64.v views/sram_1p_256x64.v
UNIT_SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'

# The top's smoke test holds the assertion behind the false paths from the reset synchronizers to
# the handshake pins: each gate opens with a 0 behind it.
unit_files_top_smoke := $(UNIT_MODELS) tb/cells/asap7_cells.sv rtl/partition/subchannel_pkg.sv \
  -y rtl/common -y rtl/partition -y rtl/top +libext+.sv tests/cases/top_smoke_tb.sv
# The partition's smoke test holds the DRAM timing rules, the root gate's closing
# condition and the partition's share of the request-to-ACT bound.
unit_files_partition_smoke := $(UNIT_MODELS) tb/cells/asap7_cells.sv rtl/partition/subchannel_pkg.sv \
  -y rtl/common -y rtl/partition +libext+.sv tests/cases/partition_smoke_tb.sv
# The partition's refresh test holds the refresh debt limit and the service bound
# under row hits, small refresh-management thresholds, a reset of clk alone and resets
# that cut commands off dfi_.
unit_files_partition_refresh := $(UNIT_MODELS) tb/cells/asap7_cells.sv rtl/partition/subchannel_pkg.sv \
  -y rtl/common -y rtl/partition +libext+.sv tests/cases/partition_refresh_tb.sv
unit_files_dfi_command := rtl/partition/subchannel_pkg.sv rtl/partition/dfi_command.sv \
  tests/cases/dfi_command_tb.sv
unit_files_partition_registers := rtl/partition/subchannel_pkg.sv rtl/partition/partition_registers.sv \
  tests/cases/partition_registers_tb.sv
unit_files_write_buffer := $(UNIT_MODELS) rtl/common/write_buffer_ram.sv rtl/partition/write_buffer.sv \
  tests/cases/write_buffer_tb.sv
unit_files_memory_bist := $(UNIT_MODELS) rtl/common/write_buffer_ram.sv rtl/partition/write_buffer.sv \
  rtl/common/memory_bist.sv tests/cases/memory_bist_tb.sv

.PHONY: unit unit-lint $(addprefix unit-,$(UNIT_TESTS))

unit: unit-lint $(addprefix unit-,$(UNIT_TESTS))

# Lint
# A unit alone leaves the shared package's QUEUE_DEPTH unread, which is no fault of the unit.
unit-lint:
	verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM rtl/partition/subchannel_pkg.sv rtl/partition/request_ingress.sv \
	  --top-module request_ingress
	verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM rtl/partition/subchannel_pkg.sv rtl/partition/partition_registers.sv \
	  --top-module partition_registers
	verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM rtl/partition/subchannel_pkg.sv rtl/partition/dfi_command.sv \
	  --top-module dfi_command
	verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM $(UNIT_MODELS) rtl/common/write_buffer_ram.sv rtl/partition/write_buffer.sv \
	  --top-module write_buffer
	verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -GMACROS=4 -GADDR_BITS=7 -GMASKED_PASS=1 rtl/common/memory_bist.sv \
	  --top-module memory_bist
	verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -GMACROS=1 -GADDR_BITS=8 -GMASKED_PASS=0 rtl/common/memory_bist.sv \
	  --top-module memory_bist

# Both simulators, each with its log, its failures and its summary line
$(addprefix unit-,$(UNIT_TESTS)): unit-%:
	@test -n '$(value simulate)' || { echo "simulate is not defined: include the tools make fragment"; exit 1; }
	mkdir -p $(UNIT_BUILD)/$*
	printf '%s\n' $(unit_files_$*) > $(UNIT_BUILD)/$*/files.f
	verilator --binary --timing --quiet -j 4 --top-module $*_tb --Mdir $(UNIT_BUILD)/$*/obj -o $*_tb \
	  -f $(UNIT_BUILD)/$*/files.f > $(UNIT_BUILD)/$*/verilator_build.log 2>&1 \
	  || { cat $(UNIT_BUILD)/$*/verilator_build.log; exit 1; }
	@$(UNIT_BUILD)/$*/obj/$*_tb > $(UNIT_BUILD)/$*/verilator.log 2>&1; status=$$?; \
	  echo "$*_tb in Verilator:"; grep '^FAIL' $(UNIT_BUILD)/$*/verilator.log; \
	  grep -E $(UNIT_SUMMARY) $(UNIT_BUILD)/$*/verilator.log || { echo "no summary line"; status=1; }; \
	  exit $$status
	@$(call simulate,$(UNIT_BUILD)/$*/files.f,$*_tb,1) > $(UNIT_BUILD)/$*/simulator.log 2>&1; status=$$?; \
	  echo "$*_tb in the simulator:"; grep '^FAIL' $(UNIT_BUILD)/$*/simulator.log; \
	  grep -E $(UNIT_SUMMARY) $(UNIT_BUILD)/$*/simulator.log || { echo "no summary line"; status=1; }; \
	  exit $$status

# Memory BIST simulation of the final netlists, run by Poppy

MEMORY_BIST_SEED    ?= 1
MEMORY_BIST_THREADS ?= 2

# $(call memory_bist_simulate,FILE_LIST,PLUSARGS)
# The netlists start from unknown, with the kit's cell models as the scan simulation copies them.
memory_bist_simulate = poppy sim -f $(1) $(addprefix -v ,$(SCAN_CELLS)) --top memory_bist_netlist_tb \
                       -nospecify --threads $(MEMORY_BIST_THREADS) --seed $(MEMORY_BIST_SEED) $(2)

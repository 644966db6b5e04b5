# Report runs: laypnr as the timer for flat timing and power, Poppy for the gate-level activity

REPORT_THREADS := 2

# $(call report_timer,SCRIPT,LOG)
report_timer = $(PNR) -threads $(REPORT_THREADS) -no_init -no_splash -exit -log $(2) $(1)

# Testbench run on netlists with one scope dumped: $(call activity_run,FILE_LIST,PLUSARGS,SEED,SCOPE,VCD)
# The specify blocks of the kit's cell models are switched off, so the run has no delays and no timing checks.
activity_run = $(SIM) sim -f $(1) $(addprefix -v ,$(ACTIVITY_CELLS)) -D ACTIVITY_SCOPE=$(4) \
  scripts/activity_dump.sv --top bannerstone_tb --top activity_dump --seed $(3) -nospecify \
  --threads $(REPORT_THREADS) --build-threads $(REPORT_THREADS) $(2) +period_ns=0.952 +activity_vcd=$(5)

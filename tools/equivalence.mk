# Equivalence of each level's last netlist with its RTL, by eqcheck

EQUIV_KIT     := $(PLATFORM_DIR)/lib/NLDM
EQUIV_THREADS := 3
EQUIV_BUDGET  := 300

# eqcheck refuses a path through a symbolic link, so its folders are named by the real path of
# the build folder, which only exists once a recipe runs.
EQUIV_ROOT = $(realpath $(BUILD))/equivalence
EQUIV_LIBS = $(EQUIV_ROOT)/libs

# Netlists under proof: each level's routed netlist after its ECO and fill
EQUIV_PARTITION_NETLIST ?= $(PARTITION_DIR)/final.v
EQUIV_TOP_NETLIST       ?= $(TOP_DIR)/final.v
EQUIV_PARTITION_RUN     ?= $(PARTITION)
EQUIV_TOP_RUN           ?= $(TOP)

.PHONY: equivalence equivalence-partition equivalence-top equivalence-libs equivalence-fail

equivalence: equivalence-partition equivalence-top

# The finish stage writes the routed netlist beside its database.
$(PARTITION_DIR)/final.v: $(PARTITION_DIR)/finish.odb ;
$(TOP_DIR)/final.v: $(TOP_DIR)/finish.odb ;

# Standard cells at SS
equivalence-libs:
	@mkdir -p $(EQUIV_LIBS)
	@for vt in LVT RVT SLVT; do \
	  for kind in AO OA SIMPLE INVBUF; do \
	    zcat $(EQUIV_KIT)/asap7sc7p5t_$${kind}_$${vt}_SS_nldm_2*.lib.gz > $(EQUIV_LIBS)/$${kind}_$${vt}_SS.lib || exit 1; \
	  done; \
	  cp $(EQUIV_KIT)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(EQUIV_LIBS)/SEQ_$${vt}_SS.lib || exit 1; \
	done

# The job's libraries: the standard cells, then the macros' copies in the folder below the job
equivalence_libraries = [$$(ls $(EQUIV_LIBS)/*.lib | sed "s/.*/'&'/" | paste -sd,),$(subst $(space),$(comma),$(foreach lib,$(notdir $(1)),'in/$(lib)'))]
space := $(subst ,, )

# $(call equivalence_check,FOLDER,NAME) runs one job. Only exit 0 passes: no answer (exit 2) and
# a run out of its budget fail like a difference.
define equivalence_check
	@cd $(1) && start=$$SECONDS && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; seconds=$$((SECONDS - start)); \
	  grep -E 'Verdict|diagnosis' eqcheck.out | cut -c1-400; \
	  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
	    echo "equivalence/$(2): FAIL (checker exit $$status after $$seconds s), see $(1)"; exit 1; \
	  fi; \
	  echo "equivalence/$(2): PASS (checker exit 0 after $$seconds s)"
endef

# Layout step: $(call equivalence_layout,RUN,TOP,NETLIST,SYNTH_NETLIST,MACRO_LIBS,CLOCKS)
# The last netlist against synthesis's own, register by register, which names a faulty gate in
# seconds. The scan chains are compared in functional mode (scan_en and test_mode at 0), and
# scan_out is taken off both sides. The control rule is off in this step because it flags the
# data pin of the partition's rst_pipe_n, whose output opens the root clock gate in reset and
# which the routed netlist reaches through hold buffers and the scan mux. A pulse on a data pin
# is a matter for timing.
define equivalence_layout
	@rm -rf $(EQUIV_ROOT)/$(1)/layout && mkdir -p $(EQUIV_ROOT)/$(1)/layout/in
	@cp $(5) $(EQUIV_ROOT)/$(1)/layout/in/
	@python3 scripts/drop_port.py $(4) scan_out $(EQUIV_ROOT)/$(1)/layout/in/synth.v \
	  && python3 scripts/drop_port.py $(3) scan_out $(EQUIV_ROOT)/$(1)/layout/in/net.v \
	  || { echo "equivalence/$(1)/layout: FAIL the netlists were not read"; exit 1; }
	@{ echo "input_paths: ['in/synth.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call equivalence_libraries,$(5))"; \
	  echo "registers: paired"; \
	  echo "control_rule: off"; \
	  echo "clock: $(6)"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIV_ROOT)/$(1)/layout/job.yaml
	$(call equivalence_check,$(EQUIV_ROOT)/$(1)/layout,$(1)/layout)
endef

# RTL step: $(call equivalence_rtl,RUN,TOP,NETLIST,STAGES,RTL,MACRO_LIBS,CLOCKS,EXTRA_KEY)
# The reference is the RTL written flat in word-level cells, with macros and partitions as cells
# of their Liberty views, compared at their pins. The stages of synthesis guide the search for
# the register pairs, without which the partition gave no answer in 900 s.
define equivalence_rtl
	@rm -rf $(EQUIV_ROOT)/$(1)/rtl && mkdir -p $(EQUIV_ROOT)/$(1)/rtl/in
	@test -f $(4)/hints.lec || { echo "equivalence/$(1)/rtl: FAIL no synthesis stages in $(4)"; exit 1; }
	@cp -r $(4) $(EQUIV_ROOT)/$(1)/rtl/in/stages
	@cp $(6) $(EQUIV_ROOT)/$(1)/rtl/in/
	@cd $(EQUIV_ROOT)/$(1)/rtl && gatesyn ref --top $(2) --lib $(EQUIV_LIBS)/SEQ_RVT_SS.lib \
	  $(addprefix --lib in/,$(notdir $(6))) --remove-port scan_out -o in/ref.v \
	  --findings in/findings.txt $(abspath $(5)) > ref.log 2>&1 \
	  || { tail -5 ref.log; echo "equivalence/$(1)/rtl: FAIL the reference was not written"; exit 1; }
	@python3 scripts/drop_port.py $(3) scan_out $(EQUIV_ROOT)/$(1)/rtl/in/net.v \
	  || { echo "equivalence/$(1)/rtl: FAIL the netlist $(3) was not read"; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call equivalence_libraries,$(6))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(7)"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  $(if $(8),echo "$(8)";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIV_ROOT)/$(1)/rtl/job.yaml
	$(call equivalence_check,$(EQUIV_ROOT)/$(1)/rtl,$(1)/rtl)
endef

EQUIV_PARTITION_CLOCKS := ['clk']
EQUIV_TOP_CLOCKS       := ['clk', 'pclk']

equivalence-partition: $(EQUIV_PARTITION_NETLIST) $(PARTITION_DIR)/synth.v | equivalence-libs
	$(call equivalence_layout,$(EQUIV_PARTITION_RUN),$(PARTITION),$(EQUIV_PARTITION_NETLIST),\
	  $(PARTITION_DIR)/synth.v,$(call macro_libs,$(PARTITION_MACROS),SS),$(EQUIV_PARTITION_CLOCKS))
	$(call equivalence_rtl,$(EQUIV_PARTITION_RUN),$(PARTITION),$(EQUIV_PARTITION_NETLIST),\
	  $(PARTITION_DIR)/stages,$(PARTITION_RTL),$(call macro_libs,$(PARTITION_MACROS),SS),\
	  $(EQUIV_PARTITION_CLOCKS))

# The top has two clocks, so the control rule is off against the RTL as well. Glitches on clocks
# and resets and the crossings between clk and pclk are left to the crossing check of sign-off.
equivalence-top: $(EQUIV_TOP_NETLIST) $(TOP_DIR)/synth.v | equivalence-libs
	$(if $(filter $(abspath $(TOP_DIR)/synth.v),$(abspath $(EQUIV_TOP_NETLIST))),\
	  @echo "equivalence/$(EQUIV_TOP_RUN)/layout: not run because the netlist is synthesis's own",\
	  $(call equivalence_layout,$(EQUIV_TOP_RUN),$(TOP),$(EQUIV_TOP_NETLIST),$(TOP_DIR)/synth.v,\
	    $(top_libs),$(EQUIV_TOP_CLOCKS)))
	$(call equivalence_rtl,$(EQUIV_TOP_RUN),$(TOP),$(EQUIV_TOP_NETLIST),$(TOP_DIR)/stages,\
	  $(TOP_RTL),$(top_libs),$(EQUIV_TOP_CLOCKS),control_rule: off)

# Planted faults
# The first AND2x2 of each netlist becomes an OR2x2, and the layout step must name the
# difference (checker exit 1). Against the RTL alone such a fault deep in the partition ended as
# no answer after the whole budget, which fails too but names nothing.
equivalence_plant = sed -E '0,/^( +)AND2x2_(ASAP7_75t_[A-Z]+) /s//\1OR2x2_\2 /' $(1) > $(2) && ! cmp -s $(1) $(2)

equivalence-fail: $(EQUIV_PARTITION_NETLIST) $(EQUIV_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases
	@$(call equivalence_plant,$(EQUIV_PARTITION_NETLIST),$(CHECK_DIR)/cases/equivalence_partition_plant.v)
	$(call check_case,equivalence_partition_plant,2,^equivalence/$(PARTITION)_plant/layout: FAIL .checker exit 1 after,\
	  $(MAKE) --no-print-directory equivalence-partition EQUIV_PARTITION_RUN=$(PARTITION)_plant \
	  EQUIV_PARTITION_NETLIST=$(CHECK_DIR)/cases/equivalence_partition_plant.v)
	@$(call equivalence_plant,$(EQUIV_TOP_NETLIST),$(CHECK_DIR)/cases/equivalence_top_plant.v)
	$(call check_case,equivalence_top_plant,2,^equivalence/$(TOP)_plant/layout: FAIL .checker exit 1 after,\
	  $(MAKE) --no-print-directory equivalence-top EQUIV_TOP_RUN=$(TOP)_plant \
	  EQUIV_TOP_NETLIST=$(CHECK_DIR)/cases/equivalence_top_plant.v)

check-scripts-fail: equivalence-fail

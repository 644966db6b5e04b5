# Equivalence of each level's last netlist with its RTL, by eqcheck

EQUIV_KIT     := $(PLATFORM_DIR)/lib/NLDM
EQUIV_THREADS := 3
EQUIV_BUDGET  := 300

# eqcheck refuses a path through a symbolic link, so its folders are named by the real path of
# the build folder, which only exists once a recipe runs.
EQUIV_ROOT = $(realpath $(BUILD))/equivalence
EQUIV_LIBS = $(EQUIV_ROOT)/libs

# Netlists under proof
# The top's is its synthesized netlist until the top routes. Name its final netlist here then.
EQUIV_PARTITION_NETLIST ?= $(PARTITION_DIR)/final.v
EQUIV_TOP_NETLIST       ?= $(TOP_DIR)/synth.v
EQUIV_PARTITION_RUN     ?= $(PARTITION)
EQUIV_TOP_RUN           ?= $(TOP)

.PHONY: equivalence equivalence-partition equivalence-top equivalence-libs equivalence-fail

equivalence: equivalence-partition equivalence-top

# The finish stage writes the routed netlist beside its database.
$(PARTITION_DIR)/final.v: $(PARTITION_DIR)/finish.odb ;

# Standard cells at SS
equivalence-libs:
	@mkdir -p $(EQUIV_LIBS)
	@for vt in LVT RVT SLVT; do \
	  for kind in AO OA SIMPLE INVBUF; do \
	    zcat $(EQUIV_KIT)/asap7sc7p5t_$${kind}_$${vt}_SS_nldm_2*.lib.gz > $(EQUIV_LIBS)/$${kind}_$${vt}_SS.lib || exit 1; \
	  done; \
	  cp $(EQUIV_KIT)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(EQUIV_LIBS)/SEQ_$${vt}_SS.lib || exit 1; \
	done

# One proof: $(call equivalence_prove,RUN,TOP,NETLIST,STAGES,RTL,MACRO_LIBS,JOB_LINES)
# The reference is the RTL written flat in word-level cells, with macros and partitions as cells of
# their Liberty views, which eqcheck compares at their pins. The stages of synthesis guide its
# search for the register pairs. The scan chains are compared in functional mode, with scan_en and
# test_mode held at 0, and scan_out, which the RTL drives low, is taken off both sides. Only exit 0
# passes: exit 2 (no answer) and a run out of its budget fail like a difference.
define equivalence_prove
	@rm -rf $(EQUIV_ROOT)/$(1) && mkdir -p $(EQUIV_ROOT)/$(1)/in
	@test -f $(4)/hints.lec || { echo "equivalence/$(1): FAIL no synthesis stages in $(4)"; exit 1; }
	@cp -r $(4) $(EQUIV_ROOT)/$(1)/in/stages
	@cp $(6) $(EQUIV_ROOT)/$(1)/in/
	@cd $(EQUIV_ROOT)/$(1) && gatesyn ref --top $(2) --lib $(EQUIV_LIBS)/SEQ_RVT_SS.lib \
	  $(addprefix --lib in/,$(notdir $(6))) --remove-port scan_out -o in/ref.v \
	  --findings in/findings.txt $(abspath $(5)) > ref.log 2>&1 \
	  || { tail -5 ref.log; echo "equivalence/$(1): FAIL the reference was not written"; exit 1; }
	@python3 scripts/drop_port.py $(3) scan_out $(EQUIV_ROOT)/$(1)/in/net.v \
	  || { echo "equivalence/$(1): FAIL the netlist $(3) was not read"; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(ls $(EQUIV_LIBS)/*.lib | sed "s/.*/'&'/" | paste -sd,),$(subst $(space),$(comma),$(foreach lib,$(notdir $(6)),'in/$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  printf '%s\n' $(7); \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIV_ROOT)/$(1)/job.yaml
	@cd $(EQUIV_ROOT)/$(1) && start=$$SECONDS && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; seconds=$$((SECONDS - start)); \
	  grep -E 'Verdict|diagnosis' eqcheck.out | cut -c1-400; \
	  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
	    echo "equivalence/$(1): FAIL (checker exit $$status after $$seconds s), see $(EQUIV_ROOT)/$(1)"; exit 1; \
	  fi; \
	  echo "equivalence/$(1): PASS (checker exit 0 after $$seconds s)"
endef

space := $(subst ,, )

equivalence-partition: $(EQUIV_PARTITION_NETLIST) $(PARTITION_DIR)/synth.v | equivalence-libs
	$(call equivalence_prove,$(EQUIV_PARTITION_RUN),$(PARTITION),$(EQUIV_PARTITION_NETLIST),\
	  $(PARTITION_DIR)/stages,$(PARTITION_RTL),$(call macro_libs,$(PARTITION_MACROS),SS),\
	  "clock: ['clk']")

# The top has two clocks, so the control rule is off: glitches on clocks and resets and the
# crossings between clk and pclk are left to the crossing check of sign-off.
equivalence-top: $(EQUIV_TOP_NETLIST) $(TOP_DIR)/synth.v | equivalence-libs
	$(call equivalence_prove,$(EQUIV_TOP_RUN),$(TOP),$(EQUIV_TOP_NETLIST),$(TOP_DIR)/stages,\
	  $(TOP_RTL),$(top_libs),"clock: ['clk'$(comma) 'pclk']" "control_rule: off")

# Planted faults
# The first AND2x2 of each netlist becomes an OR2x2, and the proof must fail. A fault deep in
# the partition can end as no answer (checker exit 2) rather than a difference, so both count.
equivalence_plant = sed -E '0,/^( +)AND2x2_(ASAP7_75t_[A-Z]+) /s//\1OR2x2_\2 /' $(1) > $(2) && ! cmp -s $(1) $(2)

equivalence-fail: $(EQUIV_PARTITION_NETLIST) $(EQUIV_TOP_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases
	@$(call equivalence_plant,$(EQUIV_PARTITION_NETLIST),$(CHECK_DIR)/cases/equivalence_partition_plant.v)
	$(call check_case,equivalence_partition_plant,2,^equivalence/$(PARTITION)_plant: FAIL .checker exit [12] after,\
	  $(MAKE) --no-print-directory equivalence-partition EQUIV_PARTITION_RUN=$(PARTITION)_plant \
	  EQUIV_PARTITION_NETLIST=$(CHECK_DIR)/cases/equivalence_partition_plant.v)
	@$(call equivalence_plant,$(EQUIV_TOP_NETLIST),$(CHECK_DIR)/cases/equivalence_top_plant.v)
	$(call check_case,equivalence_top_plant,2,^equivalence/$(TOP)_plant: FAIL .checker exit [12] after,\
	  $(MAKE) --no-print-directory equivalence-top EQUIV_TOP_RUN=$(TOP)_plant \
	  EQUIV_TOP_NETLIST=$(CHECK_DIR)/cases/equivalence_top_plant.v)

check-scripts-fail: equivalence-fail

# Equivalence of the partition's routed netlist with its RTL
#
# The reference is the RTL written flat by synthesis's reference writer, with the write-buffer
# macros as boxes. Scan is compared in functional mode: scan_en and test_mode are held at 0 and
# scan_out, which only the netlist drives, is taken off both sides. The checker refuses inputs
# behind a symbolic link or in its working folder, so it runs in the real build folder with its
# inputs one folder below.

EQUIV_DIR     := $(realpath $(BUILD))/equivalence/$(PARTITION)
EQUIV_LIBS    := $(realpath $(BUILD))/equivalence/libs
EQUIV_KIT     := $(PLATFORM_DIR)/lib/NLDM
EQUIV_BUDGET  := 900
EQUIV_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(PARTITION).json'))['files']))")

.PHONY: equivalence

equivalence: $(PARTITION_DIR)/finish.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_LIBS)
	for vt in LVT RVT SLVT; do \
	  for kind in AO OA SIMPLE INVBUF; do \
	    zcat $(EQUIV_KIT)/asap7sc7p5t_$${kind}_$${vt}_SS_nldm_2*.lib.gz > $(EQUIV_LIBS)/$${kind}_$${vt}_SS.lib; \
	  done; \
	  cp $(EQUIV_KIT)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(EQUIV_LIBS)/SEQ_$${vt}_SS.lib; \
	done
	cp views/sram_2p_128x64_SS.lib $(EQUIV_LIBS)/
	cd $(EQUIV_DIR) && gatesyn ref --top $(PARTITION) --lib $(EQUIV_LIBS)/SEQ_RVT_SS.lib \
	  --lib $(EQUIV_LIBS)/sram_2p_128x64_SS.lib --remove-port scan_out -o in/ref.v \
	  --findings in/findings.txt $(addprefix $(CURDIR)/,$(EQUIV_RTL)) > ref.log 2>&1
	python3 scripts/drop_port.py $(PARTITION_DIR)/final.v scan_out $(EQUIV_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(PARTITION)'"; \
	  echo "verilog_design2_top: '$(PARTITION)'"; \
	  echo "liberty_files: [$$(ls $(EQUIV_LIBS)/*.lib | sed "s/.*/'&'/" | paste -sd,)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; \
	  echo "equivalence: PASS"

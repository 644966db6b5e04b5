# Top level: synthesis against the partition's abstract, floorplan, power grid and placement

TOP        := bannerstone_sch
TOP_DIR    := $(BUILD)/$(TOP)
TOP_FLOW   := flow/top
TOP_SDC    := constraints/$(TOP).sdc
TOP_RTL    ?= $(filter-out %/write_buffer_ram.sv,$(wildcard rtl/common/*.sv)) rtl/partition/subchannel_pkg.sv \
              $(wildcard rtl/top/*.sv)
TOP_MACROS := sram_1p_256x64

# The partition enters the top as the abstract and timing views of its hand-off.
PARTITION_VIEWS ?= $(BUILD)/handoff/$(PARTITION)
PARTITION_LEF   ?= $(PARTITION_VIEWS)/$(PARTITION).lef
PARTITION_LIB   ?= $(PARTITION_VIEWS)/$(PARTITION)_SS.lib

top_lefs = $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)
top_libs = $(call macro_libs,$(TOP_MACROS),SS) $(PARTITION_LIB)
top_env  = DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
           FLOW_DIR=$(TOP_FLOW) MACRO_LEFS="$(top_lefs)" MACRO_LIBS="$(top_libs)"
top_common = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) $(top_lefs) $(top_libs)

.PHONY: synth-top floorplan-top place-top clean-top

# Synthesis
$(TOP_DIR)/synth.stamp: $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS) $(top_libs),$(SYNTH_RUN) $(TOP_RTL) $(PLATFORM_DIR))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	DESIGN=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(TOP_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) MACRO_LIBS="$(top_libs)" \
	$(SYNTH_RUN) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }

# Layout stages: each reads the database of the stage before it
top_stage_inputs = $(if $(filter floorplan,$(1)),$(TOP_DIR)/synth.v,$(TOP_DIR)/$(2).odb)

define top_stage
$(TOP_DIR)/$(1).stamp: $(call top_stage_inputs,$(1),$(2)) FORCE
	$$(call stamp,$(call top_stage_inputs,$(1),$(2)) $(TOP_FLOW)/$(1).tcl $(top_common) \
	  $(PNR_SCRIPTS),$(PNR_RUN) $(PLATFORM_DIR) $(TOP_MACROS) $(PARTITION))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$(top_env) $(PNR_RUN) -log $(TOP_DIR)/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
	  || { tail -30 $(TOP_DIR)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,synth))
$(eval $(call top_stage,pdn,floorplan))
$(eval $(call top_stage,place,pdn))

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb $(TOP_FLOW)/picture.tcl
	$(top_env) DEF_FILE=$(TOP_DIR)/place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png

clean-top:
	rm -rf $(TOP_DIR)

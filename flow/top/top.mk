# Top level: synthesis against the partition's views, layout to GDS and the top's hand-off views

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

# Stages behind the clock tree time both corners, with each block's view at its corner
top_libs_at = $(call macro_libs,$(TOP_MACROS),$(1)) $(PARTITION_VIEWS)/$(PARTITION)_$(1).lib
top_env += MACRO_LIBS_SS="$(call top_libs_at,SS)" MACRO_LIBS_TT="$(call top_libs_at,TT)" \
           MACRO_LIBS_FF="$(call top_libs_at,FF)"
top_corners = flow/corners.tcl flow/extract.tcl $(call top_libs_at,FF)

# Routed stages extract their DEF in OpenROAD, whose extraction is the one that sign-off makes
top_env += EXTRACT_RUN="openroad -threads $(PNR_THREADS) -no_init -no_splash -exit"

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top finish-top handoff-top clean-top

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
$(TOP_DIR)/$(1).stamp: $(call top_stage_inputs,$(1),$(2)) $(3) FORCE
	$$(call stamp,$(call top_stage_inputs,$(1),$(2)) $(TOP_FLOW)/$(1).tcl $(top_common) $(3) \
	  $(PNR_SCRIPTS),$(PNR_RUN) $(PLATFORM_DIR) $(TOP_MACROS) $(PARTITION))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).stamp
	$(top_env) $(PNR_RUN) -log $(TOP_DIR)/$(1).log $(TOP_FLOW)/$(1).tcl > /dev/null \
	  || { tail -30 $(TOP_DIR)/$(1).log; exit 1; }
endef

$(eval $(call top_stage,floorplan,synth))
$(eval $(call top_stage,pdn,floorplan))
$(eval $(call top_stage,scan,pdn,flow/scan_cells.tcl))
$(eval $(call top_stage,place,scan))
$(eval $(call top_stage,cts,place,$(top_corners) flow/clock_tree.tcl))
$(eval $(call top_stage,route,cts,$(top_corners)))
$(eval $(call top_stage,eco,route,$(top_corners) flow/clock_tree.tcl))
$(eval $(call top_stage,finish,eco,$(top_corners)))

# Layout stream: the routed DEF with the cells' GDS and the partition's own GDS in its four places,
# the tracker macros left as black boxes
$(TOP_DIR)/final.gds: $(TOP_DIR)/finish.odb $(PARTITION_VIEWS)/$(PARTITION).gds flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(top_lefs)" \
	  -rd cells="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	  -rd blocks=$(PARTITION_VIEWS)/$(PARTITION).gds \
	  -rd black_boxes="$(TOP_MACROS) $(PARTITION_MACROS)" -rd design=$(TOP) \
	  -rd def_in=$(TOP_DIR)/final.def -rd gds_out=$@ > $(TOP_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/merge_gds.log; rm -f $@; exit 1; }

# Hand-off views
# As the partition's: the SPEF and SDC from one session, the abstract and each corner's timing view
# from sessions of their own, and the timing views from an SDC without the input driving cells.
TOP_HANDOFF := $(BUILD)/handoff/$(TOP)
top_views = $(TOP_HANDOFF)/$(TOP).lef $(TOP_HANDOFF)/$(TOP).spef \
            $(foreach corner,SS TT FF,$(TOP_HANDOFF)/$(TOP)_$(corner).lib)
top_view_run = $(top_env) HANDOFF_DIR=$(TOP_HANDOFF) VIEW=$(1) \
  $(PNR_RUN) -log $(TOP_HANDOFF)/$(1).log flow/views.tcl > /dev/null \
  || { tail -30 $(TOP_HANDOFF)/$(1).log; exit 1; }

$(TOP_HANDOFF)/views.stamp: $(TOP_DIR)/finish.odb $(top_corners) $(call top_libs_at,TT) FORCE
	$(call stamp,$(TOP_DIR)/final.odb flow/views.tcl $(top_common) $(top_corners) $(call top_libs_at,TT) \
	  $(PNR_SCRIPTS),$(PNR_RUN) $(PLATFORM_DIR) $(TOP_MACROS) $(PARTITION))

$(TOP_HANDOFF)/$(TOP).spef $(TOP_HANDOFF)/$(TOP).sdc &: $(TOP_HANDOFF)/views.stamp
	$(call top_view_run,parasitics)

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_HANDOFF)/views.stamp
	$(call top_view_run,abstract)

$(TOP_HANDOFF)/$(TOP)_shift.sdc: $(TOP_HANDOFF)/$(TOP).spef
	$(call top_view_run,shift)

$(TOP_HANDOFF)/timing.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_HANDOFF)/$(TOP).spef $(TOP_HANDOFF)/timing.sdc
	$(call top_view_run,$*)

$(TOP_HANDOFF)/$(TOP).gds: $(TOP_DIR)/final.gds
	cp $< $@

$(TOP_HANDOFF)/$(TOP).v: $(TOP_DIR)/finish.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb $(TOP_FLOW)/picture.tcl
	$(top_env) DEF_FILE=$(TOP_DIR)/place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# Picture of the finished top
$(TOP_DIR)/final.png: $(TOP_DIR)/finish.odb $(TOP_FLOW)/picture.tcl
	$(top_env) DEF_FILE=$(TOP_DIR)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final_picture.log; exit 1; }

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png

cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
finish-top: $(TOP_DIR)/finish.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
handoff-top: $(top_views) $(TOP_HANDOFF)/$(TOP).gds $(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP).sdc \
             $(TOP_HANDOFF)/$(TOP)_shift.sdc

# CI runs the top's flow at full size through detailed routing and the ECO on the routed database,
# and fails on a router violation after the ECO. Negative slack there is a check of its own, so that
# a listed timing miss cannot hide a router violation.
.PHONY: ci-top-slack
ci-top: eco-top
	@awk '$$1 == "drc_count" && $$2 > 0 { print FILENAME ": " $$0; faults = 1 } END { exit faults }' \
	  $(TOP_DIR)/eco_figures.txt

ci-top-slack:
	@awk '$$1 ~ /_wns_/ && $$2 < 0 { print FILENAME ": " $$0; faults = 1 } END { exit faults }' \
	  $(TOP_DIR)/eco_figures.txt

clean-top:
	rm -rf $(TOP_DIR) $(TOP_HANDOFF)

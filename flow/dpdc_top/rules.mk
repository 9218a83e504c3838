# dpdc_top stages, included by the Makefile

TOP_RTL = $(sort $(wildcard rtl/top/*.sv) $(wildcard rtl/lib/*.sv) $(wildcard rtl/chan/*.sv))
TOP_SDC := constraints/dpdc_top.func.sdc constraints/dpdc_top.shift.sdc
TOP_ORFS_RESULTS := build/orfs/dpdc_top/results/asap7/dpdc_top/base

# Partition and macro views for the layout stages
CHAN_VIEWS := $(CHAN_HANDOFF)/dpdc_chan.lef $(foreach corner,$(TIMING_CORNERS),$(CHAN_HANDOFF)/dpdc_chan_$(corner).lib)
TOP_MACRO_LEFS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef) \
  $(CHAN_HANDOFF)/dpdc_chan.lef
TOP_MACRO_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib) \
  $(CHAN_HANDOFF)/dpdc_chan_CORNER.lib

# Synthesis in ORFS
# The partition is a black box, so ORFS stops at the Yosys netlist: its own database step would need
# the partition's abstract, which the layout stages read instead.
build/dpdc_top/stamps/synth.sha: FORCE
	@scripts/stamp.sh dpdc_top/synth $(TOP_RTL) flow/dpdc_top/config.mk \
	  flow/dpdc_top/synth_canonicalize.tcl flow/common/platform.mk constraints/dpdc_top.func.sdc

build/dpdc_top/1_synth.v: build/dpdc_top/stamps/synth.sha
	@echo "synth: dpdc_top with ORFS, log build/dpdc_top/logs/synth.log"
	@mkdir -p build/dpdc_top/logs build/orfs/dpdc_top
	rm -rf build/orfs/dpdc_top/*
	$(ORFS_MAKE) DESIGN_CONFIG=flow/dpdc_top/config.mk WORK_HOME=build/orfs/dpdc_top NUM_CORES=$(THREADS) \
	  ASAP7_USE_VT="$(VT_LIST)" $(TOP_ORFS_RESULTS)/1_2_yosys.v \
	  > build/dpdc_top/logs/synth.log 2>&1 \
	  || { tail -30 build/dpdc_top/logs/synth.log; tail -n 20 build/orfs/dpdc_top/logs/asap7/dpdc_top/base/*.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.sdc build/dpdc_top/1_synth.sdc
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -E "Chip area|cells$$" build/orfs/dpdc_top/reports/asap7/dpdc_top/base/synth_stat.txt | tail -2 | sed 's/^ */synth: /'

# Layout stages
TOP_TIMING := $(TOP_SDC) flow/common/parasitics.tcl flow/common/timing_report.tcl flow/dpdc_top/enable_report.tcl

$(eval $(call openroad_stage,dpdc_top,floorplan,build/dpdc_top/1_synth.v,build/dpdc_top/2_floorplan.odb,\
  flow/dpdc_top/macros.tcl flow/dpdc_top/pins.tcl flow/dpdc_top/pins.tsv flow/common/pins.tcl \
  flow/common/scan_cells.tcl $(TOP_SDC) $(CHAN_VIEWS)))
$(eval $(call openroad_stage,dpdc_top,pdn,build/dpdc_top/2_floorplan.odb,build/dpdc_top/2_pdn.odb,$(CHAN_VIEWS)))
$(eval $(call openroad_stage,dpdc_top,scan,build/dpdc_top/2_pdn.odb,build/dpdc_top/2_scan.odb,\
  flow/common/scan_cells.tcl $(CHAN_VIEWS)))
$(eval $(call openroad_stage,dpdc_top,global_place,build/dpdc_top/2_scan.odb,build/dpdc_top/3_1_global_place.odb,\
  $(TOP_TIMING) $(CHAN_VIEWS)))
$(eval $(call openroad_stage,dpdc_top,place,build/dpdc_top/3_1_global_place.odb,build/dpdc_top/3_place.odb,\
  $(TOP_TIMING) $(CHAN_VIEWS)))

$(eval $(call openroad_stage,dpdc_top,chains,build/dpdc_top/3_place.odb,build/dpdc_top/3_chains.odb,\
  $(TOP_TIMING) $(CHAN_VIEWS) flow/common/scan_cells.tcl flow/common/scan_chains.tcl flow/common/flow_sdc.tcl \
  flow/dpdc_top/fences.tcl))
$(eval $(call openroad_stage,dpdc_top,cts,build/dpdc_top/3_chains.odb,build/dpdc_top/4_cts.odb,\
  $(TOP_TIMING) $(CHAN_VIEWS) flow/common/load_corners.tcl flow/common/flow_sdc.tcl flow/common/clock_report.tcl \
  flow/dpdc_top/fences.tcl))
$(eval $(call openroad_stage,dpdc_top,global_route,build/dpdc_top/4_cts.odb,build/dpdc_top/5_1_global_route.odb,\
  $(TOP_TIMING) $(CHAN_VIEWS) flow/common/load_corners.tcl flow/common/flow_sdc.tcl flow/common/clock_report.tcl \
  flow/dpdc_top/fences.tcl))
$(eval $(call openroad_stage,dpdc_top,shift_hold,build/dpdc_top/5_1_global_route.odb,build/dpdc_top/5_2_shift_hold.odb,\
  $(TOP_TIMING) $(CHAN_VIEWS) flow/common/load_corners.tcl flow/dpdc_top/fences.tcl))
$(eval $(call openroad_stage,dpdc_top,route,build/dpdc_top/5_2_shift_hold.odb,build/dpdc_top/5_route.odb))
$(eval $(call eco_stages,dpdc_top,$(CHAN_VIEWS) flow/dpdc_top/fences.tcl))

# Mending of what the ECO route left: slew misses of its wires, shorts at kept wires (eco_mend.tcl)
build/dpdc_top/stamps/eco_mend.sha: build/dpdc_top/5_5_eco.odb FORCE
	@scripts/stamp.sh dpdc_top/eco_mend build/dpdc_top/5_5_eco.odb build/dpdc_top/reports/eco_route_drc.rpt \
	  flow/dpdc_top/eco_mend.tcl flow/common/eco_extract.tcl flow/common/load_corners.tcl flow/common/gate_views.tcl \
	  flow/dpdc_top/settings.tcl flow/dpdc_top/fences.tcl flow/common/flow_sdc.tcl flow/common/parasitics.tcl \
	  flow/common/load_platform.tcl flow/common/platform.mk constraints/dpdc_top.func.sdc $(CHAN_VIEWS)

build/dpdc_top/5_6_eco_mend.odb: build/dpdc_top/stamps/eco_mend.sha
	@echo "eco_mend: dpdc_top, log build/dpdc_top/logs/eco_mend.log"
	@IN_DB=build/dpdc_top/5_5_eco.odb SPEF=build/dpdc_top/eco_mend.spef $(OPENROAD) flow/common/eco_extract.tcl \
	  > build/dpdc_top/logs/eco_mend_extract.log 2>&1 \
	  || { tail -20 build/dpdc_top/logs/eco_mend_extract.log; echo "eco_mend: dpdc_top extraction FAILED"; exit 1; }
	@LEVEL=dpdc_top BUILD=build/dpdc_top IN_DB=build/dpdc_top/5_5_eco.odb SPEF=build/dpdc_top/eco_mend.spef \
	  MARKERS=build/dpdc_top/reports/eco_route_drc.rpt OUT_DB=$@ REPORT=build/dpdc_top/reports/eco_mend.rpt \
	  $(OPENROAD_ROUTE) flow/dpdc_top/eco_mend.tcl 2>&1 \
	  | tee build/dpdc_top/logs/eco_mend.log | { $(PROGRESS); } \
	  || { tail -20 build/dpdc_top/logs/eco_mend.log; echo "eco_mend: dpdc_top FAILED"; exit 1; }
	@test -s $@ || { echo "eco_mend: dpdc_top wrote no $@"; exit 1; }

$(eval $(call openroad_stage,dpdc_top,final,build/dpdc_top/5_6_eco_mend.odb,build/dpdc_top/6_final.odb))

# Routing runs take more threads, and only for themselves
build/dpdc_top/5_1_global_route.odb build/dpdc_top/5_route.odb: \
  private OPENROAD := openroad -exit -no_init -threads $(TOP_ROUTE_THREADS)
build/dpdc_top/5_5_eco.odb build/dpdc_top/5_6_eco_mend.odb: \
  private OPENROAD_ROUTE := openroad -exit -no_init -threads $(TOP_ROUTE_THREADS)

# Build the partition's views before any layout stage reads them
TOP_LAYOUT_STAGES := floorplan pdn scan global_place place chains cts global_route shift_hold route eco_func \
  eco_shift eco_route eco_mend final
TOP_LAYOUT_DBS := 2_floorplan 2_pdn 2_scan 3_1_global_place 3_place 3_chains 4_cts 5_1_global_route 5_2_shift_hold \
  5_route 5_3_eco_func 5_4_eco_shift 5_5_eco 5_6_eco_mend 6_final
$(foreach stage,$(TOP_LAYOUT_STAGES),build/dpdc_top/stamps/$(stage).sha): $(CHAN_VIEWS)

$(foreach db,$(TOP_LAYOUT_DBS),build/dpdc_top/$(db).odb): export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(foreach db,$(TOP_LAYOUT_DBS),build/dpdc_top/$(db).odb): export MACRO_LIBS := $(TOP_MACRO_LIBS)

# Layout picture of the placement
build/dpdc_top/stamps/image.sha: build/dpdc_top/3_place.odb FORCE
	@scripts/stamp.sh dpdc_top/image build/dpdc_top/3_place.def flow/dpdc_top/image.py

build/dpdc_top/reports/place.png: build/dpdc_top/stamps/image.sha
	@echo "image: dpdc_top placement, log build/dpdc_top/logs/image.log"
	@klayout -b -r flow/dpdc_top/image.py -rd def_file=build/dpdc_top/3_place.def -rd image_file=$@ \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)" \
	  > build/dpdc_top/logs/image.log 2>&1 || { tail -20 build/dpdc_top/logs/image.log; exit 1; }

# Layout pictures of the later stages, from the DEF that each stage writes beside its database
TOP_IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)

build/dpdc_top/reports/%.png: build/dpdc_top/%.odb flow/dpdc_top/image.py
	@echo "image: dpdc_top $*, log build/dpdc_top/logs/image_$*.log"
	@klayout -b -r flow/dpdc_top/image.py -rd def_file=build/dpdc_top/$*.def -rd image_file=$@ \
	  -rd lef_files="$(TOP_IMAGE_LEFS)" \
	  > build/dpdc_top/logs/image_$*.log 2>&1 || { tail -20 build/dpdc_top/logs/image_$*.log; exit 1; }

# Stage targets
.PHONY: synth-dpdc_top floorplan-dpdc_top pdn-dpdc_top scan-dpdc_top global_place-dpdc_top place-dpdc_top \
  chains-dpdc_top cts-dpdc_top global_route-dpdc_top shift_hold-dpdc_top route-dpdc_top final-dpdc_top clean-dpdc_top
synth-dpdc_top: build/dpdc_top/1_synth.v
floorplan-dpdc_top: build/dpdc_top/2_floorplan.odb
pdn-dpdc_top: build/dpdc_top/2_pdn.odb
scan-dpdc_top: build/dpdc_top/2_scan.odb
global_place-dpdc_top: build/dpdc_top/3_1_global_place.odb
place-dpdc_top: build/dpdc_top/3_place.odb build/dpdc_top/reports/place.png
chains-dpdc_top: build/dpdc_top/3_chains.odb
cts-dpdc_top: build/dpdc_top/4_cts.odb build/dpdc_top/reports/4_cts.png
global_route-dpdc_top: build/dpdc_top/5_1_global_route.odb build/dpdc_top/reports/5_1_global_route.png
shift_hold-dpdc_top: build/dpdc_top/5_2_shift_hold.odb
route-dpdc_top: build/dpdc_top/5_route.odb build/dpdc_top/reports/5_route.png
final-dpdc_top: build/dpdc_top/6_final.odb build/dpdc_top/6_final.gds build/dpdc_top/reports/6_final.png

clean-dpdc_top:
	rm -rf build/dpdc_top build/orfs/dpdc_top

# CI: the top's constraints and exceptions on its synthesized netlist
.PHONY: ci-early-dpdc_top
CI_TARGETS += ci-early-dpdc_top

ci-early-dpdc_top: build/dpdc_top/1_synth.v
	signoff run signoff/dpdc_top.toml --early $<

# GDS
# The SRAM views have no layout, so their cells stay empty in the stream (GDS_ALLOW_EMPTY); the
# partition's cell comes from its own GDS. KLayout reads the LEF paths of its technology file from the
# DEF's folder, so the file is made for that folder.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)
TOP_GDS_IN = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CHAN_HANDOFF)/dpdc_chan.gds

build/dpdc_top/stamps/gds.sha: build/dpdc_top/6_final.odb $(CHAN_HANDOFF)/dpdc_chan.gds FORCE
	@scripts/stamp.sh dpdc_top/gds build/dpdc_top/6_final.def $(CHAN_HANDOFF)/dpdc_chan.gds \
	  $(CHAN_HANDOFF)/dpdc_chan.lef $(PLATFORM_DIR)/KLayout/asap7.lyt

build/dpdc_top/6_final.gds: build/dpdc_top/stamps/gds.sha
	@echo "gds: dpdc_top with KLayout, log build/dpdc_top/logs/gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/dpdc_top/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir build/dpdc_top
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dpdc_top -rd in_def=build/dpdc_top/6_final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=build/dpdc_top/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > build/dpdc_top/logs/gds.log 2>&1 || { tail -20 build/dpdc_top/logs/gds.log; echo "gds: FAILED"; exit 1; }
	@! grep -iE "error|warning" build/dpdc_top/logs/gds.log | grep -v "DEF UNITS does not match reader DBU" \
	  | grep -vE "LEF Cell 'fake(ram_256x(128|64)|regfile_128x64)' ignored" \
	  || { echo "gds: FAILED on the lines above"; exit 1; }
	@echo "gds: wrote $@"

# Hand-off views of the top
# The same rules as the partition's: timing views from an SDC without set_driving_cell, one corner
# a session, and one SPEF for every corner.
TOP_HANDOFF := build/handoff/dpdc_top

# The views keep a hold arc on scan_in, which the functional SDC leaves unchecked, since the chip
# times its shift path through that port against them.
build/dpdc_top/dpdc_top.abstract.sdc: constraints/dpdc_top.func.sdc
	grep -v -e '^set_driving_cell' -e '^set_false_path -hold -from \[get_ports scan_in\*\]' $< > $@
	@grep -q '^set_false_path -hold -from \[get_ports scan_in\*\]' $< \
	  || { echo "abstract: the scan_in hold exception of $< has changed"; rm $@; exit 1; }

build/dpdc_top/stamps/abstract.sha: build/dpdc_top/6_final.odb FORCE
	@scripts/stamp.sh dpdc_top/abstract build/dpdc_top/6_final.odb flow/common/abstract.tcl flow/dpdc_top/settings.tcl

$(TOP_HANDOFF)/dpdc_top.lef: build/dpdc_top/stamps/abstract.sha
	@echo "abstract: dpdc_top, log build/dpdc_top/logs/abstract.log"
	@mkdir -p $(TOP_HANDOFF)
	@LEVEL=dpdc_top BUILD=build/dpdc_top IN_DB=build/dpdc_top/6_final.odb OUT_DB=$@ \
	  $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee build/dpdc_top/logs/abstract.log | { $(PROGRESS); } \
	  || { tail -20 build/dpdc_top/logs/abstract.log; echo "abstract: FAILED"; exit 1; }
	@test -s $@ || { echo "abstract: wrote no $@"; exit 1; }

define top_timing_model
build/dpdc_top/stamps/timing_model_$(1).sha: build/dpdc_top/6_final.odb build/dpdc_top/dpdc_top.abstract.sdc FORCE
	@scripts/stamp.sh dpdc_top/timing_model_$(1) build/dpdc_top/6_final.odb build/dpdc_top/6_final.spef \
	  build/dpdc_top/dpdc_top.abstract.sdc flow/common/timing_model.tcl flow/dpdc_top/settings.tcl \
	  $(CHAN_HANDOFF)/dpdc_chan_$(1).lib

$(TOP_HANDOFF)/dpdc_top_$(1).lib: build/dpdc_top/stamps/timing_model_$(1).sha
	@echo "timing_model: dpdc_top at $(1), log build/dpdc_top/logs/timing_model_$(1).log"
	@mkdir -p $(TOP_HANDOFF)
	@LEVEL=dpdc_top BUILD=build/dpdc_top CORNER=$(1) IN_DB=build/dpdc_top/6_final.odb OUT_LIB=$$@ \
	  MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  SDC=build/dpdc_top/dpdc_top.abstract.sdc $(OPENROAD) flow/common/timing_model.tcl 2>&1 \
	  | tee build/dpdc_top/logs/timing_model_$(1).log | { $(PROGRESS); } \
	  || { tail -20 build/dpdc_top/logs/timing_model_$(1).log; echo "timing_model: FAILED"; exit 1; }
	@test -s $$@ || { echo "timing_model: wrote no $$@"; exit 1; }
endef
$(foreach corner,$(TIMING_CORNERS),$(eval $(call top_timing_model,$(corner))))

$(TOP_HANDOFF)/dpdc_top.spef: build/dpdc_top/6_final.odb
	@mkdir -p $(TOP_HANDOFF)
	rm -f $(foreach corner,$(TIMING_CORNERS),$(TOP_HANDOFF)/dpdc_top_$(corner).spef)
	sed '1a $(SPEF_NOTE)' build/dpdc_top/6_final.spef > $@

$(TOP_HANDOFF)/dpdc_top.gds: build/dpdc_top/6_final.gds
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/dpdc_top.v: build/dpdc_top/6_final.odb
	@mkdir -p $(TOP_HANDOFF)
	cp build/dpdc_top/6_final.v $@

$(TOP_HANDOFF)/dpdc_top.%.sdc: constraints/dpdc_top.%.sdc
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

TOP_VIEW_FILES := $(TOP_HANDOFF)/dpdc_top.lef $(TOP_HANDOFF)/dpdc_top.gds $(TOP_HANDOFF)/dpdc_top.v \
  $(foreach corner,$(TIMING_CORNERS),$(TOP_HANDOFF)/dpdc_top_$(corner).lib) $(TOP_HANDOFF)/dpdc_top.spef \
  $(TOP_HANDOFF)/dpdc_top.func.sdc $(TOP_HANDOFF)/dpdc_top.shift.sdc $(TOP_HANDOFF)/dpdc_top.hold_buffers.rpt

.PHONY: views-dpdc_top views
views-dpdc_top: $(TOP_VIEW_FILES)
views: views-dpdc_chan views-dpdc_top

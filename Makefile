# Bornholm-DPDC implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS := dpdc_chan dpdc_top
THREADS ?= 4
ROUTE_THREADS ?= 8
# The top routes on more threads: by then the partition is done, and its routing is most of the run.
# Each count is pinned, since the router's result depends on it.
TOP_ROUTE_THREADS ?= 12

include flow/common/platform.mk

OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
PROGRESS := grep --line-buffered -E '^[a-z_]+: ' || true

.PHONY: FORCE
FORCE:

# Synthesis in ORFS
# DONT_USE_CELLS goes on the command line, since the platform's config.mk overwrites it. ORFS
# judges its own inputs by date, so its results are cleared whenever the stamp says that ours changed.
# YOSYS_FLAGS is emptied because the stock -v 3 hides the front end's error messages. ORFS stops at
# the Yosys netlist, since the layout stages read the netlist and not ORFS's database. On failure the
# ORFS logs are shown as well.
# $(1) level, $(2) sources, $(3) more ORFS variables
define synthesis
build/$(1)/stamps/synth.sha: FORCE
	@scripts/stamp.sh $(1)/synth $(2) flow/$(1)/config.mk flow/common/platform.mk constraints/$(1).func.sdc

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha
	@echo "synth: $(1) with ORFS, log build/$(1)/logs/synth.log"
	@mkdir -p build/$(1)/logs build/orfs/$(1)
	rm -rf build/orfs/$(1)/*
	$(ORFS_MAKE) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/orfs/$(1) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" ASAP7_USE_VT="$(VT_LIST)" YOSYS_FLAGS= $(3) \
	  build/orfs/$(1)/results/asap7/$(1)/base/1_2_yosys.v > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 build/$(1)/logs/synth.log; tail -n 20 build/orfs/$(1)/logs/asap7/$(1)/base/*.log; exit 1; }
	cp build/orfs/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc build/$(1)/1_synth.sdc
	cp build/orfs/$(1)/results/asap7/$(1)/base/1_2_yosys.v $$@
	@grep -E "Chip area|cells$$$$" build/orfs/$(1)/reports/asap7/$(1)/base/synth_stat.txt | tail -2 | sed 's/^ */synth: /'
endef

# OpenROAD stage
# $(1) level, $(2) stage script, $(3) input, $(4) output, $(5) more inputs
define openroad_stage
build/$(1)/stamps/$(2).sha: $(3) FORCE
	@scripts/stamp.sh $(1)/$(2) $(3) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl flow/common/platform.mk \
	  flow/common/load_platform.tcl flow/common/gate_views.tcl $(5)

$(4): build/$(1)/stamps/$(2).sha
	@echo "$(2): $(1), log build/$(1)/logs/$(2).log"
	@mkdir -p build/$(1)/logs build/$(1)/reports $$(dir $$@)
	@LEVEL=$(1) BUILD=build/$(1) IN_DB=$(3) OUT_DB=$$@ $$(OPENROAD) flow/$(1)/$(2).tcl 2>&1 \
	  | tee build/$(1)/logs/$(2).log | { $(PROGRESS); } \
	  || { tail -20 build/$(1)/logs/$(2).log; echo "$(2): $(1) FAILED"; exit 1; }
	@test -s $$@ || { echo "$(2): $(1) wrote no $$@"; exit 1; }
endef

# Post-route ECO: a repair session for each mode, then routing of the nets whose wires it removed
# $(1) level, $(2) more inputs
define eco_stages
build/$(1)/stamps/eco_func.sha: build/$(1)/5_route.odb FORCE
	@scripts/stamp.sh $(1)/eco_func build/$(1)/5_route.odb flow/common/eco_extract.tcl flow/common/eco_repair.tcl flow/common/gate_views.tcl \
	  flow/$(1)/settings.tcl flow/common/flow_sdc.tcl flow/common/parasitics.tcl flow/common/platform.mk \
	  constraints/$(1).func.sdc $(2)

build/$(1)/stamps/eco_shift.sha: build/$(1)/5_3_eco_func.odb FORCE
	@scripts/stamp.sh $(1)/eco_shift build/$(1)/5_3_eco_func.odb flow/common/eco_extract.tcl flow/common/eco_repair.tcl flow/common/gate_views.tcl \
	  flow/$(1)/settings.tcl flow/common/parasitics.tcl flow/common/platform.mk constraints/$(1).shift.sdc $(2)

build/$(1)/stamps/eco_route.sha: build/$(1)/5_4_eco_shift.odb FORCE
	@scripts/stamp.sh $(1)/eco_route build/$(1)/5_4_eco_shift.odb flow/common/eco_route.tcl \
	  flow/$(1)/settings.tcl flow/common/load_platform.tcl flow/common/platform.mk

build/$(1)/5_3_eco_func.odb: build/$(1)/stamps/eco_func.sha
	@echo "eco_func: $(1), log build/$(1)/logs/eco_func.log"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@IN_DB=build/$(1)/5_route.odb SPEF=build/$(1)/eco_func.spef $$(OPENROAD) flow/common/eco_extract.tcl \
	  > build/$(1)/logs/eco_func_extract.log 2>&1 \
	  || { tail -20 build/$(1)/logs/eco_func_extract.log; echo "eco_func: $(1) extraction FAILED"; exit 1; }
	@LEVEL=$(1) MODE=func BUILD=build/$(1) IN_DB=build/$(1)/5_route.odb SPEF=build/$(1)/eco_func.spef OUT_DB=$$@ \
	  REPORT=build/$(1)/reports/eco_func.rpt $$(OPENROAD) flow/common/eco_repair.tcl 2>&1 \
	  | tee build/$(1)/logs/eco_func.log | { $$(PROGRESS); } \
	  || { tail -20 build/$(1)/logs/eco_func.log; echo "eco_func: $(1) FAILED"; exit 1; }
	@test -s $$@ || { echo "eco_func: $(1) wrote no $$@"; exit 1; }

build/$(1)/5_4_eco_shift.odb: build/$(1)/stamps/eco_shift.sha
	@echo "eco_shift: $(1), log build/$(1)/logs/eco_shift.log"
	@IN_DB=build/$(1)/5_3_eco_func.odb SPEF=build/$(1)/eco_shift.spef $$(OPENROAD) flow/common/eco_extract.tcl \
	  > build/$(1)/logs/eco_shift_extract.log 2>&1 \
	  || { tail -20 build/$(1)/logs/eco_shift_extract.log; echo "eco_shift: $(1) extraction FAILED"; exit 1; }
	@LEVEL=$(1) MODE=shift BUILD=build/$(1) IN_DB=build/$(1)/5_3_eco_func.odb SPEF=build/$(1)/eco_shift.spef OUT_DB=$$@ \
	  REPORT=build/$(1)/reports/eco_shift.rpt $$(OPENROAD) flow/common/eco_repair.tcl 2>&1 \
	  | tee build/$(1)/logs/eco_shift.log | { $$(PROGRESS); } \
	  || { tail -20 build/$(1)/logs/eco_shift.log; echo "eco_shift: $(1) FAILED"; exit 1; }
	@test -s $$@ || { echo "eco_shift: $(1) wrote no $$@"; exit 1; }

build/$(1)/5_5_eco.odb: build/$(1)/stamps/eco_route.sha
	@echo "eco_route: $(1), log build/$(1)/logs/eco_route.log"
	@LEVEL=$(1) BUILD=build/$(1) IN_DB=build/$(1)/5_4_eco_shift.odb OUT_DB=$$@ \
	  REPORT=build/$(1)/reports/eco_route.rpt $$(OPENROAD_ROUTE) flow/common/eco_route.tcl 2>&1 \
	  | tee build/$(1)/logs/eco_route.log | { $$(PROGRESS); } \
	  || { tail -20 build/$(1)/logs/eco_route.log; echo "eco_route: $(1) FAILED"; exit 1; }
	@test -s $$@ || { echo "eco_route: $(1) wrote no $$@"; exit 1; }

.PHONY: eco-$(1)
eco-$(1): build/$(1)/5_5_eco.odb
	@cat build/$(1)/reports/eco_func.rpt build/$(1)/reports/eco_shift.rpt build/$(1)/reports/eco_route.rpt \
	  | grep -v '^reroute '
endef

# Partition
CHAN_RTL = $(sort $(wildcard rtl/chan/*.sv)) rtl/lib/clock_gate.sv rtl/lib/sync_bit.sv rtl/lib/sync_bus.sv
CHAN_SDC := constraints/dpdc_chan.func.sdc
CHAN_HANDOFF := build/handoff/dpdc_chan
CHAN_TIMING := $(CHAN_SDC) flow/common/parasitics.tcl flow/common/timing_report.tcl
CHAN_CORNERS := flow/common/load_corners.tcl flow/common/flow_sdc.tcl flow/common/clock_report.tcl

$(eval $(call synthesis,dpdc_chan,$(CHAN_RTL)))
$(eval $(call openroad_stage,dpdc_chan,floorplan,build/dpdc_chan/1_synth.v,build/dpdc_chan/2_floorplan.odb,flow/dpdc_chan/pins.tsv $(CHAN_SDC) flow/common/pins.tcl flow/common/scan_cells.tcl))
$(eval $(call openroad_stage,dpdc_chan,pdn,build/dpdc_chan/2_floorplan.odb,build/dpdc_chan/2_pdn.odb))
$(eval $(call openroad_stage,dpdc_chan,scan,build/dpdc_chan/2_pdn.odb,build/dpdc_chan/2_scan.odb,flow/common/scan_cells.tcl))
$(eval $(call openroad_stage,dpdc_chan,global_place,build/dpdc_chan/2_scan.odb,build/dpdc_chan/3_1_global_place.odb,$(CHAN_TIMING)))
$(eval $(call openroad_stage,dpdc_chan,place,build/dpdc_chan/3_1_global_place.odb,build/dpdc_chan/3_place.odb,$(CHAN_TIMING)))
$(eval $(call openroad_stage,dpdc_chan,chains,build/dpdc_chan/3_place.odb,build/dpdc_chan/3_chains.odb,\
  $(CHAN_TIMING) flow/common/scan_cells.tcl flow/common/scan_chains.tcl flow/common/flow_sdc.tcl))
$(eval $(call openroad_stage,dpdc_chan,cts,build/dpdc_chan/3_chains.odb,build/dpdc_chan/4_cts.odb,\
  $(CHAN_TIMING) $(CHAN_CORNERS)))
$(eval $(call openroad_stage,dpdc_chan,global_route,build/dpdc_chan/4_cts.odb,build/dpdc_chan/5_1_global_route.odb,\
  $(CHAN_TIMING) $(CHAN_CORNERS)))
$(eval $(call openroad_stage,dpdc_chan,shift_hold,build/dpdc_chan/5_1_global_route.odb,build/dpdc_chan/5_2_shift_hold.odb,\
  $(CHAN_TIMING) flow/common/load_corners.tcl flow/common/scan_chains.tcl constraints/dpdc_chan.shift.sdc))
$(eval $(call openroad_stage,dpdc_chan,route,build/dpdc_chan/5_2_shift_hold.odb,build/dpdc_chan/5_route.odb))
$(eval $(call eco_stages,dpdc_chan,flow/dpdc_chan/eco.tcl))
$(eval $(call openroad_stage,dpdc_chan,final,build/dpdc_chan/5_5_eco.odb,build/dpdc_chan/6_final.odb))

# Routing runs take more threads, and only for themselves
build/dpdc_chan/5_1_global_route.odb build/dpdc_chan/5_route.odb: \
  private OPENROAD := openroad -exit -no_init -threads $(ROUTE_THREADS)

# Routed timing, one session for each mode and corner
# $(1) mode, $(2) corner
define final_timing
build/dpdc_chan/stamps/final_timing_$(1)_$(2).sha: build/dpdc_chan/6_final.odb FORCE
	@scripts/stamp.sh dpdc_chan/final_timing_$(1)_$(2) build/dpdc_chan/6_final.odb build/dpdc_chan/6_final.spef \
	  constraints/dpdc_chan.$(1).sdc flow/dpdc_chan/final_timing.tcl flow/dpdc_chan/settings.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl flow/common/load_platform.tcl flow/common/gate_views.tcl

build/dpdc_chan/reports/final_$(1)_$(2)_timing.rpt: build/dpdc_chan/stamps/final_timing_$(1)_$(2).sha
	@echo "final_timing: dpdc_chan $(1) at $(2), log build/dpdc_chan/logs/final_timing_$(1)_$(2).log"
	@LEVEL=dpdc_chan BUILD=build/dpdc_chan CORNER=$(2) MODE=$(1) IN_DB=build/dpdc_chan/6_final.odb \
	  $(OPENROAD) flow/dpdc_chan/final_timing.tcl 2>&1 \
	  | tee build/dpdc_chan/logs/final_timing_$(1)_$(2).log | { $(PROGRESS); } \
	  || { tail -20 build/dpdc_chan/logs/final_timing_$(1)_$(2).log; echo "final_timing: FAILED"; exit 1; }
	@test -s $$@ || { echo "final_timing: wrote no $$@"; exit 1; }
endef
CHAN_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,build/dpdc_chan/reports/final_$(mode)_$(corner)_timing.rpt))
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call final_timing,$(mode),$(corner)))))

# GDS
# KLayout reads the LEF paths of its technology file from the DEF's folder, so the file is made for
# that folder, as ORFS does. Otherwise the GDS would lose its vias, with a warning only. The kit's
# technology file reads at 4000 units a micron and the DEF is written at 1000, which KLayout notes
# and scales exactly.
CHAN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHAN_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/dpdc_chan/stamps/gds.sha: build/dpdc_chan/6_final.odb FORCE
	@scripts/stamp.sh dpdc_chan/gds build/dpdc_chan/6_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt

build/dpdc_chan/6_final.gds: build/dpdc_chan/stamps/gds.sha
	@echo "gds: dpdc_chan with KLayout, log build/dpdc_chan/logs/gds.log"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/dpdc_chan/klayout.lyt --lef-files $(CHAN_LEFS) --reference-dir build/dpdc_chan
	@klayout -zz -rd design_name=dpdc_chan -rd in_def=build/dpdc_chan/6_final.def \
	  -rd in_files="$(CHAN_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=build/dpdc_chan/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > build/dpdc_chan/logs/gds.log 2>&1 || { tail -20 build/dpdc_chan/logs/gds.log; echo "gds: FAILED"; exit 1; }
	@! grep -iE "error|warning" build/dpdc_chan/logs/gds.log | grep -v "DEF UNITS does not match reader DBU" \
	  || { echo "gds: FAILED on the lines above"; exit 1; }
	@echo "gds: wrote $@"

# Layout picture
build/dpdc_chan/reports/final.png: build/dpdc_chan/6_final.gds flow/dpdc_chan/image.py
	@klayout -zz -r flow/dpdc_chan/image.py -rd gds_file=$< -rd image_file=$@ > build/dpdc_chan/logs/image.log 2>&1 \
	  || { tail -20 build/dpdc_chan/logs/image.log; exit 1; }
	@echo "image: wrote $@"

# Hold-buffer and SLVT shares and utilization, written as the hold-buffer report
# HOLD_LIMIT_PCT and SLVT_LIMIT_PCT may be given on the command line, to see the check fail.
# $(1) level
define cell_shares
.PHONY: cell-shares-$(1)
cell-shares-$(1): build/$(1)/6_final.odb
	@echo "cell_shares: $(1), log build/$(1)/logs/cell_shares.log"
	@DB=$$< REPORT=build/$(1)/reports/hold_buffers.rpt $$(OPENROAD) scripts/checks/cell_shares.tcl 2>&1 \
	  | tee build/$(1)/logs/cell_shares.log | { $$(PROGRESS); }

build/handoff/$(1)/$(1).hold_buffers.rpt: cell-shares-$(1)
	@mkdir -p build/handoff/$(1)
	cp build/$(1)/reports/hold_buffers.rpt $$@
endef
$(foreach level,$(LEVELS),$(eval $(call cell_shares,$(level))))

# Partition views
# Every view comes from the routed block. The timing views come from an SDC without
# set_driving_cell, since write_timing_model would count the driver into every arc. Each corner is
# written in a session of its own, or every view gets the slow clock-to-output delay.
build/dpdc_chan/dpdc_chan.abstract.sdc: $(CHAN_SDC)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call openroad_stage,dpdc_chan,abstract,build/dpdc_chan/6_final.odb,$(CHAN_HANDOFF)/dpdc_chan.lef))

define timing_model
build/dpdc_chan/stamps/timing_model_$(1).sha: build/dpdc_chan/6_final.odb build/dpdc_chan/dpdc_chan.abstract.sdc FORCE
	@scripts/stamp.sh dpdc_chan/timing_model_$(1) build/dpdc_chan/6_final.odb build/dpdc_chan/6_final.spef \
	  build/dpdc_chan/dpdc_chan.abstract.sdc flow/dpdc_chan/timing_model.tcl \
	  flow/dpdc_chan/settings.tcl flow/common/platform.mk flow/common/load_platform.tcl flow/common/gate_views.tcl

$(CHAN_HANDOFF)/dpdc_chan_$(1).lib: build/dpdc_chan/stamps/timing_model_$(1).sha
	@echo "timing_model: dpdc_chan at $(1), log build/dpdc_chan/logs/timing_model_$(1).log"
	@mkdir -p build/dpdc_chan/logs $(CHAN_HANDOFF)
	@LEVEL=dpdc_chan BUILD=build/dpdc_chan CORNER=$(1) IN_DB=build/dpdc_chan/6_final.odb OUT_LIB=$$@ \
	  SDC=build/dpdc_chan/dpdc_chan.abstract.sdc $(OPENROAD) flow/dpdc_chan/timing_model.tcl 2>&1 \
	  | tee build/dpdc_chan/logs/timing_model_$(1).log | { $(PROGRESS); } \
	  || { tail -20 build/dpdc_chan/logs/timing_model_$(1).log; echo "timing_model: FAILED"; exit 1; }
	@test -s $$@ || { echo "timing_model: wrote no $$@"; exit 1; }
endef
$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_model,$(corner))))

# One SPEF for every corner
# ASAP7 has one set of extraction rules, so a level's one extraction serves every corner, and its
# file says so in a comment line. Copies under corner names from older builds are removed, so that
# nothing reads a stale one.
SPEF_NOTE = // One extraction with the ASAP7 RC rules, which serve every corner ($(TIMING_CORNERS))

$(CHAN_HANDOFF)/dpdc_chan.spef: build/dpdc_chan/6_final.odb
	@mkdir -p $(CHAN_HANDOFF)
	rm -f $(foreach corner,$(TIMING_CORNERS),$(CHAN_HANDOFF)/dpdc_chan_$(corner).spef)
	sed '1a $(SPEF_NOTE)' build/dpdc_chan/6_final.spef > $@

$(CHAN_HANDOFF)/dpdc_chan.gds: build/dpdc_chan/6_final.gds
	@mkdir -p $(CHAN_HANDOFF)
	cp $< $@

$(CHAN_HANDOFF)/dpdc_chan.v: build/dpdc_chan/6_final.odb
	@mkdir -p $(CHAN_HANDOFF)
	cp build/dpdc_chan/6_final.v $@

$(CHAN_HANDOFF)/dpdc_chan.%.sdc: constraints/dpdc_chan.%.sdc
	@mkdir -p $(CHAN_HANDOFF)
	cp $< $@

CHAN_VIEW_FILES := $(CHAN_HANDOFF)/dpdc_chan.lef $(CHAN_HANDOFF)/dpdc_chan.gds $(CHAN_HANDOFF)/dpdc_chan.v \
  $(foreach corner,$(TIMING_CORNERS),$(CHAN_HANDOFF)/dpdc_chan_$(corner).lib) $(CHAN_HANDOFF)/dpdc_chan.spef \
  $(CHAN_HANDOFF)/dpdc_chan.func.sdc $(CHAN_HANDOFF)/dpdc_chan.shift.sdc $(CHAN_HANDOFF)/dpdc_chan.hold_buffers.rpt

# Stage targets
.PHONY: synth-dpdc_chan floorplan-dpdc_chan pdn-dpdc_chan scan-dpdc_chan global_place-dpdc_chan \
  place-dpdc_chan chains-dpdc_chan cts-dpdc_chan global_route-dpdc_chan shift_hold-dpdc_chan route-dpdc_chan \
  final-dpdc_chan \
  views-dpdc_chan abstract-dpdc_chan
synth-dpdc_chan: build/dpdc_chan/1_synth.v
floorplan-dpdc_chan: build/dpdc_chan/2_floorplan.odb
pdn-dpdc_chan: build/dpdc_chan/2_pdn.odb
scan-dpdc_chan: build/dpdc_chan/2_scan.odb
global_place-dpdc_chan: build/dpdc_chan/3_1_global_place.odb
place-dpdc_chan: build/dpdc_chan/3_place.odb
chains-dpdc_chan: build/dpdc_chan/3_chains.odb
cts-dpdc_chan: build/dpdc_chan/4_cts.odb
global_route-dpdc_chan: build/dpdc_chan/5_1_global_route.odb
shift_hold-dpdc_chan: build/dpdc_chan/5_2_shift_hold.odb
route-dpdc_chan: build/dpdc_chan/5_route.odb
final-dpdc_chan: build/dpdc_chan/6_final.odb build/dpdc_chan/6_final.gds $(CHAN_FINAL_TIMING) \
  build/dpdc_chan/reports/final.png cell-shares-dpdc_chan
views-dpdc_chan: $(CHAN_VIEW_FILES)
abstract-dpdc_chan: views-dpdc_chan

# Checks of a placed level
# $(1) level, $(2) database
define design_checks
	@echo "check: $(1) constraints and supplies on $(2)"
	@for mode in func shift; do \
	  LEVEL=$(1) MODE=$$mode IN_DB=$(2) $(OPENROAD) flow/common/check_design.tcl 2>&1 \
	    | tee build/$(1)/logs/check_$$mode.log | { $(PROGRESS); }; \
	done
	@scripts/check_sta_log.sh build/$(1)/logs/*.log
	@LEVEL=$(1) IN_DB=$(2) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/$(1)/logs/check_floorplan.log | { $(PROGRESS); }
endef

.PHONY: check-floorplan-dpdc_chan ci-flow
check-floorplan-dpdc_chan: build/dpdc_chan/3_place.odb
	@LEVEL=dpdc_chan IN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# CI: the partition through global placement
# The constraint check must fail on a shift-mode SDC that leaves obs_valid without an output delay.
# OpenROAD then crashes in its search for unconstrained paths, after the check has named the port.
ci-flow: build/dpdc_chan/3_1_global_place.odb
	$(call design_checks,dpdc_chan,$<)
	@mkdir -p build/checks/selftest
	@echo "selftest: shift-mode constraint check with obs_valid left without an output delay"
	@sed '/^set_output_delay/ s/\[all_outputs\]/[get_ports {obs_data* obs_overflow scan_out*}]/' \
	  constraints/dpdc_chan.shift.sdc > build/checks/selftest/unconstrained.shift.sdc
	@! LEVEL=dpdc_chan MODE=shift SDC=build/checks/selftest/unconstrained.shift.sdc IN_DB=$< \
	  $(OPENROAD) flow/common/check_design.tcl > build/checks/selftest/unconstrained.log 2>&1
	@grep -x "  obs_valid" build/checks/selftest/unconstrained.log > /dev/null
	@grep "^check: FAIL shift check_setup" build/checks/selftest/unconstrained.log
	@echo "ci-flow: PASS"

# Top level
-include flow/dpdc_top/rules.mk

# CI
# The top's rules add their own targets to CI_TARGETS.
.PHONY: ci ci-signoff ci-early-dpdc_chan
CI_TARGETS += ci-signoff ci-flow ci-early-dpdc_chan check-idle

ci-signoff:
	signoff run signoff/dpdc_chan.toml --only lock,design,bench,coverage
	signoff run signoff/dpdc_top.toml --only lock,design,bench,coverage,mutants

ci-early-dpdc_chan: build/dpdc_chan/3_1_global_place.odb
	signoff run signoff/dpdc_chan.toml --early $<

ci: $(CI_TARGETS) check-bumps
	@echo "ci: PASS"

# The committed bump feed points must be the generator's output
BUMPS_FILE ?= signoff/dpdc_top.bumps.toml
.PHONY: check-bumps
check-bumps:
	@cmp -s <(python3 scripts/bumps.py) $(BUMPS_FILE) \
	  && echo "bumps: PASS $(BUMPS_FILE) is the output of scripts/bumps.py" \
	  || { echo "bumps: FAIL $(BUMPS_FILE) is not the output of scripts/bumps.py"; exit 1; }

.PHONY: clean-dpdc_chan
clean-dpdc_chan:
	rm -rf build/dpdc_chan build/orfs/dpdc_chan $(CHAN_HANDOFF)

# Sign-off of every level
# The partition's sign-off runs beside the top's layout, and the own checks beside the top's sign-off.
# The top's sign-off starts only once the partition's has ended, since its check 'levels' reads that
# verdict. Every step runs even when one before it fails, and the target fails at the end if any did.
# SIGNOFF_ARGS is given to both sign-off runs (--record writes runs/signoff.csv). A release run
# compares its figures with that record, so it is a run of its own: signoff run ... --release.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	@mkdir -p build/signoff; failed=""; \
	$(MAKE) views-dpdc_chan || failed="$$failed views-dpdc_chan"; \
	{ signoff run signoff/dpdc_chan.toml --out build/signoff/dpdc_chan $(SIGNOFF_ARGS) \
	  > build/signoff/dpdc_chan.log 2>&1; } & chan_signoff=$$!; \
	$(MAKE) views-dpdc_top || failed="$$failed views-dpdc_top"; \
	wait $$chan_signoff || failed="$$failed signoff-dpdc_chan"; \
	tail -3 build/signoff/dpdc_chan.log; \
	{ signoff run signoff/dpdc_top.toml --out build/signoff/dpdc_top $(SIGNOFF_ARGS) \
	  > build/signoff/dpdc_top.log 2>&1; } & top_signoff=$$!; \
	$(MAKE) -k own-checks || failed="$$failed own-checks"; \
	wait $$top_signoff || failed="$$failed signoff-dpdc_top"; \
	tail -3 build/signoff/dpdc_top.log; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: PASS every level and every own check"

# The project's own checks
-include mk/checks.mk
-include mk/handoff.mk
-include mk/units.mk
-include mk/pictures.mk
-include mk/power.mk

.PHONY: own-checks
own-checks: checks check-selftest cell-shares-dpdc_chan cell-shares-dpdc_top check-handoff-dpdc_chan \
  check-handoff-dpdc_top check-handoff-selftest check-idle check-idle-netlist power-idle

# Project checks beside sign-off

CHECK_PARTITIONS := u_chan0 u_chan1 u_chan2 u_chan3
CHECK_HANDOFF := build/handoff/dpdc_chan
CHECK_STA := sta -no_init -exit
CHECK_PROGRESS := grep --line-buffered -E '^[a-z_]+: ' || true

# Final views of a level for a flat session at a corner
# $(1) corner
check_views_dpdc_chan = NETLIST=build/dpdc_chan/6_final.v SPEF=build/dpdc_chan/6_final.spef
check_views_dpdc_top = NETLIST=build/dpdc_top/6_final.v SPEF=build/dpdc_top/6_final.spef \
  PARTITIONS="$(CHECK_PARTITIONS)" PARTITION_NETLIST=$(CHECK_HANDOFF)/dpdc_chan.v \
  PARTITION_SPEF=$(CHECK_HANDOFF)/dpdc_chan.spef
check_inputs_dpdc_chan = build/dpdc_chan/6_final.odb
check_inputs_dpdc_top = build/dpdc_top/6_final.odb $(CHECK_HANDOFF)/dpdc_chan.v $(CHECK_HANDOFF)/dpdc_chan.spef

# Four-state reset simulation of the RTL
.PHONY: check-fourstate
check-fourstate:
	@tests/fourstate/run.sh

# Scan shift simulation of a level's final netlist
.PHONY: check-scan-dpdc_chan check-scan-dpdc_top
check-scan-dpdc_chan: build/dpdc_chan/6_final.odb
	@THREADS=$(THREADS) REPORTS="dpdc_chan=build/dpdc_chan/reports/scan_chains.txt" \
	  tests/scan/run.sh dpdc_chan build/dpdc_chan/6_final.v

check-scan-dpdc_top: build/dpdc_top/6_final.odb $(CHECK_HANDOFF)/dpdc_chan.v
	@THREADS=$(THREADS) \
	  REPORTS="dpdc_top=build/dpdc_top/reports/scan_chains.txt dpdc_chan=build/dpdc_chan/reports/scan_chains.txt" \
	  tests/scan/run.sh dpdc_top build/dpdc_top/6_final.v $(CHECK_HANDOFF)/dpdc_chan.v

# Clock insertion delay and skew, one session a corner
# $(1) level, $(2) corner
define clock_tree_check
.PHONY: check-clock-tree-$(1)-$(2)
check-clock-tree-$(1)-$(2): $(call check_inputs_$(1),$(2))
	@mkdir -p build/checks/$(1)
	@echo "clock_tree: $(1) at $(2), log build/checks/$(1)/clock_tree_$(2).log"
	@LEVEL=$(1) CORNER=$(2) $(call check_views_$(1),$(2)) REPORT=build/checks/$(1)/clock_tree_$(2).rpt \
	  $(CHECK_STA) scripts/checks/clock_tree.tcl 2>&1 | tee build/checks/$(1)/clock_tree_$(2).log \
	  | { $(CHECK_PROGRESS); } || { grep -E "^Error" build/checks/$(1)/clock_tree_$(2).log; exit 1; }
endef

# Flat timing, one session for each mode and corner
# $(1) level, $(2) mode, $(3) corner
define flat_timing_check
.PHONY: check-flat-timing-$(1)-$(2)-$(3)
check-flat-timing-$(1)-$(2)-$(3): $(call check_inputs_$(1),$(3))
	@mkdir -p build/checks/$(1)
	@echo "flat_timing: $(1) $(2) at $(3), log build/checks/$(1)/flat_timing_$(2)_$(3).log"
	@LEVEL=$(1) MODE=$(2) CORNER=$(3) $(call check_views_$(1),$(3)) \
	  REPORT=build/checks/$(1)/flat_timing_$(2)_$(3).rpt $(CHECK_STA) scripts/checks/flat_timing.tcl 2>&1 \
	  | tee build/checks/$(1)/flat_timing_$(2)_$(3).log | { $(CHECK_PROGRESS); } \
	  || { grep -E "^Error" build/checks/$(1)/flat_timing_$(2)_$(3).log; exit 1; }
endef

$(foreach level,dpdc_chan dpdc_top,$(foreach corner,SS FF,$(eval $(call clock_tree_check,$(level),$(corner)))))
$(foreach level,dpdc_chan dpdc_top,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(eval $(call flat_timing_check,$(level),$(mode),$(corner))))))

# Checks of each level
.PHONY: check-clock-tree-dpdc_chan check-clock-tree-dpdc_top check-flat-timing-dpdc_chan \
  check-flat-timing-dpdc_top check-dpdc_chan check-dpdc_top checks
check-clock-tree-dpdc_chan: check-clock-tree-dpdc_chan-SS check-clock-tree-dpdc_chan-FF
check-clock-tree-dpdc_top: check-clock-tree-dpdc_top-SS check-clock-tree-dpdc_top-FF
check-flat-timing-dpdc_chan: \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,check-flat-timing-dpdc_chan-$(mode)-$(corner)))
check-flat-timing-dpdc_top: \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,check-flat-timing-dpdc_top-$(mode)-$(corner)))
check-dpdc_chan: check-scan-dpdc_chan check-clock-tree-dpdc_chan check-flat-timing-dpdc_chan
check-dpdc_top: check-scan-dpdc_top check-clock-tree-dpdc_top check-flat-timing-dpdc_top
checks: check-fourstate check-dpdc_chan check-dpdc_top

# Bad inputs that each check must fail on, run on the partition
CHECK_SELFTEST := build/checks/selftest
.PHONY: check-selftest
check-selftest: build/dpdc_chan/6_final.odb
	@mkdir -p $(CHECK_SELFTEST)
	@echo "selftest: four-state simulation with rst_dfe_n never asserted"
	@! tests/fourstate/run.sh +skip_reset=rst_dfe_n > $(CHECK_SELFTEST)/fourstate.log 2>&1
	@grep "^fourstate: FAIL .* unknown after reset" $(CHECK_SELFTEST)/fourstate.log
	@echo "selftest: scan shift with every clock gate of dpdc_chan held closed"
	@sed "/^ *ICGx/,/;/ { s/\.SE([^)]*)/.SE(1'b0)/; s/\.ENA([^)]*)/.ENA(1'b0)/ }" build/dpdc_chan/6_final.v \
	  > $(CHECK_SELFTEST)/gates_closed.v
	@! THREADS=$(THREADS) WORK=$(CHECK_SELFTEST)/scan tests/scan/run.sh dpdc_chan $(CHECK_SELFTEST)/gates_closed.v \
	  > $(CHECK_SELFTEST)/scan.log 2>&1
	@grep "^scan: FAIL .* chains" $(CHECK_SELFTEST)/scan.log
	@echo "selftest: clock tree of dpdc_chan against an insertion limit of 100 ps"
	@! LEVEL=dpdc_chan CORNER=SS $(call check_views_dpdc_chan,SS) INSERTION_LIMIT_PS=100 \
	  REPORT=$(CHECK_SELFTEST)/clock_tree.rpt $(CHECK_STA) scripts/checks/clock_tree.tcl \
	  > $(CHECK_SELFTEST)/clock_tree.log 2>&1
	@grep "^clock_tree: clk_orx insertion delay .* is over 100 ps" $(CHECK_SELFTEST)/clock_tree.log
	@echo "selftest: flat timing of dpdc_chan with clk_orx at 300 ps"
	@sed 's/-period 813.8 /-period 300 /' constraints/dpdc_chan.func.sdc > $(CHECK_SELFTEST)/fast.func.sdc
	@! LEVEL=dpdc_chan MODE=func CORNER=SS $(call check_views_dpdc_chan,SS) SDC=$(CHECK_SELFTEST)/fast.func.sdc \
	  REPORT=$(CHECK_SELFTEST)/flat_timing.rpt $(CHECK_STA) scripts/checks/flat_timing.tcl \
	  > $(CHECK_SELFTEST)/flat_timing.log 2>&1
	@grep "^flat_timing: clk_orx setup .* endpoints" $(CHECK_SELFTEST)/flat_timing.log
	@echo "selftest: cell shares of dpdc_chan against limits of 1% hold buffers and 5% SLVT"
	@! DB=build/dpdc_chan/6_final.odb REPORT=$(CHECK_SELFTEST)/hold_buffers.rpt HOLD_LIMIT_PCT=1 SLVT_LIMIT_PCT=5 \
	  $(OPENROAD) scripts/checks/cell_shares.tcl > $(CHECK_SELFTEST)/cell_shares.log 2>&1
	@grep "^cell_shares: FAIL hold-buffer share" $(CHECK_SELFTEST)/cell_shares.log
	@grep "^cell_shares: FAIL SLVT share" $(CHECK_SELFTEST)/cell_shares.log
	@echo "selftest: bump feed points with one point moved"
	@sed '0,/\["M9", /s//["M9", 1/' signoff/dpdc_top.bumps.toml > $(CHECK_SELFTEST)/bumps.toml
	@! $(MAKE) --no-print-directory check-bumps BUMPS_FILE=$(CHECK_SELFTEST)/bumps.toml > $(CHECK_SELFTEST)/bumps.log 2>&1
	@grep "^bumps: FAIL" $(CHECK_SELFTEST)/bumps.log
	@echo "selftest: PASS every check failed on its bad input"

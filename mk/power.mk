# Idle clock edges and idle power

IDLE_BUILD ?= build/checks/idle
IDLE_RTL_ROOT ?= .
IDLE_FLOP_LIMIT ?= 32
IDLE_TOP_NETLIST ?= build/handoff/dpdc_top/dpdc_top.v
IDLE_CHAN_NETLIST ?= build/handoff/dpdc_chan/dpdc_chan.v
IDLE_TOP_SPEF ?= build/handoff/dpdc_top/dpdc_top.spef
IDLE_CHAN_SPEF ?= build/handoff/dpdc_chan/dpdc_chan.spef
IDLE_SDC ?= $(IDLE_RTL_ROOT)/constraints/dpdc_top.func.sdc
IDLE_RUN = RTL_ROOT=$(IDLE_RTL_ROOT) FLOP_LIMIT=$(IDLE_FLOP_LIMIT) THREADS=$(THREADS)

# Clock edges of the idle RTL, then the same run with one gate held open, which must fail
.PHONY: check-idle
check-idle:
	@mkdir -p $(IDLE_BUILD)/rtl
	@WORK=$(IDLE_BUILD)/rtl $(IDLE_RUN) tests/idle/run.sh rtl
	@echo "idle_edges: bad input, the RTL with one clock gate held open"
	@! WORK=$(IDLE_BUILD)/rtl REUSE=1 HOLD_OPEN=auto $(IDLE_RUN) tests/idle/run.sh rtl \
	  > $(IDLE_BUILD)/rtl/hold_open.log 2>&1
	@grep "^idle_edges: enable of .* held at 1" $(IDLE_BUILD)/rtl/hold_open.log
	@grep "^idle_edges: FAIL gate .* passed" $(IDLE_BUILD)/rtl/hold_open.log
	@echo "check-idle: PASS, and FAIL with a gate held open"

# Clock edges of the idle netlists, checked the same way
.PHONY: check-idle-netlist
check-idle-netlist:
	@mkdir -p $(IDLE_BUILD)/netlist
	@WORK=$(IDLE_BUILD)/netlist $(IDLE_RUN) tests/idle/run.sh netlist $(IDLE_TOP_NETLIST) $(IDLE_CHAN_NETLIST)
	@echo "idle_edges: bad input, the netlists with one clock gate held open"
	@! WORK=$(IDLE_BUILD)/netlist REUSE=1 HOLD_OPEN=auto $(IDLE_RUN) \
	  tests/idle/run.sh netlist $(IDLE_TOP_NETLIST) $(IDLE_CHAN_NETLIST) > $(IDLE_BUILD)/netlist/hold_open.log 2>&1
	@grep "^idle_edges: enable of .* held at 1" $(IDLE_BUILD)/netlist/hold_open.log
	@grep "^idle_edges: FAIL gate .* passed" $(IDLE_BUILD)/netlist/hold_open.log
	@echo "check-idle-netlist: PASS, and FAIL with a gate held open"

# Idle power of the routed netlists at TT
.PHONY: power-idle
power-idle:
	@WORK=$(IDLE_BUILD)/power RTL_ROOT=$(IDLE_RTL_ROOT) tests/idle/power.sh $(IDLE_TOP_NETLIST) \
	  $(IDLE_CHAN_NETLIST) $(IDLE_TOP_SPEF) $(IDLE_CHAN_SPEF) $(IDLE_SDC)

# Power of the sustained workload by level, unit, group and clock part, from the top's sign-off run
# Sign-off's power check writes each leaf cell's power; its table gives no macro pin activity.
POWER_SIGNOFF ?= build/signoff/dpdc_top/power
POWER_MACRO_LIBS := $(foreach name,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
.PHONY: power-parts
power-parts:
	@test -s $(POWER_SIGNOFF)/instances.tsv || { echo "power-parts: FAIL no $(POWER_SIGNOFF)/instances.tsv"; exit 1; }
	@mkdir -p build/checks
	@python3 tests/idle/power_groups.py --instances $(POWER_SIGNOFF)/instances.tsv \
	  --groups $(POWER_SIGNOFF)/clocks.log --level top --fold --units 12 --macro-liberty $(POWER_MACRO_LIBS) \
	  --cell-liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*) \
	  | tee build/checks/power_parts.txt

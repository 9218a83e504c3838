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

# Bornholm-DPDC

Bornholm-DPDC is the dual-band DPD observation capture block of a massive-MIMO radio SoC. One wideband
feedback receiver (ORx) is shared across 16 transmit chains. A scheduler picks the next chain from
firmware's error weights and age, switches the RF matrix and the DFE's reference tap, waits out the
settling time, and captures 256 observation and reference pairs in 256 `clk_dfe` cycles. Four capture
channels (band A, band B and the two third-order intermodulation products) each tune, rotate and
decimate the 2457.6 Msps ORx stream by four. The block is built in ASAP7 at 1228.8 MHz as a top level
`dpdc_top` with 20 SRAM macros and four hardened copies of the channel partition `dpdc_chan`.

![Top level of release 1.1: logic cells, macro and partition outlines with their pins, clock trees](runs/img/dpdc_top_rel11_final_small.png)

The picture shows the top of release 1.1 from run rel11-release2b (`make pictures`): logic cells in
blue, the SRAMs and partitions by outline with their signal pins, and the `clk_dfe`, `clk_orx` and
`hclk` trees to their leaf buffers.

Release 1.1 is the signed-off design, at commit dca1480. Both levels pass sign-off and their release
runs, every own check passes, and `signoff/pending` is empty. Its figures come from run
rel11-release2b, which took the build of run rel11-release2 (a fresh clone, an empty `build/`, the
Makefile's thread counts) on from its ECO route through the new ECO mending stage, the final stage,
the views, `make signoff SIGNOFF_ARGS=--record` and the release runs; `runs/README.rst` names the
commit of every stage. Later commits change the documents and records only. Release 1.1 adds
clock gating for power to release 1.0 and mends the bridge fault that the section on release 1.0
describes. Release 1.0 stays rebuildable from commit 0973bac.

| target | limit | release 1.0 (release-1.0b) | release 1.1 |
|---|---|---|---|
| capture rate, `FIGURE capture_cycles` | at most 256 `clk_dfe` cycles | 256 | 256 (bench, RTL, run rel11-rtl) |
| observed path, ORx port register to FIFO write | at most 36 `clk_orx` cycles | 26 register stages | 26, unchanged |
| ROT_STAGES | 12 to 16, nearest 24,000 cells | 12 (25,956 cells) | 12 (27,098 cells, run rel11-release2) |
| partition setup at SS, `clk_orx` | >= 0 ps | +10.1 ps | +22.3 ps (the rotator's first micro-rotation, run rel11-release2) |
| partition hold, every mode and corner | >= 0 ps | +8.0 ps (shift, FF) | +1.5 ps (shift, FF, `obs_pop` to its input register, run rel11-release2) |
| top setup at SS | >= 0 ps | +88.7 ps (`orx_data[17]` to its port register) | +108.0 ps (`u_chan1/scan_out[1]` to `scan_out[5]`, sign-off, run rel11-release2b) |
| top hold, every mode and corner | >= 0 ps | func +6.9 ps, shift +4.7 ps (both at FF) | func and shift +5.3 ps (both at FF, `u_capture_writer.write_pair[4]` to `write_data[20]`, sign-off, run rel11-release2b) |
| flat timing, both levels in one session | setup and hold >= 0 ps | met in both modes at SS, TT and FF; worst setup +10.1 ps, worst hold +4.7 ps | met in both modes at SS, TT and FF; worst setup +22.3 ps (partition rotator), worst hold +0.7 ps (shift, FF) (rel11-release2b) |
| insertion delay, `clk_orx`, `clk_dfe`, flat | at most 595 ps | 429.2 ps (`clk_orx`, SS) | 440.3 ps (`clk_dfe`, SS, rel11-release2b) |
| skew per domain, flat | within 100 ps | 56.0 ps `clk_dfe`, 55.3 ps `clk_orx`, 12.2 ps `hclk` (SS) | 66.0 ps `clk_dfe`, 48.3 ps `clk_orx`, 27.4 ps `hclk` (SS, rel11-release2b) |
| hold buffers | under 10% of cell area | 1.43% partition, 6.59% top | 1.34% partition, 8.15% top (8,302 buffers, rel11-release2b) |
| SLVT cells | at most 35% | 10.4% partition, 1.78% top | 13.5% partition, 1.56% top (rel11-release2b) |
| die area, frozen outline | at most 6,927 um2 partition, 113,768 um2 top | 6,926.7 um2; 113,767.7 um2 | 6,926.7 um2; 113,767.7 um2 (rel11-release2b) |
| utilization at the floorplan | 58% partition, 52% top at the start | 58.0% and 51.9% | 59.8% and 52.8% (run rel11-release) |
| routing layers | partition M1 to M5, top to M7 | partition M2 to M5, top M2 to M7, no rule broken | the same layers, no rule broken at either level (rel11-release2b) |
| static IR drop | 1% partition, 2% top | 0.29% partition; top 1.16% VDD and 1.17% VSS | 0.16% VDD, 0.15% VSS partition; top 0.76% VDD, 0.89% VSS (rel11-release2b) |
| power, sustained workload (sign-off) | top at most 60 mW, partition below 1.71 mW | 1.71 mW a partition, 85.1 mW the top | 0.87 mW a partition, 44.7 mW the top (rel11-release2b) |
| registers clocked in an idle channel | at most 32 | 256 (netlist), 259 (RTL) | 23 in the RTL and in the routed netlists (7 `clk_orx`, 16 `clk_dfe`), each listed in the specification (rel11-release2b) |
| idle power of the block, own script | reported before and after | 57.1 mW (run power-baseline) | 16.3 mW (rel11-release2b, same script) |
| DRC and LVS | clean | clean at both levels | clean at both levels (rel11-release2b) |
| coverage | 90% lines and branches | top 99.8% lines, 99.7% branches; partition 100% | top 99.5% and 99.5% (sign-off, rel11-release2b); partition 100% (rel11-release2b) |
| mutants | 85% all, 70% control | top 90% and 85%; partition 93% and 85% | top 90% and 85% (sign-off, rel11-release2b); partition 93% and 80% (rel11-release2b) |

## Release 1.1

Release 1.1 stops each clock when its registers have nothing to do, and changes no function. The
partition gains the input `ctl_wake`, which the scheduler raises when its decision begins, and a
front gate over the ORx input register, the configuration registers and the NCO opens on it, about
six `clk_orx` cycles ahead of word 0. The partition's FIFO read side is gated by its exact update
condition. Each SRAM is clocked only in its access cycles, each register file's read clock only in
the capture window and for bus reads, and every register bank of 8 bits or more at the top that
loads under an enable has its own gate: 133 gates at the top and 3 in each of the four partitions.
Every gate is open during any reset of its domain and while `test_mode` is 1. The specification's
section on clock gates lists each gate and every register that still runs free, with its reason.

The RTL changed for this release with the reason that the requirements ask for clock-gated idle
channels, review row 16 and the power report of release-1.0b. The new RTL freeze is declared at
commit 9d8614b, the commit of the first full pass of the new RTL through the partition and the
top's clock tree.

The top's RTL was opened once more at commit c84fa6e, because the conflicts run of the locked
testbench failed: a `clk_dfe` reset just after the readout answered a read of a buffer under capture
turned its ERROR into OKAY with 0. The readout's error flag and the applied configuration copy now
keep their values through a reset of their own domain (review row 31), and the crossing reasons of
`signoff/dpdc_top.toml` say how each value holds. The partition did not change.

Release 1.1 is built by run rel11-release2, a build of the Makefile's stages in a fresh clone from
an empty `build/` at the Makefile's thread counts, and run rel11-release2b, which took that build on
from its ECO route. Its first sign-off of the top (run rel11-release2) failed on one M2 short that
the ECO route left between a new hold buffer's output net and a kept wire over that pin, one pin
3.7 ps over the slew limit at SS that the ECO's `repair_design` found and did not mend, and one
crossing path that the configuration did not list. The crossing is listed now, with the read word
and error flag whose reason it shares. The top's new ECO mending stage
(`flow/dpdc_top/eco_mend.tcl`, review row 32) gives the driver of each slew miss a faster flavour of
the same cell, or else a stronger cell, takes the wires off both nets of each short in the router's
markers and off every kept net over a pin of a cell that it touches, and routes those nets again.
In run rel11-release2b it swapped `place4642` to SLVT (278.8 ps against 323.7) and rerouted 13 nets
in 42 minutes, and the router left only the clock tree rule's markers. `runs/README.rst` gives the
commit of each stage; the last are e4b3d0e (ECO mending) and 3faa33b (final stage, views and
`make signoff SIGNOFF_ARGS=--record`), and the release runs ran on commit dca1480.

Signed off, run rel11-release2b: `dpdc_chan` (SIGNOFF PASS, 27 checks, and SIGNOFF PASS under
`--release` from the project's root, 28 checks) and `dpdc_top` (SIGNOFF PASS, 29 checks, and SIGNOFF
PASS under `--release` from the project's root, 30 checks). The partition's layout
is that of run rel11-release2, unchanged. The top meets setup by +108.0 ps at SS and hold by
+5.3 ps at FF in both modes, removal by +22.3 ps, IR drop 0.76% (VDD) and 0.89% (VSS), 44.7 mW on
the sustained workload, no router or DRC violation, LVS clean, and the gate-level, equivalence,
coverage and mutant checks. The own checks all pass on this layout: flat timing in both modes at SS,
TT and FF, insertion and skew across the hierarchy, scan through all 20 chains, the hand-off views,
the cell shares, the idle netlist check (23 registers in each idle partition) and the idle power
(16.3 mW against 57.1 mW).

Power on the sustained workload, from sign-off: 0.87 mW a partition against 1.71 mW in release
1.0, and 44.7 mW for the whole block against 85.1 mW (run rel11-release2b). Of that, the top's own
cells and macros draw 14.9 mW (51.9 mW in release 1.0b), the limits file gives the macros 26.4 mW
for IR on top of their Liberty power, and the four partitions 3.5 mW. `make power-parts` splits the
14.9 mW: clock network 4.41 mW (5.44), registers 3.85 (6.43), logic 0.51 (1.00), macros 3.49
(36.39, clock pins and access), leakage 2.63 (2.62). The clock network is 1,800 tree buffers and
inverters (379.3 um2, 3.85 mW), 1,191 delay buffers (121.6 um2, 0.44 mW), 133 gates (35.5 um2,
0.03 mW) and 22 pin buffers (5.8 um2, 0.10 mW); the delay buffers take 0.44 mW of the 37.0 mW
that the gates save. Of the macros, the two register files' free write clocks draw 3.36 mW. An idle
partition clocks 23 registers (7 on `clk_orx`, 16 on `clk_dfe`), against 259, and the idle
clock-edge check (`make check-idle`) shows every one of the 145 gates of the RTL closed in an idle
window. The idle top still clocks 4,648 registers of the routed netlist, most of them the
falling-edge SRAM input registers, which load under an enable on the free clock, and the fixed
reference delay, which is written in every cycle. Run power-baseline gives the figures of release
1.0 by group and unit (`runs/power-baseline.rst`).

Tools used: OpenROAD 26Q2 with OpenSTA 3.1.0, OpenROAD-flow-scripts as installed in `$FLOW_HOME` with
its ASAP7 platform, Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.0, KLayout
0.30.8, Python 3.11 with NumPy, and `signoff` 1.6d.

To rebuild release 1.1, check out commit dca1480 and run `make signoff SIGNOFF_ARGS=--record` in a
fresh clone, then `signoff run signoff/dpdc_chan.toml --release` and `signoff run
signoff/dpdc_top.toml --release` from the project's root. From an empty `build/` on fifteen cores
that takes about four and a half hours by the stage times of the two runs, most of it the top's
detailed route (59 minutes), its ECO route (46) and its ECO mending (46), whose router passes each
cover the whole die. No single build ran from an empty `build/` to the end at commit dca1480: run
rel11-release2b reused the stages of run rel11-release2 up to the ECO route, whose inputs had not
changed. The thread counts
are pinned in the Makefile, since the router's result depends on them. The hand-off views land in
`build/handoff/dpdc_chan/` and `build/handoff/dpdc_top/`, and `doc/integration.rst` says how to use
them.

## Release 1.0

Release 1.0 carries two crossing faults that release 1.1 mends (commit c84fa6e). A bridged read
that must get ERROR (a chain or ping-pong buffer under capture) is answered OKAY with 0 when
`rst_dfe_n` falls within about four `clk_dfe` cycles after the readout's acknowledge, because the
readout's reset clears the error flag that `hclk` still samples; the conflicts run of the locked
testbench fails on it. And `hresetn` sets the applied configuration copy to the defaults while
`clk_dfe` or `clk_orx` can still copy it for a transfer that the reset abandons, so the crossing's
written reason does not hold. A shadow copied then is not used, since that transfer ends with the
configuration not valid. Firmware that integrates release 1.0 should not rely on the ERROR of a
buffer read that overlaps a `clk_dfe` reset.

Release 1.0 was the block as chip integration received it until release 1.1. Its figures come from run release-1.0b, a
`make signoff SIGNOFF_ARGS=--record` on commit a9c1b3f that rebuilt the partition from its ECO stage
and the top from its floorplan on the build of run release-1.0, a `make signoff` from an empty build.
It built every hand-off view of both levels. The top's sign-off in that run failed only because the
row of the item that it closed was still listed. With the rows removed (commit ec3af34), the top's
sign-off was run again on the same build and passed. Later commits change the documents, records and
pictures only. The two hand-off folders of that build were the content of release 1.0 for chip
integration.

Signed off: `dpdc_chan` (SIGNOFF PASS, 26 checks, and SIGNOFF PASS under `--release`, 28 checks) and
`dpdc_top` (SIGNOFF PASS, 28 checks, and SIGNOFF PASS under `--release`, 30 checks). Open: nothing
that sign-off or the own checks judge. The notes below list what stays an estimate.

Tools used: OpenROAD 26Q2 with OpenSTA 3.1.0, OpenROAD-flow-scripts as installed in `$FLOW_HOME` with
its ASAP7 platform, Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.0, KLayout
0.30.8, Python 3.11 with NumPy, and `signoff` 1.6d.

To rebuild release 1.0, check out commit 0973bac and run `make signoff SIGNOFF_ARGS=--record` in a
fresh clone (177 minutes on fifteen cores from an empty `build/`, most of it the top's routing and
its ECO), then
`signoff run signoff/dpdc_chan.toml --release` and `signoff run signoff/dpdc_top.toml --release`
from the project's root. The thread counts are pinned in the Makefile, since the router's result
depends on them. The hand-off views land in `build/handoff/dpdc_chan/` and
`build/handoff/dpdc_top/`, and `doc/integration.rst` says how to use them. `make pictures` draws
the layout pictures of `runs/img/`.

## What is closed and what is open

Closed for release 1.1: the specification, interface and review table with the gates (review rows
23 to 32), and the rules that a testbench needs (configuration timing, decode cycle, bounds on wait
states, the start rule's settle margin); the RTL with its 145 clock gates and the readout's error
flag and applied copy held through their own reset; the locked testbench with its new reset case,
passing (16 runs, capture rate 256 cycles); the four-state reset simulation; the idle clock-edge
check, which also fails as it must with one gate held open; coverage and mutants at their bars; both
levels from synthesis to signed-off GDS with their hand-off views and release runs; the top's
crossings, with every path listed and a true reason for each; the power baseline of release 1.0 and
the power of release 1.1 by part; one treatment of the clock gates in every own timing session
(`flow/common/gate_views.tcl`, review row 28), with the constraint check shown failing on a port
left without a constraint; the top's clock tree with no SRAM on a gated leaf and its falling-edge
banks balanced on their edge (review row 29); one SPEF per level in the hand-off; every own check on
the signed-off layout.

Open: nothing that sign-off or the own checks judge; `signoff/pending` is empty.

Also noted, and not a sign-off item:

- The three SRAM macros have a typical view only, so every figure of a path, the power or the IR drop
  that involves them is an estimate; `doc/integration.rst` says how the views are used.
- Sign-off adds the specification's macro power for IR to each SRAM's own Liberty power, so the IR
  and power figures count the SRAMs twice over; `doc/integration.rst` says so.
- The top holds 44,542 synthesized cells of its own in release 1.1 (37,421 in release 1.0) against
  the plan's 15,000; the specification's size section gives the count of each unit of release 1.0.
- The falling-edge SRAM input registers (about 2,500 flops) take every `clk_dfe` edge while idle.
  Their address and data load only for an access, so they do not toggle, but their clock pins still
  draw power. A gate for them would need the access enable a cycle earlier.
- Mutants that survive the locked bench. At the top (sign-off of run rel11-release2b): `pop_middle[2]` inverted in
  the capture writer's committed count, `!start_last` stuck at 1 in a partition's start edge,
  `u_reset_orx.stage2` never reset, `phase == PHASE_BRIDGE_START` stuck at 1 in the bridge's write
  flag, the reference window's `!loop_zero` stuck at 1 in the delay line's read enable (a read that
  nothing uses), and a partition's `orx_reset_n` stuck at 0 in its start edge register. In the
  partition (run rel11-release2): the gate enable stuck at 1 (`u_gate.u_clock_gate`), a rotator
  residual bit inverted in stage 7, the FIFO's write reset stuck at 1 in the gate's open condition,
  the overflow synchronizer's output inverted in the read gate, `!full` stuck at 1 in the write
  accept, and `start_last` stuck at 0 in the start edge. The bench is locked, so no test was added;
  both mutation checks pass their bars.
- The ECO route's markers are the clock tree rule's doubled spacing, and `runs/eco-markers.rst`
  says why they broke no rule of the kit in release 1.0. Release 1.1's top shows 2,421 of them
  after its ECO mending, and sign-off's routing check, which holds those nets to the LEF's spacing,
  and its DRC found none of them to break a rule (run rel11-release2b). The ECO places its new cells
  with a site of room on either side and routes the nets without wires in two passes. A marker
  between signal nets is listed in its report, and only a router stop makes the stage route the
  whole level again from its guides, which at the top kept the markers through every pass. At the
  top, the mending stage then reroutes the nets of each short in the router's markers, with every
  kept net over their cells' pins. It looks for kept wires over pins only at the cells that it
  touches, not at every cell that the ECO placed, and it routes once: a short that its own route
  left would be listed in its report and judged by sign-off only. It reads the ECO route's marker
  file, which the ECO route writes only when it routes; a missing file stops the stage, but a stale
  one from an earlier build in the same `build/` would be read. The partition repairs hold to 1 ps in its ECO (`flow/dpdc_chan/eco.tcl`), and its
  signed-off layout is its route stage's, with no hold buffer from the ECO.
- The partition's worst hold is +1.5 ps in shift mode at FF, from the input `obs_pop` to its
  register (run rel11-release2), under the 4 ps that the top's ECO keeps.
- The top holds 8,302 hold buffers in run rel11-release2b, 8.15% of its cell area against the 10%
  limit (5,438 and 6.59% in release 1.0b). The clock tree stage added 3,385 of them (1,237 in
  release 1.0b) and the shift-mode hold stage 4,584, for the gated subtrees.
- The top's flat shift-mode hold at FF is +0.7 ps (run rel11-release2b), the thinnest margin of the
  block, and the partition's own is +1.5 ps. Sign-off reads the top's hold at +5.3 ps, since it
  times the partitions by their views.
- Sign-off's power table gives no macro pin activity, so `make power-parts` keeps each SRAM's clock
  pin and access power as one group on the sustained workload; the idle power check passes the
  simulated pin activity and splits them.
- The SDC sets no `set_max_transition -clock_path`, so no own clock-slew check is run; sign-off's
  limit of 60 ps at the registers' clock pins applies.

## RTL freeze

The RTL of release 1.1 was frozen at commit 9d8614b. It was opened again after release 1.0 (frozen
before commit 5d4b19e) for the clock gates, with the reason given above, and once more at commit
c84fa6e for the top alone, with the failing conflicts run of the locked testbench as its reason
(the readout's error flag and the applied copy now hold through their own domain's reset). The
partition's RTL did not change. From now on an RTL change needs a reason from a report, a review
finding or a failing test. The outlines that the starting
utilizations gave are fixed in the floorplan scripts: the top die is 413.100 x 275.400 um (3:2,
113,768 um2, core 408.78 x 271.08 um), and the partition is 138.672 x 49.950 um (core 137.592 x
48.870 um).

## Using the repository

Tools needed: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command
`signoff`, which judges every level.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command: lock, design, bench and coverage checks of both levels, mutants of the top, the idle clock-edge check on the RTL, the partition through global placement with its constraint and supply checks, the early sign-off of both levels, and the floorplan and scan check |
| `make place-dpdc_chan`, `make place-dpdc_top` | synthesis and placement of one level |
| `make eco-dpdc_chan`, `make eco-dpdc_top` | the post-route ECO of one level: repair of each mode on the routed database to the level's ECO margins, then routing of the nets that it changed only; at the top, the final stage first runs the ECO mending stage (`flow/dpdc_top/eco_mend.tcl`) on its result |
| `make views-dpdc_chan`, `make views-dpdc_top` | a routed level and its hand-off views (GDS, LEF, Liberty per corner, netlist, one SPEF, SDC of both modes, hold-buffer report) in `build/handoff/LEVEL/` |
| `make own-checks` | the project's checks: four-state reset, scan shift, insertion and skew, flat timing, hold-buffer and SLVT shares, the hand-off views as an integrator loads them, the idle clock edges on RTL and netlists, the idle power, and the self-test in which each check fails on a bad input |
| `make check-idle` | the idle clock-edge check on the RTL, run once as it is and once with one gate held open, which must fail |
| `make power-idle` | the idle power of the routed netlists at TT with their parasitics (`tests/idle/power.sh`) |
| `make power-parts` | the top's sign-off power on the sustained workload by group, unit, clock network part and macro (after `make signoff`) |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff` on each level and the project's own checks; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`; the release run, `signoff run signoff/LEVEL.toml --release`, follows on the same build |
| `make synth-units` | cells per unit from a synthesis that keeps the hierarchy (after `make synth-dpdc_chan synth-dpdc_top`) |
| `make pictures` | the layout pictures of both final databases in `build/pictures/` |

`build/` holds every result and is never committed. Each stage saves its database and reruns only when
the content of its inputs changes. Runs use `THREADS=4`, `ROUTE_THREADS=8` for the partition's routing
stages and `TOP_ROUTE_THREADS=12` for the top's, unless set otherwise; results repeat exactly at a
fixed thread count.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `chan/` the partition, `top/` the top level, `lib/` wrappers for SRAMs, clock gates and synchronizers |
| `models/` | simulation models of the three SRAM macros |
| `model/` | bit-exact channel model, capture-sequence model, constants generator |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the channel unit test, the four-state simulation, the scan shift simulation, and the idle clock-edge check and idle power script |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | stage stamps and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records and layout pictures |

# Bornholm-DPDC

Bornholm-DPDC is the dual-band DPD observation capture block of a massive-MIMO radio SoC. One wideband
feedback receiver (ORx) is shared across 16 transmit chains. A scheduler picks the next chain from
firmware's error weights and age, switches the RF matrix and the DFE's reference tap, waits out the
settling time, and captures 256 observation and reference pairs in 256 `clk_dfe` cycles. Four capture
channels (band A, band B and the two third-order intermodulation products) each tune, rotate and
decimate the 2457.6 Msps ORx stream by four. The block is built in ASAP7 at 1228.8 MHz as a top level
`dpdc_top` with 20 SRAM macros and four hardened copies of the channel partition `dpdc_chan`.

![Top level of release 1.0: logic cells, macro and partition outlines with their pins, clock trees](runs/img/dpdc_top_final_small.png)

The picture shows the top of run release-1.0b (`make pictures`): logic cells in blue, the SRAMs and
partitions by outline with their signal pins, and the `clk_dfe`, `clk_orx` and `hclk` trees to their
leaf buffers.

Release 1.1, which adds clock gating for power, is being built and is not signed off yet. Its RTL
passes the locked testbench, the four-state run and the idle clock-edge check, and the partition is
laid out, but the layout of both levels has not yet passed sign-off. The figures below are those of
release 1.0 (run release-1.0b, flow of commit a9c1b3f), which stays signed off at commit 0973bac and
is rebuilt from that commit as the section on release 1.0 says.

| target | limit | measured | run |
|---|---|---|---|
| capture rate, `FIGURE capture_cycles` | at most 256 `clk_dfe` cycles | 256 | release-1.0b (bench, test=workload) |
| observed path, ORx port register to FIFO write | at most 36 `clk_orx` cycles | 26 register stages | specification, chan unit test |
| ROT_STAGES | 12 to 16, nearest 24,000 cells | 12 (25,956 cells) | chan-synth-trial |
| partition setup at SS, `clk_orx` | >= 0 ps | +10.1 ps | release-1.0b |
| partition hold, every mode and corner | >= 0 ps | +8.0 ps (shift, FF) | release-1.0b |
| top setup at SS | >= 0 ps | +88.7 ps (`orx_data[17]` to its port register) | release-1.0b |
| top hold, every mode and corner | >= 0 ps | func +6.9 ps, shift +4.7 ps (both at FF) | release-1.0b |
| flat timing, both levels in one session | setup and hold >= 0 ps | met in both modes at SS, TT and FF; worst setup +10.1 ps (SS, the rotator inside the partitions), worst hold +4.7 ps (shift, FF, `dfe_in_reset` to its synchronizer in the AHB slave) | release-1.0b |
| insertion delay, `clk_orx`, `clk_dfe`, flat | at most 595 ps | 429.2 ps (`clk_orx`, SS) | release-1.0b |
| skew per domain, flat | within 100 ps | 56.0 ps `clk_dfe`, 55.3 ps `clk_orx`, 12.2 ps `hclk` (SS) | release-1.0b |
| hold buffers | under 10% of cell area | 1.43% partition, 6.59% top | release-1.0b |
| SLVT cells | at most 35% | 10.4% partition, 1.78% top | release-1.0b |
| die area, frozen outline | at most 6,927 um2 partition, 113,768 um2 top | 6,926.7 um2 (138.672 x 49.950 um); 113,767.7 um2 (413.1 x 275.4 um) | release-1.0b |
| utilization | 58% partition, 52% top at the start | 58.0% and 51.9% at the floorplan | release-1.0 (partition), release-1.0b (top) |
| routing layers | partition M1 to M5, top to M7 | partition M2 to M5, top M2 to M7, no rule broken at either level | release-1.0b |
| static IR drop | 1% partition, 2% top | 0.29% partition; top 1.16% VDD and 1.17% VSS on a 35 um bump grid | release-1.0b |
| power, sustained workload | none | 1.71 mW a partition, 85.1 mW the top with its macros and partitions | release-1.0b |
| DRC and LVS | clean | clean at both levels | release-1.0b |
| coverage | 90% lines and branches | top 99.8% lines, 99.7% branches; partition 100% | release-1.0b |
| mutants | 85% all, 70% control | top 90% and 85%; partition 93% and 85% | release-1.0b |

## Release 1.0

Release 1.0 is the block as chip integration receives it. Its figures come from run release-1.0b, a
`make signoff SIGNOFF_ARGS=--record` on commit a9c1b3f that rebuilt the partition from its ECO stage
and the top from its floorplan on the build of run release-1.0, a `make signoff` from an empty build.
It built every hand-off view of both levels. The top's sign-off in that run failed only because the
row of the item that it closed was still listed. With the rows removed (commit ec3af34), the top's
sign-off was run again on the same build and passed. Later commits change the documents, records and
pictures only. The two hand-off folders are the content of release 1.0 for chip integration.

Signed off: `dpdc_chan` (SIGNOFF PASS, 26 checks, and SIGNOFF PASS under `--release`, 28 checks) and
`dpdc_top` (SIGNOFF PASS, 28 checks, and SIGNOFF PASS under `--release`, 30 checks). Open: nothing
that sign-off or the own checks judge. The notes below list what stays an estimate.

Tools used: OpenROAD 26Q2 with OpenSTA 3.1.0, OpenROAD-flow-scripts as installed in `$FLOW_HOME` with
its ASAP7 platform, Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog 13.0, KLayout
0.30.8, Python 3.11 with NumPy, and `signoff` 1.6d.

To rebuild every result from the checkout, run `make signoff SIGNOFF_ARGS=--record` in a fresh clone
(about five hours on fifteen cores, most of it the top's routing and its ECO), then
`signoff run signoff/dpdc_chan.toml --release` and `signoff run signoff/dpdc_top.toml --release`
from the project's root. The thread counts are pinned in the Makefile, since the router's result
depends on them. The hand-off views land in `build/handoff/dpdc_chan/` and
`build/handoff/dpdc_top/`, and `doc/integration.rst` says how to use them. `make pictures` draws
the layout pictures of `runs/img/`.

## What is closed and what is open

Closed: the specification, interface and review table; the RTL, frozen (see below); the
self-checking bench (eleven runs, capture rate 256 cycles); both levels from synthesis to signed-off
GDS with their hand-off views and release runs; the post-route ECO stage of both levels; scan through
all 20 chains at gate level, partitions included; the four-state reset simulation; flat timing
across the hierarchy in both modes at SS, TT and FF; the frozen outlines, which meet the die-area
goals.

Open: nothing is listed in `signoff/pending`.

Also noted, and not a sign-off item:

- The three SRAM macros have a typical view only, so every figure of a path, the power or the IR drop
  that involves them is an estimate; `doc/integration.rst` says how the views are used.
- Sign-off adds the specification's macro power for IR to each SRAM's own Liberty power, so the IR
  and power figures count the SRAMs twice over; `doc/integration.rst` says so.
- The top holds 37,421 synthesized cells of its own against the plan's 15,000 (33,442 without
  buffers and ties); the specification's size section gives the count of each unit and why.
- About 200 flops per channel (the ORx input register, configuration registers and NCO) run on the
  ungated clock and toggle while the channel is idle. This costs power only and is listed in
  `doc/design_review.rst`.
- The ECO stage reads the partition's input ports' hold 4 ps better than sign-off, since its
  extraction loads the `clk_orx` port net less, and so repairs the partition's hold to 8 ps instead
  of 4.
- The margins are thin in places: partition setup at SS +10.1 ps (the rotator stage) and the top's
  shift-mode hold at FF +4.7 ps. `runs/README.rst` says what sets each and what the next fix is.
- The SDC sets no `set_max_transition -clock_path`, so no own clock-slew check is run; sign-off's
  limit of 60 ps at the registers' clock pins applies and passes.

## RTL freeze

The RTL is frozen; it was last changed before commit 5d4b19e. From now on an RTL change needs a
reason from a report, a review finding or a failing test. The outlines that the starting
utilizations gave are fixed in the floorplan scripts: the top die is 413.100 x 275.400 um (3:2,
113,768 um2, core 408.78 x 271.08 um), and the partition is 138.672 x 49.950 um (core 137.592 x
48.870 um).

## Using the repository

Tools needed: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command
`signoff`, which judges every level.

| command | what it does |
|---|---|
| `make -j4 ci` | the test command: lock, design, bench and coverage checks of both levels, mutants of the top, the partition through global placement with its constraint and supply checks, the early sign-off of both levels, and the floorplan and scan check |
| `make place-dpdc_chan`, `make place-dpdc_top` | synthesis and placement of one level |
| `make eco-dpdc_chan`, `make eco-dpdc_top` | the post-route ECO of one level: repair of each mode on the routed database to the level's ECO margins, then routing of the nets that it changed only |
| `make views-dpdc_chan`, `make views-dpdc_top` | a routed level and its hand-off views (GDS, LEF, Liberty per corner, netlist, one SPEF, SDC of both modes, hold-buffer report) in `build/handoff/LEVEL/` |
| `make own-checks` | the project's checks: four-state reset, scan shift, insertion and skew, flat timing, hold-buffer and SLVT shares, the hand-off views as an integrator loads them, and the self-test in which each check fails on a bad input |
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
| `tests/` | the channel unit test, the four-state simulation and the scan shift simulation |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | stage stamps and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, their records and layout pictures |

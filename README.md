# Bornholm-DPDC

Bornholm-DPDC is the dual-band DPD observation capture block of a massive-MIMO radio SoC. One wideband
feedback receiver (ORx) is shared across 16 transmit chains. A scheduler picks the next chain from
firmware's error weights and age, switches the RF matrix and the DFE's reference tap, waits out the
settling time, and captures 256 observation and reference pairs in 256 `clk_dfe` cycles. Four capture
channels (band A, band B and the two third-order intermodulation products) each tune, rotate and
decimate the 2457.6 Msps ORx stream by four. The block is built in ASAP7 at 1228.8 MHz as a top level
`dpdc_top` with 20 SRAM macros and four hardened copies of the channel partition `dpdc_chan`.

![Routed top level](runs/img/dpdc_top_final_small.png)

Release 1.0 is being built by a clean `make signoff` from an empty build (run release-1.0, flow of
commit 889be7d). The partition `dpdc_chan` has passed its sign-off there (SIGNOFF PASS, figures
recorded) and its release run (SIGNOFF PASS under `--release`). The top `dpdc_top` was signed off on
the earlier flow (SIGNOFF PASS, run top-route5); its rebuild in release-1.0 had not finished when
this was written, and the two items listed in `signoff/pending` stay open until it does. The
figures below come from the runs in the last column, described in `runs/README.rst`. The RTL is
frozen.

| target | limit | measured | run |
|---|---|---|---|
| capture rate, `FIGURE capture_cycles` | at most 256 `clk_dfe` cycles | 256 | bench, test=workload |
| observed path, ORx port register to FIFO write | at most 36 `clk_orx` cycles | 26 register stages | specification, chan unit test |
| ROT_STAGES | 12 to 16, nearest 24,000 cells | 12 (25,956 cells) | chan-synth-trial |
| partition setup at SS, `clk_orx` | >= 0 ps | +10.1 ps | release-1.0 |
| partition hold, every mode and corner | >= 0 ps | +2.7 ps | release-1.0 |
| top setup at SS | >= 0 ps | +111.4 ps | top-route5 |
| top hold, every mode and corner | >= 0 ps | +9.6 ps (func, FF); shift-mode removal +53.0 ps (SS) | top-route5 |
| flat timing, both levels in one session | setup and hold >= 0 ps | func met at SS, TT, FF (setup +11.7 ps at SS, hold +7.5 ps at FF); shift met at SS and TT; shift hold -0.8 ps at FF inside `u_chan0` and `u_chan1` | top-route5 |
| insertion delay, `clk_orx`, `clk_dfe`, flat | at most 595 ps | 442.6 ps (`clk_dfe`, SS) | top-route5 |
| skew per domain, flat | within 100 ps | 72.6 ps `clk_dfe`, 52.4 ps `clk_orx`, 11.4 ps `hclk` (SS) | top-route5 |
| hold buffers | under 10% of cell area | 1.23% partition, 6.57% top | chan-signoff2, top-route5 |
| SLVT cells | at most 35% | 10.5% partition, 1.76% top | chan-signoff2, top-route5 |
| outline, frozen | 3:2 top, partition at most 50 um tall | top die 413.1 x 275.4 um (113,768 um2); partition 138.672 x 49.950 um | top-place, chan-place |
| utilization | 58% partition, 52% top at the start | 58.0% and 51.9% at the floorplan, 52.5% top as routed | floorplan reports, top-route5 |
| routing layers | partition M1 to M5, top to M7 | partition M2 to M5, top M2 to M7, 0 router violations at both | chan-route, top-route5 |
| static IR drop | 1% partition, 2% top | 0.29% partition; top 1.17% (VDD), 1.16% (VSS) on a 35 um bump grid | chan-signoff2, top-route5 |
| power, sustained workload | none | 1.71 mW a partition, 85.1 mW the top with its macros and partitions | chan-signoff2, top-route5 |
| DRC and LVS | clean | clean at both levels | chan-signoff2, top-route5 |
| coverage | 90% lines and branches | top 99.8% lines, 99.7% branches; partition 100% | signoff coverage |
| mutants | 85% all, 70% control | 90% and 85% | signoff mutants |

## What is closed and what is open

Closed: the specification, interface and review table; the RTL, frozen (see below); the
self-checking bench (eleven runs, capture rate 256 cycles, coverage above 99%, mutant bars met); the
partition from an empty build to a signed-off GDS with its hand-off views and its release run
(release-1.0); scan through all 20 chains at gate level, partitions included; the four-state reset
simulation; the frozen outlines, which meet the die-area goals.

Open, each listed in `signoff/pending`:

- Flat timing of both levels in shift mode at FF missed hold by 0.8 ps inside `u_chan0` and
  `u_chan1` in run top-route5, on paths between the partition's two clock trees that sign-off
  cannot see. The partition now repairs every such crossing for a 30 ps spread of the top's clocks
  (run shift-crossings); the rebuild of run release-1.0 is the test.
- `make signoff` from a clean checkout (run release-1.0) has passed the partition and is building
  the top; its top sign-off, the top's release run and the own checks have not ended.

Also noted, and not a sign-off item:

- The top holds 33,442 logic cells of its own against the plan's 15,000, and the whole block is
  about 132,000 cells against the planned 111,000.
- About 200 flops per channel (the ORx input register, configuration registers and NCO) run on the
  ungated clock and toggle while the channel is idle. This costs power only and is listed in
  `doc/design_review.rst`.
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
| `make views-dpdc_chan`, `make views-dpdc_top` | a routed level and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes, hold-buffer report) in `build/handoff/LEVEL/` |
| `make own-checks` | the project's checks: four-state reset, scan shift, insertion and skew, flat timing, hold-buffer and SLVT shares, the hand-off views as an integrator loads them, and the self-test in which each check fails on a bad input |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then `signoff` on each level and the project's own checks; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`; the release run, `signoff run signoff/LEVEL.toml --release`, follows on the same build |
| `make synth-units` | cells per unit from a synthesis that keeps the hierarchy (after `make synth-dpdc_chan synth-dpdc_top`) |
| `make pictures` | the layout pictures of both final databases in `build/pictures/` |

`build/` holds every result and is never committed. Each stage saves its database and reruns only when
the content of its inputs changes. Runs use `THREADS=4` and `ROUTE_THREADS=8` (the routing stages)
unless set otherwise; results repeat exactly at a fixed thread count.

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

Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the
specification's uncertainties and scan flops in place. Setup figures are for ``clk_orx``, the
binding clock, in ps. Hold is the worst hold slack of the run at the corners it loaded. Area is
standard-cell area without taps or fill. A dash means that the run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - chan-synth-trial
     - dpdc_chan
     - synthesis at 12, 14 and 16 stages
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,599 / 3,765 / 3,994
   * - chan-place-first
     - dpdc_chan
     - global placement, ROT_STAGES 14, first RTL
     - -123.7
     - -15,496
     - 32.0 (ideal clocks)
     - \-
     - \-
     - 4,505
   * - chan-place
     - dpdc_chan
     - detailed placement, ROT_STAGES 12
     - +5.9
     - 0
     - 31.7 (ideal clocks)
     - \-
     - \-
     - 4,123
   * - chan-cts
     - dpdc_chan
     - clock tree with hold repair
     - 0.0
     - 0
     - \-
     - \-
     - \-
     - \-
   * - chan-groute
     - dpdc_chan
     - global route with repair
     - +0.1
     - 0
     - +10.0 (SS and FF)
     - 0
     - \-
     - 4,001
   * - top-place
     - dpdc_top
     - detailed placement, partitions as placed abstracts
     - +300.4
     - 0
     - 13.7 (ideal clocks)
     - \-
     - \-
     - 57,481 with macros and partitions
   * - chan-route
     - dpdc_chan
     - detailed route, fill, GDS, SPEF
     - +11.2
     - 0
     - +27.7 (SS)
     - 0
     - 0 (router)
     - 4,018
   * - top-cts
     - dpdc_top
     - clock tree with hold repair, partitions as placed abstracts
     - +17.0
     - 0
     - +4.8 (hclk, FF)
     - \-
     - \-
     - \-
   * - top-groute
     - dpdc_top
     - global route with repair
     - +18.7
     - 0
     - -3.3 (clk_dfe, SS and FF)
     - 548
     - \-
     - 57,980 with macros and partitions

   * - top-place2
     - dpdc_top
     - detailed placement, north units unfenced, density 0.45
     - +309
     - 0
     - \-
     - \-
     - \-
     - 57,505 with macros and partitions
   * - top-cts2
     - dpdc_top
     - clock tree with hold repair, routed partition views
     - +268
     - 0
     - \-
     - \-
     - \-
     - \-
   * - top-groute2
     - dpdc_top
     - global route with repair, then shift-mode hold repair
     - +201
     - 0
     - +10.0 (func SS and FF), +10.0 (shift)
     - 0
     - \-
     - 57,899 with macros and partitions
   * - top-route
     - dpdc_top
     - detailed route, fill, GDS, SPEF
     - +142 (sign-off)
     - 0
     - -34.5 removal, -5.6 hold (shift, SS, sign-off)
     - 0
     - 0 (router and sign-off)
     - 5,754
   * - top-route2
     - dpdc_top
     - shift-hold repair with the clk_orx port delay, detailed route, GDS
     - +142 (sign-off)
     - 0
     - -13.3 removal, -6.6 hold (shift, SS, sign-off)
     - 0
     - 0 (router)
     - 5,980
   * - top-route4
     - dpdc_top
     - reinforced grid, hclk ahead of clk_dfe, detailed route, GDS
     - +112 (sign-off)
     - 0
     - -12.2 removal (shift, SS, sign-off), hold met
     - 0
     - 0 (router and sign-off)
     - 6,010
   * - top-route5
     - dpdc_top
     - removal repaired to 50 ps, detailed route, GDS
     - +111 (sign-off)
     - 0
     - +9.6 (func, FF, sign-off)
     - 0
     - 0 (router and sign-off)
     - 6,011
   * - release-1.0
     - dpdc_chan
     - clean make signoff: ECO, GDS, views, sign-off and release run
     - +10.1 (sign-off)
     - 0
     - +2.7 (shift, FF, sign-off)
     - 0
     - 0 (sign-off)
     - 4,027
   * - release-1.0
     - dpdc_top
     - clean make signoff: ECO, GDS, views, sign-off
     - +14.0 (sign-off)
     - 0
     - -5.9 (shift, FF, sign-off)
     - 0
     - 0 (sign-off)
     - 6,026

The figures come from the reports under ``build/<level>/reports/`` of each run. The runs from
chan-route to chan-signoff were made on the flow of commit 2e75f96, the top's runs from
top-place2 to top-route on the flow of commits a2c6164 to c770b0f, top-route2 on commit 7f8c6dd and
top-route4 on commit 05d946c and top-route5 on commit da50f5f.

chan-synth-trial: choice of ROT_STAGES
--------------------------------------

The partition was synthesized by ORFS at 12, 14 and 16 micro-rotation stages.

.. list-table::
   :header-rows: 1

   * - ROT_STAGES
     - Cells
     - Area (um2)
     - Flops
     - Rotator SFDR (dBc)
   * - 12
     - 25,956
     - 3,599
     - 4,114
     - 79.0
   * - 14
     - 27,108
     - 3,765
     - 4,322
     - 97.1
   * - 16
     - 28,775
     - 3,994
     - 4,538
     - 105.9

Twelve stages come nearest the planned 24,000 cells, so 12 is the default of ``dpdc_chan``. The
partition stays 8% over the plan at the lowest legal stage count. The SFDR figures come from
``model/gen_constants.py``.

chan-place-first and chan-place: the micro-rotation stage
---------------------------------------------------------

The first RTL missed placed timing by 124 ps. Every worst path ran through one micro-rotation
stage, from the sign of the residual angle into the 20-bit add or subtract of the next stage::

    -123.7     23  u_rotator1.z[0][47]$_DFF_P_/QN    u_rotator1.y[0][59]$_DFF_P_/D
    -108.7     22  u_rotator1.z[0][47]$_DFF_P_/QN    u_rotator1.x[0][59]$_DFF_P_/D
     -92.1     23  u_hb2_i.product[0][46]$_DFF_P_/QN u_hb2_i.filtered[8]$_SDFF_PN1_/D

The stock mapping turned the adders into ripple chains. The half-band sums were rewritten with
carry-save reduction, and synthesis now runs with an empty adder map and ``-noabc``, so that ABC
maps the datapath for delay at the ``clk_orx`` period. The same stage count then placed at +1.3 ps, and 12 stages at
+5.9 ps after one threshold-voltage swap by ``repair_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_orx WNS (ps)
     - -123.7
     - +5.9
   * - clk_orx TNS (ps)
     - -15,496
     - 0
   * - Cells
     - 30,868
     - 25,360
   * - Utilization
     - 61.0%
     - 57.7%

chan-cts and chan-groute: clock tree of the partition
-----------------------------------------------------

The ``clk_orx`` tree starts at the channel's clock gate, which was moved to the centre of its
3,859 flops. Insertion at SS is 231 to 254 ps (mean 246 ps), as planned, and 134 to 147 ps at
FF. Eight delay buffers at the ``clk_dfe`` root bring that clock to a mean of 254 ps at SS, so
that both domains of the partition reach the top with the same latency. Hold repair added
389 buffers after the tree and 31 more at global route. Global route on M1 to M5 has no overflow
(M2 at 37.5% usage) and ``clk_orx`` WNS went from -19 ps to +0.1 ps in repair.

top-place: fences for the edge units
------------------------------------

Without region constraints, timing-driven placement pulled the AHB slave and the DFE ingress
towards the middle of the die, away from their pins. The AHB slave is fenced into the south
strip under the buffers, and the DFE ingress, delay-line registers and scheduler into the north
strip. The fences are set at global placement, because the scan swap recreates every flop. The
top was placed against the partition's placed abstract, so its timing is an estimate until the
routed partition's views replace it.

chan-route: the routed partition
--------------------------------

The router left no violation on M1 to M5, and ``check_antennas`` found none. After extraction the
partition meets setup at SS by 11.2 ps on ``clk_orx`` and hold by 27.7 ps::

    group         setup_wns    setup_tns violations   hold_wns
    clk_dfe           443.5          0.0          0       36.2
    clk_orx            11.2          0.0          0       27.7
    path delay        425.1          0.0          0          -

Hold repair added 656 buffers in all, 47.8 um2 or 1.19% of the cell area against the limit of
10%. SLVT cells are 10.5% of the total, against 35%. Both shares come from
``scripts/checks/cell_shares.tcl`` on the final database. Only SS was reported for setup in this
run, and hold at FF in the final database has not been read yet.

.. image:: img/dpdc_chan_final.png

top-cts and top-groute: clock tree and routing congestion of the top
--------------------------------------------------------------------

The SRAM clock pins were taken off the clock nets before the tree was built and hung on the
nearest leaf of the ``clk_dfe`` register tree afterwards. The partition ``clk_orx`` pins arrive
at 160 ps, which with the 250 ps inside the partition lands at 410 ps against 416 ps for the
top's own flops. The largest insertion delay at the top is 459 ps at SS, within 595 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew (ps)
     - Mean at FF (ps)
   * - clk_orx
     - 384 to 459
     - 74
     - 261
   * - clk_dfe
     - 304 to 386
     - 82
     - 223
   * - hclk
     - 116 to 132
     - 16
     - 72

Hold repair added 2,854 buffers at the tree and 258 at global route. 1,458 of them are on scan
inputs, since the chain order does not follow the clock-tree leaves. Their share of cell area
has not been measured yet at the top.

Global route left 548 overflows (M3 286, M5 137, M7 58), nearly all in one place: x 200 to
275 um and y 225 to 275 um, where the ``u_ref_delay`` stage registers are packed at the west
end of the fenced north strip beside the delay-line macros. A trial with a layer adjustment of
0.15 in place of 0.25 cut it to 168, so the cause is the placement density there, not the layer
setting. The next run widens the north region or lowers its density. Detailed routing was not
started. ``clk_dfe`` hold misses by 3.3 ps at global route and has not been traced yet.

.. image:: img/dpdc_top_global_route.png

chan-signoff: full sign-off of the partition
--------------------------------------------

The first full run failed on a 1.7 ps hold miss in shift mode, where one test clock drives both
clock ports. Seven BUFx4 cells at the ``clk_dfe`` pin now match that tree to ``clk_orx``, and the
tree builder stops one buffer short, because the ``clk_orx`` wires come out about 20 ps faster once
extracted. The partition was rebuilt from the clock tree. The rebuilt run ends SIGNOFF PASS with
26 checks passed and 8 not applicable, and its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +11.7
     - +27.9
   * - func FF
     - +197
     - +7.5
   * - shift FF
     - +4830
     - +2.2 (sign-off)

Hold buffers are 677 in all, 1.23% of cell area. The drc check took 22 of the run's 25 minutes.

top-place2: the north fence and the global-route overflow
---------------------------------------------------------

The 548 overflows of top-groute sat at the west end of the fenced north strip. A fence holds
cells by name, and after flat synthesis only the flops keep their unit's name, so the fence held
the 2,120 flops of the DFE ingress, delay line and scheduler and pushed their unnamed logic out of
it. About 4,400 logic cells packed into the 25 x 15 um corner between the fence, the delay-line
macros and the north buffer row, at 60 to 69% local density. Two trials were placed from the same
scan database and globally routed without a clock tree:

.. list-table::
   :header-rows: 1

   * - Trial
     - North fence
     - Placement
     - Peak density (10 um bins)
     - Global-route overflow
   * - E1
     - none
     - density 0.45, routability-driven
     - 50%
     - 0
   * - E2
     - inclusive
     - density 0.45, routability-driven
     - 48%
     - congested

The flow now leaves the north units unfenced and places at a density of 0.45, routability-driven
(commit a2c6164). The AHB fence stays. The top's cells take under a tenth of the free core, so the
lower density costs nothing: the placed top met setup by +309 ps on ``clk_orx``.

top-cts2: skew of the top's clk_dfe tree
----------------------------------------

With the partition's routed latencies (225 ps on ``clk_orx`` and 227 ps on ``clk_dfe`` at SS in
place of 250 ps and 60 ps), the first tree put 383 to 510 ps of insertion on the top's 6,846
``clk_dfe`` sinks, 127 ps of skew. The latest sinks were the buffer-pair flops at the north-east
corner. Their path ran back to a branch point at x 211 um and then 180 um east through two buffers
that clock-net repair had added (``BUFx6f`` and ``BUFx16f``). The obstruction-aware tree builder had
moved the branch points off the SRAM rows. Tree-only trials from the same placement, read after
legalization at SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder options
     - clk_dfe insertion (ps)
     - Skew (ps)
   * - X1
     - sink clustering, clock-net repair (as before)
     - 298 to 420
     - 121
   * - X2
     - sink clustering
     - 326 to 541
     - 215
   * - X3
     - X1 with level balancing, 30 um clusters
     - 296 to 486
     - 190
   * - X4
     - X1 with buffers every 40 um
     - 293 to 412
     - 119
   * - X5
     - X1 without obstruction awareness
     - 300 to 345
     - 45
   * - X6
     - X1 with BUFx16f trunk buffers
     - 303 to 432
     - 129

The flow now builds the tree as X5 (commit c770b0f). Two more changes went in with it. Each SRAM
clock pin gets its own buffer beside the nearest leaf buffer, on that buffer's input net, instead of
loading the leaf net with 25 fF. ``hclk`` gets delay buffers at its root up to the ``clk_dfe``
registers' mean, because in shift mode one test clock drives all three ports: the first shift-hold
repair, with ``hclk`` at 110 ps against 420 ps, added 4,752 hold buffers and still missed by 3.7 ps.

chan-signoff2: the partition signed off again
---------------------------------------------

The partition's database was not rebuilt, and its full run was repeated with sign-off 1.6d into
``build/signoff/dpdc_chan``, which the top's check ``levels`` reads. It ends SIGNOFF PASS with 27
checks passed (setup +11.7 ps, hold +2.2 ps, power 1.71 mW, IR drop 0.29%, 8.3 minutes). The own
checks on the same database all pass: flat timing in both modes at SS, TT and FF (worst hold
+6.1 ps, shift at FF), insertion 214 to 233 ps on ``clk_orx`` and 226 to 228 ps on ``clk_dfe`` at SS,
and scan shift through its four chains.

A second checkout, built from nothing with ``make views-dpdc_chan``, gave a LEF, Liberty views and
netlist identical byte for byte to these, and a GDS and SPEF that differ only in their date stamps.

top-route and top-signoff: the routed top
-----------------------------------------

The top routed on M2 to M7 with no router violation and no antenna violation. Its first full
sign-off run passed 26 checks, DRC and LVS among them, and failed four::

    FAIL  electrical   slew/func/SS: 22 pins over; worst _60535_/A 0.7095 ns (at most 0.32),
                       test_mode_buffer406/Y 0.4685 ns (at most 0.32)
    FAIL  slack        removal/shift/SS: -0.034546 ns, hresetn to u_reset_hclk.stage1/RESETN
                       hold/shift/SS: -0.0056 ns, u_capture_writer.abort_toggle/QN to
                       u_ahb_slave.u_sync_abort.stage1/D
    FAIL  ir           drop/VDD: 2.8687 % (at most 2), 20.1 mV at u_dly1.u_macro_rclk_buffer
                       drop/VSS: 2.3673 % (at most 2), 16.6 mV at u_dly1.u_macro
    ERROR record       runs/signoff.csv has no row for dpdc_top

Setup was met by 142 ps, power on the sustained workload was 84.9 mW (72.2 mW of it in the macros
and partitions), and hold buffers were 2,121, 2.69% of the cell area.

The slew misses are on ``test_mode``, which both modes hold constant, so repair never buffered it,
and on a few long nets that were just under the limit before extraction. The removal miss comes
from the ``hclk`` delay: the reset port is timed from the mean clock arrival, and the ``hclk``
reset synchronizer now sits 100 ps after it. Hold repair leaves removal alone. The own flat timing
of both levels (run top-checks) found a larger miss that sign-off cannot see, since it times the
partitions by their Liberty views: shift-mode hold of -41 ps at SS inside each partition, from its
``clk_orx`` FIFO flags to their ``clk_dfe`` synchronizers. The top delivered ``clk_orx`` to the
partitions 65 ps before ``clk_dfe``, and their ``clk_orx`` tree is 56 ps shorter inside than the
``clk_dfe`` one.

An ECO on the routed database was tried for the first three: it repaired slew, added six removal
delay buffers and two hold buffers and left 40 nets to reroute, but incremental detailed routing
started with 258,000 violations and was stopped. The repairs went into the shift-hold stage
instead, ahead of detailed routing: three delay buffers at the ``clk_orx`` port bring that clock to
the others' latency, ``repair_design`` runs with ``test_mode`` free and 10% slew margin, removal is
repaired by delay buffers ahead of the reset pins, and shift hold is repaired with 16 ps of margin.
The IR drop was measured again on the same layout with denser bump grids:

.. list-table::
   :header-rows: 1

   * - Bump grid
     - VDD drop
     - VSS drop
   * - 50 um, 40 bumps
     - 2.87%
     - 2.37%
   * - 40 um, 70 bumps
     - under 2%
     - 2.12%
   * - 35 um, 88 bumps
     - under 2%
     - 2.02%

The worst point stays at the delay-line register files on the north edge, and a denser grid moves
it little, so the drop most likely lies in the grid below the mesh: each 8.4 um wide register file draws its
1.1 mW through M5 and M6 to M7 straps that stand 21.6 um apart. The grid is now 35 um (88 bumps).
The next fix is in the top's power grid, with M7 straps over the register files, which needs the top
rebuilt from its power grid. The top is being routed again (run top-route2) with the timing fixes.

.. image:: img/dpdc_top_final.png

top-checks: own checks on the routed top
----------------------------------------

Run on the first routed top with the partition's routed netlist and SPEF in one session:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 20 chains (16 in the partitions)
     - PASS, every chain shifts its pattern
   * - insertion and skew at SS
     - PASS: ``clk_dfe`` 370 to 443 ps (skew 72.7 ps), ``clk_orx`` 302 to 342 ps (40.7 ps),
       ``hclk`` 432 to 443 ps (10.8 ps)
   * - insertion and skew at FF
     - PASS: ``clk_dfe`` 225 to 274 ps (48.8 ps), ``clk_orx`` 187 to 220 ps (32.4 ps)
   * - flat timing, func at SS, TT, FF
     - PASS: setup +11.7 ps (inside the partitions, SS), hold +3.8 ps (FF)
   * - flat timing, shift at SS and TT
     - FAIL: hold -41.0 ps (SS, 28 endpoints), -38.2 ps (TT, 70 endpoints), and the removal miss;
       shift at FF was not run, since the check stopped at the first failure
   * - hold-buffer and SLVT shares
     - PASS: 2.69% and 1.90%

top-route2: the top rerouted with the shift-mode repairs
--------------------------------------------------------

The shift-hold stage of commit 7f8c6dd put three delay buffers at the ``clk_orx`` port, repaired
slew with ``test_mode`` free, added ten removal delay buffers and 3,354 hold buffers (16 ps margin),
and the top was routed again with no router violation. Hold buffers are now 5,173, 6.31% of the
cell area, against the limit of 10%. The own checks on the result, with the partitions flat:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route
     - top-route2
   * - ``clk_orx`` insertion at SS, flat
     - 302 to 342 ps
     - 377 to 427 ps (skew 50.3 ps)
   * - ``clk_dfe`` insertion at SS, flat
     - 370 to 443 ps
     - 372 to 443 ps (skew 71.0 ps)
   * - flat shift hold at SS
     - -41.0 ps, 28 endpoints
     - -6.6 ps, 1 endpoint
   * - flat shift hold at FF
     - not run
     - -3.2 ps, 4 endpoints (partition FIFO flags)
   * - flat shift removal at SS
     - -40.8 ps
     - -14.2 ps
   * - flat func timing at SS, TT, FF
     - PASS
     - PASS
   * - scan shift, 20 chains
     - PASS
     - PASS

The partitions' inner misses are nearly closed. Two remain at the top, and sign-off sees them too:
removal of ``hresetn`` at the ``hclk`` reset synchronizer (-13.3 ps, SS) and hold from
``u_capture_writer.abort_toggle`` to its ``hclk`` synchronizer (-6.6 ps, SS). The removal repair
stopped at +16.6 ps by its own estimate, about 30 ps from sign-off's figure. A first guess was that
it had read the port budgets before the ``clk_orx`` delay moved the clocks' mean, the reference of
every port in shift mode, so the shift-hold stage now reads the SDC again after that delay (commit
d89c290). Run top-route3 refuted it (below). Slew is over the limit on eight pins (worst ``input344/Y``, 388 ps), long
nets that repair left within its 10% margin before extraction.

.. image:: img/dpdc_top_final.png

top-route3: port budgets read again after the clk_orx delay
-----------------------------------------------------------

The top was routed again on the flow of commit d89c290, with no router violation. Only the timing
checks of sign-off (``--only slack,electrical``) and the own flat shift checks were run on it, so its
DRC, LVS, IR and power were not judged:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route2
     - top-route3
   * - shift removal at SS, sign-off
     - -13.3 ps
     - -12.9 ps
   * - shift hold at SS, sign-off
     - -6.6 ps
     - -7.3 ps
   * - pins over the slew limit at SS
     - 8
     - 6
   * - flat shift hold at SS / TT / FF
     - -6.6 / -0.6 / -3.2 ps
     - -7.3 / -0.6 / -1.2 ps
   * - flat shift removal at SS
     - -14.2 ps
     - -13.3 ps
   * - setup at SS, sign-off
     - +142.6 ps
     - +104.3 ps

The removal miss did not move, so the gap between the flow's estimate and sign-off on the
``hresetn`` path is not the port reference. Its cause has not been found; reading the path in
both tools side by side is the next step.

top-ir-trial: grid over the delay-line register files
-----------------------------------------------------

The worst VSS drop of top-route2 lay on ``u_dly1.u_macro``, one of the two 8.4 um wide register
files of the delay line on the north edge. The core grid gives such a macro one or two M5 straps of
each rail and M7 straps 21.6 um apart. To judge a fix before rebuilding, the routed database of
top-route3 was given its grid again by ``pdngen -ripup``, once unchanged and once with a grid of its
own over each register file (M5 straps on a 1.08 um pitch and M7 straps on a 2.7 um pitch, joined
to M4, M6 and M8), and sign-off's ``ir`` and ``grid`` checks were run on both. Signal wires were left
where they were, so neither database was judged for DRC or LVS.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Where
   * - as built
     - 2.02% (14.1 mV, VSS)
     - ``u_dly1.u_macro``
   * - with the register-file grid
     - 1.18% (8.2 mV, VSS)
     - fill beside the register files

The grid check passed on the second database. The register-file grid is now part of
``flow/dpdc_top/pdn.tcl`` (commit 05d946c).

eco-trial2: detailed routing from a routed database
---------------------------------------------------

The ECO of top-route was tried again without any repair. The routed database was read, the wires
of one net were removed and ``detailed_route`` was started on four threads. It assigned tracks to
178,911 vertical and 131,447 horizontal wires, the same counts as the full route of the top, so
the router lays out every net again from the guides. An ECO on the routed top therefore costs a
full detailed route (70 minutes on eight threads), and the run was stopped. Repairs stay in the
stages before routing.

top-route4: the reinforced grid, hclk ahead of clk_dfe, a wider slew margin
---------------------------------------------------------------------------

The top was rebuilt from its power grid on the flow of commit 05d946c. The register files got the
grid of top-ir-trial, ``hclk`` was balanced 30 ps ahead of the estimated ``clk_dfe`` mean (13
delay buffers instead of 14), and the shift-hold stage repaired slew with a 30% margin. The router
left no violation. Sign-off's full run (excerpt in ``runs/reports/top-route4-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route3
     - top-route4
   * - shift removal at SS / TT / FF
     - -12.9 ps at SS
     - -12.2 / -8.7 / -5.8 ps
   * - shift hold at SS
     - -7.3 ps
     - met
   * - pins over the slew limit
     - 6
     - 0
   * - worst static IR drop
     - 2.02% (top-route2)
     - 1.18% (VDD), 1.16% (VSS)
   * - setup at SS, func
     - +104.3 ps
     - +112.1 ps
   * - hold at FF, func
     - \-
     - +9.2 ps
   * - hold buffers
     - \-
     - 5,421 (cell share check PASS)

The removal miss stayed, and its cause is now clear. In the routed database with sign-off's
parasitics at SS, OpenROAD gives the same -12.2 ps, so the gap to the flow lies in the estimate.
The reset ports are timed from ``u_ref_delay.stage[853]``, a ``clk_dfe`` register at the mean
arrival, and routing takes about 30 ps from that register's estimated clock arrival. Moving
``hclk`` earlier moved the reset synchronizer's clock by 26 ps, but the removal loop then stopped
one buffer sooner, since it repairs to its own estimate (three delay buffers on the path instead of
four). The loop now repairs removal to a margin of 50 ps (commit da50f5f).

top-route5: removal repaired to a 50 ps margin
----------------------------------------------

The top was rerouted from its shift-hold stage on the flow of commit da50f5f. The removal loop
added 20 delay buffers ahead of the six reset-synchronizer pins (8 in top-route4) and stopped with
the worst removal at +52.7 ps in the flow's estimate. The router left no violation, and the full
sign-off run ended SIGNOFF PASS with 29 checks passed (excerpt in ``runs/reports/top-route5-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route4
     - top-route5
   * - shift removal at SS, sign-off
     - -12.2 ps
     - +53.0 ps
   * - worst hold, every mode and corner, sign-off
     - met but for removal
     - +9.6 ps (func, FF)
   * - setup at SS, func, sign-off
     - +112.1 ps
     - +111.4 ps
   * - static IR drop, worst rail
     - 1.18%
     - 1.17% (VDD), 1.16% (VSS)
   * - hold-buffer share
     - 6.58%
     - 6.57% (5,421 buffers)

The own checks (``make own-checks``, summary in ``runs/reports/top-route5-checks.txt``) passed the
four-state reset simulation, scan shift through all 20 chains, the insertion and skew checks
(SS: ``clk_dfe`` 369.9 to 442.6 ps, skew 72.6 ps; ``clk_orx`` 376.1 to 428.5 ps, 52.4 ps; ``hclk``
407.9 to 419.3 ps, 11.4 ps), and flat timing of both levels in func mode at SS, TT and FF and in
shift mode at SS and TT. Flat shift-mode timing at FF fails by 0.8 ps on two endpoints inside
``u_chan0`` and ``u_chan1``, from ``dfe_reset_n`` to the first stage of the clock gate's reset
synchronizer. Sign-off times the partitions by their Liberty views and cannot see these paths, and
the partition's own sign-off passes every hold path, the worst by +2.2 ps. The top delivers
``clk_orx`` and ``clk_dfe`` to those two partitions with a little more skew than the partition's own
SDC assumes. The paths in the other direction, such as the FIFO overflow flag of ``u_chan2``
(+1.4 ps here, -0.4 ps in top-route3), pull the other way, so moving a clock at the top trades one
miss for another. The fix is a wider shift-mode hold margin inside the partition, which means
rebuilding both levels, and it is left open.

shift-crossings: the partition's crossings repaired for the top's clock spread
------------------------------------------------------------------------------

The two endpoints that failed flat timing in top-route5 lie on a path from ``dfe_reset_n``, a
``clk_dfe`` register, to the first stage of the clock gate's reset synchronizer, a ``clk_orx``
register. In shift mode one test clock drives both clock ports, so every path between the
partition's two trees is a hold path. The partition's own run counts both ports from the same edge,
and its timing views carry only the boundary arcs, so neither the partition's sign-off nor the top's
can see these paths. Read flat at FF, the path had +22.3 ps in the partition alone and -0.8 ps at
the top, where ``clk_orx`` reached the partition's pin 31.1 ps after ``clk_dfe`` (119.2 against
88.1 ps) instead of the 10.8 ps that the port loads give alone. The three delay buffers that the
top's shift-hold stage puts on ``clk_orx`` at the port make most of that spread.

The partition's shift-hold stage now finds every register that captures from the other tree (6
``clk_orx`` registers from ``clk_dfe``, 40 ``clk_dfe`` registers from ``clk_orx``) and raises the
hold uncertainty at their clock pins from 8 to 38 ps, a 30 ps budget for the spread that the top may
deliver either way (commit 5c4adda). The stage then added 359 hold buffers instead of 254, and the
partition's shift-mode hold is repaired to the flow's 10 ps margin on top of that budget. The ten
worst flat endpoints of each mode and corner before the change are in
``runs/reports/flat-timing-top-route5.txt``; the figures after it come from the rebuild of both
levels in run release-1.0.

eco-trial3: the ECO stage on the partition's routed database
------------------------------------------------------------

``make eco-LEVEL`` repairs the routed database of a level in a session for each mode and routes
only what it changed. Each session reads parasitics that a session of their own extracted from the
routed wires, repairs slew and capacitance, setup (func only) and hold against the level's ECO
margins (0 and 4 ps), places only the new and resized cells with every other cell locked, and
removes the wires of every net whose pins changed or moved. Incremental global routing gives those
nets new guides, and the detailed router, which starts in incremental mode on a database with
routed nets, routes the nets without wires in its first three passes and leaves the others alone.

The trial ran the stage on the partition's routed database of chan-signoff2 with the hold margin
raised to 8 ps, so that it had work to do. The functional session added 2 hold buffers (func hold at
FF +7.5 to +8.0 ps in the stage's own reading) and the shift session 2 more (+4.1 to +8.0 ps at FF),
with 8 nets left to route. Setup at SS read +11.7 ps before and after, the figure of sign-off.

Three faults came out of the trial and are fixed in the stage.

- Extraction drops the router's patches from the database. With extraction inside the repair
  session, the written database lost them, and the router then saw 204,645 violations. Extraction
  now runs in a session of its own that writes only the SPEF.
- The database keeps the global-route guides of every net, and the track assigner laid all of them
  out again over the nets' own wires (178,911 vertical wires at the top in eco-trial2). The stage
  now drops the guides of every net that keeps its wires.
- Read back from the routed database, the router marked about 45 places that its own full run had
  left clean (a bare ``drt::check_drc`` of the database before routing listed 236 markers, mostly
  end-of-line keep-out and spacing on M2 and M3), and its passes from the fourth to the eleventh
  never cleared them. The ECO route now ends after pass 3, and sign-off's routing and DRC checks
  judge the result.

Each pass still visits the whole die, about 6 minutes a pass on eight threads for the partition, so
an ECO route of the partition takes about 30 minutes and one of the top about as long as a full
detailed route. When a repair session changes nothing, the route is skipped. The rebuild in run
release-1.0 is the stage's first use on a real build.

handoff-views: the hand-off views loaded as an integrator loads them
--------------------------------------------------------------------

``make check-handoff-dpdc_chan check-handoff-dpdc_top check-handoff-selftest`` loads the views of
each level in one OpenROAD session a corner: the ASAP7 technology LEF, the level's LEF, the corner's
Liberty and the netlist's module header. It checks that the ports agree in the three views and lie
on their planned edges and layers, and times one input and one output of each interface through a
wrapper with a register on each side, with the clocks of the level's constraints, propagated. The
GDS, the SPEF and the hold-buffer report are not read. The self-test fails the check on a LEF with
``orx_data[0]`` moved to the east edge and on a Liberty without ``obs_pop``.

On the views of top-route5 and chan-signoff2 the partition passed at SS, TT and FF (179 signal
ports, 65 west and 114 east on M4, supplies on M5, every interface arc present, finite and of the
expected sign). The top agreed on all 285 signal ports and its pin plan, but failed at every corner
on one arc:

.. code-block:: text

   handoff: scan: scan_in[0] has no hold arc from clk_orx, the Liberty gives only setup from clk_orx
   handoff: FAIL dpdc_top at SS, 1 problem

The top's views are written from its functional SDC, which leaves hold from ``scan_in`` unchecked,
and ``write_timing_model`` drops the hold arc of a port under such an exception. A chip-level
shift-mode run could then not check hold into ``scan_in``, the one mode in which it carries data.
The SDC of the views now keeps that arc (commit 0f507c3), and run release-1.0 checks the rebuilt
views.

release-1.0: clean make signoff and release runs
------------------------------------------------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` runs in a fresh clone of the
repository with an empty ``build/``, a private ``HOME`` and no lock beside it. It began at 16:50 on
commit 8a93bea with ``--record --release``, which sign-off refuses ("CI and releases compare figures
with the record; write it in a run of your own"), so the partition's sign-off stopped at once. The
command was stopped during the top's global placement and started again at 18:22 with
``--record`` alone on the same build folder, where make reused every finished stage by its content
stamps. Before the stages they touch had run, the clone took the commits up to 889be7d (the
directed bench run, the picture script, the ECO route's end pass and notes in the Makefile); no
finished stage had read a file that changed.

The partition was rebuilt from synthesis to its views in 76 minutes. Its ECO stage changed nothing
in functional mode and added one hold buffer in shift mode, on ``rst_dfe_n`` at FF (hold +3.7 to
+4.9 ps in the stage's own reading), and rerouted its two nets in 17 minutes
(``runs/reports/release-1.0-eco.txt``). The router left 44 markers after its last pass, all metal
spacing on M1 and M2 next to clock-tree nets, and sign-off's routing check found no broken rule.
The partition's sign-off passed with 26 checks and recorded its figures, and its release run,
``signoff run signoff/dpdc_chan.toml --release`` from the project's root with the lock compared,
passed with 28 checks.

.. list-table::
   :header-rows: 1

   * - Partition figure
     - chan-signoff2
     - release-1.0
   * - setup at SS (rotator stage, ``u_rotator0.z`` to ``x``)
     - +11.7 ps
     - +10.1 ps
   * - worst hold, every mode and corner
     - +2.2 ps
     - +2.7 ps
   * - cell area
     - 4,019.4 um2
     - 4,027.1 um2
   * - die area, goal at most 6,927 um2
     - 6,926.7 um2
     - 6,926.7 um2
   * - static IR drop, VDD and VSS
     - 0.29%, 0.25%
     - 0.29%, 0.25%
   * - power, sustained workload
     - 1.71 mW
     - 1.71 mW

The top was rebuilt from synthesis to its views in about 3 hours 30 minutes; its detailed
route took 1 hour 33 minutes on eight threads and left no violation. Its ECO stage then had real
work (``runs/reports/release-1.0-eco.txt``).

- In functional mode the stage read setup at SS at -15.6 ps on ``orx_data[33]`` to its port
  register, whose path carries twelve hold buffers from the shift-mode repair, and resized four
  cells to +1.3 ps in its own reading. Sign-off read +14.0 ps on these port paths afterwards; the
  reference fault described below may have moved the stage's reading of them too.
- In shift mode it read hold at FF at +0.3 ps and added two hold buffers (+4.1 ps).
- It rerouted 11 nets in 48.5 minutes (four passes over the whole die, about 26 minutes for the
  first). The router left 110 markers after pass 3, and sign-off's routing check found no broken
  rule.

Sign-off of the top ended SIGNOFF FAIL on one item. Hold in shift mode at FF misses by 5.9 ps from
``rst_orx_n`` to ``orx_in_reset`` and by 3.4 ps to ``chan_orx_reset_n[0]``, two ``clk_orx``
registers that take the reset port as data:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
   rst_orx_n (input port clocked by clk_scan) to orx_in_reset$_DFF_P_/D    -0.0059 slack (VIOLATED)
   rst_orx_n (input port clocked by clk_scan) to chan_orx_reset_n[0]$_DFF_P_/D    -0.0034 slack (VIOLATED)

The ECO stage had read these paths at +0.3 ps before its repair, 6 ps above sign-off. The SDC
counts a port's budget from the register nearest the mean clock arrival, chosen when the SDC is
read, and the ECO sessions read it before the parasitics, so their reference came from the bare
tree. With the parasitics read first and the SDC read again on the propagated tree (commit
7320ede), the shift session reads -6.7 ps on the routed top of this run and repairs it to +4.1 ps
with three cells and six nets. That fix has not been through the flow yet: the next run rebuilds
both levels from their ECO stage, about 2 hours, and then signs the top off again.

Every other check of the top passed: 27 checks, with DRC and LVS clean, IR drop 1.16% on both rails
against 2%, power 85.2 mW on the sustained workload, setup at SS +14.0 ps (``orx_data[20]`` to its
port register), func hold at FF +4.1 ps, and the die area of 113,767.7 um2 within its goal. The
top's figures are recorded in ``runs/signoff.csv``, the failing hold among them. The top's release
run was not made, since a release admits nothing open.

The own checks ran beside the top's sign-off (``make -k own-checks``). Four-state reset, scan shift
through all 4 chains of the partition and all 20 of the top, the hold-buffer and SLVT shares (1.42%
and 10.5% in the partition, 6.81% and 1.78% at the top) and every flat-timing session of the
partition passed. At the top, insertion and skew passed at SS (``clk_dfe`` 317.5 to 370.7 ps, skew
53.2 ps; ``clk_orx`` 376.0 to 430.9 ps, 54.9 ps; ``hclk`` 359.0 to 367.5 ps, 8.5 ps) and at FF
(``clk_dfe`` 188.9 to 238.4 ps, 49.5 ps; ``clk_orx`` 229.2 to 263.9 ps, 34.7 ps; ``hclk`` 209.3 to
218.5 ps, 9.3 ps), and flat timing passed in func mode at SS, TT and FF and in shift mode at SS and
TT. In shift mode at FF it failed by 0.9 ps on the same path as sign-off, ``rst_orx_n`` to
``orx_in_reset``. The crossings inside the partitions, the cause of the flat miss in top-route5,
now pass. The hand-off check passed at both levels at SS, TT and FF, the top's views now with their
hold arc on ``scan_in``, and the self-test passed, each check failing on its bad input. The ten worst endpoints of each mode and corner are in
``runs/reports/flat-timing-release-1.0.txt`` (before: ``runs/reports/flat-timing-top-route5.txt``).

.. list-table::
   :header-rows: 1

   * - Flat hold, shift mode at FF
     - top-route5
     - release-1.0
   * - ``u_chan0``, ``dfe_reset_n`` to the gate's reset synchronizer
     - -0.8 ps
     - not among the ten worst (worst inside a partition +6.9 ps)
   * - ``u_chan2``, FIFO overflow flag to its synchronizer
     - +1.4 ps
     - not among the ten worst
   * - the top's ``rst_orx_n`` to ``orx_in_reset``
     - not among the ten worst
     - -0.9 ps
   * - worst of the top, every mode and corner, setup at SS
     - +11.7 ps (rotator inside the partition)
     - +9.9 ps (``orx_data[20]`` to its port register)

The partition's margins are thin. Setup at SS (+10.1 ps) is set by the rotator's micro-rotation
stage, ``u_rotator0.z[0][47]`` to ``x[0][59]`` through 19 levels of logic in one ``clk_orx``
cycle. If a rebuild moved it below zero, the next fix is a setup margin of about 15 ps in the
partition's placement and tree repair (``setup_margin_ps`` is 0), which lets repair size that stage
and move it to SLVT (10.5% SLVT against a limit of 35%), or a setup margin in the ECO stage. Hold
(+2.7 ps, shift mode at FF) is set by the input ``obs_pop`` to its register, which has no minimum
input delay and is counted from the mean clock arrival. The shift-hold stage repairs it to 10 ps on
the global-route estimate, routing took about 7 ps, and the ECO stage repairs every hold path to
4 ps in its own reading. The next fix is an ECO hold margin of about 6 ps, which reroutes only the
nets it touches.

The whole run took about 5 hours 40 minutes of wall-clock time, with ``THREADS=4`` and
``ROUTE_THREADS=8`` on the 15-core machine, the partition's sign-off beside the top's layout and
the own checks beside the top's sign-off. ``make signoff`` ended FAILED on the top's sign-off and
the flat-timing check. Not run: the top's release run, and the rebuild with the ECO fix of commit
7320ede. The integration notes keep the figures of top-route5 and chan-signoff2.

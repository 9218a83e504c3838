Run power-baseline: where release 1.0b spends its power
=======================================================

Release 1.0b of ``dpdc_top`` draws 85.1 mW in sign-off's power check, which prices the sustained
workload of the testbench (test ``workload``, seed 1) at TT. Run power-baseline splits that figure
by unit and by group at both levels, counts the registers and macro clock pins that still take a
clock edge while the block is idle, and measures the idle power with the project's own script.
Release 1.1 adds clock gates, and its figures are to be set against these with the same scripts.

Every figure comes from the build of run release-1.0b (commit ec3af34 and its ``build/``): the
routed netlists and TT parasitics of ``build/handoff/``, and sign-off's outputs in
``build/signoff/dpdc_top_rerun/`` and ``build/signoff/dpdc_chan/``. The excerpts are in
``runs/reports/power-baseline-workload.txt``, ``power-baseline-edges.txt`` and
``power-baseline-idle.txt``.

Sustained workload
------------------

Sign-off's power check writes the power of every leaf cell to ``power/instances.tsv`` and names
the clock and sequential cells in ``power/clocks.log``. ``tests/idle/power_groups.py`` adds these
tables up by group and by unit. A cell belongs to the clock network when its output carries a clock
(buffers, inverters and gates of the trees), and to the registers when it is a flop or latch.
The macro Liberty views charge 1.345 pJ on each edge of each clock pin and almost nothing for an
access, so the clock pins' share is that energy on every ``clk_dfe`` edge, 1.653 mW a pin. In
release 1.0 every macro clock pin took every edge; the script now takes that assumption only when
it is given ``--macro-clock-period 1.6276e-9``, as these figures were made, and otherwise, without
pin activity in the table, keeps a macro's internal and switching power as one group, since a
gated clock pin takes fewer edges than its clock.

.. list-table:: Sustained workload at TT by group, mW (run power-baseline from release-1.0b sign-off)
   :header-rows: 1

   * - Group
     - ``dpdc_top``, own cells and macros
     - ``dpdc_chan``, activity of ``u_chan0``
   * - clock network
     - 5.44
     - 0.54
   * - registers
     - 6.43
     - 0.69
   * - logic
     - 1.00
     - 0.43
   * - macro clock pins
     - 36.36
     - none
   * - macro access
     - 0.03
     - none
   * - leakage
     - 2.62 (2.58 of it the 20 macros)
     - 0.05
   * - total
     - 51.88
     - 1.71

The top's sign-off figure adds to the 51.88 mW of its own cells and macros the 26.4 mW that the
limits file gives the macros for IR analysis and 1.71 mW for each of the four partitions, which
makes 85.12 mW. The macro clock pins are therefore 36.4 mW of the 39.0 mW of macro Liberty power,
and 43% of the whole figure.

.. list-table:: Units of ``dpdc_top`` over the sustained workload, mW (run power-baseline)
   :header-rows: 1

   * - Unit
     - Clock network
     - Registers
     - Macro clock pins
     - Leakage
     - Total
   * - ``u_buf0`` to ``u_buf15``, chain buffers
     - 0.18
     - 0.90
     - 26.44
     - 2.07
     - 29.59
   * - ``u_dly0``, ``u_dly1``, delay-line register files
     - 0.05
     - 0.08
     - 6.61
     - 0.26
     - 7.03
   * - clock trees of the top
     - 5.19
     - 0
     - 0
     - 0.00
     - 5.19
   * - ``u_pp0``, ``u_pp1``, ping-pong buffers
     - 0.02
     - 0.06
     - 3.31
     - 0.26
     - 3.65
   * - ``u_ref_delay``
     - 0
     - 1.36
     - 0
     - 0.00
     - 1.37
   * - ``u_pair0`` to ``u_pair7``, buffer port registers
     - 0
     - 1.13
     - 0
     - 0.00
     - 1.13
   * - ``u_capture_writer``
     - 0
     - 1.11
     - 0
     - 0.00
     - 1.12
   * - ``u_orx_ingress``
     - 0
     - 0.72
     - 0
     - 0.00
     - 0.72
   * - ``u_scheduler``
     - 0
     - 0.42
     - 0
     - 0.00
     - 0.43
   * - ``u_ahb_slave``
     - 0
     - 0.24
     - 0
     - 0.00
     - 0.24
   * - synthesized logic outside the units
     - 0
     - 0
     - 0
     - 0.02
     - 1.02
   * - ``u_readout``, ``u_timestamp``, ``u_config_dfe``, ``u_dfe_ingress`` and the rest
     - 0
     - 0.41
     - 0
     - 0.00
     - 0.41

The logic of the top (1.00 mW) sits in the synthesized cells outside the units, and the macros'
access power (0.03 mW, nearly all of it the register files' reads and writes) is in the totals only.
A macro wrapper's clock network is the buffer that the clock tree stage put on its macro clock pin.
Each register file is charged twice, once at ``rclk`` and once at ``wclk``, both on ``clk_dfe``.

.. list-table:: Macro clock pins over the sustained workload (run power-baseline)
   :header-rows: 1

   * - Macros
     - Clock pins
     - Clock pin power of one macro
     - All of them
   * - ``fakeram_256x128``, ``u_buf0`` to ``u_buf15``
     - ``clk``
     - 1.653 mW
     - 26.44 mW
   * - ``fakeram_256x64``, ``u_pp0``, ``u_pp1``
     - ``clk``
     - 1.653 mW
     - 3.31 mW
   * - ``fakeregfile_128x64``, ``u_dly0``, ``u_dly1``
     - ``rclk`` 1.653 mW and ``wclk`` 1.653 mW
     - 3.306 mW
     - 6.61 mW

In the partition the clock trees draw 0.55 mW. The registers ahead of the gate, the ORx input
register ``orx_word`` (0.18 mW), the NCO (0.10 mW) and ``fcw`` with ``phase`` (0.10 mW), draw more
than twice as much as the two rotators (0.16 mW), which work only while a capture runs. The cells
without a unit in their name are mostly the rotators' and filters' adders (0.46 mW with their
leakage).

Idle clock edges
----------------

In the idle block all three clocks run, the resets have ended, ``orx_data`` carries full-scale
random noise on every ``clk_orx`` cycle and ``dfe_ref_data`` random words, ``dfe_frame_sync`` stays
low, no AHB transfer is made and firmware writes nothing, so every weight stays 0 and no capture
starts. ``tests/idle/idle_tb.sv`` drives this, holds the resets for 100 ns, lets the block settle
for 1 us and counts the clock edges in the following window. ``tests/idle/clock_edges.py`` reads
the design's structure from Yosys, traces the clock pin of every register and macro back through
buffers, inverters and ICG cells to ``clk_orx``, ``clk_dfe`` or ``hclk``, and counts the active
edges at each. ``make check-idle`` runs it on the RTL and ``make check-idle-netlist`` on the routed
netlists.

.. list-table:: Registers and macro clock pins that take an edge in a 1 us idle window (run power-baseline)
   :header-rows: 1

   * - Level
     - Clock
     - Netlist, clocked of all
     - RTL, clocked of all
   * - ``dpdc_top``
     - ``clk_orx``
     - 397 of 397
     - 407 of 407
   * - ``dpdc_top``
     - ``clk_dfe``
     - 6,846 of 6,846, and 22 of 22 macro clock pins
     - 8,065 of 8,065, and 22 of 22 macro clock pins
   * - ``dpdc_top``
     - ``hclk``
     - 735 of 735
     - 732 of 732
   * - each ``dpdc_chan``
     - ``clk_orx``
     - 197 of 4,056
     - 199 of 4,626
   * - each ``dpdc_chan``
     - ``clk_dfe``
     - 59 of 59
     - 60 of 60

Every register of the top takes every edge, since the top has no clock gate. In each idle partition
256 registers still run: on ``clk_orx`` the input register ``orx_word`` (64), ``fcw`` and ``phase``
(64), the NCO's ``phase_even``, ``phase_odd`` and ``word_odd`` (63) and six registers of ``u_gate``,
and on ``clk_dfe`` the FIFO read side with its synchronizers and the registered ``obs_pop`` and
reset (59). The partition's one gate,
``u_gate.u_clock_gate``, stays closed in all four channels, so both runs pass the gate rule. The
RTL counts more registers than the netlist, because Yosys keeps bits that synthesis later drops as
unused or constant. The lists of every clocked register are in ``power-baseline-edges.txt``.

The check fails when a gate passes a rising edge in the window and the gate is not on the list of
gates expected open (``EXPECTED_OPEN`` in ``clock_edges.py``, now empty), and when an idle partition
clocks more than 32 registers. Release 1.0b is over that limit, so its runs were made with
``IDLE_FLOP_LIMIT=none``, which reports the counts only. Judged against 32, the RTL counts fail in
all four partitions with 259 registers each. Both targets also run the same simulation
with the enable of one gate forced to 1 (``HOLD_OPEN=auto`` takes the first gate that a free clock
feeds) and pass only if that run fails. On release 1.0b it failed as it must:

.. code-block:: text

   idle_edges: enable of u_chan0.u_gate.u_clock_gate.u_icg held at 1
   idle_edges: gate u_chan0.u_gate.u_clock_gate.u_icg on clk_orx: 1228 rising edges, OPEN, must be closed
   idle_edges: FAIL gate u_chan0.u_gate.u_clock_gate.u_icg passed 1228 rising edges

The RTL target takes about 25 s and suits CI. The netlist target takes about 9 minutes, most of it
the two Icarus simulations of the flat netlists.

Idle power
----------

``make power-idle`` simulates the routed netlists in the same idle state, writes the activity of
a 2 us window to a VCD file and prices it in OpenSTA at TT (``tests/idle/power.sh``, which runs
``tests/idle/run.sh``, ``tests/idle/power.tcl`` and ``tests/idle/power_groups.py``). The netlists,
parasitics and constraints are variables of ``mk/power.mk``, so the same target measures release
1.1 once its views are built.

.. list-table:: Method of the idle power (run power-baseline)
   :header-rows: 1

   * - Item
     - Setting
   * - Netlists
     - ``build/handoff/dpdc_top/dpdc_top.v`` with ``build/handoff/dpdc_chan/dpdc_chan.v`` for
       ``u_chan0`` to ``u_chan3``
   * - Simulator
     - Icarus Verilog 13.0 without delays, cell models written by Yosys from the TT Liberty views,
       a latch model for the ICG cells, macro models from ``models/*.v``
   * - Stimulus
     - ``tests/idle/idle_tb.sv``, resets held 100 ns, then 1 us to settle
   * - Window
     - 2 us from 1.1 us, with 2,457 rising edges of ``clk_orx``, 1,228 of ``clk_dfe`` and 500 of
       ``hclk``
   * - Activity
     - VCD of every net and cell pin under ``idle_tb.u_dut`` in the window, read with ``read_vcd``,
       526,932 of 526,932 pins annotated
   * - Timer and corner
     - OpenSTA 3.1.0, one session of the top with its partitions as modules
       (``scripts/checks/flat_session.tcl``), TT views of the LVT, RVT and SLVT cells and the
       platform's macro views as the flow reads them
   * - Parasitics
     - ``build/handoff/dpdc_top/dpdc_top_TT.spef``, and ``dpdc_chan_TT.spef`` under each partition
   * - Constraints
     - ``constraints/dpdc_top.func.sdc``, clocks propagated

.. list-table:: Idle power at TT by group, mW (run power-baseline)
   :header-rows: 1

   * - Group
     - ``dpdc_top``, own cells and macros
     - Each ``dpdc_chan``
     - Whole block
   * - clock network
     - 5.44
     - 0.46
     - 7.28
   * - registers
     - 6.44
     - 0.46
     - 8.26
   * - logic
     - 1.36
     - 0.24
     - 2.32
   * - macro clock pins
     - 36.36
     - none
     - 36.36
   * - macro access
     - 0.02
     - none
     - 0.02
   * - leakage
     - 2.62
     - 0.06
     - 2.87
   * - total
     - 52.23
     - 1.22
     - 57.12

The idle block draws 57.1 mW. The top costs as much idle as over the workload (52.2 mW against
51.9 mW), because every one of its clocks runs in both. Its largest share is the macro clock pins
at 36.4 mW, then the register banks (6.4 mW, of which ``u_ref_delay`` draws 1.9 mW as the random
references pass through it) and the clock trees (5.2 mW). A partition drops from 1.71 mW to
1.22 mW, since its gate stops the rotators and filters. What it still draws is its ungated clock
trees (0.46 mW), the input and configuration registers with the NCO (0.38 mW) and 0.24 mW of logic
that the noise on ``orx_word`` toggles.

The idle power was measured again on the same netlists once every own timing session read the clock
gates' views as sign-off does (``flow/common/gate_views.tcl``, review row 28), with the script of
commit 5ee784c: 57.118 mW against 57.12 mW. The groups moved by 0.03 mW at most (clock network
7.26 mW against 7.28, logic 2.35 against 2.32); the cause was not traced. That session times all
15,436 registers behind the gates of release-1.0b's partitions.

This is not the figure of sign-off's power check. That check adds the 26.4 mW that the limits give
the macros for IR analysis and prices each partition from its own run, and neither is done here.

Notes and what was not checked
------------------------------

- The activity comes from a simulation without delays, so glitch power is left out, as in
  sign-off.
- The macros have typical views only, which charge the clock pins and almost nothing for an
  access, so every macro figure is an estimate.
- OpenSTA prices a clock pin that no gate feeds at its clock's full rate from the constraints, not
  from the VCD. The idle block runs those clocks, so the two agree here. The output of every ICG is
  priced from the simulation, and ``power.tcl`` stops if any is not.
- The macro clock pins' share is worked out from the Liberty energy and each pin's transition
  density in the session, because OpenSTA gives power by instance only.
- The RTL count of clocked registers is a model of the netlist count, not the same number.
- Verilator can build the netlist testbench (``SIM=verilator``, 23 minutes to build, the same
  counts), but its SAIF counts from time zero rather than from the window, so the activity dump
  is taken with Icarus only.
- Release 1.1 is measured with the same script in run rel11-release.

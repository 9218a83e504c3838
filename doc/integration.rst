Bornholm-DPDC integration notes
===============================

Bornholm-DPDC (``dpdc_top``) captures the ORx feedback of one of 16 transmit
chains together with the two band references that the DFE sent to it, so that
firmware can train its predistortion. The SoC carries two of these blocks. Each
is a hard macro of 413.100 x 275.400 um that contains four hardened copies
(``u_chan0`` to ``u_chan3``) of the partition ``dpdc_chan`` and 20 SRAM
macros, and you place it as one block. The function, ports and registers are
given in the Bornholm-DPDC specification and the Bornholm-DPDC interface
document.

Release 1.1 is the release to integrate. Both of its levels passed sign-off
(SIGNOFF PASS) and their release runs in run rel11-release2b, and the figures
in this guide come from that run unless a table names release 1.0 (run
release-1.0b). Release 1.1 changes no port and no function of the block; it
gates idle clocks, and it mends a fault of release 1.0 in which a bridged read
that must get ERROR (a buffer under capture) can be answered OKAY with 0 when
``rst_dfe_n`` falls within about four ``clk_dfe`` cycles after the readout's
answer. The section on release 1.1 below says what changed against release
1.0. No item is open; the estimates are listed at the end.

Hand-off views
--------------

``make views`` builds the views of both levels into ``build/handoff/dpdc_top/``
and ``build/handoff/dpdc_chan/``. The build folder is not committed, so you
build the views from a checkout. Each view comes from the routed and filled
database of its level. You need the partition's netlist and SPEF as well as the
top's, because the top's netlist instantiates ``dpdc_chan`` and the top's SPEF
stops at the partition pins. The top's GDS already contains the partition cell.

In the table, ``LEVEL`` stands for ``dpdc_top`` or ``dpdc_chan``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``LEVEL.gds``
     - Layout streamed by KLayout from the final DEF. The top's stream
       contains the ``dpdc_chan`` cell from the partition's GDS and the three
       SRAM cells empty.
     - Chip assembly, once the SRAM layouts are merged
   * - ``LEVEL.lef``
     - Abstract with the size, the signal and supply pins, and an obstruction
       over each occupied layer
     - Floorplan and routing of the SoC
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of the routed level with its extracted parasitics
     - SoC timing in func mode
   * - ``LEVEL.v``
     - Gate-level netlist of the routed level, scan chains stitched
     - Gate-level simulation, flat timing, equivalence, SoC LVS
   * - ``LEVEL.spef``
     - Extracted parasitics of the routed level, one extraction that serves
       every corner
     - Flat timing with the netlist
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Copies of the constraints of each mode from ``constraints/``
     - Timing of the level in each mode
   * - ``LEVEL.hold_buffers.rpt``
     - Cell count and area, hold buffers and their share of the cell area,
       SLVT cells and their share, and the utilization of the top
     - Record of the hold-buffer and SLVT limits

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
and the Liberty files carry them as their nominal conditions. ASAP7 has one set
of extraction rules, so each level has one SPEF file, which serves all three
corners and says so in a comment line below its header.

The timing models are written by ``write_timing_model`` from the func SDC with
its ``set_driving_cell`` lines removed. Otherwise the modeled driver would be
counted into each input arc, and your own driver would be counted a second
time. Each corner is written in a session of its own, because a session with
several corners gives all models the clock-to-output delays of the slow one.
The top's model of a corner is built with the partition's model of the same
corner. The case analysis on ``scan_en`` is removed before writing, so the
models keep the arcs of ``scan_in`` and ``scan_out``, while ``test_mode`` stays
at 0. The models therefore describe func mode only. Note that the area
attribute of a model is not the outline, so take the size from the LEF.

.. list-table:: Hold-buffer reports
   :header-rows: 1

   * - Level
     - Standard cells
     - Cell area (um2)
     - Hold buffers
     - Hold-buffer share (limit 10%)
     - SLVT share (limit 35%)
     - Run
   * - ``dpdc_top``
     - 53,782
     - 7,425.24
     - 8,302 (605.22 um2)
     - 8.15%
     - 1.56% (839 cells)
     - rel11-release2b
   * - ``dpdc_chan``
     - 27,567
     - 4,136.58
     - 759 (55.33 um2)
     - 1.34%
     - 13.46% (3,710 cells)
     - rel11-release2b

Flat timing from the views
~~~~~~~~~~~~~~~~~~~~~~~~~~

To time the block flat at one corner, read the views in this order. The
project's flat timing check (``scripts/checks/flat_session.tcl``) does the
same.

#. Read the ASAP7 standard-cell Liberty of the corner and the typical Liberty
   of the three SRAM macros.
#. Read ``dpdc_top.v`` and ``dpdc_chan.v``, and link ``dpdc_top``.
#. Read ``dpdc_top.spef``, then ``dpdc_chan.spef`` once for each partition with
   ``-path u_chan0`` to ``-path u_chan3``.
#. Set ``clock_tree_built`` to 1, read the SDC of the mode, and propagate all
   clocks.

Both SDC files source ``/opt/signoff/sdc.tcl``, the helper of the sign-off
installation, for ``at_mean_arrival``. With the clock tree built it returns
``-clock CLOCK -reference_pin PIN``, where ``PIN`` is the clock pin of the
register nearest the clock's mean arrival at every corner. If your environment
lacks the helper, replace each call by ``-clock CLOCK``, add the mean arrival
from the second table under Clocks to each input delay and subtract it from
each output delay.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``dpdc_top``
     - ``dpdc_chan``
   * - Die
     - 413.100 x 275.400 um (113,768 um2), 3:2
     - 138.672 x 49.950 um
   * - Core
     - 408.780 x 271.080 um, 2.16 um inside the die
     - 137.592 x 48.870 um, 0.54 um inside the die
   * - Signal routing
     - M2 to M7, and over the partitions on M6 and M7
     - M2 to M5
   * - Signal pins
     - M4 on the west and east edges, M5 on the north and south edges
     - M4, ORx and ``clk_orx`` west, the rest east
   * - Supply pins
     - ``VDD`` and ``VSS`` on M9
     - ``VDD`` and ``VSS`` on M5
   * - LEF obstruction
     - M1 to M9 and the threshold-voltage layers over the whole die
     - M1 to M5 and the threshold-voltage layers from y = 0.445 um to
       49.613 um over the full width

The outlines are frozen. The top's LEF blocks all layers up to M9 over the
whole die, because the abstract blocks each occupied layer whole, so the SoC
must route nothing over the block. The partition leaves M6 and above free,
which the top uses for its signals over the partitions. Inside the top each
macro and partition has a keep-out halo of 1.08 um in which no row is placed.

``flow/dpdc_top/pins.tsv`` assigns each port to an edge, and
``flow/dpdc_top/pins.tcl`` places the pins. Each bus stays together in bit
order, with bit 0 at the south end of a west or east edge and at the west end
of a north or south edge. All signal pins lie in the middle half of their edge,
four tracks (0.192 um) apart. A signal pin is 0.024 um wide and reaches
0.084 um into the die. Each clock pin sits at the middle of its edge and is
0.240 um long.

.. list-table:: Pin centres in the LEF of run rel11-release2b (as in release-1.0b), in um from the lower-left corner
   :header-rows: 1

   * - Edge and layer
     - Ports
     - Position along the edge
   * - west, M4 (y)
     - ``orx_data[0]`` to ``orx_data[63]``
     - 131.292 to 143.388
   * -
     - ``clk_orx``
     - 137.724
   * -
     - ``rst_orx_n``
     - 143.580
   * - north, M5 (x)
     - ``dfe_tap_sel[0]`` to ``dfe_tap_sel[3]``
     - 205.020 to 205.596
   * -
     - ``rfsw_sel[0]`` to ``rfsw_sel[3]``
     - 205.788 to 206.364
   * -
     - ``clk_dfe``
     - 206.556
   * -
     - ``rfsw_en``, ``rst_dfe_n``, ``dfe_frame_sync``
     - 206.748, 206.940, 207.132
   * -
     - ``dfe_ref_data[0]`` to ``dfe_ref_data[63]``
     - 208.476 to 220.572
   * - south, M5 (x)
     - ``ahb_hburst[0]`` to ``ahb_hburst[2]``
     - 103.452 to 103.836
   * -
     - ``ahb_hprot[0]`` to ``ahb_hprot[3]``
     - 141.852 to 142.428
   * -
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - 198.684 to 204.636
   * -
     - ``ahb_hready``, ``hresetn``, ``ahb_irq``, ``ahb_hwrite``,
       ``ahb_hsel``, ``ahb_hresp``, ``ahb_hreadyout``
     - 205.212 to 206.364 in this order
   * -
     - ``hclk``
     - 206.556
   * -
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - 206.748 to 212.700
   * -
     - ``ahb_haddr[0]`` to ``ahb_haddr[16]``
     - 212.892 to 215.964
   * -
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     - 216.156 to 216.540
   * -
     - ``ahb_htrans[0]``, ``ahb_htrans[1]``
     - 216.732, 216.924
   * - east, M4 (y)
     - ``scan_en``, ``test_mode``
     - 68.892, 69.084
   * -
     - ``scan_in[0]`` to ``scan_in[19]``
     - 84.252 to 87.900
   * -
     - ``scan_out[0]`` to ``scan_out[19]``
     - 138.012 to 141.660

In the same LEF the edges carry 66 pins (west), 76 (north), 101 (south) and 42
(east).

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the only supply pins of the block. Each is a set of 38
vertical M9 straps, 1.6 um wide, from y = 2.151 um to y = 273.249 um, on a
pitch of 10.8 um. The left edges of the ``VSS`` straps are at
x = 3.36 + 10.8k um and those of the ``VDD`` straps at x = 5.36 + 10.8k um
(k = 0 to 37). Below M9 the mesh continues on M8, with straps on M5 to M7 and
rails on M1 and M2.

Sign-off feeds the mesh from supply bumps over it, and the IR-drop figures
under Power and IR drop hold only for this feed or a denser one. Place the
bumps as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Array
     - 11 columns by 8 rows on a 35 um pitch, centred on the die
   * - Columns
     - x = 31.55 + 35i um, i = 0 to 10
   * - Rows
     - y = 15.20 + 35j um, j = 0 to 7
   * - Net
     - ``VDD`` where i + j is even, ``VSS`` where it is odd, so the nearest
       bumps of one rail are 49.5 um apart
   * - Count
     - 44 ``VDD`` and 44 ``VSS``
   * - Pad
     - 16 um, over the M9 straps

Each bump feeds the M9 straps of its net that run under its pad, at three
points 6 um apart along each strap. That gives 204 ``VDD`` and 192 ``VSS``
feed points. ``scripts/bumps.py`` writes them to
``signoff/dpdc_top.bumps.toml``, which sign-off reads, and ``make check-bumps``
(part of ``make ci``) fails when the committed file differs from the script's
output. To move the bumps, change the constants at the head of the script,
write the file again and repeat the IR analysis.

Clocks
------

Each clock enters at the middle of its edge. The three functional clocks are
asynchronous to each other, and each crossing between them is synchronized
inside the block, so declare them asynchronous in your constraints. The block
contains 133 clock gates at the top and three in each partition, and no clock
mux. In shift mode you drive one 100 MHz test clock (``clk_scan``) into all
three clock ports, and ``test_mode`` holds every gate open.

The insertion delay below runs from the clock port, driven by a
``BUFx4_ASAP7_75t_R`` as the SDC models it, to every flop, latch and macro
clock pin, partitions included, and behind the gates. It comes from the
project's clock tree check on the flat netlist with its parasitics (run
rel11-release2b).

.. list-table:: Insertion delay and skew across the hierarchy (ps, run rel11-release2b)
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Sinks
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
     - Limit
   * - ``clk_orx``
     - west
     - 813.8 (1228.8 MHz)
     - 16,628
     - 390.0 to 438.3, mean 401.9
     - 48.3
     - 233.1 to 261.2, mean 242.7
     - 28.1
     - insertion 595 at SS, skew 100
   * - ``clk_dfe``
     - north
     - 1627.6 (614.4 MHz)
     - 8,277
     - 374.3 to 440.3, mean 406.9
     - 66.0
     - 230.1 to 277.0, mean 254.3
     - 46.9
     - insertion 595 at SS, skew 100
   * - ``hclk``
     - south
     - 4000 (250 MHz)
     - 736
     - 399.2 to 426.6, mean 407.4
     - 27.4
     - 231.1 to 247.2, mean 237.4
     - 16.1
     - skew 100

The port budgets count from the clock's mean arrival at the registers, so the
converter interface and the DFE must balance the trees of their registers at
this interface to that arrival. Sign-off measures the mean over the top's own
registers, with the partitions timed by their models, which is why it differs
from the mean over all sinks above. The budgets count from the register nearest
this mean. The last column gives how far the port registers lie from it, which
is the skew that your side of each interface sees within its budget.

.. list-table:: Mean clock arrival at the top's registers (ps, sign-off, run rel11-release2b)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Port registers, largest distance from the mean
   * - ``clk_orx``
     - 410.1
     - 305.2
     - 245.0
     - 4.4 (64 registers, limit 40.7)
   * - ``clk_dfe``
     - 407.4
     - 308.9
     - 254.8
     - 19.2 (70 registers, limit 81.4)
   * - ``hclk``
     - 407.4
     - 299.9
     - 237.4
     - 9.1 (90 registers, limit 200)
   * - ``clk_scan``
     - 407.5
     - 308.0
     - 252.9
     - 26.1 (834 registers, limit 500)

Port budgets
------------

Each input goes to a flop first and each output comes from a flop. An input
delay is the time after the clock's mean arrival at which the data is valid at
the pin, and an output delay is the time that the receiver needs before the
next edge. The SDC models each input as driven by a ``BUFx4_ASAP7_75t_R`` and
loads each output with 4 fF.

.. list-table:: Functional mode (``constraints/dpdc_top.func.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, min and max (ps)
     - Output delay, min and max (ps)
   * - ORx, west
     - ``orx_data[63:0]``
     - ``clk_orx``
     - 50, 330
     -
   * - DFE, north
     - ``dfe_ref_data[63:0]``, ``dfe_frame_sync``
     - ``clk_dfe``
     - 80, 740
     -
   * - DFE, north
     - ``dfe_tap_sel[3:0]``, ``rfsw_sel[3:0]``, ``rfsw_en``
     - ``clk_dfe``
     -
     - 0, 650
   * - AHB-Lite, south
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - ``hclk``
     - 0, 1800
     -
   * - AHB-Lite, south
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``
     - ``hclk``
     -
     - 0, 1600

.. list-table:: Other ports in functional mode
   :header-rows: 1

   * - Ports
     - Constraint
     - Reason
   * - ``rst_orx_n``, ``rst_dfe_n``, ``hresetn``
     - ``set_max_delay`` of one period of the domain (813.8, 1627.6 and
       4000 ps) from the port, hold not checked
     - The resets are asserted asynchronously and reach only the first stage
       of their reset synchronizer.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``set_max_delay`` of 813.8 ps, hold not checked
     - The scan ports carry no data in this mode.
   * - ``test_mode``, ``scan_en``
     - case analysis 0
     - Tie both to 0 in functional operation.

In shift mode (``constraints/dpdc_top.shift.sdc``) all ports except the
clocks have input and output delays of 0 ps min and 3000 ps max against
``clk_scan``, and ``test_mode`` and ``scan_en`` are 1 by case analysis.

Both modes set a hold uncertainty of 8 ps and a setup uncertainty of 25 ps on
``clk_orx``, 40 ps on ``clk_dfe`` and 100 ps on ``hclk`` and ``clk_scan``. Cells
and nets are derated by 5% early and late, and the SRAM macros by 15%.

In the top's sign-off of func mode (run rel11-release2b), the worst setup path
at SS ends at a scan output (``u_chan1/scan_out[1]`` to ``scan_out[5]``, +108.0
ps), and the worst path from a functional input, at TT and FF, starts at
``orx_data[4]`` (+310.7 ps at TT). The worst hold path at FF, +5.3 ps, lies
inside the block (``u_capture_writer.write_pair[4]`` to a scan input in the
capture writer).

Resets
------

Each domain has its own active-low reset port, ``rst_orx_n`` on the west edge,
``rst_dfe_n`` on the north edge and ``hresetn`` on the south edge. A reset is
asserted asynchronously and released through a two-flop reset synchronizer on
the clock of its domain. These six flops are the only ones with an asynchronous
reset, because ASAP7 has no scan flop with one. All other flops take the reset
synchronously behind them.

Hold each reset port low for at least 64 ns with all three clocks running.
That is 16 ``hclk`` cycles, more than 39 ``clk_dfe`` cycles and more than 78
``clk_orx`` cycles, which is long enough for the reset to reach every flop of
its domain, partitions included, and for the other domains to see it and
return their side of each crossing to idle. The resets can be asserted and
released in any order and can overlap. The derivation is in the Bornholm-DPDC
specification, section Minimum reset length.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
     - After release
   * - ``rst_orx_n``
     - Clears the four channels (pipelines, NCOs, FIFO write pointers), the
       ``cfg_fcw`` and ``cfg_phase`` shadows and the ORx ingress.
     - ``clk_dfe`` drops a pending decision, aborts a capture that has not
       reached pair 255, resets the FIFO read pointers and marks its
       configuration not valid. The registers and the AHB port keep working.
     - ``hclk`` sends the applied configuration again, and no capture starts
       until it is loaded.
   * - ``rst_dfe_n``
     - Clears the delay-line pointers, the count, the scheduler (weights,
       ages, ``RUN``), the full bits, the time-stamp table, the ping-pong
       information, the readout, the ``clk_dfe`` shadows and the FIFO read
       pointers. The macro contents and the DFE port register are kept.
     - ``clk_orx`` resets the FIFO write pointers and holds ``ctl_enable``
       and ``ctl_start`` at 0. ``hclk`` answers bridged accesses with ERROR
       and masks the capture events.
     - ``hclk`` sends the applied configuration again. Firmware must write
       ``RUN`` and the weights again.
   * - ``hresetn``
     - Clears the ``hclk`` registers, sets the live set to its defaults (the
       applied copy takes them as the resend begins) and clears the interrupt
       state.
     - The bridge and configuration handshakes return to idle. A capture in
       progress completes.
     - The defaults are sent to the other domains. Transfers sampled at the
       first two ``hclk`` edges after the release get OKAY and have no
       effect, and the slave serves transfers from the third edge on.

In ``test_mode`` the reset synchronizers are bypassed, so each reset port
drives the reset of its domain directly. Hold the three reset ports high
during shift, because that is the setting that the scan shift simulation used.

Scan
----

The block has full scan with 20 chains. Every flop is on a chain except the six
flops of the reset synchronizers. The scan flops are ``SDFH`` cells on the
rising edge and ``SDFL`` cells on the falling edge, and they are stitched by
location after placement (``flow/dpdc_chan/chains.tcl`` and
``flow/dpdc_top/chains.tcl``). Chains 4c to 4c+3 run through ``u_chan<c>`` and
chains 16 to 19 through the top.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - func
     - 0
     - 0
     - ``clk_orx``, ``clk_dfe`` and ``hclk``, each from its own source
     - ``dpdc_top.func.sdc``
   * - shift
     - 1
     - 1
     - one 100 MHz test clock into all three clock ports
     - ``dpdc_top.shift.sdc``

``test_mode`` bypasses the reset synchronizers and holds every clock gate
open, and ``scan_en`` selects the scan input of each flop. The
repository constrains no capture mode and generates no ATPG patterns, so both
are left to the SoC test flow.

.. list-table:: Chain map (scan_chains.txt of run rel11-release2b)
   :header-rows: 1

   * - Chains
     - Runs through
     - Clock domain
     - Flops
     - Falling-edge flops
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8, 12
     - ``u_chan0`` to ``u_chan3``
     - ``clk_orx``
     - 1,029
     - 0
     - inverted
   * - 1, 5, 9, 13
     - ``u_chan0`` to ``u_chan3``
     - ``clk_orx``
     - 1,029
     - 0
     - inverted
   * - 2, 6, 10, 14
     - ``u_chan0`` to ``u_chan3``
     - ``clk_orx``
     - 1,029
     - 0
     - inverted
   * - 3, 7, 11, 15
     - ``u_chan0`` to ``u_chan3``
     - ``clk_orx`` (969 flops), then the lockup latch, then ``clk_dfe``
       (59 flops)
     - 1,028
     - 0
     - in phase
   * - 16
     - top
     - ``clk_orx``
     - 398
     - 0
     - in phase
   * - 17
     - top
     - ``clk_dfe``
     - 4,010
     - 1,252
     - in phase
   * - 18
     - top
     - ``clk_dfe``
     - 4,009
     - 1,264
     - inverted
   * - 19
     - top
     - ``hclk``
     - 734
     - 0
     - in phase

The last chain of each partition passes from its ``clk_orx`` flops to its
``clk_dfe`` flops through the lockup latch ``scan_lockup3``
(``DLLx1_ASAP7_75t_R`` on ``clk_orx``), which the flop counts leave out. All
other chains stay within one domain. The falling-edge flops, which launch the
macro inputs, stand ahead of the rising-edge flops of their chain. Each scan
flop passes its inverted output on and the latch does not invert, so a chain
with an odd number of flops delivers the inverse of the bit shifted in. The
longest chain holds 4,010 flops, so one load takes 4,010 shift cycles
(40.1 us at 100 MHz).

The shift SDC creates one clock on all three clock ports, which assumes that
the test clock reaches them together. Any skew that the SoC adds between the
three ports comes out of the shift-mode hold margin of the block, which is
+5.3 ps at FF in sign-off (run rel11-release2b), so drive the three ports from
one point with matched delay. The shift-mode removal margin of the reset ports
is +38.5 ps at SS and +22.3 ps at FF (sign-off, run rel11-release2b).

The scan shift simulation (``make check-scan-dpdc_top``) shifted a random
pattern through all 20 chains of the final netlists of both levels, with
``test_mode`` and ``scan_en`` at 1 and the reset ports high, and found no wrong
or unknown bit (run rel11-release2b).

Power and IR drop
-----------------

The block has one supply, ``VDD`` at 0.7 V nominal, with its ground ``VSS``.
The power figures are averages over the sustained workload run of the
testbench (test ``workload``, seed 1, 223.8 us in run rel11-release2b) in func
mode at TT. The activity comes from a simulation of the final netlist without
cell delays, so glitch power is left out.

.. list-table:: Power of ``dpdc_top`` (mW, release 1.1, run rel11-release2b; release 1.0 from run release-1.0b)
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.0
     - Source
   * - Top cells
     - 8.8
     - 12.9
     - Liberty
   * - 20 SRAM macros, Liberty
     - 6.1
     - 39.0
     - typical Liberty of the macros
   * - 20 SRAM macros, counted power
     - 26.4
     - 26.4
     - added by sign-off, see the next table
   * - Four partitions
     - 3.5 (0.865 each)
     - 6.8 (1.710 each)
     - each partition's own sign-off
   * - Total
     - 44.7
     - 85.1
     - sign-off's power check

``make power-parts`` splits the top's own cells and macros further. In release
1.1 they draw 14.9 mW: clock network 4.41 mW, registers 3.85, logic 0.51,
macros (clock pins and access together, since sign-off's table gives no pin
activity) 3.49, leakage 2.63 (2.58 of it the macros). The clock network is made
of 1,800 tree buffers and inverters (3.85 mW), 1,191 delay buffers (0.44 mW),
133 clock gates (0.03 mW) and 22 pin buffers (0.10 mW). Of the macros, the two
register files draw 3.36 mW, since their write clocks run free.

.. list-table:: Macro power counted for IR analysis
   :header-rows: 1

   * - Macros
     - Kit cell
     - Count
     - Counted each (mW)
     - Total (mW)
   * - chain buffers ``u_buf0`` to ``u_buf15``
     - ``fakeram_256x128``
     - 16
     - 1.4
     - 22.4
   * - ping-pong buffers ``u_pp0``, ``u_pp1``
     - ``fakeram_256x64``
     - 2
     - 0.9
     - 1.8
   * - delay line ``u_dly0``, ``u_dly1``
     - ``fakeregfile_128x64``
     - 2
     - 1.1
     - 2.2
   * - all macros
     -
     - 20
     -
     - 26.4

The counted power is set under ``[power.macro_mw]`` in
``signoff/dpdc_top.limits.toml``. Sign-off adds it to the Liberty power of each
macro instance, so the SRAM macros stand for 32.5 mW of the top's 44.7 mW in
both the power figure and the IR analysis (65.4 of 85.1 mW in release 1.0).

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. At the 0.7 V nominal supply the limit is 21 mV.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share of the limit
     - ``VDD``
     - ``VSS``
     - Fed from
     - Run
   * - ``dpdc_top``, mesh to cells and partition pins
     - 2% (14 mV)
     - 0.76% (5.35 mV)
     - 0.89% (6.24 mV)
     - 204 ``VDD`` and 192 ``VSS`` points under the bumps
     - rel11-release2b
   * - ``dpdc_chan``, M5 pins to cells
     - 1% (7 mV)
     - 0.16% (1.15 mV)
     - 0.15% (1.03 mV)
     - its 26 M5 pin shapes of each net
     - rel11-release2b
   * - Sum
     - 3% (21 mV)
     - 0.93%
     - 1.04%
     -
     -

Both analyses are static and take their feed points as ideal supplies, so the
drop in the bumps, the package and the SoC grid is not included. Current
density was not checked.

SRAM views and estimates
------------------------

The three SRAM macros are the kit's ``fakeram_256x128``, ``fakeram_256x64``
and ``fakeregfile_128x64``. The kit gives them a LEF and a typical Liberty
only, with no slow or fast view and no layout. This affects the views and the
figures of this guide as follows.

* Timing. The SDC derates the macros by 0.85 early and 1.15 late, 10% beyond
  the other cells, and the typical tables stand in at SS and FF. The slack
  of any path that starts or ends at a macro pin is therefore an estimate. The
  port arcs of the timing models start or end at the flops next to the ports,
  not at a macro.
* Power and IR drop. The 32.5 mW of the SRAM macros is the typical Liberty's
  power plus the counted power, so the top's power figure and its IR drop are
  estimates.
* Layout. The top's GDS holds the three SRAM cells empty, and sign-off's DRC
  and LVS took them as black boxes given by their LEF pins. Merge the SRAM
  layouts at chip assembly and check the block again with them.
* Simulation. Simulate the netlist with the SRAM models in ``models/``,
  because the kit's model of ``fakeregfile_128x64`` has other ports than its
  LEF.

Sign-off of the top also times the partitions by their timing models, not
flat, and their internal paths are signed off at their own level (setup
+22.3 ps at SS, hold +1.5 ps at FF in shift mode, run rel11-release2b). The
project's flat timing check reads both netlists and SPEF files instead. It met
both modes at SS, TT and FF, with a setup slack of +22.3 ps at SS inside the
partitions, and hold slacks at FF of +3.3 ps in func mode and +0.7 ps in shift
mode (run rel11-release2b).

Release 1.1
-----------

Release 1.1 changes no port of ``dpdc_top`` and no function. It gates the
clocks of idle registers and macros: 133 gates at the top and 3 in each
partition, each an ``ICG`` cell behind the project's ``clock_gate`` wrapper.
The specification's section on clock gates lists every gate, its enable and
what it clocks. What changes for you is the following.

* Clocking. Each SRAM is clocked through a gate beside its clock pin, which
  is an ICGx3 in the layout, and only in its access cycles, so its read word
  stays at the output between accesses. The insertion limit of 595 ps and the
  skew of 100 ps per domain are measured to the flops and SRAM pins behind the
  gates. The top's tree is balanced with delay buffers ahead of the early
  branches, and each SRAM and its gate hang on a leaf of the ungated tree.
  Note that a gate's enable is a setup path to the gate's clock pin, which sees
  the clock ahead of the flops behind it. The project's reports list these
  paths as a class of their own, and the flat timing of run rel11-release2b
  met them with +66.0 ps at SS.

  .. list-table:: Insertion delay and skew across the hierarchy, release 1.1 (ps, run rel11-release2b)
     :header-rows: 1

     * - Clock
       - SS
       - skew at SS
       - FF
       - skew at FF
     * - ``clk_dfe``
       - 374.3 to 440.3
       - 66.0
       - 230.1 to 277.0
       - 46.9
     * - ``clk_orx``
       - 390.0 to 438.3
       - 48.3
       - 233.1 to 261.2
       - 28.1
     * - ``hclk``
       - 399.2 to 426.6
       - 27.4
       - 231.1 to 247.2
       - 16.1

* Scan. ``test_mode`` holds every gate open, so scan shift and capture see
  every flop, and the chains are unchanged in number and order of domains.
  A timer that holds ``test_mode`` at 1 must treat the gates as open. OpenSTA
  passes no edge through an ``ICG`` whose ``SE`` or ``ENA`` is held at 1 with
  the kit's views, so use views of the gate without the condition on its
  falling arc, as sign-off and every timing session of this project do
  (``flow/common/gate_views.tcl`` writes such a copy). The project's scan
  check shifted a pattern through all 20 chains of the layout of run
  rel11-release2b.
* Partition. ``dpdc_chan`` has one more input, ``ctl_wake``, on its east
  edge, which the top drives. It changes nothing at the block's boundary.
* Resets. A ``clk_dfe`` reset keeps the readout's read word and error flag, so
  a bridged read whose answer crosses that reset gets the answer that the
  readout gave. ``hresetn`` keeps the applied configuration copy and loads the
  defaults into it where the resend at the reset's end begins. The registers
  that firmware reads are unchanged.
* Power. On the sustained workload at TT the block draws 44.7 mW against
  85.1 mW, and a partition 0.87 mW against 1.71 mW (sign-off, run
  rel11-release2b). An idle channel clocks 23 registers against 256, and the
  idle block draws 16.3 mW against 57.1 mW (own script at TT, same run).

  .. list-table:: Idle power of release 1.1 by group (mW, TT, run rel11-release2b)
     :header-rows: 1

     * - Group
       - ``dpdc_top`` cells and macros
       - each partition
       - block
     * - clock network
       - 4.37
       - 0.21
       - 5.21
     * - registers
       - 3.92
       - 0.02
       - 4.01
     * - logic
       - 0.78
       - 0.00
       - 0.78
     * - macro clock pins
       - 3.31
       - 0.00
       - 3.31
     * - macro access
       - 0.02
       - 0.00
       - 0.02
     * - leakage
       - 2.63
       - 0.08
       - 2.95
     * - total
       - 15.02
       - 0.31
       - 16.27

  The sustained workload's 44.7 mW by part is given under Power and IR drop.
  The baseline of release 1.0 by part and group is in
  ``runs/power-baseline.rst``.

Open items
----------

Sign-off lists no open item for release 1.1 or for release 1.0.
The estimates that follow from the typical-only SRAM views are described under
SRAM views and estimates.

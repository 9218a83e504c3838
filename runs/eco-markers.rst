Markers of the ECO route
========================

The post-route ECO reroutes only the nets that its repair sessions changed, and stops the detailed
router after its three incremental passes (``flow/common/eco_route.tcl``). In run release-1.0b the
router left 44 markers on the partition and 115 on the top, all of them metal spacing on M1 and M2.
Sign-off's routing and DRC checks passed on both databases. This record says what the markers are
and why they break no rule of the kit. The lines quoted here are in
``runs/reports/release-1.0b-markers.txt``.

Cause
-----

Every marker has a clock net on one side. The tree builder gives the clock nets a non-default rule
(``CTS_NDR_0`` to ``CTS_NDR_3``) that asks for 0.036 um of spacing on M1 and M2, twice the kit's
0.018 um. The router checks that rule, and each marker is a place where a clock wire or via landing
comes closer than 0.036 um to a supply rail, a signal wire, the shapes of a clock buffer or another
shape of its own net. The deck of the kit knows nothing of the rule, and it found no result on M1, M2
or V1 within 50 nm of any marker.

The markers do not come from the ECO's own wires. None of the nets that the ECO rerouted (12 on the
partition, 6 at the top) is among them. Run chan-eco-rerun repeated the partition's ECO stage on a
copy of release-1.0b's build with the corrected shift session and a hold margin of 4 ps. It rerouted
4 nets on four router threads, and the router left the same 44 markers at the same places. They
appear when the router reads a routed database back, and its later passes never clear them, which is
why the stage stops after the third.

.. list-table::
   :header-rows: 1

   * - Layer
     - The clock shape meets
     - Partition
     - Top
     - Marker box (um)
     - Why the kit's rules hold
   * - M2
     - a VDD or VSS rail
     - 17
     - 41
     - 0.027 high
     - the wire runs 0.027 um from the rail, over the M2 minimum of 0.018 um
   * - M2
     - a signal wire
     - 2
     - 4
     - 0.018 high
     - the two wires are 0.018 um apart, the M2 minimum
   * - M1
     - a VDD or VSS rail
     - 10
     - 33
     - 0.018 to 0.025 high
     - no result of the deck's M1 rules within 50 nm
   * - M1
     - the shapes of a clock buffer
     - 11
     - 29
     - 0.011 to 0.029 a side
     - the delay buffers at the clock roots (``BUFx4_ASAP7_75t_L``), with no result of the deck
       within 50 nm
   * - M1
     - its own net
     - 4
     - 8
     - about 0.036 x 0.034
     - two shapes of one clock net, with no result of the deck within 50 nm

An excerpt from the partition's marker report, with the rule of each net read from the routed
database:

.. code-block:: text

   Metal Spacing  M2  0.037  0.027  23.8540,23.4990  delaynet_1_clk_orx CLOCK ndr=CTS_NDR_0(0.036) | VDD POWER ndr=-
   Metal Spacing  M2  0.037  0.018  69.2860,24.4980  _04108_ SIGNAL ndr=- | clknet_0_clk_orx CLOCK ndr=CTS_NDR_0(0.036)
   Metal Spacing  M1  0.014  0.018  135.7960,25.0470  net2008 CLOCK ndr=CTS_NDR_3(0.036) | clk_dfe_delay52008 BUFx4_ASAP7_75t_L

Fix
---

The markers are left in place. Clearing them would mean taking the non-default rule off the clock
nets before the ECO route, and the rerouted wires could then pass the clock trees at the kit's
minimum spacing. Sign-off's routing and DRC checks remain the judges of the ECO's layout. If you
find a marker without a clock net on one side in ``build/LEVEL/reports/eco_route_drc.rpt``, treat it
as a new finding.

Not checked
-----------

The distances above are read from the marker boxes, and the shapes were not measured one by one.
The router's own checker (``drt::check_drc``), run on the partition's signed-off database, reported
219 markers of other kinds (end-of-line keep-out, corner spacing and metal spacing on M2 to M4,
nearly all between signal nets) and none within 50 nm of these 44, so it was not used to judge
them. The top's ECO stage was not run again.

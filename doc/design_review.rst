Bornholm-DPDC design review
===========================

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through it and reported each fault with the case
that shows it. Findings 1 to 9 come from the review of the plan. Findings 10 to
14 come from a second review of the specification. Rows 15 to 22 record changes
and faults found since the plan was reviewed. Rows 23 to 25 are findings 10 to
12 of the review of the release 1.1 plan, which adds clock gating for power,
and rows 26 to 32 faults found while building it.
The last column names the testbench runs
(``test=NAME``) that check each case, or, where no run of the testbench can see
the fault, the flow run or check that covers it (see ``runs/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A 400 ns loop needs the reference held for the loop plus the observation
       path less the reference path, 261 cycles, but the two 128x64 macros give
       256 entries. Loops above about 390 ns were misaligned.
     - high
     - A fixed register delay ahead of the macros matches the observation
       path, so ``LOOP_DELAY`` (0 to 255) is the port-to-port loop alone.
     - ``test=loops`` (``LOOP_DELAY`` 255)
   * - 2
     - With ``SETTLE`` 62 and a loop of 184 cycles, the first 133 pairs held
       references of the previous chain that were still in the delay line.
     - high
     - The start waits for ``LOOP_DELAY`` plus ``TAP_LATENCY`` as well as
       ``SETTLE``.
     - ``test=loops`` (``SETTLE`` 62, loop 184)
   * - 3
     - With ``ctl_enable`` 0 during reset the channel clock gate stayed shut,
       so the partition flops stayed unknown and the enable flop behind the
       gate could never open it.
     - high
     - The enable and reset flops and the gate's enable run ahead of the
       gate, and the gate is open during reset.
     - ``test=power_up`` (random initial state), ``test=resets``
   * - 4
     - A frame sync inside the settling window zeroed the count that the
       start compared against, so the start never fired and the scheduler
       hung with the switch set.
     - high
     - The start uses a free-running count and a difference compare. The
       table stores the frame-relative stamp taken at the start.
     - ``test=settle``
   * - 5
     - A ping-pong buffer was rewritten about 1.5 us after it filled while a
       readout takes about 13 us, and a chain with the only nonzero weight was
       captured about 35 times during one readout.
     - high
     - Full bits that firmware clears. Full chains are skipped, the scheduler
       waits for an empty ping-pong buffer, and a read of a buffer under
       capture gets ERROR.
     - ``test=workload``, ``test=firmware``, ``test=scheduler``
   * - 6
     - ``rst_orx_n`` alone at pair 100 zeroed the write pointer while the read
       pointer stayed at 4, so the read side saw 28 stale words. ``rst_dfe_n``
       alone offset observations from references by the words left in the FIFO.
     - high
     - Both FIFO pointers reset on either domain's reset, each through its own
       synchronizer, and the minimum reset length covers that crossing.
     - ``test=resets``, ``test=sweep``, ``test=random_resets``
   * - 7
     - ``rst_orx_n`` alone between captures cleared ``cfg_fcw`` and
       ``cfg_phase`` while the ``clk_dfe`` shadows kept firmware's values, so
       later captures stored unshifted data under valid stamps.
     - medium
     - The applied set is sent again when any reset ends, and no capture
       starts until that transfer completes.
     - ``test=resets``, ``test=power_up``
   * - 8
     - At FF a 50 ps clock lead on the macros left about -17 ps of hold on
       each of the 2,516 macro inputs, 150 to 290 um2 of hold cells against a
       top budget of about 230 um2.
     - medium
     - Every macro input is launched by a falling-edge flop next to the
       macro, which gives hold half a period.
     - run release-1.0b, hold of the top in both modes at SS, TT and FF, and
       the top's hold-buffer report
   * - 9
     - The top core missed 52% (49.4% at 390 x 260 um), and a 52% core of
       380 x 253 um left 0.7 um around a 252 um partition column.
     - medium
     - Partitions at most 50 um tall (about 118 x 50 um), a core of about
       383 x 255 um, and an outline fixed at RTL freeze from synthesized
       areas.
     - the floorplan check in CI, runs top-place and top-place2, the
       die-area goals of run release-1.0b
   * - 10
     - The start rule counted ``SETTLE`` and the loop from the switch alone.
       The first FIFO word then came from samples about 23 cycles older (14 of
       observation path and 12 of filter span, less about 3 of the start's own
       path), so the first pairs held unsettled observations.
     - high
     - ``START_WAIT`` adds the filter span and the observation path, and
       ``SETTLE`` counts at least 2 cycles so that the window starts at word 0.
     - every run, ``test=settle`` (``SETTLE`` 0)
   * - 11
     - Shadows loaded from the live registers would take a firmware write
       made between the ``clk_dfe`` and ``clk_orx`` loads into one domain
       only, and a resend would carry values that were never applied.
     - high
     - Shadows load only from the ``hclk`` copy taken at the apply and held
       through the transfer. Resends use that copy.
     - ``test=firmware``, ``test=sweep``
   * - 12
     - ``rst_orx_n`` in the middle of a capture left the writer waiting on
       empty FIFOs, or let it finish with stale pairs and set the full bit
       under a valid stamp.
     - high
     - The capture is aborted. No full bit is set, the table is unchanged,
       enable, start and ``rfsw_en`` drop, and the configuration is sent
       again before the next decision.
     - ``test=resets``, ``test=scheduler``
   * - 13
     - ``rst_dfe_n`` while a buffer read waited on the bridge dropped the
       request in ``clk_dfe``, so no response came back and
       ``ahb_hreadyout`` stayed 0, which hangs the bus.
     - high
     - A pending bridged access ends with the two-cycle ERROR response, and
       bridged accesses while ``hclk`` sees the reset get ERROR.
     - ``test=resets``, ``test=sweep``
   * - 14
     - ``LOOP_DELAY`` 0 read the delay-line entry that was written in the
       same cycle. The register file model returns unknown data there, so
       every reference of the capture was unknown.
     - medium
     - A bypass register with the macro's read latency serves
       ``LOOP_DELAY`` 0.
     - ``test=loops``, ``test=settle``
   * - 15
     - ``ROT_STAGES`` is 12 instead of the planned 14, because 12 came nearest
       the planned 24,000 cells of a partition. A full-scale tone now shows a
       spurious-free range of 79.0 dBc instead of 97.1 dBc, and the channel
       latency drops to 26 stages, which moves ``OBS_PATH`` to 11 and
       ``D_FIXED`` to 23. A start rule or pairing left at the 14-stage values
       would misalign every capture by a cycle.
     - medium
     - The stage count, ``KC``, the start rule and the pairing delay were
       derived again for 12 stages. The spurious-free range is given by the
       constants generator.
     - every run
   * - 16
     - About 200 flops per channel (the ORx input register, the ``cfg_fcw``
       and ``cfg_phase`` registers and the NCO) run on the ungated
       ``clk_orx`` and toggle while the channel is idle. This costs power
       between captures and causes no functional failure.
     - low
     - Fixed in release 1.1. The input register, the configuration registers
       and the NCO sit behind the partition's front gate, which opens on
       ``ctl_wake``, and the ``clk_dfe`` side is gated too.
     - the idle clock-edge check (``make check-idle``), the power check of
       run release-1.0b and of the release 1.1 run
   * - 17
     - An AHB read of the delay line while a capture is pairing waits for pair
       255, so the bus is held for up to about 270 ``clk_dfe`` cycles (about
       440 ns). A read that meets the write of its own entry waits one cycle.
     - low
     - Documented as the behaviour of the region, which serves to test the
       macros. Firmware must not read it during captures when other bus
       traffic is time-critical.
     - ``test=firmware``, ``test=scheduler``, ``test=loops``
   * - 18
     - In shift mode one test clock drives both clock ports of a partition,
       so the paths between its ``clk_dfe`` and ``clk_orx`` trees are hold
       paths that only flat timing sees. The top delivered ``clk_orx`` 31 ps
       after ``clk_dfe`` at ``u_chan0`` where the partition assumed 11 ps,
       and ``dfe_reset_n`` to the clock gate's reset synchronizer missed hold
       by 0.8 ps at FF inside ``u_chan0`` and ``u_chan1``.
     - medium
     - The partition's shift-hold stage repairs every register that captures
       from the other tree for 30 ps of spread either way.
     - the own flat-timing check in shift mode at FF, runs shift-crossings
       and release-1.0b
   * - 19
     - The top's timing views had no hold arc on ``scan_in``, since the
       functional SDC they are written from leaves that hold unchecked, so a
       chip-level shift-mode run could not check hold into the port.
     - medium
     - The SDC of the views keeps the hold arc of ``scan_in``.
     - ``check-handoff-dpdc_top``, runs handoff-views and release-1.0b
   * - 20
     - The top holds 37,421 synthesized cells of its own against the plan's
       15,000, because its 7,978 flops, most of them with an inverter, make
       half its cell area.
     - low
     - The estimate is corrected from a synthesis that keeps the hierarchy.
       No unit holds more than its function needs, and no function was
       added or removed.
     - ``make synth-units``, the size check of run release-1.0b
   * - 21
     - Read back from a routed database, the detailed router marks about 45
       places that its full run had left clean and never clears them, so an
       ECO route ran pass after pass.
     - low
     - The ECO route ends after its incremental passes and one pass of
       repair, and sign-off's routing and DRC checks judge the result.
     - run eco-trial3, the ECO stage of runs release-1.0 and release-1.0b
   * - 22
     - The ECO stage counted the port budgets from another register than
       sign-off, so it read the top's reset-port hold in shift mode at FF
       6 ps better than sign-off and left -5.9 ps, and the partition's input
       ports 4 ps better.
     - medium
     - The ECO sessions read the SDC after the parasitics and the shift
       session loads FF alone, as sign-off does. The 4 ps that remained on the
       partition came from the clock gates: with ``test_mode`` held, OpenSTA
       passed no edge through them, so the gated registers left the mean
       arrival. The sessions now read the gates' falling arc without its
       condition, as sign-off does, and both levels repair hold to the same
       4 ps margin.
     - runs release-1.0 and release-1.0b, chan-eco-rerun, hold of both levels
       in shift mode at FF
   * - 23
     - With the configuration registers and the NCO behind one gate that first
       opens on the edge that takes word 0, the registers load the new set
       while the NCO reloads from the old one, so word *m* gets
       ``P0 + 2m*F1`` in lane 0 and ``P0 + F0 + 2m*F1`` in lane 1 after every
       apply, power-up and reset.
     - high
     - The front gate opens on ``ctl_wake``, which the top raises when the
       scheduler's decision begins, at least two ``clk_orx`` edges (about six
       in practice) before word 0, and holds while ``ctl_enable`` is 1.
     - the locked testbench unchanged: ``test=loops`` (a new set before each
       capture), the first capture of ``test=workload``, ``test=resets`` and
       ``test=power_up``, bit-exact against the channel model
   * - 24
     - With both delay-line clocks stopped between captures, an AHB read of
       the delay line returns references thousands of cycles old and out of
       turn, while the interface promises one written 22 to 276 cycles
       earlier.
     - high
     - Each register file keeps its write clock free and gates only its read
       clock, which is open in the capture window and for each bus read.
     - the locked testbench unchanged: ``check_delay_line`` in
       ``test=workload`` and the delay-line collisions of ``test=loops``
   * - 25
     - The power baseline missed the register files' second clock pin. Each
       ``fakeregfile_128x64`` is charged 1.345 pJ per edge on ``rclk`` and on
       ``wclk``, so 36.4 mW of the 39.0 mW of macro power is clock and
       2.6 mW leakage.
     - low
     - The baseline is corrected. Leakage is the floor that gating leaves.
     - run power-baseline (power by instance of release-1.0b)
   * - 26
     - With the 133 gates of the top on its register trees, the tree builder
       put the SRAM gates on an early branch, left the bank gates' flops 80 to
       90 ps behind their leaves, and spread ``clk_dfe`` over 413 to 540 ps
       at SS. A second load on the ``hclk`` port net escaped the delay chain
       and left part of ``hclk`` 300 ps early.
     - medium
     - SRAM gates are hung on the built trees as ICGx3, bank gates are lifted
       toward the ungated registers' mean, early branch heads get delay
       buffers, and every delay branch takes all loads of its port net:
       441 to 524 ps on ``clk_dfe`` at the clock tree stage.
     - run rel11-cts; the flat clock tree check of run rel11-release2 (``clk_dfe`` 374 to 440 ps at SS)
   * - 27
     - The ECO placed a new hold buffer against its neighbour, with its
       output pin under a wire that it kept, and stopped with a short and an end-of-line fault on M2 that
       sign-off's routing and LVS checks found. Routing the nets of the
       markers again repeated them.
     - high
     - The ECO places each new or resized cell with a site of room on either
       side. Where a marker between signal nets is still left, the ECO route
       routes the whole level again from its guides.
     - run rel11-chan (ECO stage run again, sign-off's routing and LVS)
   * - 28
     - The project's own timing sessions treated the kit's clock gate three
       ways. The ECO read a copy of the sequential views without the
       condition on the gate's falling arc, the flat timing check set SE to 0
       at every gate in shift mode, and the constraint check excused the
       register pins and output ports that held gates feed, so those were
       never checked in shift mode.
     - medium
     - Every own timing session (flow stages, constraint check, ECO, flat
       timing, insertion and skew, idle power) reads the one copy that
       ``flow/common/gate_views.tcl`` writes, as sign-off treats the gate.
       The excuse is gone, and each check reports the registers behind gates
       that it times in its mode and fails if any is untimed.
     - ``make ci-flow``: the constraint check passes on the partition with
       4,092 of 4,092 gated registers timed in shift mode, and fails on a
       shift SDC that leaves ``obs_valid`` without an output delay; flat
       timing and the ECO of run rel11-release
   * - 29
     - The top's clock tree hung the gate of SRAM ``u_buf9`` on a leaf
       behind ``u_pair4``'s address gate, so the SRAM would have been clocked
       only while ``u_pair4`` addressed. The balancing also read falling-edge
       banks on the rise, 20 to 30 ps ahead of their active edge at SS.
     - high
     - SRAM pins and their gates are hung only on leaves of the ungated
       trees, falling-edge flops are measured on the fall less half a
       period, and delay-buffer counts are rounded to the nearest.
     - trial on run rel11-cts's placement (``clk_dfe`` 445 to 531 ps at
       global route against 448 to 544); run rel11-release, sign-off's
       equivalence and gate-level checks and the flat clock tree check
   * - 30
     - The partition's ECO route stopped with DRT-1231 on the SE pin of a
       flop far from any change. Removing that flop's wires and routing
       again left markers between six signal nets.
     - medium
     - The ECO route takes the full route of the level from its saved
       guides whenever the router stops. Markers between signal nets are
       listed in its report and judged by sign-off (row 32).
     - run rel11-release (the partition's ECO stage)
   * - 31
     - A bridged read of chain 12 decoded inside its capture's ERROR window
       was answered OKAY with 0 when ``rst_dfe_n`` fell about three
       ``clk_dfe`` cycles after the readout's acknowledge. The readout's
       reset cleared the error flag while ``hclk`` still saw the
       acknowledge, and ``hresetn`` likewise set the applied copy to the
       defaults while a relay could still copy it.
     - high
     - The error flag has no reset and is loaded in the decode cycle. The
       applied copy keeps its value through ``hresetn`` and takes the
       defaults where the resend raises its request. The crossing reasons
       say how each value holds through its own reset.
     - ``test=conflicts`` (task ``error_read_across_dfe_reset``), gate-level
       runs and crossings of run rel11-release2
   * - 32
     - The top's ECO route left an M2 short between the output net of a
       new shift-mode hold buffer and a kept net whose M2 wire ran over
       that output pin, and the ECO left ``place4642/Y`` 3.7 ps over the
       slew limit at SS: ``repair_design`` found the pin on the routed
       wires and changed nothing.
     - high
     - A mending stage of the top after the ECO route gives the driver
       of each slew miss a faster flavour of the same cell, or else a
       stronger cell, until its slew on the extracted wire is under 95% of
       the limit, takes the wires off both nets of each short in the
       router's markers and off every kept net whose M1 or M2 wire lies
       over a pin of a cell that it moves or touches so, and routes those
       nets again.
     - sign-off's routing, LVS and electrical checks of run
       rel11-release2b

The review also checked and found to hold the sample rates, the word layouts
against the macro widths, the macro sizes against their LEFs, the port budgets,
the top-to-partition paths, the 595 ps insertion cap, the one-cycle NCO loop,
one micro-rotation per ``clk_orx`` cycle, and the observation latency of
14 + ``ROT_STAGES`` cycles against the limit of 36.

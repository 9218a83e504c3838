Bornholm-DPDC specification
===========================

Design
------

Bornholm-DPDC captures the feedback (ORx) signal of one of 16 transmit chains
together with the two band references that the DFE sent to that chain, so that
firmware can train its digital predistortion. One wideband ORx serves all 16
chains. A scheduler picks the next chain, switches the RF matrix and the DFE
reference tap to it, waits until the switch has settled and the new chain's
references have arrived, and then captures 256 pairs in 256 ``clk_dfe`` cycles.

Four identical capture channels, each a hardened partition, tune to band A,
band B and the two third-order intermodulation products, and decimate the
2457.6 Msps ORx stream by four to one complex sample per ``clk_dfe`` cycle. The
top holds the scheduler, a reference delay line, the capture writer with its 20
SRAM macros, and the AHB-Lite port. The block is built in ASAP7.

.. list-table:: Levels and instances
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at synthesis
   * - Top
     - ``dpdc_top``
     - one
     - 37,421 of its own (planned 15,000)
   * - Partition
     - ``dpdc_chan``
     - ``u_chan0`` band A, ``u_chan1`` band B, ``u_chan2`` IM3 low (2fA - fB),
       ``u_chan3`` IM3 high (2fB - fA)
     - 25,956 each (planned 24,000)

The four channels differ only in the frequency that firmware programs and in
where the capture writer stores their output. The partition parameter
``ROT_STAGES`` sets the number of micro-rotations per rotator. It is 12, set as
the module default in the generated package ``dpdc_chan_pkg``, because the top
instantiates the partition without a parameter override. The plan allowed 12
to 16 stages. 12 came nearest the planned 24,000 cells of a partition, with
25,956 cells against 27,108 at 14 and 28,775 at 16 in the ORFS synthesis of run
chan-synth-trial. Throughput does not depend on the stage count.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_orx``
     - 0.8138 ns (1228.8 MHz)
     - ORx ingress, the four channel datapaths, start and enable distribution,
       the channels' configuration shadows
   * - ``clk_dfe``
     - 1.6276 ns (614.4 MHz)
     - DFE ingress, delay line, time stamp, scheduler, capture writer, readout,
       all 20 macros, the FIFO read sides
   * - ``hclk``
     - 4.0 ns (250 MHz)
     - AHB-Lite slave, registers, the applied configuration copy
   * - ``clk_scan``
     - 10 ns (100 MHz)
     - shift mode only, driven into all three clock ports

The three functional clocks are asynchronous to each other. The ports and
registers are specified in ``doc/interface.rst``. Two Python models are the
reference for verification. ``model/channel.py`` computes the channel output
bit for bit, and ``model/capture.py`` gives the scheduler order, the start
rule, the pairing, the buffer words and the time stamps.

Capture channel
---------------

Each channel has two lanes, one for each sample of the 64-bit ORx word, so it
takes one word per ``clk_orx`` cycle whatever ``ROT_STAGES`` is. A sample is a
16-bit two's complement I and Q pair. Lane 0 carries sample 0 of the word
(``I0``, ``Q0``), which is the earlier in time.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Observation path in ``clk_orx`` register stages
   :header-rows: 1

   * - Stage
     - Registers
   * - ORx port register (top)
     - 1
   * - Repeater register (top)
     - 1
   * - Partition input register
     - 1
   * - Quadrant step
     - 1
   * - Micro-rotations
     - ``ROT_STAGES`` (12)
   * - Scale multiplication
     - 2
   * - Rounding
     - 1
   * - HB1
     - 3
   * - HB2
     - 3
   * - FIFO write
     - 1
   * - Total (``CHAN_LATENCY``)
     - 14 + ``ROT_STAGES`` = 26

The observation path from the ORx port register to the crossing FIFO write has
26 register stages, both ends included. An HB2 output is therefore written into
the FIFO at the 25th ``clk_orx`` edge after the edge at which the ORx port
register captured the newest word of its filter window. The limit is 36 stages,
which firmware's loop-delay compensation and time-stamp arithmetic assume. The
spare stages are kept for timing.

The channel's registers run behind three integrated clock gates
(``clock_gate``), so an idle channel has no clock edge but at its control
inputs and synchronizers. The front gate clocks the ORx input register, the
``cfg_fcw`` and ``cfg_phase`` registers and the NCO. Its enable is the
registered ``ctl_wake`` or ``ctl_enable``, ORed with either reset. The top
raises ``ctl_wake`` when the scheduler's decision begins, about six ``clk_orx``
cycles before ``ctl_enable``, so the gate is open at least two edges before the
edge that takes word 0. The configuration registers therefore hold the applied
set before the NCO reloads from them. The datapath gate clocks the rotators,
the filters and the FIFO's write side, and its enable is the registered
``ctl_enable`` ORed with the channel's ``clk_orx`` reset and with the
``clk_dfe`` reset as seen in ``clk_orx``, so that every gated flop sees either
reset. The read gate clocks the FIFO's read side (see Crossing FIFO).
``test_mode`` holds every gate open. Because the gated pipeline keeps stale
data from its previous enable period, an output is defined only when its whole
filter window lies at or after word 0.

Word 0 is the ``orx_data`` word at the partition port in the cycle in which
``ctl_enable`` is first 1 there, and word *m* is the *m*-th word after it. The
partition input register and the registered enable take both at the same edge.

NCO
~~~

The NCO is a 32-bit phase accumulator in units of 2^-32 turn. While
``ctl_enable`` is 0 and the front gate is open, it reloads ``cfg_phase`` every
cycle, so word 0 enters the rotator with phase ``cfg_phase``. While the front
gate is shut it holds. From then on it adds ``2*cfg_fcw`` every
cycle, modulo 2^32, and its loop closes in one ``clk_orx`` cycle. The phase of
word *m* is ``cfg_phase + 2m*cfg_fcw`` in lane 0 and
``cfg_phase + (2m+1)*cfg_fcw`` in lane 1. All four channels see the enable rise
in the same cycle, so their phases are coherent. ``cfg_fcw`` and ``cfg_phase``
must be on the port from the cycle before ``ctl_enable`` rises and must not
change while it is 1, and the configuration transfer guarantees this.

Rotator
~~~~~~~

Each lane turns its sample by minus its phase *p*. The rotator follows the
micro-rotation of equation (1) in Section II.A of "High Precision DCT CORDIC
Architectures for Maximum PSNR", one stage per cycle, and removes the gain *K*
of equation (3) after the last stage with a shift-add constant multiplication.

#. The sample is widened to 20 bits with two fraction bits (``xi = I << 2``,
   ``xq = Q << 2``).
#. The quadrant step takes ``q = p[31:30]`` and forms (x, y) as (xi, xq),
   (xq, -xi), (-xi, -xq) or (-xq, xi) for q = 0, 1, 2 and 3.
#. The residual angle starts as ``z = {2'b00, p[29:8]}``, a 24-bit signed
   value in units of 2^-24 turn.
#. Micro-rotation *i* (0 to ``ROT_STAGES`` - 1) takes d = +1 when z >= 0 and
   d = -1 otherwise, and forms ``x + d*(y >>> i)``, ``y - d*(x >>> i)`` and
   ``z - d*A[i]`` with ``A[i] = round(atan(2^-i) / (2*pi) * 2^24)``. The shifts
   are arithmetic (floor). x and y stay within 20 bits.
#. Both x and y are multiplied by the integer ``KC``, which approximates
   *K* times 2^18 (``KF`` = 18) with at most 8 nonzero signed digits and an
   error below 2^-17. The product is kept at full precision over two
   pipeline stages.
#. The result is ``sat16((v + 2^19) >>> 20)``, which rounds away the 18
   fraction bits of ``KC`` and the two bits of the widening, and clamps to
   [-32768, 32767].

``model/gen_constants.py`` computes the angles and ``KC`` and writes them to
``model/constants.json`` and ``rtl/chan/dpdc_chan_pkg.sv``. ``KC`` is 159188
(7 signed digits) for every allowed stage count. At 12 stages a full-scale tone
through the rotator shows a spurious-free range of 79.0 dBc. The script gives
84.4, 97.1, 97.0 and 105.9 dBc for 13, 14, 15 and 16 stages. Note that a sample
with both I and Q near full scale can exceed 16 bits once rotated, and is then
clamped.

Half-band decimators
~~~~~~~~~~~~~~~~~~~~

HB1 takes both lanes and gives one output per cycle. The rotated samples form
the sequence ``s[2m] = r0`` and ``s[2m+1] = r1`` of word *m*, and HB1 computes

``y[m] = sat16(rnd(sum_k h1[k] * s[2m+1-k], C1))`` for k = 0 to N1 - 1,

separately for I and Q, with ``rnd(v, c) = (v + 2^(c-1)) >>> c``. HB2 takes one
HB1 output per cycle and gives one output every other cycle,

``z[j] = sat16(rnd(sum_k h2[k] * y[2j+1-k], C2))`` for k = 0 to N2 - 1.

Its decimation phase is fixed by word 0, so the newest HB1 output of ``z[j]``
is ``y[2j+1]`` and the newest ORx word of its window is word 2j+1. The
coefficients are symmetric half-band CSD integers with the center tap at
2^(C-1). They are listed in ``model/constants.json``. The achieved figures
below come from ``python3 model/gen_constants.py``. Passband and stopband are
given as fractions of the filter's input rate.

.. list-table:: Half-band figures
   :header-rows: 1

   * - Filter
     - Taps
     - Scale
     - Passband
     - Ripple (limit)
     - Stopband from
     - Rejection (target)
   * - HB1
     - 11 (N1)
     - 2^11 (C1)
     - 0 to 0.081 (200 MHz at 2457.6 Msps)
     - 0.0023 dB (0.01 dB)
     - 0.419
     - 73.3 dB (70 dB)
   * - HB2
     - 19 (N2)
     - 2^13 (C2)
     - 0 to 0.163 (200 MHz at 1228.8 Msps)
     - 0.0160 dB (0.05 dB)
     - 0.337
     - 60.7 dB (60 dB)

The oldest and the newest ORx sample of one HB2 output's window lie
(N1 - 1) + 2(N2 - 1) = 46 samples apart, which is 23 ORx words. The window's
center lies 23 ORx samples (9.36 ns) before its newest sample, which is the
group delay of the two filters.

Numerics and rounding
~~~~~~~~~~~~~~~~~~~~~

Every shift is arithmetic (floor), every rounding adds half an LSB before the
shift, and every 16-bit output saturates. Nothing wraps.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Scale
   * - ORx sample, channel output (I, Q)
     - 16
     - integer
   * - NCO phase
     - 32
     - 2^-32 turn
   * - Rotator x, y
     - 20
     - two fraction bits
   * - Residual angle
     - at most 24, narrowing per stage as listed in ``model/constants.json``
     - 2^-24 turn
   * - Scale product
     - 38
     - 20 fraction bits, rounded to 16
   * - HB1 sum
     - 28
     - 2^-11, rounded to 16
   * - HB2 sum
     - 30
     - 2^-13, rounded to 16

The widths hold the largest full-scale input, so the bit-exact result does not
depend on them.

Crossing FIFO
~~~~~~~~~~~~~

Each channel writes its HB2 outputs as ``{Q, I}`` into a 16 x 32 FIFO whose
read side runs on ``clk_dfe``. The pointers are Gray coded and cross through
two-flop synchronizers. The head word sits in a register in front of the
memory, so the FIFO holds 17 words. Writing starts at the edge that ends the
first cycle in which the partition's registered ``ctl_start`` is 1, with the
first output that reaches the FIFO at that edge or later, and goes on with
every output while it stays 1. A write that finds the FIFO full is dropped and
sets a flag that ``obs_overflow`` shows in ``clk_dfe`` until the next rise of
``ctl_start`` or a reset of either domain. Both pointers reset when either
domain is in reset, each reset reaching the other side through its own
synchronizer.

The read side runs behind the read gate, whose enable is exactly the condition
under which one of its registers can change: either reset, a word in the
memory, a pop, or an overflow flag that differs from its synchronized copy.
The gate therefore changes no function. The write pointer's synchronizer, the
registered ``obs_pop`` and ``rst_dfe_n`` and the ``clk_orx`` reset synchronizer
stay on the free clock.

``obs_pop`` is registered at the partition input. A pop that the top drives in
``clk_dfe`` cycle *t* takes the word that ``obs_data`` shows in cycle *t* + 1,
provided ``obs_valid`` is 1 in that cycle, and the head word changes two cycles
after the pop.

Capture sequence
----------------

Cycle numbers in this section count ``clk_dfe`` cycles as a waveform shows
them. A registered signal that changes at the edge that begins cycle *n* has
its new value in cycle *n*, and an input is on its port in cycle *n* when the
edge that ends cycle *n* samples it. *S* is the switch cycle, *F* the start
cycle and *P* the cycle in which the writer takes pair 255.

.. list-table:: One capture
   :header-rows: 1

   * - Cycle
     - Event
   * - *S* - 4
     - The decision begins and samples the weights and ages.
   * - *S*
     - ``rfsw_sel``, ``dfe_tap_sel``, ``rfsw_en`` and ``ctl_enable`` change
       (switch edge).
   * - *F* = *S* + ``START_WAIT``
     - ``ctl_start`` rises and the frame stamp is taken.
   * - *F* + 12 or *F* + 13
     - The writer takes pair 0, depending on the phase of the two clocks.
   * - *P* = pair 0 + 255
     - The writer takes pair 255.
   * - *P* + 2
     - ``rfsw_en``, ``ctl_enable`` and ``ctl_start`` fall.
   * - *P* + 3
     - Pair 255 is written to the macros.
   * - *P* + 4
     - The full bits, the time-stamp table entry and the ping-pong
       information are set, and the capture-done event leaves for ``hclk``.

Scheduler
~~~~~~~~~

A chain is eligible when ``RUN`` is 1, its weight is not 0 and its buffer is
not full. A decision begins at most one cycle after all of the following hold:

* ``RUN`` is 1 and the ``clk_dfe`` configuration is valid,
* ``clk_dfe`` sees no configuration request from ``hclk`` and has no transfer
  in progress,
* at least one ping-pong buffer is empty,
* ``clk_orx`` is not in reset (as seen in ``clk_dfe``),
* the writer is idle, so the previous capture has ended and its drain is
  complete,
* at least one chain is eligible.

The decision samples the weights and ages in its first cycle and picks the
eligible chain with the largest sum of weight and age (9 bits), ties going to
the lower chain index. The reduction is a pipelined tree, and the switch edge
comes 4 cycles after the decision began. At the switch edge ``rfsw_sel`` and
``dfe_tap_sel`` take the chain number and ``rfsw_en`` and ``ctl_enable`` rise.
The picked chain's age becomes 0 and every other chain that was eligible in the
decision's first cycle grows by one, saturating at 255. The other chains keep
their age. If ``clk_dfe`` sees a ``clk_orx`` reset before the switch, the
decision is dropped without a switch and the ages keep their values.

Start rule
~~~~~~~~~~

``ctl_start`` rises exactly ``START_WAIT`` cycles after the switch cycle, so
*F* = *S* + ``START_WAIT`` with

``START_WAIT = max(max(SETTLE, ENABLE_PATH) + FILTER_SPAN, LOOP_DELAY + TAP_LATENCY + REF_PATH) + OBS_PATH``.

The scheduler counts with the free-running count and a difference compare, so
a frame sync or a count wrap has no effect on it. The rule guarantees two
things, which the testbench can check at the ports.

* Every ORx word in the filter window of pair 0 was captured by the ORx port
  register more than ``SETTLE`` + 1/2 ``clk_dfe`` periods after the switch
  edge, and at or after word 0.
* The reference of pair 0 was on ``dfe_ref_data`` in cycle
  *S* + ``TAP_LATENCY`` + 2 or later. ``TAP_LATENCY`` is the DFE's delay from
  a change of ``dfe_tap_sel`` to the new chain's references.

.. list-table:: Start rule constants (``clk_dfe`` cycles, ``dpdc_top_pkg``)
   :header-rows: 1

   * - Constant
     - Value
     - Derivation
   * - ``FILTER_SPAN``
     - 12
     - the 23 ORx words from the oldest to the newest word of an HB2 window,
       ((46 + 1) / 2 + 2) / 2 in integer division
   * - ``OBS_PATH``
     - 11
     - (``CHAN_LATENCY`` + 1) / 2 - ``START_PATH`` = 13 - 2, the observation
       path in ``clk_dfe`` cycles less the start's shortest path to the first
       FIFO write
   * - ``START_PATH``
     - 2
     - ``ctl_start`` passes a two-flop synchronizer and a distribution register
       in ``orx_ingress`` and the partition input register, so the first FIFO
       write comes more than 4 ``clk_orx`` cycles after the start edge
   * - ``REF_PATH``
     - 2
     - margin for the pairing tolerance of one ``clk_dfe`` cycle
   * - ``ENABLE_PATH``
     - 2
     - the least ``SETTLE`` that counts, because word 0 passes the ORx port
       register at most 2 ``clk_dfe`` cycles after the switch edge

.. list-table:: ``START_WAIT`` examples
   :header-rows: 1

   * - ``SETTLE``
     - ``LOOP_DELAY``
     - ``TAP_LATENCY``
     - ``START_WAIT``
   * - 64
     - 0
     - 8
     - 87 (defaults)
   * - 0
     - 0
     - 0
     - 25 (the least)
   * - 100
     - 60
     - 40
     - 123
   * - 64
     - 120
     - 8
     - 141
   * - 64
     - 255
     - 8
     - 276
   * - 65535
     - 0
     - 8
     - 65558 (the most)

Pairing of observations and references
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DFE reference passes the DFE port register, a fixed delay of 20 registers
and then a 256-entry circular buffer in the two 128x64 macros, which is written
every cycle and read ``LOOP_DELAY`` entries behind the write pointer. Entry *e*
is stored in ``u_dly<e[0]>`` at address ``e[7:1]``. The read word is registered
before it reaches the writer. A reference that was on ``dfe_ref_data`` in cycle
*p* is paired in cycle *p* + ``LOOP_DELAY`` + ``D_FIXED`` exactly, and the pair
is written to the buffers at the third edge after that cycle.

``D_FIXED`` is 23, which is ``CHAN_LATENCY`` / 2 + 3 + ``PREFILL`` + 3 in
integer division. It matches the observation's own path from the ORx port
register to the pairing: 12.5 ``clk_dfe`` cycles to the FIFO write, up to one
cycle until the read side's synchronizer takes the write pointer, two more
until the head register shows the word, four of prefill and three for the
registered pop. ``LOOP_DELAY`` (0 to 255 cycles, up to 415 ns) is therefore the
loop from ``dfe_ref_data`` to ``orx_data`` alone.

Pair *k* of a capture holds HB2 output ``z[j0 + k]`` of every channel and the
reference paired in cycle pair 0 + *k*. Let ``t_o`` be the ``clk_orx`` edge at
which the ORx port register captured the newest word of ``z[j0 + k]``, ``t_r``
the ``clk_dfe`` edge at which the DFE port register captured the paired
reference, and T the ``clk_dfe`` period. Then

``(LOOP_DELAY - 0.5) * T <= t_o - t_r < (LOOP_DELAY + 0.5) * T``.

Put another way, the paired reference was on ``dfe_ref_data`` between
``LOOP_DELAY`` and ``LOOP_DELAY`` + 1 cycles before the observation's newest
word was on ``orx_data``, and never later. Where it falls in that range depends
on the phase between the two clocks, and it stays the same for the whole
capture. The range comes from the FIFO's clock crossing. In silicon it moves by
up to the setup time of the synchronizer flop, because a pointer change that
arrives just before a ``clk_dfe`` edge may be seen one edge later. The pairing
counts the observation from the newest word of its window, so the decimators'
9.36 ns of delay is not compensated. If you want each observation paired with
the reference at the center of its window, program ``LOOP_DELAY`` about 6
cycles above the measured loop.

When ``LOOP_DELAY`` is 0, the reference is taken from a bypass register with
the macro's read latency, because a read of the entry being written in the same
cycle has no defined result (the register file model returns unknown data).
AHB reads of the delay line wait while a capture is pairing, because they use
the same read port.

Capture writer
~~~~~~~~~~~~~~

At the start the writer takes ``pp0`` for the capture if its full bit is 0, and
``pp1`` otherwise. It then waits until all four ``obs_valid`` have been 1 for 4
consecutive cycles (``PREFILL``). From then on it pops all four FIFOs every
cycle, so each FIFO holds about seven words, and takes one pair per cycle for
256 cycles. Pair *k* is written at address *k* of the chain's buffer and of the
ping-pong buffer. A capture takes 256 ``clk_dfe`` cycles from its first to its
last write, both included.

.. list-table:: Buffer words (each field is ``{Q[31:16], I[15:0]}``)
   :header-rows: 1

   * - Buffer
     - Bits
     - Field
   * - ``u_buf<chain>`` (256 x 128)
     - [31:0]
     - ``ref_A``, DFE band A reference
   * -
     - [63:32]
     - ``ref_B``, DFE band B reference
   * -
     - [95:64]
     - ``obs_A``, ``u_chan0``
   * -
     - [127:96]
     - ``obs_B``, ``u_chan1``
   * - ``u_pp0`` or ``u_pp1`` (256 x 64)
     - [31:0]
     - IM3 low, ``u_chan2``
   * -
     - [63:32]
     - IM3 high, ``u_chan3``

Taking pair 255 ends the capture. ``ctl_start``, ``ctl_enable`` and
``rfsw_en`` fall 2 cycles later, while ``rfsw_sel`` and ``dfe_tap_sel`` keep the
chain. Pair 255 is written 3 cycles after it was taken. One cycle after that
write the full bits of the chain buffer and of the ping-pong buffer are set, the
time-stamp table entry of the chain and the ping-pong information (chain and
stamp) are written, and a capture-done event goes to ``hclk``. The writer pops
every FIFO from pair 255 on and becomes idle once all four ``obs_valid`` have
been 0 for 8 consecutive cycles. Only then can the next decision begin.

The scheduler never picks a chain with a full buffer and waits while both
ping-pong buffers are full, so a capture never overwrites data that firmware
has not read. Firmware reads a full buffer and then clears its bit through
``FULL_CLEAR``. A read of a buffer that a capture owns, from the cycle after the
start to the cycle of its last write, gets an ERROR response.

Each channel has its own pop credit and a 3-word queue in the writer. If some
FIFOs run empty while the others still deliver, the writer keeps popping the
others into their queues and takes a pair only when all four have a word, so
the four observations of a pair stay aligned. The other FIFOs absorb a gap of
about 10 words, and a longer gap overflows them. A pop that finds a FIFO empty
sets the underflow flag of ``DFE_STATUS``, and an ``obs_overflow`` during the
pairs sets its overflow flag. A gap shifts the references against the
observations, because the reference is taken in the cycle in which the pair is
complete, so you should discard a capture taken with either flag set. Neither
happens while both clocks run at their nominal rates.

Time stamps
~~~~~~~~~~~

The count is a free-running 32-bit count of ``clk_dfe`` cycles that only
``rst_dfe_n`` zeroes. The frame stamp of a capture is *F* - *r*, modulo 2^32,
where *r* is the last cycle, no later than *F* - 3, in which ``dfe_frame_sync``
was 1 on the port. A sync in cycle *F* - 2 or *F* - 1 therefore counts towards
the previous frame, and the smallest stamp is 3. A level held high counts as a
sync in every cycle. Without a sync since the ``clk_dfe`` reset, the stamp is
the value of the count in cycle *F*. The stamp is taken in cycle *F* and written
to the table and the ping-pong information at the capture end, so an aborted
capture leaves them unchanged.

Configuration
-------------

Firmware writes the live registers ``FCW0`` to ``FCW3``, ``PHASE0`` to
``PHASE3``, ``SETTLE``, ``LOOP_DELAY`` and ``TAP_LATENCY`` in ``hclk`` and
then writes ``CTRL.APPLY``. The apply copies the whole live set into the
applied copy in the same ``hclk`` cycle and queues a transfer. The shadows in
``clk_dfe`` and ``clk_orx`` load only from this held copy, never from the live
registers, so firmware may write the live registers at any time.

The transfer is made of two four-phase handshakes with level request and
acknowledge, each crossing through a two-flop synchronizer. The held copy is
sampled without a synchronizer, because ``hclk`` keeps it stable for the whole
transfer and through its own reset: ``hresetn`` leaves the copy as it is, and
the defaults that it calls for are loaded only where the resend queued by its
end raises the request, once the acknowledge of any abandoned transfer is seen
low. That is at least two ``hclk`` cycles (8 ns) after an abandoned request
fell, and ``clk_dfe``, and ``clk_orx`` through the forwarded request, copy
within 5.7 ns of that fall. A ``clk_orx`` in reset copies later, in a transfer
that ends with the configuration not valid.

#. ``hclk`` raises its request once its acknowledge input is low.
#. ``clk_dfe`` accepts the request only while the scheduler is idle, which
   means no decision, capture or drain is in progress. From then on it begins
   no decision. It clears its configuration valid flag (``DFE_STATUS[7]``),
   loads ``SETTLE``, ``LOOP_DELAY`` and ``TAP_LATENCY`` and raises its request
   to ``clk_orx``.
#. ``clk_orx``, where ``ctl_enable`` is 0, loads the four ``cfg_fcw`` and
   ``cfg_phase`` shadows and acknowledges.
#. ``clk_dfe`` drops its request, ``clk_orx`` drops its acknowledge, and
   ``clk_dfe`` then acknowledges to ``hclk``.
#. ``hclk`` drops its request. ``clk_dfe`` drops its acknowledge and sets the
   configuration valid again, unless it saw a ``clk_orx`` or ``hclk`` reset
   during the transfer. ``hclk`` ends the transfer when it sees the
   acknowledge fall.

``STATUS.APPLY_PENDING`` is 1 while a transfer is in flight or queued. With the
scheduler idle, it reads 0 at most 24 ``hclk`` cycles after the ``CTRL`` write.
An apply written while it is 1 is ignored and leaves the applied copy
unchanged, so you should poll it before each apply. Once ``clk_dfe`` sees a
request, no new decision begins, so an apply is not held off by back-to-back
captures. A decision that has already begun runs its capture with the old set,
and the transfer is accepted after its drain. ``DFE_STATUS[7]`` reads 0 from the
acceptance of every transfer until its end.

``hclk`` queues a transfer of the applied copy (a resend) when it sees the end
of a ``clk_orx`` or ``clk_dfe`` reset, and when its own reset ends. A reset on
either side returns that side's handshake to idle. ``clk_dfe`` holds its
request to ``clk_orx`` through a ``clk_orx`` reset, and ``clk_orx`` loads the
shadows again after it. If ``clk_dfe`` saw a ``clk_orx`` or ``hclk`` reset
during a transfer, or ``hclk`` abandoned it, the configuration stays not valid
until the resend that the end of that reset queued. A ``clk_orx`` reset also
holds the configuration not valid while ``clk_dfe`` sees it, so no capture
starts until the resend completes. After ``hresetn`` the applied copy takes the
defaults as the resend begins, and the resend loads them into both shadows, so after an
``hclk`` reset the captures run with the defaults until firmware applies its
set again.

.. list-table:: Configuration defaults
   :header-rows: 1

   * - Register
     - Default
   * - ``FCW0`` to ``FCW3``, ``PHASE0`` to ``PHASE3``
     - 0
   * - ``SETTLE``
     - 64
   * - ``LOOP_DELAY``
     - 0
   * - ``TAP_LATENCY``
     - 8

Clocks and resets
-----------------

Each domain has its own active-low reset port (``rst_orx_n``, ``rst_dfe_n``,
``hresetn``). The port asserts the reset asynchronously and a two-flop
reset synchronizer (``reset_sync``) releases it on the domain's clock. Only the
synchronizer flops have an asynchronous reset, because ASAP7 has no scan flop
with one. Behind the synchronizer every flop that has a reset takes it
synchronously. The ``clk_orx`` and ``clk_dfe`` resets reach each partition
through one register at the top and one inside the partition, ahead of the
clock gate. The AHB slave takes the ``hclk`` synchronizer output directly. In
``test_mode`` the synchronizers are bypassed so that the port drives the reset
directly.

Every domain exports a registered ``in_reset`` level, which the other domains
see through their own two-flop synchronizers. The ``clk_orx`` and ``clk_dfe``
levels fall one cycle before the partitions leave reset. No other domain can
observe that cycle, because its synchronizer takes at least one of its own,
longer, periods. No port accepts a transfer while the logic behind it is in
reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_orx_n``
     - Clears the four channels (pipelines, NCOs, FIFO write pointers), the
       ``cfg_fcw`` and ``cfg_phase`` shadows and the ORx ingress.
     - ``clk_dfe`` drops a decision, aborts a capture, resets the FIFO read
       pointers and marks its configuration not valid. ``hclk`` resends the
       applied copy when the reset ends. Registers and AHB are not affected.
   * - ``rst_dfe_n``
     - Clears the delay-line pointers, the count, the scheduler (weights, ages,
       ``RUN``), the full bits, the time-stamp table, the ping-pong
       information, the readout, the ``clk_dfe`` shadows and the FIFO read
       pointers. Macro contents, the DFE port register and the readout's read
       word and error flag, which ``hclk`` may still be sampling, are kept.
     - ``clk_orx`` resets the FIFO write pointers and holds ``ctl_enable`` and
       ``ctl_start`` at 0. ``hclk`` ends a pending bridged access with ERROR,
       answers new bridged accesses with ERROR, masks the capture events, and
       resends the applied copy when the reset ends.
   * - ``hresetn``
     - Clears every ``hclk`` register, sets the live set to the defaults and
       the applied copy to them as the resend at the reset's end begins, and
       clears the interrupt state.
     - The bridge and configuration handshakes return to idle. ``clk_dfe`` and
       ``clk_orx`` keep running and a capture in progress completes. The
       defaults are sent when the reset ends.

The resets may overlap and end in any order.

A ``clk_orx`` reset that ``clk_dfe`` sees in any cycle from the switch cycle to
*P* - 1 aborts the capture. No full bit is set, and the time-stamp table and
the ping-pong information keep their values. ``ctl_enable``, ``ctl_start`` and
``rfsw_en`` fall in the cycle after the one in which ``clk_dfe`` sees the reset,
and the aborted flag of ``DFE_STATUS`` is set one cycle later. The FIFOs are
drained, ``IRQ_STATUS[1]`` is set, and the configuration is sent again before
the next decision. The buffer contents of an aborted capture are undefined. A
``clk_orx`` reset seen from cycle *P* on does not abort, and the capture
completes.

A ``clk_dfe`` reset ends a pending bridged access with the two-cycle AHB ERROR
response, and every bridged access while ``hclk`` sees the reset gets ERROR.
A capture that a ``clk_dfe`` reset interrupts leaves no trace, because the full
bits and the table are cleared. The capture events cross to ``hclk`` as
toggles, and ``hclk`` ignores them while it sees the ``clk_dfe`` reset and for
one cycle after, so that a toggle cleared by that reset raises no interrupt.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset port must be held low for at least 64 ns, which spans 16 ``hclk``
cycles, more than 39 ``clk_dfe`` cycles and more than 78 ``clk_orx`` cycles.
Within that time the reset must reach every flop of its domain, and every other
domain must see it and return its side of each crossing to idle before the
domain leaves reset. Otherwise the domain could leave reset and serve a request
that the other side has already abandoned. The table gives the longest of these
chains, counted with three edges for each two-flop synchronizer (one edge of
sampling uncertainty). The synchronizers assert their output as soon as the
port falls.

.. list-table:: What a reset must cover
   :header-rows: 1

   * - Chain
     - ``rst_orx_n``
     - ``rst_dfe_n``
     - ``hresetn``
   * - Every flop of the domain in reset, partitions included
     - 3 edges, 2.4 ns
     - 3 edges, 4.9 ns
     - 1 edge, 4.0 ns
   * - Other side resets its FIFO pointer and this side sees it
     - 1.6 + 4.9 + 1.6 + 2.4 = 10.5 ns
     - 3.3 + 2.4 + 0.8 + 4.9 = 11.4 ns
     - none
   * - Other domains see the reset
     - ``clk_dfe`` 0.8 + 4.9 = 5.7 ns, ``hclk`` 0.8 + 12 = 12.8 ns
     - ``hclk`` 1.6 + 12 = 13.6 ns
     - ``clk_dfe`` 4 + 4.9 = 8.9 ns
   * - Handshake back to idle
     - none, ``clk_orx`` serves the held request again after its reset
     - ``hclk`` drops its bridge request and ``clk_dfe`` sees it low,
       1.6 + 12 + 4 + 4.9 = 22.5 ns
     - none, ``hclk`` raises a request only after its acknowledge is low

The longest chain is 22.5 ns, so 64 ns leaves a factor of 2.8 for slow-corner
synchronizer resolution and for the ports' own edge rates.

Size
----

Both levels are synthesized flat by ORFS, so the netlist that placement reads
has no unit boundaries. The cells of each unit therefore come from a second
synthesis of the same RTL, with the same cell libraries, Vt list (LVT, RVT,
SLVT) and don't-use list, that keeps every module. You make it with
``make synth-units``, and its report is ``runs/reports/synth-units.txt``. The
tables give the cells and the standard-cell area of each unit in that
synthesis, and the flops of the flat netlist whose names begin with the unit's
instance name. Identical instances are given once, with the count for each.

.. list-table:: Cells per unit of the top
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Area (um2)
     - Content
   * - ``u_capture_writer``
     - ``capture_writer``
     - 7,031
     - 1,452
     - 897.6
     - stamp table (512 flops), four 3-word pair queues (384), the held
       channel words and the registered buffer word
   * - ``u_scheduler``
     - ``scheduler``
     - 4,069
     - 552
     - 515.5
     - weights and ages (256 flops), 16 adders and 15 comparators of the
       pick, age counters, the start compare
   * - ``u_ahb_slave``
     - ``ahb_slave``
     - 4,044
     - 732
     - 495.7
     - live set and applied copy (2 x 288 flops), AHB and bridge registers,
       six synchronizers, the register read mux
   * - ``u_ref_delay``
     - ``ref_delay``
     - 3,775
     - 1,503
     - 580.1
     - the 20 fixed-delay stages of 64 bits (1,280 flops), bypass, read and
       output registers
   * - ``u_readout``
     - ``readout``
     - 3,068
     - 133
     - 293.3
     - read muxes over the stamp table, weights, ages, status, buffer pairs
       and delay line
   * - ``u_orx_ingress``
     - ``orx_ingress``
     - 1,705
     - 393
     - 228.3
     - ORx port and repeater registers (128 flops), the ``cfg_fcw`` and
       ``cfg_phase`` shadows of the four channels (256 flops)
   * - ``u_pair0`` to ``u_pair7``
     - ``macro_pair`` (128 bits)
     - 1,307 each
     - 185 each
     - 148.8 each
     - write word, addresses, the 2:1 read mux and the lane select of a
       buffer pair
   * - ``u_pp_pair``
     - ``macro_pair`` (64 bits)
     - 719
     - 120
     - 85.8
     - the same for the ping-pong pair
   * - ``u_buf0`` to ``u_buf15``
     - ``sram_256x128``
     - 278 each
     - 10 (even), 138 (odd)
     - 48.6 each
     - falling-edge input flops of the macro and their inverters
   * - ``u_pp0``, ``u_pp1``
     - ``sram_256x64``
     - 150 each
     - 10, 74
     - 26.2 each
     - the same for a ping-pong macro
   * - ``u_dly0``, ``u_dly1``
     - ``rf_128x64``
     - 163 each
     - 2, 80
     - 28.3 each
     - the same for a delay-line register file
   * - ``u_timestamp``
     - ``timestamp``
     - 970
     - 96
     - 115.1
     - count, frame base and stamp with their three 32-bit adders
   * - ``u_config_dfe``
     - ``config_dfe``
     - 484
     - 87
     - 63.2
     - ``clk_dfe`` shadows, the ``START_WAIT`` terms and the transfer
       handshakes
   * - ``u_dfe_ingress``
     - ``dfe_ingress``
     - 130
     - 65
     - 23.7
     - DFE port register
   * - ``u_reset_orx``, ``u_reset_dfe``, ``u_reset_hclk``
     - ``reset_sync``
     - 6 each
     - 2 each
     - 1.0 each
     - reset synchronizers
   * - ``u_sync_orx_reset``, ``u_sync_hclk_reset``
     - ``sync_bit``
     - 4 each
     - 2 each
     - 0.7 each
     - reset levels seen in ``clk_dfe``
   * - ``dpdc_top`` itself
     -
     - 18
     - 5
     - 2.4
     - reset pipeline registers
   * - Total, hierarchy kept
     -
     - 41,569
     - 7,978
     - 5,382.3
     -
   * - Flat netlist ``build/dpdc_top/1_synth.v``
     -
     - 37,421
     - 7,978
     - 4,770.9
     - 4,148 cells (10%) fewer than the hierarchical synthesis, see below

.. list-table:: Cells per unit of the partition
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Area (um2)
     - Content
   * - ``u_rotator0``, ``u_rotator1``
     - ``dpdc_chan_rotator``
     - 9,048, 8,587
     - 959 each
     - 1,179.9, 1,135.9
     - quadrant step, 12 micro-rotations and the scale multiplication of a
       lane
   * - ``u_hb2_i``, ``u_hb2_q``
     - ``dpdc_chan_hb2``
     - 3,080, 2,965
     - 445 each
     - 469.8, 457.4
     - 19-tap half-band
   * - ``u_fifo``
     - ``dpdc_chan_fifo``
     - 2,971
     - 587
     - 389.6
     - 16 x 32 memory in flops (512), head register, Gray pointers and their
       synchronizers
   * - ``u_hb1_i``, ``u_hb1_q``
     - ``dpdc_chan_hb1``
     - 1,730, 1,613
     - 248 each
     - 259.4, 246.0
     - 11-tap half-band
   * - ``u_nco``
     - ``dpdc_chan_nco``
     - 812
     - 63
     - 101.7
     - phase accumulator and the phase of lane 1
   * - ``u_gate``, ``u_orx_reset_sync``
     - ``dpdc_chan_gate``, ``sync_bit``
     - 16, 4
     - 6, 2
     - 2.9, 0.7
     - clock gate with its enable and reset synchronizers
   * - ``dpdc_chan`` itself
     -
     - 315
     - 152
     - 54.1
     - input registers (ORx word, ``cfg_fcw``, ``cfg_phase``) and the word
       parity pipeline
   * - Total, hierarchy kept
     -
     - 31,141
     - 4,114
     - 4,297.4
     -
   * - Flat netlist ``build/dpdc_chan/1_synth.v``
     -
     - 25,956
     - 4,114
     - 3,599.5
     - 5,185 cells (17%) fewer than the hierarchical synthesis, see below

The flat netlist of the top has 4,148 cells fewer than the hierarchical
synthesis, for two reasons. Flat synthesis merges flops that hold the same
value in different units. The two macros of a pair take the same write word, so
in the flat netlist they share one set of falling-edge write-data flops (128 in
a buffer pair and 64 in the ping-pong pair), and the two delay-line register
files share 78 of their 80. The flat netlist therefore has 7,978 flops against
9,144, and 1,166 inverters fewer with them. Flat synthesis also optimizes
across unit boundaries. Every flop of the kit that synthesis may use has an
inverting output only, because ``DFFHQx4`` and ``DFFLQx4``, the two with a true
output, have no scan twin and are on the don't-use list. A flop therefore needs
an inverter unless the logic that it feeds takes the inverted value, and only
the flat synthesis can arrange that across a boundary. This accounts for most
of the other 1,797 inverters of the hierarchical synthesis. In the partition
the difference is 5,185 cells, of which only 16 are flops. The rotator and
filter sums are built of a compressor module that is instantiated once for each
reduction level (38 instances), and the hierarchical synthesis maps each level
on its own. How much of the difference this accounts for was not measured.

The top's own logic is therefore 37,421 cells at synthesis, or 33,442 without
buffers and tie cells, which is the count of sign-off's size check (run
release-1.0b) and about what placement starts from once it has removed the
synthesis buffers. This replaces the planned 15,000. Its cell area of
4,771 um2 is 1.7 times the 2,800 um2 first assumed for the floorplan, and the
count grows more than the area because one cell in five is an inverter. The
cause is the number of flops. The top holds 7,978 (2,327 um2, about half of its
cell area): 2,950 at the macro ports (the falling-edge input flops of the 20
macros and the registers of the nine pairs), 1,503 in the reference delay line,
1,452 in the capture writer, 732 in the AHB slave and 552 in the scheduler. Each
is a flop with an inverting output and, unless the logic behind it takes the
inverted value, an inverter. The ``clk_dfe`` units hold 86% of the cells of the
hierarchical synthesis. A partition has 25,956 cells at synthesis (24,652
without buffers and tie cells, run release-1.0b) against the planned 24,000,
so the block has about 132,000 cells without buffers and tie cells rather than
the planned 111,000.

Every unit's count follows from what its RTL holds, as the last column lists
it, and no unit holds logic that its function does not need. The only
differences that function does not explain lie between identical instances of
the partition. The two rotator lanes, and the I and Q filters, are the same
module with the same parameters, and yet differ by 4 to 7% (9,048 against
8,587 cells for the rotators). This is the spread of the mapping, not of the
RTL.

Floorplan
---------

Data flows from west to east. The four partitions stand in one column along the
west edge, separated by 11.97 um channels, so that each is close to the ORx
pins. From south to north they are ``u_chan2`` and ``u_chan3``, the IM3
channels, beside the ping-pong buffers, then ``u_chan0`` and ``u_chan1``, so
that band B lies above band A as in the buffer word. The column is centred on
the west edge, where ``clk_orx`` enters. The ORx ingress and the ``clk_orx``
trunk run in a 15 um strip between the west edge and that column. Each partition
has its ORx data input and ``clk_orx`` on its west edge, and ``clk_dfe``, its
resets and its observation, control, configuration and test pins on its east
edge (``flow/dpdc_chan/pins.tsv``). Its datapath runs west to east in pipeline
order.

The 16 chain buffers stand at the east edge in two rows of four mirrored pairs
(MY and R0). The kit macros have their pins on the west edge, so the MY macro
of each pair faces the R0 macro across a shared 12.99 um channel. That channel
holds the pair's registers, the falling-edge input flops of both macros (148 a
pair in the flat netlist, since the two macros share their 128 write-data
flops) and the 2:1 read mux, and the readout engine adds an 8:1 mux. The
ping-pong buffers stand beside the IM3 partitions with their pins facing west,
across a 21.6 um channel from the partition column. The two delay-line register
files form a mirrored pair at the north edge of the core, centred over the
writer column. The AHB slave and its register file are fenced into a strip
along the south edge under the buffer rows. The DFE ingress, the delay-line
registers and the scheduler are not fenced, because a fence holds only the
flops, which alone keep their unit's name after flat synthesis, and their logic
then packed at the fence's edge (run top-place2). Macros are placed in R0 or MY
only, with a 1.08 um keep-out halo that leaves room for hold cells on their
pins.

The top's ports stay in the middle half of their edge: the ORx port on the
west, the DFE and RF switch ports on the north, the AHB port on the south, and
``test_mode`` and scan on the east (``flow/dpdc_top/pins.tsv``).

The outlines were derived from the synthesized netlists and the starting
utilizations, and have been frozen since RTL freeze. The floorplan scripts
(``flow/dpdc_chan/floorplan.tcl`` and ``flow/dpdc_top/floorplan.tcl``) keep the
row counts fixed and report the utilization that the netlist gives, and the
figures below come from their reports (runs chan-place and top-place).

.. list-table:: Floorplan sizes
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Partition
     - die 138.672 x 49.950 um, core 137.592 x 48.870 um (181 rows of 2,548
       sites), 58.0% utilization
     - The synthesized cells take 3,599.5 um2 and the scan swap adds
       299.9 um2. At 58% that needs 6,723 um2 of core. The die may be at most
       50 um tall, which with a 0.54 um margin gives 181 rows of 0.27 um. The
       width follows as 2,548 sites of 0.054 um.
   * - Partition column
     - 235.710 um tall
     - 4 x 49.950 + 3 x 11.970 um (a 12 um channel, with the partition pitch
       rounded down to the 0.048 um track grid), centred in the 271.080 um core
   * - Top macros
     - 24,438 um2
     - 16 x 16.72 x 84.0 + 2 x 16.72 x 42.0 + 2 x 8.36 x 33.6 um2
   * - Top
     - die 413.100 x 275.400 um (3:2, 113,768 um2), core 408.780 x
       271.080 um (1,004 rows of 7,570 sites), 51.9% utilization
     - 4,770.9 um2 of synthesized cells, 581.2 um2 of scan swap growth, the
       macros and 4 x 6,926.7 um2 of partitions make 57,496.8 um2, which needs
       110,571 um2 of core at 52%. With a 2.16 um margin and a 3:2 die, 1,004
       rows is the least even row count that holds it. An even count keeps
       the core a whole number of sites wide, since each row of height brings
       7.5 sites of width.
   * - West strip
     - 15 um
     - ORx port and repeater registers (64 bits each) and the ``clk_orx`` trunk
   * - Writer column
     - 69.264 um wide
     - from the partition column (east edge at 155.808 um) to the buffer field
       (225.072 um), with the ping-pong buffers at its west side
   * - Buffer field
     - 185.824 x 214.896 um
     - four pairs at a 46.464 um pitch, each 2 x 16.72 um with a 12.99 um
       channel, at the east edge of the core. Two rows of 84 um stand
       46.896 um apart.
   * - South strip
     - 17.28 um
     - the AHB slave's fence under the south row of buffers, less eight rows
       at the die edge for the port buffers
   * - North strip
     - 38.88 um
     - the delay-line register files (33.6 um tall) at the north edge of the
       core, above the north row of buffers

Partitions route signals on M2 to M5, with M1 for the rails only, and have
their supply pins on M5 straps at a 5.4 um pitch
(``flow/dpdc_chan/settings.tcl`` and ``pdn.tcl``). The top routes signals on M2
to M7, and over the partitions on M6 and M7. Its grid has straps on M5 to M7,
denser over the two register files, and M8 and M9 carry its power mesh, whose
M9 straps are the block's supply pins (``flow/dpdc_top/settings.tcl`` and
``pdn.tcl``).

Clocking plan
-------------

Each clock enters at the middle of its edge (``clk_orx`` west, ``clk_dfe``
north, ``hclk`` south). The block has no clock mux, because in shift mode the
SoC drives the test clock into all three ports. The insertion delay of
``clk_orx`` and ``clk_dfe`` from the block port to every flop and macro clock
pin, partitions included, must be at most 595 ps at the slow corner, because
the converter interface and the DFE balance their trees to that latency. The
skew within each domain must be within 100 ps across the hierarchy.

Inside the partition each clock gate is moved to the middle of the flops that
it drives before the tree is built, and the trees start at the gates. The
``clk_dfe`` tree is then delayed by buffers at its clock pin to within one
buffer of the mean of the ``clk_orx`` tree, because in shift mode one test
clock enters both ports (``flow/dpdc_chan/cts.tcl``). The routed partition's
insertion at SS is 225.5 to 241.2 ps on ``clk_orx`` (mean 233.9 ps) and
243.7 to 251.1 ps on ``clk_dfe`` (mean 246.2 ps), measured to the flops
behind the gates (run rel11-chan).

The top gives each partition clock a branch of its own, and takes the register
files' write clock pins and the 20 SRAM gates off the clock nets before it
builds the register trees. The bank gates stay on the trees, and the builder
builds a tree behind each. Each SRAM gate and write clock pin then gets a
buffer of its own beside the nearest leaf buffer of its clock's register tree,
on that buffer's input net. Each bank gate is lifted up its tree toward the
mean of the ungated registers, and delay buffers go ahead of every branch head
whose flops arrive more than a buffer ahead of the latest heads, because the
gated branches and the wide ungated banks otherwise spread ``clk_dfe`` over
150 ps (run rel11-cts). The top then balances the partition pins to lead the
top's own registers by the partition's insertion, 234 ps on ``clk_orx`` and
246 ps on ``clk_dfe`` (``flow/dpdc_top/settings.tcl``), with the ``clk_orx`` pins at about 150 ps, so
that both land near a common mean of about 400 ps. On the routed top,
sign-off's mean arrival at SS is 383 ps on ``clk_orx`` and 338 ps on
``clk_dfe`` (run release-1.0b).
``hclk`` is delayed at its root to about the arrival of the ``clk_dfe``
registers, because in shift mode every path between ``hclk`` and the other
domains becomes a hold path across the difference of their trees
(``flow/dpdc_top/cts.tcl``). The clock tree stage fails if any clock arrives
later than 595 ps at SS.

.. list-table:: Insertion delay at SS, partitions included (run release-1.0b)
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
   * - ``clk_orx``
     - 373.9 to 429.2 ps
     - 55.3 ps
   * - ``clk_dfe``
     - 316.2 to 372.2 ps
     - 56.0 ps
   * - ``hclk``
     - 356.6 to 368.7 ps
     - 12.2 ps

The latest arrival, 429.2 ps on ``clk_orx``, leaves 166 ps of the 595 ps limit
for derating and corner spread. The table is that of release 1.0. The top with
the gates of release 1.1 has been built to its clock tree only: at that stage
its own registers and SRAM pins arrive at 441 to 524 ps on ``clk_dfe``, 362 to
386 ps on ``clk_orx`` and 429 to 449 ps on ``hclk`` at SS (run rel11-cts,
placement estimate, partitions not included).

Every macro input is launched by a falling-edge flop next to the macro, which
gives hold half a period of margin at the fast corner and still leaves about
600 ps for setup. The macros have a typical view only, so sign-off derates them
by 10%, and their figures are estimates. Hold buffers must stay under 10% of
the cell area at each level.

Clock gates
-----------

Every gate is an instance of ``clock_gate``, which holds an ``ICGx1`` cell,
and synthesis infers none. Every gate is open while its domain is in reset,
so every gated flop sees each reset, and ``test_mode`` holds every gate open
for scan. The kit has rising-edge gates only. The enable of a gate is
latched while its clock is low, so it must be settled at the rising edge that
it opens, a whole period after the rising edge that launches it. A bank keeps
its own load condition behind its gate, because the gate is also open in reset
and in test mode, and neither may change what the bank holds.

.. list-table:: Clock gates of the partition (each of the four)
   :header-rows: 1

   * - Instance
     - Clock
     - Enable (each ORed with the resets)
     - Behind the gate
     - Open
   * - ``u_gate.u_front_gate``
     - ``clk_orx``
     - registered ``ctl_wake`` or ``ctl_enable``
     - ORx input register, ``cfg_fcw`` and ``cfg_phase`` registers, NCO
       (191 flops)
     - from about six cycles before word 0 to the end of the enable
   * - ``u_gate.u_clock_gate``
     - ``clk_orx``
     - registered ``ctl_enable``
     - rotators, filters, FIFO write side
     - while the channel is enabled
   * - ``u_fifo.u_read_gate``
     - ``clk_dfe``
     - memory not empty, a pop, or an overflow flag to copy
     - FIFO read pointer, head word, valid and overflow flags (43 flops)
     - while the FIFO holds words and until the last pop

.. list-table:: Clock gates of the top
   :header-rows: 1

   * - Instances
     - Clock
     - Enable (each ORed with the domain's reset)
     - Behind the gate
     - Open
   * - ``u_buf0`` to ``u_buf15``, ``u_pp0``, ``u_pp1``: ``u_macro_gate``
     - ``clk_dfe``
     - the macro's rising-edge chip enable, a period ahead of its access edge
     - the SRAM's clock pin
     - in the macro's access cycles only
   * - ``u_dly0``, ``u_dly1``: ``u_read_gate``
     - ``clk_dfe``
     - the register file's read enable
     - ``rclk`` of the register file (``wclk`` stays free)
     - in the capture window and for each bus read of the delay line
   * - ``u_pair0`` to ``u_pair7``, ``u_pp_pair``: ``g_address[m].u_address_gate``,
       ``u_data_gate``, ``u_word_gate``
     - ``clk_dfe``
     - an access to macro *m*, a write, the read word's load
     - macro address registers, write data register, read word register
     - for each access
   * - ``u_capture_writer``: ``u_write_gate``, ``g_channel[c].u_queue_gate0`` to
       ``u_queue_gate2``, ``u_capture_stamp_gate``, ``u_pair_count_gate``,
       ``g_stamp[k].u_stamp_gate``, ``g_pingpong[k].u_pingpong_stamp_gate``
     - ``clk_dfe``
     - a dequeued pair, a queue shift or append, the start, the end of a
       capture into chain or ping-pong buffer *k*
     - pair registers, channel queues, stamps, the pair count, the 16
       time-stamp table entries and the two ping-pong stamps
     - during a capture, and for one cycle at its end
   * - ``u_ref_delay``: ``u_reference_gate``, ``u_bus_gate``, ``u_entry_gate``
     - ``clk_dfe``
     - the capture window, a bus read, a read request
     - delayed reference, bus word, bus read entry
     - in the capture window, for each bus read of the delay line
   * - ``u_scheduler``: ``u_key_gate``, ``u_switch_gate``, ``u_age_gate``,
       ``g_weight[c].u_weight_gate``
     - ``clk_dfe``
     - a decision, the switch, the age update, a write of weight *c*
     - sampled keys, switch count, ages, the 16 weights
     - one cycle for each event
   * - ``u_config_dfe.u_shadow_gate``, ``u_timestamp.u_frame_gate``,
       ``u_readout``: ``u_access_gate``, ``u_decode_gate``, ``u_read_data_gate``
     - ``clk_dfe``
     - an apply, a frame sync, a bridged access, its decode, its read word
     - configuration shadows, frame base, readout access and read registers
     - one cycle for each event
   * - ``u_orx_ingress.u_data_gate``
     - ``clk_orx``
     - the synchronized wake or enable
     - ORx port register and repeater (128 flops)
     - from the wake to the end of the enable
   * - ``u_orx_ingress.u_shadow_gate``
     - ``clk_orx``
     - a configuration request
     - the channels' ``cfg_fcw`` and ``cfg_phase`` shadows (256 flops)
     - one cycle for each apply
   * - ``u_ahb_slave``: ``u_access_gate``, ``u_response_gate``,
       ``u_bridge_gate``, ``g_word[k].u_fcw_gate``,
       ``g_word[k].u_phase_offset_gate``, ``u_settle_gate``,
       ``u_loop_delay_gate``, ``u_tap_latency_gate``, ``u_apply_gate``
     - ``hclk``
     - an accepted transfer, a response, a bridged access, a write of the
       register, an apply
     - address, read data, bridge registers, the configuration registers and
       their applied copies
     - one cycle for each event

The falling-edge macro input registers are not gated. The kit's gates pass the
rising edge, and a gate of the inverted clock would put rising-edge flops on
the scan chains where falling-edge flops are ordered ahead of the others.
Their address and data registers load only for an access instead, so they do
not toggle between accesses, and only the chip-enable and write-enable
registers load in every cycle, because they must return to 0 after the access.

Registers that still take every edge of their clock while the block is idle
are listed below with the reason.

.. list-table:: Free-running registers
   :header-rows: 1

   * - Unit
     - Registers
     - Reason
   * - each partition
     - control input flops (``ctl_wake``, ``ctl_enable``, ``ctl_start``,
       ``rst_orx_n``, ``rst_dfe_n``, ``obs_pop``), the start edge flop, the
       reset and pointer synchronizers
     - they open the gates or carry the other domain's state
   * - ``u_ref_delay``
     - the fixed reference delay (20 x 64 flops), bypass, write pointer, read
       pointer and flags
     - the delay line is written in every cycle, as the interface states
   * - ``u_timestamp``
     - the free-running count and the stamp
     - the count moves in every cycle and nothing zeroes it
   * - ``u_scheduler``
     - the reduction pipeline, the elapsed count, state and flags
     - they follow the free-running count or load in every cycle
   * - ``u_dfe_ingress``, ``u_capture_writer``, ``u_readout``, ``u_ahb_slave``
     - the reference and channel input registers, state machines, handshake
       flops, full bits and flags, and banks of fewer than 8 bits
     - they load in every cycle or are too narrow to pay for a gate
   * - ``u_orx_ingress``
     - the wake, enable, start and request synchronizers and the enable and
       start fan-out
     - they open the gates
   * - every unit
     - reset synchronizers and the synchronizers of every crossing
     - a crossing must be sampled in every cycle
   * - macro wrappers
     - the chip-enable and write-enable falling-edge registers, the register
       files' ``wclk``
     - the enables must return to 0, and the delay line is written in every
       cycle

Power
-----

The static IR drop limit of 3% per rail is shared because the drops of the
levels add. The top's mesh on M8 and M9, fed from the bump positions, may drop
2%, and each partition's grid from its M5 pins to its cells 1%. At the 0.7 V
nominal supply that is 14 mV and 7 mV. The IR analysis counts 1.4 mW per
256x128 macro, 0.9 mW per 256x64 and 1.1 mW per 128x64, 26.4 mW for the 20
macros, with the cell activity of the sustained workload run of the testbench.

The power targets of release 1.1 are sign-off's power over the sustained
workload (test ``workload``, seed 1) at TT: at most 60 mW for ``dpdc_top``,
which includes the counted macro power and the four partitions, and less than
the 1.71 mW of release 1.0 for a partition. Release 1.0 drew 85.1 mW, of which
36.4 mW were the SRAMs' clock pins, since the macro views charge 1.345 pJ on
each edge of each clock pin whether the macro is accessed or not (run
power-baseline). The register files' two clock pins are both charged, so each
draws 3.31 mW of clock at 614.4 MHz. Gating the SRAM clocks to their access
cycles removes most of that, and the register files keep their write clocks,
since the delay line is written in every cycle. Leakage (128.9 uW a macro) is
the floor that no gate removes.

An idle channel may clock at most 32 registers. In release 1.1 it clocks 23,
its control input flops and synchronizers (see the table of free-running
registers). The idle power of the whole block is measured by the project's own
script (``make power-idle``) with all clocks running, the ORx port streaming
full-scale noise and no capture or bus traffic, as the record of run
power-baseline describes.

.. list-table:: Power of release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``dpdc_chan``, sign-off, sustained workload
     - 1.71 mW (release-1.0b)
     - 0.87 mW (rel11-chan, rel11-release2b)
   * - ``dpdc_top``, sign-off, sustained workload
     - 85.1 mW (release-1.0b)
     - 44.7 mW (rel11-release2b)
   * - idle power of the block, own script
     - 57.1 mW (power-baseline)
     - 16.3 mW (rel11-release2b)
   * - registers clocked in an idle channel
     - 256 (netlist), 259 (RTL)
     - 23 (RTL, and the routed netlists of rel11-release2b)

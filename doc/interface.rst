Bornholm-DPDC interface
=======================

Top-level ports
---------------

Every output port of ``dpdc_top`` comes straight from a flop, and every input
goes to a flop first (the ORx port register, the DFE port register and the AHB
address-phase registers). Samples are 16-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_orx``
     - in
     - 1
     -
     - west
     - ORx clock, 1228.8 MHz
   * - ``rst_orx_n``
     - in
     - 1
     - async
     - west
     - ``clk_orx`` domain reset, active low
   * - ``orx_data``
     - in
     - 64
     - ``clk_orx``
     - west
     - two ORx samples, ``{Q1, I1, Q0, I0}`` with ``I0`` in [15:0], ``Q0`` in
       [31:16], ``I1`` in [47:32], ``Q1`` in [63:48]. Sample 0 is the earlier.
   * - ``clk_dfe``
     - in
     - 1
     -
     - north
     - DFE sample clock, 614.4 MHz
   * - ``rst_dfe_n``
     - in
     - 1
     - async
     - north
     - ``clk_dfe`` domain reset, active low
   * - ``dfe_ref_data``
     - in
     - 64
     - ``clk_dfe``
     - north
     - references of the selected chain, ``{Q_B, I_B, Q_A, I_A}`` with ``I_A``
       in [15:0], ``Q_A`` in [31:16], ``I_B`` in [47:32], ``Q_B`` in [63:48]
   * - ``dfe_frame_sync``
     - in
     - 1
     - ``clk_dfe``
     - north
     - frame sync. Every cycle in which it is high counts as a sync.
   * - ``dfe_tap_sel``
     - out
     - 4
     - ``clk_dfe``
     - north
     - chain whose references the DFE must send. Changes only at the switch
       edge and keeps the chain after the capture. Reset value 0.
   * - ``rfsw_sel``
     - out
     - 4
     - ``clk_dfe``
     - north
     - chain that the RF switch matrix connects to the ORx. Changes only at
       the switch edge and keeps the chain after the capture. Reset value 0.
   * - ``rfsw_en``
     - out
     - 1
     - ``clk_dfe``
     - north
     - 1 from the switch edge until 2 cycles after the writer takes pair 255,
       or until an abort. Reset value 0.
   * - ``hclk``
     - in
     - 1
     -
     - south
     - AHB clock, 250 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - ``hclk`` domain reset, active low
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite address phase. ``ahb_hburst`` and ``ahb_hprot`` are ignored.
   * - ``ahb_haddr``
     - in
     - 17
     - ``hclk``
     - south
     - byte address
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - read data. Reset value 0.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - transfer done. Reset value 1.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - south
     - 0 OKAY, 1 ERROR. Reset value 0.
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - south
     - OR of ``IRQ_STATUS & IRQ_ENABLE``, registered, so it follows either
       one cycle later. Reset value 0.
   * - ``test_mode``
     - in
     - 1
     -
     - east
     - 1 in scan. Bypasses the reset synchronizers and opens the clock gates.
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``clk_scan``
     - east
     - chain inputs. Chains 4c to 4c+3 belong to ``u_chan<c>``, 16 to 19 to
       the top.
   * - ``scan_out``
     - out
     - 20
     - ``clk_scan``
     - east
     - chain outputs. In RTL ``scan_out[4c+3:4c]`` is ``u_chan<c>.scan_out``
       and ``scan_out[19:16]`` is tied to 0 until the chains are stitched.

Partition ports
---------------

Every input of ``dpdc_chan`` goes straight to a flop and every output comes
straight from a flop, so the top owns the whole cycle of each boundary path.
The top instantiates it four times without a parameter override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_orx``, ``clk_dfe``
     - in
     - 1
     -
     - clocks, both gated inside
   * - ``rst_orx_n``, ``rst_dfe_n``
     - in
     - 1
     - own clock
     - synchronous active-low resets from the top's reset pipeline
   * - ``orx_data``
     - in
     - 64
     - ``clk_orx``
     - ORx words from the top's repeater register, layout as at the top. Word 0
       is the word on this port in the first cycle in which ``ctl_enable`` is
       1.
   * - ``ctl_wake``
     - in
     - 1
     - ``clk_orx``
     - opens the front clock gate over the input register, the configuration
       registers and the NCO. Must rise at least two cycles before
       ``ctl_enable`` and stay 1 while ``ctl_enable`` is 1. The top raises it
       when the scheduler's decision begins, about six cycles ahead, through
       the same synchronizer depth as ``ctl_enable``.
   * - ``ctl_enable``
     - in
     - 1
     - ``clk_orx``
     - opens the datapath clock gate and starts the NCO. Synchronized at the
       top with equal depth to all four partitions.
   * - ``ctl_start``
     - in
     - 1
     - ``clk_orx``
     - enables FIFO writes. Synchronized like ``ctl_enable``.
   * - ``cfg_fcw``, ``cfg_phase``
     - in
     - 32 each
     - ``clk_orx``
     - frequency word and start phase in 2^-32 turn, on the port from the
       cycle before ``ctl_enable`` rises and static while it is 1
   * - ``obs_data``
     - out
     - 32
     - ``clk_dfe``
     - FIFO head word ``{Q[31:16], I[15:0]}``, first word fall through
   * - ``obs_valid``
     - out
     - 1
     - ``clk_dfe``
     - the FIFO is not empty, so ``obs_data`` holds a word
   * - ``obs_overflow``
     - out
     - 1
     - ``clk_dfe``
     - sticky. A write found the FIFO full since ``ctl_start`` last rose and
       since the last reset of either domain.
   * - ``obs_pop``
     - in
     - 1
     - ``clk_dfe``
     - removes the head word
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - chains of the partition. ``scan_out`` is tied to 0 in RTL.

The FIFO holds 17 words, 16 in its memory and one in the head register behind
``obs_data``. Because ``obs_pop`` is registered at the partition input, a pop
that the top drives in cycle *t* removes the word that ``obs_data`` shows in
cycle *t* + 1, provided ``obs_valid`` is 1 in that cycle. ``obs_data`` then
shows the next word from cycle *t* + 2. A pop that meets ``obs_valid`` = 0 has
no effect. The capture writer drives ``obs_pop`` one cycle ahead of the cycle in
which it takes the word.

AHB-Lite transfers
------------------

The slave takes a transfer when ``ahb_hsel`` and ``ahb_hready`` are 1 and
``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY
and have no effect. Every beat of a burst is handled as a single word access.
Only 32-bit accesses (``ahb_hsize`` = 2) to word-aligned addresses are served.
``ahb_hreadyout`` is 1 while the slave is idle, and ``ahb_hresp`` is 1 only in
the two cycles of an ERROR response.

The following get an ERROR response:

* any other ``ahb_hsize``, or ``ahb_haddr[1:0]`` not 0,
* an address that the map below does not list,
* a write to a read-only (R) address,
* the bridged accesses that the conflict and reset tables below name.

.. list-table:: Data phase, counted in ``hclk`` cycles after the address phase
   :header-rows: 1

   * - Access
     - ``ahb_hreadyout``, ``ahb_hresp``
   * - ``hclk`` register, OKAY
     - 0, 0 for one wait state, then 1, 0
   * - ERROR decided in ``hclk`` (size, alignment, address, read-only, or a
       bridged access while ``STATUS[2]`` is 1)
     - 0, 0 for one wait state, then 0, 1, then 1, 1
   * - bridged, OKAY
     - 0, 0 until the response is back (at most 12 wait states for a
       register or a buffer word, and at most 125 for a delay-line entry,
       which can wait for a capture's pairs), then 1, 0
   * - bridged, ERROR
     - 0, 0 until the response is back, then 0, 1, then 1, 1

Write data is taken in the first data-phase cycle. A write to an ``hclk``
register has taken effect when its data phase ends, so the next transfer reads
the new value. Every mapped address outside 0x1F000 to 0x1F038 is served in
``clk_dfe`` over a four-phase bridge that holds the write flag, the address and
bits [17:0] of the write data, which hold every writable ``clk_dfe`` field.
A bridged write has taken effect in ``clk_dfe`` when its response completes.
``ahb_hrdata`` is valid in the last cycle of a read with OKAY. An ``hclk``
register read returns the value that the register holds in the first data-phase
cycle.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
     - Access
     - Served in
   * - 0x00000 to 0x0FFFF
     - chain buffer *n* at 0x1000 * n, word *k* at +16k, lane *l* at +4l
       (0 ``ref_A``, 1 ``ref_B``, 2 ``obs_A``, 3 ``obs_B``)
     - R
     - ``clk_dfe``
   * - 0x10000 to 0x107FF
     - ``pp0``, word *k* at +8k, lane 0 IM3 low, lane 1 IM3 high
     - R
     - ``clk_dfe``
   * - 0x10800 to 0x10FFF
     - ``pp1``, same layout
     - R
     - ``clk_dfe``
   * - 0x11000 to 0x117FF
     - delay line entry *e* at +8e, lane 0 bits [31:0] (``{Q_A, I_A}``),
       lane 1 bits [63:32] (``{Q_B, I_B}``)
     - R
     - ``clk_dfe``
   * - 0x12000 to 0x1203F
     - time-stamp table, chain *n* at +4n
     - R
     - ``clk_dfe``
   * - 0x13000 to 0x13020, 0x13040 to 0x130BC
     - ``clk_dfe`` registers
     - see below
     - ``clk_dfe``
   * - 0x1F000 to 0x1F038
     - ``hclk`` registers
     - see below
     - ``hclk``

Every other address is unmapped and gets ERROR, including 0x11800 to 0x11FFF,
0x12040 to 0x12FFF, 0x13024 to 0x1303C, 0x130C0 to 0x1EFFC and 0x1F03C to
0x1FFFC. Every field in the buffers and the delay line is ``{Q[31:16],
I[15:0]}``. Buffer and delay-line contents are not cleared by any reset. A
read of a buffer whose full bit is 0 returns whatever it holds.

The delay line is written every ``clk_dfe`` cycle, entry by entry in turn, and
its write pointer is not visible. Each write stores the reference that was on
``dfe_ref_data`` 21 cycles earlier, so a read returns a reference that was on
the port between 22 and 276 cycles before the macro read. Within 277 cycles of
the end of a ``clk_dfe`` reset it may also return one from before the reset.
The region serves to test the macros.

In the register tables below, R registers answer a write with ERROR, W
registers read as 0 with OKAY, and W1C bits are cleared by writing 1 and kept by
writing 0. Bits outside the listed fields read as 0 and ignore writes.

``clk_dfe`` registers
~~~~~~~~~~~~~~~~~~~~~

Reset values apply after ``rst_dfe_n``. ``hresetn`` does not change these
registers. Cycles are ``clk_dfe`` cycles of the capture as the specification
numbers them (*P* is the cycle of pair 255).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function and side effects
   * - 0x12000 + 4n
     - ``TABLE<n>``
     - [31:0]
     - 0
     - R
     - frame stamp of the last completed capture of chain *n*, written in
       cycle *P* + 4
   * - 0x13000
     - ``FULL``
     - [17:0]
     - 0
     - R
     - [15:0] chain buffers, [16] ``pp0``, [17] ``pp1``. A capture sets its two
       bits in cycle *P* + 4.
   * - 0x13004
     - ``FULL_CLEAR``
     - [17:0]
     - \-
     - W
     - writing 1 clears that ``FULL`` bit, 0 leaves it. A set in the same
       cycle wins.
   * - 0x13008
     - ``PP_INFO0``
     - [3:0]
     - 0
     - R
     - chain of the capture held in ``pp0``, written with ``FULL[16]``
   * - 0x1300C
     - ``PP_INFO1``
     - [3:0]
     - 0
     - R
     - chain of the capture held in ``pp1``, written with ``FULL[17]``
   * - 0x13010
     - ``PP_STAMP0``
     - [31:0]
     - 0
     - R
     - frame stamp of the capture held in ``pp0``
   * - 0x13014
     - ``PP_STAMP1``
     - [31:0]
     - 0
     - R
     - frame stamp of the capture held in ``pp1``
   * - 0x13018
     - ``RUN``
     - [0]
     - 0
     - R/W
     - 1 lets the scheduler decide. Clearing it stops new decisions and lets a
       decision or capture in progress finish.
   * - 0x1301C
     - ``DFE_STATUS``
     - [0]
     - 0
     - R
     - capture active, equal to ``rfsw_en``
   * -
     -
     - [4:1]
     - 0
     - R
     - chain of the current or last switch, equal to ``rfsw_sel``
   * -
     -
     - [5]
     - 0
     - W1C
     - overflow. Set when an ``obs_overflow`` is 1 during the pairs of a
       capture, from 3 cycles before pair 0 to cycle *P* + 2.
   * -
     -
     - [6]
     - 0
     - W1C
     - underflow. Set when a pop during the pairs of a capture finds a FIFO
       empty.
   * -
     -
     - [7]
     - 0
     - R
     - configuration valid. 0 during every configuration transfer and while
       ``clk_dfe`` sees a ``clk_orx`` reset. 1 after a transfer that saw no
       reset.
   * -
     -
     - [8]
     - 0
     - W1C
     - aborted. Set when a ``clk_orx`` reset aborts a capture.
   * - 0x13020
     - ``COUNT``
     - [31:0]
     - 0
     - R
     - free-running count, taken in the cycle in which ``clk_dfe`` decodes the
       read
   * - 0x13040 + 4n
     - ``WEIGHT<n>``
     - [7:0]
     - 0
     - R/W
     - weight of chain *n*. 0 excludes the chain.
   * - 0x13080 + 4n
     - ``AGE<n>``
     - [7:0]
     - 0
     - R
     - age of chain *n*, updated at each switch

A write of 1 to ``DFE_STATUS`` bits 5, 6 or 8 clears them, and a set in the same
cycle wins. The other bits of ``DFE_STATUS`` ignore writes. After
``rst_dfe_n`` rises, ``COUNT`` is 0 through the cycle that begins at the third
``clk_dfe`` edge (the fourth when the rise is too close to the first edge to be
sampled) and counts up from the next cycle, and a frame sync on the port counts
from the cycle before that one. ``DFE_STATUS[7]`` becomes 1 when the resend
that the end of the reset queues completes.

``hclk`` registers
~~~~~~~~~~~~~~~~~~

Reset values apply after ``hresetn``. The live registers are copied to the
applied set only by an apply.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Function and side effects
   * - 0x1F000
     - ``CTRL``
     - [0]
     - \-
     - W
     - ``APPLY``. Writing 1 while ``APPLY_PENDING`` is 0 copies the live set to
       the applied copy and queues a transfer. Writing 1 while it is 1 has no
       effect.
   * - 0x1F004
     - ``STATUS``
     - [0]
     - 1
     - R
     - ``APPLY_PENDING``, 1 while a transfer is queued or in flight. After
       ``hresetn`` it stays 1 until the defaults are loaded.
   * -
     -
     - [1]
     - \-
     - R
     - ``clk_orx`` in reset, as seen in ``hclk``
   * -
     -
     - [2]
     - \-
     - R
     - ``clk_dfe`` in reset, as seen in ``hclk``
   * - 0x1F008
     - ``IRQ_STATUS``
     - [1:0]
     - 0
     - W1C
     - [0] capture done, [1] capture aborted. Set by the event from
       ``clk_dfe`` at most 4 ``hclk`` edges after the full bits or the
       aborted flag. A set in the same cycle as a clear wins.
   * - 0x1F00C
     - ``IRQ_ENABLE``
     - [1:0]
     - 0
     - R/W
     - interrupt enables for the bits of ``IRQ_STATUS``
   * - 0x1F010 + 4c
     - ``FCW<c>``
     - [31:0]
     - 0
     - R/W
     - live frequency word of ``u_chan<c>``, 2^-32 turn per ORx sample
   * - 0x1F020 + 4c
     - ``PHASE<c>``
     - [31:0]
     - 0
     - R/W
     - live start phase of ``u_chan<c>``, 2^-32 turn
   * - 0x1F030
     - ``SETTLE``
     - [15:0]
     - 64
     - R/W
     - switch settling time, ``clk_dfe`` cycles
   * - 0x1F034
     - ``LOOP_DELAY``
     - [7:0]
     - 0
     - R/W
     - loop from ``dfe_ref_data`` to ``orx_data``, ``clk_dfe`` cycles
   * - 0x1F038
     - ``TAP_LATENCY``
     - [7:0]
     - 8
     - R/W
     - DFE delay from ``dfe_tap_sel`` to the new references, ``clk_dfe``
       cycles

Requests that meet
------------------

The table gives the outcome wherever two requests can reach one register,
buffer, port or handshake in the same cycle or during the same operation.
Cycles are ``clk_dfe`` cycles of the capture as the specification numbers them
(*S* switch, *F* start, *P* pair 255). ``clk_dfe`` decodes every bridged access
in one cycle, its decode cycle, which begins at the third ``clk_dfe`` edge after
the request rises (the fourth when the rise is too close to the first edge to
be sampled). A bridged read returns the register values of that cycle, and a
bridged write to a ``clk_dfe`` register acts at the edge that ends the cycle
after it.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AHB read of a chain or ping-pong buffer, and a capture into that buffer
     - A read decoded from *F* + 1 to *P* + 3 (the last write) gets ERROR. A
       read decoded up to *F* returns the contents before the capture, and one
       decoded from *P* + 4 on the new capture. Reads of the other buffers are
       served throughout.
   * - AHB read of a buffer, and a capture into it that a ``clk_orx`` reset
       aborts
     - The ERROR window ends with the abort. The buffer then holds undefined
       data and its ``FULL`` bit stays 0.
   * - AHB read of the delay line, and a capture that is pairing (*F* + 1 to
       *P*)
     - The read waits until the cycle after pair 255, or after an abort, at
       most 268 ``clk_dfe`` cycles, and the bus waits with it. It is then
       served.
   * - AHB read of a delay-line entry, and the write of that entry in the same
       cycle
     - The read waits one cycle and returns the new contents.
   * - Delay-line read and write of one entry by the capture (``LOOP_DELAY`` =
       0)
     - Never happens. A bypass register gives the reference.
   * - ``FULL_CLEAR`` of a bit, and the capture end that sets it at the same
       edge (the edge that begins *P* + 4)
     - The set wins and the bit reads 1. A ``FULL_CLEAR`` decoded up to *P* + 2
       therefore leaves the new bit set, and one decoded from *P* + 3 on clears
       it.
   * - ``FULL_CLEAR`` of a bit that is 0
     - No effect. Bits written 0 keep their value.
   * - Read of ``TABLE<n>``, ``FULL``, ``PP_INFO`` or ``PP_STAMP``, and the
       capture end that writes them
     - A read decoded up to *P* + 3 returns the old value, and one decoded from
       *P* + 4 on the new value.
   * - ``FULL_CLEAR`` of ``FULL[16]``, and the start of a capture
     - The capture takes ``pp0`` if ``FULL[16]`` is 0 in cycle *F*, else
       ``pp1``. A clear that acts at the edge that ends *F* comes too late, and
       the capture takes ``pp1``, which is empty.
   * - Two eligible chains with the same weight plus age
     - The lower chain index is picked.
   * - ``WEIGHT`` write, and the first cycle of a decision (*S* - 4)
     - The decision uses the weights and ages of its first cycle. A write that
       acts at the edge that ends it comes too late.
   * - ``RUN`` cleared during a decision or capture, including its first cycle
     - Both complete. No new decision starts.
   * - ``clk_orx`` reset, and a decision before its switch
     - The decision is dropped without a switch, and the ages keep their
       values.
   * - ``clk_orx`` reset, and pair 255
     - ``clk_dfe`` sees a fall of ``rst_orx_n`` from the second ``clk_dfe``
       edge after the next ``clk_orx`` edge. A reset seen from *S* to *P* - 1
       aborts the capture. From *P* on the capture completes with valid data,
       its ``FULL`` bits and its stamp, and no abort is flagged. A reset seen in
       cycle *P* lowers ``rfsw_en`` one cycle early, in *P* + 1.
   * - Apply, and a decision or capture in progress
     - ``clk_dfe`` accepts the transfer only when the scheduler is idle. The
       decision runs its capture with the old set and the transfer is accepted
       after the drain.
   * - Apply, and a new decision that could begin in the same cycle
     - The transfer is accepted and the decision waits until it completes.
   * - Apply while ``APPLY_PENDING`` is 1, including a queued resend
     - Ignored. The applied copy does not change.
   * - Apply, and the end of a reset in the same ``hclk`` cycle
     - One transfer is queued and carries the new applied copy.
   * - Write of a live register during a transfer
     - Changes the live register only. The transfer carries the held copy.
   * - Frame sync during settling
     - No effect on the start. The stamp counts from the last sync at or
       before cycle *F* - 3.
   * - Frame sync during a capture
     - No effect on the capture. Later stamps count from it.
   * - W1C write to ``DFE_STATUS`` or ``IRQ_STATUS``, and an event that sets
       the same bit at the same edge
     - The set wins. An ``IRQ_STATUS`` write acts at the second ``hclk`` edge
       after its address phase.
   * - Capture-done or abort event while ``hclk`` is in reset
     - The event is lost. ``FULL`` and ``DFE_STATUS`` still show the result.
   * - Capture-done or abort event that reaches ``hclk`` while it sees the
       ``clk_dfe`` reset
     - The event is lost, and the reset clears ``FULL`` and ``DFE_STATUS`` as
       well. An event toggle that the reset returns to 0 raises no interrupt.

AHB access during and after each reset
--------------------------------------

Edges are ``hclk`` rising edges. Where a row counts them after ``hresetn``
rises, edge 1 is the first edge after the port rises.

.. list-table::
   :header-rows: 1

   * - Condition
     - ``hclk`` registers
     - Bridged addresses
   * - ``hresetn`` falls during a transfer
     - The transfer ends at the next edge with ``ahb_hreadyout`` 1, OKAY and
       ``ahb_hrdata`` 0. The reset sets every ``hclk`` register.
     - The transfer ends in the same way. A bridged write is still carried out
       in ``clk_dfe`` if ``hresetn`` falls after its request has risen, and is
       lost otherwise. The request rises at the second edge after the edge
       that samples the address phase, or later while the acknowledge of the
       previous bridged access is still high. The next bridged access waits
       until the old acknowledge has fallen.
   * - ``hresetn`` low, and transfers sampled at edges 1 and 2 after it rises
     - Ignored. ``ahb_hreadyout`` 1, OKAY, ``ahb_hrdata`` 0, writes have no
       effect.
     - Ignored in the same way.
   * - From edge 3 after ``hresetn`` rises
     - Served. ``APPLY_PENDING`` is 1 while the defaults are sent, so an apply
       in this time is ignored.
     - Served unless ``STATUS[2]`` is 1.
   * - ``rst_dfe_n`` low, until ``hclk`` sees it
     - Served.
     - A bridged access waits, and gets ERROR once ``hclk`` sees the reset.
       One whose response reached ``hclk`` first completes normally, and one
       whose response arrives in the same cycle gets ERROR. No bridged write
       takes effect after the reset.
   * - ``STATUS[2]`` is 1 (during ``rst_dfe_n`` and until at most 19 ns, or 5
       ``hclk`` cycles, after it rises)
     - Served.
     - ERROR after one wait state. A pending access ends with ERROR.
   * - After ``STATUS[2]`` falls
     - Served.
     - Served. No capture starts until ``DFE_STATUS[7]`` is 1.
   * - ``rst_orx_n`` low and the cycles after it
     - Served. ``STATUS[1]`` is 1 from at most 13 ns after ``rst_orx_n``
       falls until at most 16 ns, or 4 ``hclk`` cycles, after it rises.
     - Served, and an access in flight completes normally. No capture starts
       until the resend completes.

The ``hclk`` reset synchronizer releases the slave at the second edge after
``hresetn`` rises, or at the third when ``hresetn`` rises too close to the
first edge for it to be sampled. The first transfer served is the one whose
address phase the next edge samples. A bridged access in the first cycles
after ``rst_dfe_n`` rises gets ERROR if ``STATUS[2]`` is still 1 in its first
or second data-phase cycle, and is served otherwise. It never reaches logic that
is still in reset.

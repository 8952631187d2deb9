Chengde-FDI interface
=====================

This note gives what is seen at the ports and registers of ``chengde_fdi``,
fully enough to verify the block from. Cycle numbers are edges of ``clk``
unless ``pclk`` is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - west
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``conv_valid``
     - in
     - 1
     - ``clk``
     - south
     - converter beat
   * - ``conv_data``
     - in
     - 64
     - ``clk``
     - south
     - four samples, sample l: I in [16l+7:16l], Q in [16l+15:16l+8]
   * - ``tx_in``
     - in
     - 320
     - ``clk``
     - west
     - transmit pass-through in
   * - ``tx_out``
     - out
     - 320
     - ``clk``
     - east
     - ``tx_in`` two cycles later
   * - ``sub{s}_valid``
     - out
     - 1
     - ``clk``
     - north
     - stream s word valid, s = 0 to 3
   * - ``sub{s}_ready``
     - in
     - 1
     - ``clk``
     - north
     - stream s ready
   * - ``sub{s}_data``
     - out
     - 56
     - ``clk``
     - north
     - positions 2w ([27:0]) and 2w + 1 ([55:28]), I in the low 14 bits
   * - ``sub{s}_tag``
     - out
     - 8
     - ``clk``
     - north
     - frame sequence number
   * - ``sub{s}_last``
     - out
     - 1
     - ``clk``
     - north
     - word 7 of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - west
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - low in ``func``, high in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk`` for bit 15
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk`` for bit 15
     - north
     - scan chain outputs, low in the RTL

Register map
------------

Registers are 32 bits wide at word addresses. Unused bits read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``enable``, [7:4] ``stream_enable``
     - 0
   * - 0x004
     - ``STATUS``
     - RW1C
     - [0] ``cadence_error``, [1] ``saturation``, [2] ``conflict``,
       [7:4] ``overflow``
     - 0
   * - 0x008
     - ``FRAME``
     - RO
     - [7:0] W, the newest complete frame; [8] W is valid
     - 0
   * - 0x00C
     - ``ID``
     - RO
     - [7:0] FFT points (0x40), [11:8] subcarriers (4)
     - 0x440
   * - 0x010 + 4s
     - ``OFFSET{s}``
     - RW
     - [4:0] offset of stream s, 0 to 30
     - 0
   * - 0x100 + 4k
     - ``MAP{k}``
     - RW
     - [3:0] position, [5:4] subcarrier, [8] valid, for bin k
     - 0

Every access completes with ``apb_pslverr`` and no effect when its address
is not in the table, when it writes ``FRAME`` or ``ID``, or when it writes 31
to an offset field (bits above [4:0] are ignored, as everywhere). An error
read returns zero.

A status bit is set by its event and cleared by writing 1 to it. An event in
the cycle of the clearing write wins.

Register map, revision 1
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1 is a metal-only change of the base layers of release 1.4 (see the
specification, "Revisions"). The table above is revision 0. Revision 1
differs from it in three points and in nothing else:

.. list-table::
   :header-rows: 1

   * - register
     - revision 0
     - revision 1
   * - ``ID``
     - 0x0000_0440; [15:12] read 0
     - 0x0000_1440: [15:12] is the metal revision, 1
   * - writes to ``FRAME`` and ``ID``
     - complete with ``apb_pslverr``, no effect
     - complete without ``apb_pslverr``, no effect
   * - ``CTRL`` [8]
     - reads 0, ignores writes
     - ``saturation_mask``, RW, 0 after the core reset, kept through the APB
       reset (``presetn``) alone. While it is 1, a rotator's saturation does
       not set ``STATUS.saturation``. The clipping is unchanged, and a
       ``STATUS.saturation`` that is already set stays set until cleared

Reads of every register, writes of every other register and every other
error are as in revision 0: an access to an address that is not in the
table, a write of 31 to an offset field, and an access during the core reset
complete with ``apb_pslverr`` and no effect. ``CTRL`` reads
``{saturation_mask, stream_enable, 3'b000, enable}`` in bits [8:0], and a
``CTRL`` write takes [0], [7:4] and [8] together. Bit 12 of ``apb_prdata``
is 1 only in the data of an ``ID`` read.

The mask acts from the ``clk`` cycle after the one that performs the
``CTRL`` write. A saturation flag that reaches the register file in that
cycle or earlier is judged by the old value. The flag trails its frame
through the FFT, so for a frame in flight when the mask is written either
outcome is allowed.

Normal operation
----------------

1. After both resets, program the map (each ``MAP{k}``), the offsets and then
   ``CTRL``. The map of four contiguous subcarriers writes ``MAP{k}`` with
   valid, subcarrier k / 16 and position k mod 16.
2. With ``CTRL.enable`` set, the framer locks on the converter stream at the
   first beat that follows an empty cycle, and emits one frame per group of
   12 beats.
3. A stream with offset 0 presents each frame 36 cycles after the edge that
   captured the frame's last beat, as eight words on eight consecutive cycles
   while ready is high.
4. ``tx_out`` equals ``tx_in`` of two edges before, in every cycle of
   ``func``. In ``shift`` the 640 pass-through registers are on the scan
   chains and shift their chain's data instead.

Collisions and special cases
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two bins of one cycle on the two halves of one word
     - merged into one masked write; both are kept
   * - two bins of one cycle on one half
     - the lower lane is written; no status
   * - two bins of one cycle on different words of one SRAM
     - the lowest lane's word is written (with any halves merged into it);
       the others are dropped; ``STATUS.conflict`` is set
   * - one position given to bins of different cycles
     - the bin later in native order overwrites
   * - a position that no bin writes in a frame, or whose bin was dropped
     - the half reads as zero in that frame
   * - map write while frames run
     - each frame is routed wholly by the old or wholly by the new map; the
       APB transfer ends after the write is applied
   * - offset raised in mid-traffic
     - the stream pauses until its next frame is old enough; no frame is
       repeated or skipped
   * - offset lowered in mid-traffic
     - the stream catches up with frames back to back; no frame is skipped
   * - offset field written with 31
     - ``apb_pslverr``, register unchanged
   * - stream stalled until frame m + 32 reaches the router
       (16 × (31 − offset) − 1 cycles after frame m is old enough, with
       frames back to back)
     - words already read (at most five not yet taken) go out; the rest of
       frame m is dropped without ``last``; ``STATUS.overflow[s]`` is set;
       the stream goes on with the oldest whole frame
   * - stream enable set
     - the first frame is the first one that completes after the enable
   * - stream enable cleared
     - the stream finishes the frame that it has started, or loses it as a
       stalled stream does, then stops
   * - converter beat missing, or a beat in the empty cycle
     - ``STATUS.cadence_error``; the group is dropped and its number reused;
       the framer locks again at a beat after an empty cycle, at least 16
       cycles after the dropped group's first beat; the next frame's overlap
       is zero
   * - saturation in a rotator
     - the component is clipped to the stage's range; ``STATUS.saturation``
   * - ``CTRL.enable`` cleared in mid-frame
     - frames already emitted are finished and buffered; the group whose
       first beat sees the enable clear is not emitted
   * - ``CTRL.enable`` set again
     - the framer hunts; the first frame has a zero overlap; numbers go on
       from the last whole frame
   * - APB access during the core reset
     - ``apb_pslverr``, no effect; see Reset lengths for the edges around it
   * - APB access while ``presetn`` or its synchronizer holds the APB side in
       reset
     - ``apb_pready`` stays low; an access that the master starts after
       ``presetn`` rises completes once the APB side is out of reset (the
       master is reset by ``presetn`` too, so it never carries a transfer
       through the reset)
   * - core reset during an APB transfer
     - ``apb_pslverr`` if the APB side sees the reset before the core's
       acknowledge, else a normal completion; a write takes effect once or not
       at all, and the core reset clears it in either case
   * - APB reset during an APB transfer
     - a write takes effect once or not at all; never twice
   * - core reset during traffic
     - every ``sub{s}_valid`` is low from the second ``clk`` edge after
       ``rst_n`` falls; frames in flight are lost; the configuration returns
       to reset values; the pass-through is not disturbed

Reset lengths
-------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - first access after it
   * - ``rst_n``
     - 40 ns
     - the APB side sees the reset at the second or third ``pclk`` edge after
       ``rst_n`` falls; an access whose setup edge is the first ``pclk``
       edge after ``rst_n`` rises completes with ``apb_pslverr``, one at the
       second edge may go either way, and one from the third edge on
       completes normally
   * - ``presetn``
     - 40 ns
     - an APB access that starts in the first ``pclk`` cycle after
       ``presetn`` rises waits with ``apb_pready`` low until the APB side is
       out of reset, then completes normally, or with ``apb_pslverr`` while
       the APB side still sees the core in reset (see the ``rst_n`` row)

APB timing
----------

The setup edge is the ``pclk`` edge that starts the setup cycle.

Counted in ``pclk`` cycles from the setup edge to the edge that samples
``apb_pready`` high:

.. list-table::
   :header-rows: 1

   * - transfer
     - cycles
   * - register access, error decodes and map reads included
     - 5
   * - map write (applied between frames, up to 16 ``clk`` cycles)
     - 5 to 7
   * - map write whose setup follows a completion at once, or comes in the
       first cycle after ``presetn`` rises
     - 6 to 8, or 5 to 7 after a refused transfer
   * - access whose setup follows a completion at once
     - 6, or 5 after a refused transfer
   * - refused while the core is seen in reset
     - 2
   * - setup in the first cycle after ``presetn`` rises
     - 6
   * - longest, with resets at any time
     - 11

Streams
-------

A stream word is presented with ``sub{s}_valid`` and holds ``sub{s}_data``,
``sub{s}_tag`` and ``sub{s}_last`` until ``sub{s}_ready`` is seen high at a
clock edge. With ready held high a frame takes eight consecutive cycles, and
frames can follow back to back. Tags increase by one from frame to frame
except after an overflow, where the stream jumps to the oldest whole frame.

For a frame whose last beat is captured at edge 0, its first bins are in the
lane broadcast register at edge 16 (this is when it reaches the router and
clears its slot), W advances to it at edge 33, and a stream with offset 0 and
ready high presents word 0 at edge 36. A stream that waits for a frame to
become old enough compares with its current offset in every cycle.

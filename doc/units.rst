Chengde-FDI units
=================

This note fixes the signals between the units, so that each can be built and
tested on its own. The synchronized resets are active low and act
synchronously: ``core_rst_n`` on ``clk`` and ``apb_rst_n`` on ``pclk``. Every
unit that contains flops takes its clock from the top, gated where the
specification says so, and ``scan_en`` for the gates inside it.

Lane packing
------------

A converter word and a framer word pack sample l as I in [16l+7:16l] and Q in
[16l+15:16l+8]. An FFT output word packs the bin of lane q as I in
[28q+13:28q] and Q in [28q+27:28q+14].

``fdi_conv_in``
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``conv_valid``, ``conv_data``
     - in
     - 1, 64
     - ports
   * - ``beat_valid``, ``beat_data``
     - out
     - 1, 64
     - registered copies; ``beat_valid`` is cleared by ``core_rst_n``
   * - ``beat_first``
     - out
     - 1
     - a beat that follows a cycle without a beat, kept here so that the
       framer can stay gated while it is idle

``fdi_framer``
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``beat_valid``, ``beat_data``
     - in
     - 1, 64
     - from ``fdi_conv_in``
   * - ``enable``
     - in
     - 1
     - ``CTRL.enable``
   * - ``slot_valid``
     - out
     - 1
     - this cycle is one of the 16 cycles of a slot
   * - ``slot_start``, ``slot_tag``
     - out
     - 1, 8
     - slot cycle 0 and the frame's sequence number
   * - ``slot_end``, ``slot_keep``
     - out
     - 1, 1
     - slot cycle 15, and whether the frame is whole (final only with
       ``slot_end``)
   * - ``slot_data``
     - out
     - 64
     - four samples, slot cycle c carries samples 4c to 4c + 3
   * - ``busy``
     - out
     - 1
     - the framer is hunting, locked or in a slot
   * - ``cadence_error``
     - out
     - 1
     - one-cycle event

The slot outputs are the FFT input register. The last slot cycle of a frame is
at edge 2.

``fdi_fft``
-----------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``in_*``
     - in
     -
     - the framer's slot outputs (valid, start, tag, end, keep, data)
   * - ``look_start``
     - out
     - 1
     - one cycle before ``out_start``
   * - ``out_valid``, ``out_start``, ``out_end``
     - out
     - 1
     - the 16 output cycles, the first, the last
   * - ``out_tag``, ``out_keep``
     - out
     - 8, 1
     - valid with ``out_start``
   * - ``out_data``
     - out
     - 112
     - four bins in native order
   * - ``busy``
     - out
     - 1
     - a frame is inside the pipeline
   * - ``saturation``
     - out
     - 1
     - one-cycle event

``out_start`` follows ``in_start`` by exactly 28 cycles. Every stage restarts
its own control when the start marker reaches it with the frame's first data.

``fdi_router``
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - FFT outputs
     - in
     -
     - ``look_start``, ``out_*``
   * - ``map_wr_req``, ``map_wr_index``, ``map_wr_data``
     - in
     - 1, 6, 7
     - a map write, held until ``map_wr_done``; data is {valid, subcarrier,
       position}
   * - ``map_wr_done``
     - out
     - 1
     - one-cycle event, the write is applied
   * - ``map_rd_index``, ``map_rd_data``
     - in, out
     - 6, 7
     - map read, from the map flops
   * - ``bc_valid``, ``bc_start``, ``bc_end``, ``bc_tag``
     - out
     - 1, 1, 1, 8
     - lane broadcast register of a whole frame: cycle valid, first, last,
       sequence number (every cycle)
   * - ``bc_data``
     - out
     - 112
     - the four bins
   * - ``bc_select``
     - out
     - 96
     - select register of write port 2s + k (SRAM k of subcarrier s), 12
       bits a port: lanes that win the low half [3:0] and the high half
       [7:4], word [9:8], write [10], conflict [11]
   * - ``done_valid``, ``done_tag``
     - out
     - 1, 8
     - the last writes of frame ``done_tag`` are in the bank write registers
       in this cycle; W becomes ``done_tag`` at the next edge
   * - ``busy``
     - out
     - 1
     - a frame is in the router

Cancelled frames are not broadcast: ``bc_valid`` is low in their cycles.

``fdi_bank`` and ``fdi_bank_port``
----------------------------------

``fdi_bank`` holds the two bank ports, the two
SRAM wrappers, the written-half record, the read controller, the capture
flops and the stream output buffer of one subcarrier. It takes the broadcast
and done signals, ``stream_enable``, its ``offset`` and ``sub_ready``, and
drives ``sub_valid``, ``sub_data``, ``sub_tag``, ``sub_last`` and the events
``conflict`` and ``overflow``.

The router resolves the collisions. Its lookup register keeps, for each lane
and subcarrier, the lane's request to each of the two SRAMs with the word and
half of its position. In the broadcast cycle each write port picks the word
of its lowest requesting lane and the winning lane of each half, and the
result is registered in ``bc_select`` beside ``bc_data``. This keeps the
subcarrier compare and the priority out of the cycle that carries the bins
across the die to the banks.

``fdi_bank_port`` takes its 12-bit select, muxes the winning lanes' bins and
loads the bank write register: ``wen``, ``waddr`` (7), ``wdata`` (64) and
``wmask`` (64), written to the SRAM at the next edge.

``fdi_sram_2p``
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - macro pin
   * - ``rclk``, ``ren``, ``raddr``
     - in
     - 1, 1, 7
     - ``rclk``, ``ren_in``, ``raddr_in``
   * - ``rdata``
     - out
     - 64
     - ``rdata_out``, valid 218 ps after the ``rclk`` edge that read it
   * - ``wclk``, ``wen``, ``waddr``, ``wdata``, ``wmask``
     - in
     - 1, 1, 7, 64, 64
     - ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``

Enables and mask bits are active high. A write and a read of one address at
one edge return unknown data, which the design never does.

``fdi_regs``, ``fdi_cdc_bridge``, ``fdi_apb``
---------------------------------------------

``fdi_apb`` on ``pclk`` drives ``req`` (level) and holds ``req_addr``
(address bits [11:2]), ``req_wdata`` and ``req_write`` while ``req`` is high.
``fdi_cdc_bridge`` synchronizes ``req`` into ``clk`` and ``ack`` and the core
reset state into ``pclk``. ``fdi_regs`` on ``clk`` performs the access, holds
``rsp_rdata`` and ``rsp_err`` and raises ``ack`` (level) until it sees ``req``
low. It also holds ``CTRL``, ``STATUS``, ``FRAME`` and the offsets, and drives
the map port of the router. Its ``core_ready`` flop, a delayed copy of
``core_rst_n``, is the core reset state that crosses into ``pclk``.

``fdi_tx_pipe`` and the wrappers
--------------------------------

``fdi_tx_pipe`` registers ``tx_in`` twice on ``clk``. ``fdi_clock_gate``
(``clk``, ``enable``, ``scan_en``, ``gclk``) wraps the ICG cell.
``fdi_sync`` (``clk``, ``d``, ``q``) is a two-flop synchronizer without reset.
``fdi_reset_sync`` (``clk``, ``rst_n``, ``test_mode``, ``rst_sync_n``) has two
flops cleared asynchronously by ``rst_n`` and holds its output high while
``test_mode`` is high.

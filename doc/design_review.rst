Chengde-FDI design review
=========================

The plan was read with only the requirements and the plan at hand, working
concrete cases through it. A second reading added cases D1 to D4. The move
of the write-port selects into the router's broadcast cycle was read the
same way and added D5. The plan for spare cells and the metal-only ECO
stage of release 1.4 added S1 to S5, and the plan for revision 1, the first
functional change in metal alone, added E1 to E5. Each row gives the
failing case, its severity, the fix now in :doc:`specification`, and the
bench run or flow run
that covers it. Bench runs are named by their ``+test`` plusarg. Every bench
run named here passes on the RTL and on both netlists (run signoff-4 in
runs/).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A feedforward FFT with the framer's lane order needs cross-lane
       shuffles of 8, 4, 2 and 1, which cost 23 cycles and a 42-cycle
       latency.
     - high
     - Each lane is a 16-point radix-2² single-delay feedback pipeline, then
       a W64 rotator and two radix-2 stages across the lanes.
     - bench ``test=workload`` (bit-exact bins, ``latency_cycles``),
       ``test=fullscale``
   * - R2
     - A subcarrier with 12 bins never writes words 6 and 7, so they show an
       old frame's data and tag, or X after reset.
     - high
     - The tag comes from the read controller. Halves that were not written
       for the frame read as zero (written-half record, see D2).
     - bench ``test=partial``; four-state reset simulation
   * - R3
     - With the offset raised from 0 to 10 after frame 101, one rule gives
       frame 92 again and the other never reaches the delay.
     - medium
     - The next frame is the successor of the last one presented, shown once
       it is no newer than W − offset.
     - bench ``test=programming``
   * - R4
     - At offset 30 a stream stalled for 30 cycles after word 0 sends words
       1 to 7 of frame F + 32 under F's tag, with no overflow.
     - high
     - The read controller drops the rest of a frame whose slot is reached
       by the writer, sets the overflow bit and goes on with the oldest whole
       frame.
     - bench ``test=backpressure``
   * - R5
     - At power-up the clock gates latch an enable that the reset has just
       cleared, so the flops behind them keep random values and the map holds
       entries that nobody wrote.
     - high
     - Every gate is also enabled while its domain's reset is applied. The
       minimum reset lengths count the gate.
     - four-state reset simulation; gate-level simulation from random and
       all-ones starts; bench ``test=reset_stress``
   * - R6
     - The enable cleared with a frame inside the FFT and set again much
       later resumes the old frame under its old tag, with a commutator phase
       that no longer matches.
     - high
     - The framer takes the enable at a frame boundary, the gate stays open
       while a frame is in flight, and every FFT stage restarts on the start
       marker.
     - bench ``test=enable``
   * - R7
     - An APB reset shortly after the core has written an offset cannot
       undo it, and a toggle handshake replays the last write after a reset.
     - high
     - Four-phase handshake; after either reset each side waits to see the
       other side low. A write takes effect once or not at all.
     - bench ``test=reset_stress``; handshake unit tests
   * - R8
     - 320 pass-through bits do not fit the M6 tracks and M4 pin slots of
       the 33.6 um SRAM band.
     - high
     - The ``tx_in`` and ``tx_out`` pins spread over about 55 um, the bus
       runs on M6 over the SRAMs and M4 and M6 below them, and the SRAM band
       has no M6 straps.
     - floorplan check in CI; global-route congestion; ``signoff`` ir
   * - R9
     - The 15 um SRAM channel cannot hold write registers, read capture,
       skid buffer, lane selects and hold buffers.
     - medium
     - Lane selects and read controllers move to a strip south of the SRAM
       row.
     - placement run record (utilization per region)
   * - R10
     - The latency table ended at the write edge, 34 cycles, while the port
       shows 44.
     - high
     - The latency is measured at the port as the first presentation on a
       stream with offset 0, and the budget counts the read path (36 cycles).
     - bench ``latency_cycles`` and ``latency_spread_cycles`` against the
       goals
   * - R11
     - Gated stream output registers arrive one gate later than the ungated
       port registers and break the port-register skew.
     - medium
     - Converter registers, pass-through and stream output stages are never
       gated.
     - ``signoff`` clocks (port-register skew) on the routed block
   * - S1
     - A map write in mid-frame could route one frame by two maps.
     - medium
     - A map write is applied between two frames at the lookup.
     - bench ``test=programming``
   * - S2
     - A converter beat that breaks the cadence could feed a partial or
       overlapping frame to the FFT.
     - medium
     - The group is dropped, a sticky bit is set and the framer locks again.
     - bench ``test=cadence``
   * - D1
     - A frame's first samples enter the FFT about 13 cycles before its last
       beat, so a cadence break is seen with part of the frame already in the
       pipeline. Holding the frame would break the latency, and restarting a
       common phase counter would corrupt the whole frame ahead of it.
     - high
     - A started slot always runs 16 cycles, the frame is marked cancelled,
       and the router writes none of its bins. Slots never overlap, and each
       FFT stage restarts its own control when the start marker reaches it.
     - bench ``test=cadence``, which first failed because the FFT took the
       frame's keep at the slot's first cycle instead of its last
   * - D2
     - Zeroing by the current map shows stale SRAM data in frames buffered
       before a map change, zeroes good bins after an unmapping, and shows old
       data for a half whose bin was dropped by a conflict.
     - high
     - A record of the halves written for each slot and subcarrier
       (2,048 bits), cleared when a whole frame reaches the router. Halves
       not in the record read as zero.
     - bench ``test=programming``, ``test=conflicts``
   * - D3
     - After a dropped frame the next frame's number and overlap were open.
       A skipped number makes a stream send an old slot as a whole frame.
     - medium
     - The next whole frame reuses the dropped frame's number and has a zero
       overlap.
     - bench ``test=cadence``; model tests
   * - D4
     - A stall of 256 frames brings the 8-bit number back to the stream's own
       frame, so an age check before each read passes and two frames are
       mixed.
     - high
     - Every whole frame that reaches the router is compared with the
       frame of every enabled stream plus 32, in every cycle, also while the
       stream is stalled.
     - bench ``test=backpressure`` (a stall of over 256 frames)
   * - D5
     - With the word priority and half merge in the router, the
       specification's unit table and floorplan still placed them in the
       bank port.
     - low
     - Both now name the write-port selects in the router and the bin mux at
       each port. The moved logic was also simulated against the logic it
       replaced on random frames, gaps, map writes at the frame boundary,
       cancelled frames and resets (2 million cycles a seed, seven seeds, no
       difference); that scratch bench is not kept.
     - router and bank unit bench ``tests/unit/bank``, bench
       ``test=conflicts``, ``test=programming``
   * - S1
     - A register added by a metal-only ECO takes a spare flop on an
       ungated branch while the flops that it talks to sit behind clock
       gates, so a short new path through one or two spare gates misses
       hold at FF, and a frozen base allows no new hold buffer.
     - high
     - Every cluster holds three of the design's hold buffers as spares.
     - the ECO rehearsal (runs/rehearsal-1.rst), judged at FF against the
       5 ps hold floor
   * - S2
     - The ECO stage starts from the final database, where the track
       obstructions in front of the SRAM pins are gone, and the detailed
       router does not hold M4's end-of-line keep-out by itself (signoff-7).
     - medium
     - The ECO stage adds the pin keep-out before its incremental route and
       removes it after, with signals on M2 to M7, and the rehearsal routes
       in an SRAM channel.
     - ``routing`` of the rehearsal's sign-off run (runs/rehearsal-1.rst)
   * - S3
     - Both grades are rebuilt from placement, so hold moves again by about
       10 ps from the clock step to the extracted route, and at a 15 ps
       margin grade-2 ended at +4.9 ps, under the 5 ps floor that becomes a
       goal of both configurations.
     - medium
     - The routed ECO stage repairs hold on the routed database with its
       extracted parasitics (``flow/eco_hold.tcl``). The 1.0 GHz grade's
       drop is read again at its new power.
     - the goals and ``ir`` of both grades' release runs
       (runs/release-1.4.rst)
   * - S4
     - A rehearsal that runs only some checks misses what a metal-only ECO
       fails most often (the hold floor, DRC and LVS of the new GDS,
       electrical checks on rerouted nets), and a change that moves one
       inverter's load uses no spare flop.
     - medium
     - The rehearsal clones an ungated register in an SRAM channel onto a
       spare flop and runs its whole sign-off configuration.
     - runs/rehearsal-1.rst
   * - S5
     - With every spare flop on ``clk``, an ECO on the APB side would need a
       ``pclk`` flop, and moving one would change the tree and put a
       ``pclk`` flop on a ``clk`` chain.
     - medium
     - A ``pclk`` cluster beside the APB slave has two spare flops clocked
       from ``pclk`` and stitched into chain 15.
     - the inventory of ``scripts/check_spares.py`` and the scan flush in
       the release runs (runs/release-1.4.rst)
   * - E1
     - The metal-only route called the detailed-route procedures of
       ``flow/eco_route.tcl`` and the base's clean-up session is
       ``flow/eco_cleanup.tcl``. Both are inputs of the base's routed ECO
       stages, so a fix made there reruns the 1.0 GHz base from its routed
       ECO on, and ``make`` no longer rebuilds the frozen base.
     - high
     - The metal-only route is ``flow/metal_eco_route.tcl`` alone, which
       only the metal-only stage keys on. Every input of the base's stages
       is byte-identical to release 1.4's.
     - the clean rebuild of both bases in the release run, compared with
       the committed digests of 1.4's base layers (runs/release-1.5.rst)
   * - E2
     - The 1.1 GHz grade's hold at FF is +5.6 ps against the 5 ps floor. In
       the rehearsal the rerouted clock trunks alone moved hold at FF by
       0.7 ps, and the hold pass aimed at the base's worst hold and only
       listed the endpoints that it left short.
     - high
     - The metal-only route reroutes no clock net that the change does not
       touch. New paths are repaired with spare hold buffers to the floor
       plus 5 ps for the extracted route, and an endpoint left under the
       floor, or a clock net whose routing changed, stops the stage.
     - the hold floor goals of the 1.1 GHz revision 1 sign-off, and the
       wire comparison with no clock net (runs/release-1.5.rst)
   * - E3
     - The router counts about 149 violations on the untouched base (clock
       nets of the tree's non-default rule against the rails), so a route
       that leaves the clock nets alone starts with them, and a clean-up of
       the nets that it names reroutes the tree again. The base's clean-up
       session also removes and reinserts the fill, which ``base_layers``
       freezes.
     - high
     - The cause, read from the router's report, is the double spacing of
       the tree's rule at the clock buffers' pins, 0.018 um from the M1 and
       M2 rails. The metal-only route gives the rules the layers' default
       spacing for its session and restores it after. Fill is never
       removed, and a violation left on a net that the change does not
       touch stops the stage.
     - the wire comparison of each revision 1 database and ``frozen`` of
       its sign-off (runs/release-1.5.rst)
   * - E4
     - A spare ``clk`` flop for ``ID`` bit 12 would add a ``clk`` to
       ``pclk`` crossing that the qualified entry (``u_regs.response``,
       ``u_regs.rsp_err``) does not list, and ``apb_prdata[12]`` still
       stood in the constant output allowance because ``ID`` was 0x440.
     - medium
     - Bit 12 follows the ``pclk`` register of ``apb_prdata[10]``, which
       only an ``ID`` read sets, so no register or crossing is added. The
       revision 1 configurations drop ``apb_prdata[12]`` from the
       allowance.
     - ``crossings`` and ``structure`` of both revision 1 sign-offs
       (runs/release-1.5.rst)
   * - E5
     - ``make views`` writes from the base database into the base's view
       folders, which the base configurations compare under
       ``[[rebuilt]]``. Revision 1 views committed over them would fail the
       base's sign-off, which the release also runs.
     - medium
     - Each grade's revision 1 views are built into ``build/views_rev1``
       and ``build/views_1100_rev1`` and committed under ``views/rev1`` and
       ``views/1100/rev1``. The release notes name them as the hand-off.
     - ``rebuilt`` in all four configurations of the release run
       (runs/release-1.5.rst)

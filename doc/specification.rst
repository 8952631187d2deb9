Chengde-FDI specification
=========================

Chengde-FDI is the receive ingest of a coherent optical DSP that carries four
digital subcarriers per polarization. It takes four complex samples per beat
from the converter at 3 GS/s, cuts them into overlapping 64-sample frames,
transforms each frame with a 64-point FFT and writes every bin into the buffer
of the subcarrier that a programmable bin map gives it. Four valid/ready
streams read the buffers back, each delayed by its own number of frames. A
320-bit transmit bus crosses the block through two register stages. The chip
has two instances, one per polarization, so the block is built and signed off
once.

The level and top module is ``chengde_fdi``. The core clock ``clk`` runs at
1.0 GHz and the APB clock ``pclk`` at 100 MHz, asynchronous to it. The block is
hardened flat on ASAP7 with eight ``fakeregfile_128x64`` two-port SRAMs.
Ports, registers and the outcome of every collision are tabulated in
:doc:`interface`.

Parameters
----------

The sizing parameter is ``FFT_POINTS`` (N), fixed at 64. Everything below is
stated for N = 64.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - samples per beat, lanes
     - 4
   * - sample width (I and Q)
     - 8-bit two's complement
   * - frame length, overlap, new samples
     - 64, 16, 48
   * - beats per frame, cycles per frame
     - 12, 16
   * - bin width (I and Q)
     - 14-bit two's complement
   * - twiddle width, unity
     - 12-bit, 1024
   * - sequence number
     - 8 bits, wraps
   * - subcarriers, bins per subcarrier
     - 4, up to 16
   * - buffer depth
     - 32 frames per subcarrier
   * - stream offset
     - 0 to 30 frames

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - function
   * - converter port
     - ``fdi_conv_in``
     - registers ``conv_valid`` and ``conv_data`` next to the south pins
   * - framer
     - ``fdi_framer``
     - checks the cadence, forms frames with the overlap, tags them, feeds the
       FFT four samples a cycle
   * - FFT
     - ``fdi_fft``, ``fdi_fft_sdf_stage``, ``fdi_fft_rotator``,
       ``fdi_fft_cross``
     - four 16-point radix-2² single-delay feedback lane pipelines, a W64
       rotator per lane, two radix-2 stages across the lanes
   * - router
     - ``fdi_router``, ``fdi_bank_port``
     - bin map, lookup one cycle ahead, lane broadcast with the write-port
       selects, bin mux and bank write register at each of the eight SRAM
       write ports
   * - buffers and read side
     - ``fdi_bank``, ``fdi_sram_2p``
     - two SRAMs per subcarrier, the written-half record, read controller,
       stream output buffer
   * - registers
     - ``fdi_apb``, ``fdi_cdc_bridge``, ``fdi_regs``
     - APB slave on ``pclk``, four-phase handshake into the core domain,
       core-side register file
   * - pass-through
     - ``fdi_tx_pipe``
     - two register stages on ``clk``, no reset, never gated
   * - wrappers
     - ``fdi_sram_2p``, ``fdi_clock_gate``, ``fdi_sync``, ``fdi_reset_sync``
     - SRAM macro, ICG cell, two-flop synchronizer, reset synchronizer

Converter and framer
--------------------

A converter beat is a cycle with ``conv_valid`` high. It carries samples 4b to
4b + 3 of the stream, sample l with I in ``conv_data[16l+7:16l]`` and Q in
``conv_data[16l+15:16l+8]``. The converter sends beats on three of every four
cycles in a fixed pattern of period four, in any phase. ``conv_data`` is
ignored in cycles without a beat.

Lock and cadence
~~~~~~~~~~~~~~~~

The framer is idle while ``CTRL.enable`` is clear and no frame is in flight.
Once enabled it hunts. A beat that follows a cycle without a beat starts a
group, provided that at least 16 cycles have passed since the first beat of
the previous group. A group is 12 beats in four periods of three beats and one
empty cycle, so a whole group spans 15 cycles and the next group can start in
the 17th cycle after its first beat (16 cycles later).

While a group is being received, every cycle is checked against the pattern.
A missing beat, or a beat in the empty cycle of a period, is a cadence error.
The framer then sets ``STATUS.cadence_error``, drops the group and hunts
again. An extra beat in the empty cycle that follows the twelfth beat of a
group does not harm that group, which is whole, but it is still an error and
the framer hunts again. After a whole group the framer stays locked, and a
beat 16 cycles after the group's first beat starts the next group. If no beat
comes in that cycle, the converter has paused between groups. That is not a
cadence error, and the framer hunts.

Frames
~~~~~~

Each group gives one frame of 64 samples: an overlap of 16 samples followed by
the group's 48 samples in order. The overlap is the last 16 samples of the
previous group when that group was emitted as a whole frame and the current
group starts exactly 16 cycles after it. In every other case (the first frame
after the enable, after a dropped group, after a relock) the overlap is 16
zeros.

``CTRL.enable`` is sampled at the first beat of each group. A group whose
first beat sees the enable clear is not emitted and the framer goes idle. A
disable therefore ends at a frame boundary, and the frames already emitted run
to the buffers.

Every emitted group has an FFT slot of 16 cycles. The slot starts in the cycle
after the group's first beat is captured and carries the overlap in its
first four cycles and beat i of the group in cycle 4 + i. A beat is delayed by
5 − ⌊i/3⌋ cycles between the converter register and the FFT input register.
If the group is dropped after its slot has started, the slot still runs for 16
cycles and the frame is marked cancelled. If the framer sees the error c
cycles after the group's first beat, slot cycles c to 15 carry zeros. The
content of a cancelled slot shows at the ports only through
``STATUS.saturation``.
The FFT carries a cancelled frame to its output like any other, and the router
writes none of its bins.

Slots never overlap, because a group can start only 16 cycles after the
previous group's first beat. They may be separated by idle cycles.

The sequence number is an 8-bit counter, cleared by the core reset. Each slot
is tagged with its current value, and the counter advances at the end of each
slot whose frame is whole. A cancelled frame's number is reused by the next
whole frame, so the buffers see consecutive numbers.

FFT
---

Decomposition
~~~~~~~~~~~~~

Slot cycle c carries samples 4c to 4c + 3, sample 4c + l on lane l. Lane l
therefore sees the 16-point sequence y_l[c] = x[4c + l]. With k = k1 + 16q
(k1 from 0 to 15, q from 0 to 3) the 64-point transform is

   X[k1 + 16q] = Σ_l W4^(l·q) · ( W64^(l·k1) · Y_l[k1] ),

where Y_l is the 16-point transform of lane l and W_M^m = exp(−2πj·m/M).

Each lane computes Y_l with four radix-2 stages in the radix-2² single-delay
feedback form (decimation in frequency, natural order in, bit-reversed order
out). With n = 8·n1 + 4·n2 + n3 (n3 from 0 to 3) and k1 = a + 2·b + 4·k3 (a
and b single bits):

1. Stage 1 (delay 8): u = x(n) + (−1)^a · x(n + 8) for n from 0 to 7.
2. Stage 2 (delay 4): v = u(n3) + (−j)^a · (−1)^b · u(n3 + 4). The −j is
   applied to the stage-1 differences before the butterfly.
3. Lane rotator: w = v · W16^(n3·(a + 2b)), rounded and saturated to 10 bits.
4. Stage 3 (delay 2) and stage 4 (delay 1): the same pair of stages over n3
   gives the 4-point transform of w over n3, with the −j of stage 4 applied to
   the stage-3 differences.

The lane output in cycle t of the output window is Y_l[k1] with
k1 = bitrev4(t). The W64 rotator of lane l then multiplies it by W64^(l·k1),
rounded and saturated to 12 bits (lane 0 is multiplied by W64^0). The cross
stages compute, for each output cycle, the 4-point transform over the lanes:

- first stage: a0 = Z0 + Z2, a1 = Z0 − Z2, b0 = Z1 + Z3, b1 = Z1 − Z3;
- second stage: X[k1] = a0 + b0, X[k1 + 32] = a0 − b0,
  X[k1 + 16] = a1 + (−j)·b1, X[k1 + 48] = a1 − (−j)·b1.

Output lane q carries X[k1 + 16q].

Widths, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - point
     - I and Q width
   * - FFT input
     - 8
   * - after stage 1, stage 2
     - 9, 10
   * - after the lane rotator
     - 10
   * - after stage 3, stage 4
     - 11, 12
   * - after the W64 rotator
     - 12
   * - after the first and second cross stage
     - 13, 14

A butterfly output is one bit wider than its inputs and is exact. The −j
multiplications of stages 2 and 4 and of the second cross stage act only on
differences, whose range is symmetric, so their negation cannot overflow and
they are exact too.

The twiddle table is W_N^m = round(1024·cos(2πm/N)) − j·round(1024·sin(2πm/N))
as 12-bit signed values, with W16^m = W64^(4m). No entry lies on a rounding
tie except the exact values 0 and ±1024. A rotator forms the complex product
(a + jb)(c + jd) = (ac − bd) + j(ad + bc) at full precision, rounds each
component once as ⌊(p + 512) / 1024⌋ (half up) and saturates it to the
stage width. Any saturation of an element of a frame slot, cancelled slots
included, sets ``STATUS.saturation``. Elements outside slots (pipeline flush
cycles) never set it. Full-scale inputs can saturate, because a rotation can
grow a component by up to √2, and saturation is the defined outcome.

Native order
~~~~~~~~~~~~

In output cycle t of a frame, lane q carries bin bitrev4(t) + 16q:

.. list-table::
   :header-rows: 1

   * - cycle
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - 0
     - 0
     - 16
     - 32
     - 48
   * - 1
     - 8
     - 24
     - 40
     - 56
   * - 2
     - 4
     - 20
     - 36
     - 52
   * - 3
     - 12
     - 28
     - 44
     - 60
   * - 4
     - 2
     - 18
     - 34
     - 50
   * - 5
     - 10
     - 26
     - 42
     - 58
   * - 6
     - 6
     - 22
     - 38
     - 54
   * - 7
     - 14
     - 30
     - 46
     - 62
   * - 8
     - 1
     - 17
     - 33
     - 49
   * - 9
     - 9
     - 25
     - 41
     - 57
   * - 10
     - 5
     - 21
     - 37
     - 53
   * - 11
     - 13
     - 29
     - 45
     - 61
   * - 12
     - 3
     - 19
     - 35
     - 51
   * - 13
     - 11
     - 27
     - 43
     - 59
   * - 14
     - 7
     - 23
     - 39
     - 55
   * - 15
     - 15
     - 31
     - 47
     - 63

Router and buffers
------------------

Bin map
~~~~~~~

The map has 64 entries, one per bin, each holding valid, subcarrier s (2 bits)
and position p (4 bits). Position p of subcarrier s is word p[3:1] and half
p[0] of that subcarrier's frame. The word is kept in SRAM (s, p[1]) at address
{slot[4:0], p[3:2]}, where the slot is the frame's sequence number modulo 32.
Half 0 is word bits [27:0] and half 1 bits [55:28], each with I in the low 14
bits. Bits [63:56] are never written.

The router reads the map entries of the next cycle's four bins one cycle
ahead, so the lookup adds no latency. An APB write to the map is applied
between two frames at the lookup, so every frame is routed wholly by the map
before the write or wholly by the map after it.

Write ports and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle the four lanes can request any of the eight SRAMs. For each SRAM
the lowest requesting lane chooses the word. Every other lane that asks for
the same word has its half merged into the one masked write, unless a lower
lane already writes that half, in which case the lower lane wins. A lane that
asks for a different word of the same SRAM is dropped and sets
``STATUS.conflict``. Across cycles a later write to the same half simply
overwrites the earlier one, so with duplicate positions the bin that comes
later in native order wins.

A map of four contiguous 16-bin subcarriers (bins 16s to 16s + 15 on
subcarrier s) puts exactly one bin per cycle on each subcarrier and never
collides.

Written-half record
~~~~~~~~~~~~~~~~~~~

Each subcarrier keeps one bit per slot and position (32 × 16 bits) that says
whether that half was written for the frame now held in the slot. When a
whole frame reaches the router its slot's 16 bits are cleared, and each half
that is actually written sets its bit. A half whose bit is clear reads as
zero. A stream therefore never shows old data, X, or the bins of another
frame, whatever the map did before or after the frame was written and whatever
was dropped by a conflict.

Newest frame
~~~~~~~~~~~~

W is the newest frame whose bins are all in the buffer. It advances when the
SRAM write of a whole frame's last cycle is performed. Cancelled frames never
reach the buffers and never move W.

Read side
~~~~~~~~~

Each stream s has a read controller with its frame number m, its word index
and the 5-bit offset from ``OFFSET{s}``.

- When ``CTRL.stream_enable[s]`` is set, the stream's first frame is the first
  frame that completes after the enable.
- Each next frame is the successor of the last one presented, modulo 256.
- Frame m is presented once it is no newer than W − offset, which is
  (W − m) read as a signed 8-bit number, at least the offset. The offset is
  read at each frame boundary of the stream. Raising it pauses the stream,
  and lowering it lets the stream catch up with frames back to back.
- A frame goes out as eight words in order, word w holding positions 2w and
  2w + 1, with ``sub{s}_last`` on word 7 and ``sub{s}_tag`` equal to m on
  every word. The stream follows the valid/ready rules: valid and data hold
  until ready.
- Clearing the stream enable takes effect at the stream's next frame
  boundary. An enable that is set again before that boundary leaves the
  stream running. A frame whose first word has been read from the SRAM is
  finished.

Slot m mod 32 is rewritten once frame m + 32 reaches the router. With
frames back to back, frame m + 32 reaches the router 16 × (31 − offset) − 1
cycles after frame m becomes old enough, and a stream that has not read all
eight words of frame m by then loses it. Each time a whole frame n reaches
the router, every read controller that is enabled, or still finishing a
frame after its enable was cleared, compares n with m + 32. This happens in
every cycle, also while the stream is stalled, so no stall length can hide a
loss behind the 8-bit wrap. On a match the controller stops reading frame m.
Words already read (at most five not yet taken) go out; the rest of the
frame is dropped without ``sub{s}_last``. ``STATUS.overflow[s]`` is set,
and the stream goes on with the oldest whole frame, n − 31, under the usual
rules.

SRAM read data is captured in a flop next to the SRAM with no logic between,
and the half zeroing, the SRAM select and the output buffer come in the next
cycle. The output buffer is never gated.

Latency
-------

Cycle 0 is the edge that captures a frame's last converter beat in
``fdi_conv_in``. The latency is the edge at which a stream with offset 0 and
ready high first presents the frame (``sub{s}_valid`` with its first word). It
is the same for every frame because the framer emits each frame at a fixed
offset from its last beat and nothing after it stalls.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - last beat in the converter register
     - 0
   * - last sample in the FFT input register
     - 2
   * - last bins in the FFT output register (fixed 28-cycle FFT)
     - 30
   * - lane broadcast register
     - 31
   * - bank write register
     - 32
   * - SRAM write performed, W advances, read of word 0 issued
     - 33
   * - SRAM read performed
     - 34
   * - read capture flop
     - 35
   * - stream output register, first word presented
     - 36

The design latency is 36 cycles against the limit of 40. The FFT's first
output leaves 28 cycles after its first input: 15 cycles of reordering in the
lane delays and 13 pipeline registers. A frame's bins leave the FFT from edge
15 to edge 30 and are written from edge 18 to edge 33.

Throughput is one frame every 16 cycles, sustained, with no backpressure on
the converter port. A stream needs 8 of every 16 cycles.

Registers and the APB bridge
----------------------------

Every register is in the core domain (``fdi_regs``). ``fdi_apb`` holds the
address, write data and direction of a transfer in ``pclk`` registers and
raises a request, ``fdi_cdc_bridge`` carries request and acknowledge through
two-flop synchronizers, and the core returns read data and error in registers
that hold while the acknowledge is high. The handshake has four phases:
request up, acknowledge up, request down, acknowledge down. ``apb_pready``
rises in the ``pclk`` cycle after the acknowledge is seen high. A new request
is raised only after the acknowledge has been seen low. A map write is
acknowledged once it has been applied, which takes at most 16 cycles of
``clk``.

A transfer takes about five ``pclk`` cycles. The core-side view of the
register file is given in :doc:`interface`.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through ``fdi_reset_sync`` (two flops on
the domain's clock), and the logic behind it uses a synchronous reset. Data
path registers are not reset. Every clock gate in front of flops with a
synchronous reset is enabled while its domain's reset is applied, so the reset
reaches them. The SRAM clocks run only for accesses, since nothing behind them
is reset.

Core reset alone
   The framer, FFT control, router control, map (all entries invalid), read
   controllers, offsets, enables and status are cleared, and every
   ``sub{s}_valid`` and ``sub{s}_last`` is low. The written-half record is
   not reset, because a stream reads only frames that completed after its
   enable, and each of them cleared its slot's bits when it reached the
   router. An APB access during the core reset completes with
   ``apb_pslverr`` and has no effect. The APB side sees the core reset
   through a synchronizer and treats the core as in reset until the second
   or third ``pclk`` edge after ``rst_n`` rises. The pass-through is not
   reset.

APB reset alone
   The APB slave and its side of the bridge return to idle and drop the
   request. ``apb_pready`` is low while the APB domain is in reset. The core
   keeps its configuration and traffic. A transfer cut before its request
   reached the core writes nothing. One cut later takes effect once or not at
   all, and is never replayed, because after either reset each side waits to
   see the other side's level low before it acts again.

Both resets
   Each side is cleared as above. The order in which they end is free.

Minimum lengths
   ``rst_n`` must stay low for at least 40 ns (four ``pclk`` periods), so that
   the APB side's synchronizer sees it and abandons any transfer. ``presetn``
   must stay low for at least 40 ns, so that the APB side's reset synchronizer,
   the clock gate and the request register are cleared and the core has seen
   the request low. Both lengths cover the core's two synchronizer flops, one
   cycle of the gate's latch and the deepest synchronous reset at either
   clock.

Clocks, gating and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``pclk``
     - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

Clock gates (``fdi_clock_gate``, an ICG cell with its test enable on
``scan_en``) sit on the read and write clock of each SRAM, on each stream's
read controller, on the framer and FFT, on the router pipeline, on the map in
groups of eight entries and on the APB registers. The framer and FFT gate is
open while ``CTRL.enable`` is set, a frame is in flight, or the core reset is
applied. The router's own gate opens one cycle ahead of a frame's bins and
stays open while the frame is in the router, so that map writes can be applied
between frames while the front end is stopped. An SRAM's write clock runs only in cycles that write it, and its read
clock only in cycles that read it. The converter registers, the pass-through
and each stream's output buffer are never gated, so every port register hangs
on an ungated leaf of the tree.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(``scan_en`` and ``test_mode`` high). ``test_mode`` holds both synchronized
resets inactive, so that shifting is not disturbed by the reset pins. There
are 16 muxed-D scan chains: 15 on ``clk`` (``scan_in[14:0]`` to
``scan_out[14:0]``) and one on ``pclk`` (``scan_in[15]`` to
``scan_out[15]``), so no chain crosses clocks. The chains are stitched after
placement by location, and again after the clock tree, leaf by leaf. The ASAP7 scan flop has only an inverted output, so a
chain inverts at each flop. The reset synchronizers are off the chains, and no
chain ends on the first stage of a synchronizer. The scan ports stand in the
RTL with ``scan_out`` tied low.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - APB request
     - core
     - two-flop synchronizer
   * - APB address, data, direction
     - core
     - held in ``pclk`` registers while the request is high
   * - core acknowledge
     - APB
     - two-flop synchronizer
   * - core read data and error
     - APB
     - held in ``clk`` registers while the acknowledge is high
   * - core reset state
     - APB
     - two-flop synchronizer
   * - ``rst_n``, ``presetn``
     - each domain
     - reset synchronizer

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` at 1 ns,
so that the held data is stable at the far side before the synchronized
request or acknowledge can use it.

Floorplan
---------

The block is laid out along its data flow: samples enter at the south, the
FFT works its way north, the lanes are broadcast across the middle, and the
SRAMs with the stream ports sit along the north edge. The pass-through runs
along the west and east ends and over the SRAM row, clear of the path from
the FFT to the banks.

Size
~~~~

The core was sized from the synthesized netlist as (cell area + SRAM area) /
0.52 at a width to height ratio of 1.6, with the long side west to east. With
7,755 um² of cells and eight SRAMs of 8.36 x 33.6 um (2,247 um²) this gave a
core of 175.446 x 110.160 um (3,249 sites by 51 rows) inside a 2.16 um
margin, a die of 179.766 x 114.480 um (run place-1 in runs/). This outline
is frozen with the RTL, and the floorplan uses it as it stands.

The starting utilization misses its 52% target. The scan swap in the
floorplan step adds 783 um² to the 7,775 um² of cells, so the floorplan
with the scan flops starts at 55.9%, 3.9 points over the target and 1.9
points over the floorplan check's band of 50 to 54% (run checks-1). In the
frozen outline, 52% would need 755 um² less cell area, about 9% of the
cells, which only logic taken out to reach a size would give. The miss is
listed in ``signoff/pending``.

SRAM band
~~~~~~~~~

The eight SRAMs stand in four mirrored pairs flush with the north core edge,
one pair per subcarrier. In each pair the west SRAM is flipped (MY) and the
east one is not (R0), so that both pin edges face the channel between them.
The band must hold 4 x (2 x 8.36 um + a channel of at least 15 um), plus the
gaps between pairs and a column of about 8 um at each end for a pass-through
stage, which is about 145 um. The 175.4 um core leaves channels of 21.5 um.
Each channel holds its subcarrier's bank write registers, the read capture
flops and, at its north end under the stream pins, the output buffer. The
strip below the SRAM row holds the bin muxes and read controllers. The
first placement showed that it needs about 20 um rather than 10.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - south
     - ``conv_valid``, ``conv_data``, ``scan_en``, ``test_mode``, ``scan_in``
     - converter over 32 um at the centre, on M5; scan inputs on M7 stripes
   * - north
     - ``sub{s}_*``, ``scan_out``
     - each stream above its own channel, on M5; scan outputs on M7 above
       their inputs
   * - west
     - ``tx_in``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``
     - ``tx_in`` bits in M4 and M6 pairs over 55 um from the north core edge;
       clocks and resets just below, APB below them
   * - east
     - ``tx_out``
     - M4 and M6 pairs at the same heights as ``tx_in``

The 320 pass-through bits stand at 160 heights, two bits at each, one on M4
and one on M6. In 55 um that is a slot of 0.34 um, seven M4 tracks (0.048 um
pitch) and five M6 tracks (0.064 um pitch), so the pins take under a fifth of
the tracks. ``tx_out[i]`` faces ``tx_in[i]``, and each bit crosses the block on
one straight track over and just below the SRAMs.

Power grid
~~~~~~~~~~

The standard cells are fed by M1 and M2 rails, M5 straps and M6 straps, and
an M8 and M9 mesh of 1.6 um straps at a 10.8 um pitch carries the supplies,
with the block pins on M9. There are no M6 straps over the SRAM band, which
leaves M6 to the pass-through. The SRAMs' M4 supply pins are reached by M5
straps over each macro, joined to M8 by via stacks no more than 10.8 um apart.
Signals route on M2 to M7.

Clock tree
~~~~~~~~~~

``clk`` enters at the west edge below the pass-through pins, and the tree
builder balances it to every register and to the clock gates. Its wires are
estimated with the M5 resistance. The SRAM clock pins hang on the gated
branches of their banks. The port registers (converter, pass-through and
stream output buffers) sit on ungated branches.

Spare cells
~~~~~~~~~~~

Both grades carry clusters of spare cells in their base layers, so that a
change after the base is fixed can be made in metal alone. The clusters
stand on a regular grid of 10 by 7 nodes over the core, 17.5 um apart in x
and 15.7 um in y, which covers the FFT region, the router, the strip south
of the SRAM row, the edge columns and the channels between the SRAMs. A node
that falls inside an SRAM, its halo or the 2.16 um around it that keeps the
pin columns clear moves to the nearest free place, which puts four clusters
in each channel and two in each edge column. Every free site then lies
within 16.6 um of a cluster's centre, and every standard cell within 20 um
of a spare of each kind.

.. list-table::
   :header-rows: 1

   * - role
     - cell (LVT)
     - in each clk cluster
     - serves
   * - ``flop0``, ``flop1``
     - ``SDFHx1``
     - 2
     - a new register bit, or a clone of a loaded one
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an address decode, a gate in a control path
   * - ``aoi0``, ``oai0``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a read-back mux bit, an enable with two terms
   * - ``xor0``
     - ``XOR2x1``
     - 1
     - an inverted select under a control bit
   * - ``inv0``, ``inv1``, ``buf0``
     - ``INVx1``, ``BUFx2``
     - 2, 1
     - an inverted select, a repeater
   * - ``hold0``, ``hold1``, ``hold2``
     - ``HB4xp67``, ``HB4xp67``, ``HB2xp67``
     - 3
     - hold delay on a new short path
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - a changed constant, and the inputs of the cluster's spares

The hold buffers are the ones that hold repair uses in the base. A new
register takes a flop from an ungated branch while the flops that it talks
to may sit behind clock gates, and those arrivals differ by tens of ps, so a
short path through one or two spare gates needs hold delay at FF that a
frozen base can only take from spares. The platform bars the ``xp`` sizes
from the resizer, and the spares use them as the hold repair does.

The gates' inputs sit on their cluster's TIEHI (``nand``, ``aoi``) or
TIELO (all others), never on the rails, so that an ECO cuts a tie net in
metal. Their outputs are open, and gates and ties are ``dont_touch``. The
spare flops have D on the cluster's TIELO and are clocked from the ungated
trunk of ``clk``. They are left free of ``dont_touch``, because the tree
builder stops at a ``dont_touch`` sink. They are stitched into the chain of
their place, so the scan flush covers them and a used spare stays
scannable. One more cluster, ``spare_apb``, stands at the centre of the APB
slave's flops, with its two flops clocked from ``pclk`` in chain 15, so
that a change on the APB side does not put a ``pclk`` flop on a ``clk``
chain.

``flow/spares.tcl`` inserts the 71 clusters (1,207 cells, 147 um², about
1.6% of the cell area) after global placement, FIRM on legal sites, before
detailed placement, the tree and the scan order, with the same recipe in
both grades. ``make spare-list`` writes the list with every place, which is
committed as ``views/spares.csv`` and ``views/1100/spares.csv``.
``scripts/check_spares.py`` holds the final database to that list in
``make own-checks``.

Revisions
~~~~~~~~~

Release 1.4 is revision 0 of both grades, built from ``rtl/`` as it stands.
Revision 1 changes the register map (:doc:`interface`, "Register map,
revision 1") in metal alone, on the spare cells of release 1.4's base
layers, so the cells, their places, the fill, the pins and the outline of
each grade stay exactly as released.

* ``ID`` reads 0x0000_1440. Bit 12 of ``apb_prdata``, tied low in
  revision 0, follows the ``pclk`` register of bit 10, which only an ``ID``
  read sets. No register and no crossing is added.
* A write to ``FRAME`` or ``ID`` no longer sets ``rsp_err``. The spare
  logic decodes a performed write with address bit 1 set and every bit
  above bit 1 clear, and forces the D input of ``rsp_err`` low for it.
* ``CTRL[8]`` (``saturation_mask``) is a spare flop on the ungated ``clk``
  trunk. The other ``CTRL`` bits sit behind the register file's clock
  gate, so the spare takes the same load condition (a performed ``CTRL``
  write) as a mux select on its D input, and the core reset through
  ``core_ready``'s D net. It keeps its place on its scan chain. Its output
  gates the saturation flag at the loads of ``u_fft.saturation`` and adds
  ``CTRL`` read data bit 8 at the D input of ``response[8]``.

The RTL and bench change of revision 1 is ``eco/rev1/*.patch``. ``make``
applies it to a copy of ``rtl/`` and ``tb/`` for each grade under
``build/eco/``, and synthesises the copy with the base's script into the
netlist that the revision's equivalence check reads. ``eco/rev1/change.tcl``
makes the change on each grade's final database from the registers' names,
so one script serves both grades. New short paths are repaired with the
spare hold buffers alone, to the hold floor of 5 ps plus 5 ps for the
extracted route.

The metal-only route keeps the base's wires. The tree's nets carry
non-default rules of double spacing. Read back from the finished database,
their wires at the pins of the clock buffers stand 0.018 um from the M1 and
M2 rails, which the default rule and the decks allow and the double spacing
does not. The routing stage left them clean, but a new session's router
counts them as violations (137 in its first iteration on the untouched
1.0 GHz base) and reroutes the tree to clear them. For its own session the
metal-only route therefore gives the rules the layers' default spacing,
and restores it before the database is written. With the default
spacing, the router's first iteration on the untouched base ends with no
violation. The router still writes the tree's wires again, with the same
shapes but without the taper of their pin stubs, so the session keeps a
copy of them and puts it back once the shapes are shown to be unchanged. Fill is never removed, and a clock net whose
routing changes, or a violation left on a net that the change does not
touch, stops the stage.

Speed grades
------------

The block is built in two grades from the same RTL, outline, pins and M8
and M9 straps. ``GRADE`` on the ``make`` command line picks one, and
``constraints/grade_GRADE.tcl`` holds its core period, from which the mode
files, synthesis's clock (``ABC_CLOCK_PERIOD_IN_PS``) and the stage balance
target follow.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` in ``func``
     - converter
     - stage balance target
     - M5 strap pitch
     - sign-off configuration
   * - 1000 (released)
     - 1000 ps
     - 3.0 GS/s
     - 430 ps
     - 5.4 um
     - ``signoff/chengde_fdi.toml``
   * - 1100
     - 909 ps
     - 3.3 GS/s
     - 339 ps
     - 2.7 um
     - ``signoff/chengde_fdi_1100.toml``

The port budgets are fixed in ns, so at 909 ps every port path has 91 ps
less than at 1000 ps, and so does every path between registers. The router
stages keep their delay at either period, so the stage balance target, the
setup slack asked of the FFT stage registers, is the core period less
570 ps: the FFT stages then end within 100 ps of the router stages at both
grades (``flow/balance.tcl``).

The workload's power rises with the clock by 1000/909, and the drop analysis
takes 2.75 mW for each SRAM instead of 2.5. With the 1.0 GHz grid the VSS
drop would reach about 1.97% in the north-east corner, against 2%, because
the top rows of the SRAM band have no M6 straps and reach the nearest VSS M8
strap only through 8 um of M5 (runs grade-0). The 1.1 GHz grade halves the
M5 strap pitch to 2.7 um, which takes up under 12% of the M5 tracks, a layer
that the signals use for 5% of its capacity. Its flow also leaves 20 ps of
setup slack in timing repair and 40 ps in the hold pass, because its port
paths lost up to 19 ps from the clock step to global routing (runs grade-1),
and repairs hold to 20 ps instead of 15 ps, because hold at FF moved 10 ps
from the clock step to the extracted route and ended under the 5 ps floor
with 15 ps (runs grade-2).

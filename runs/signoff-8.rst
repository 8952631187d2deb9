signoff-8: clean make signoff with the SRAM pin keep-out, SIGNOFF PASS
======================================================================

``make final`` and ``make views`` ran in a fresh clone of main at commit
94e8511 with an empty build folder, on 8 threads (synthesis to GDS in 65
minutes, 21:50 to 22:55; detailed routing 38.8 minutes of it). The LEF and
Liberty views that it built were committed as e8832be, together with the
removal of the routing row from ``signoff/pending``; neither changes an input
of a flow stage. ``make signoff SIGNOFF_ARGS=--record`` then ran in the same
clone at e8832be on that build (23:07 to 23:23): it rebuilt nothing, and ran
the sign-off, the own checks and the read-back of the views
(``make views-check``).

The flow is signoff-7's with one change, commit 94e8511: routing
obstructions on the M3 and M5 tracks in front of each SRAM pin column, from
global routing to the end of detailed routing (``flow/pin_keepout.tcl``).

The cause, from signoff-7
-------------------------

signoff-7 failed one item, ``rules/Lef58EolKeepOut/M4`` at 40.033, 87.396 um.
The wire of ``net8072`` runs on M4 at y = 87.372 um from x = 35.505 to
39.996 um and climbs there to M5 on the track at 39.996 um, next to the pin
edge of ``u_bank0.bank_sram[1]`` (R0, pins on its west edge at 40.033 um).
The via's M4 pad ends at 40.019 um, 14 nm in front of the corner of the
``rdata[60]`` pin (a 24 nm square at y = 87.384 to 87.408 um). M4's rule
``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY`` keeps another
shape's corner 48 nm clear ahead of a line end and 24.25 nm to its sides. The
router's checker, run on signoff-7's ``5_2_route.odb`` in a box round the
point, reports the marker, so the router left it there when it ended with
no violations; it held the rule against wires but not against these pins.

An M4 line end in a channel stands at a via to M3 or M5. ``flow/pin_keepout.tcl``
takes the tracks whose via pad on M4 (20 nm on VIA34, 23 nm on VIA45, read
from the technology) would end within 48 nm in front of the pins, and puts a
wire-sized obstruction on each along the pin column, 0.1 um past the first
and last pin. Those tracks are the one M5 track and one or two M3 tracks
next to each pin edge; the next M5 track out and the M5 track over the pins
stay free. The obstructions are taken out after detailed routing, so the
database carries none:

.. code-block:: text

   [INFO FLW-0946] 23 track obstructions in front of the SRAM pin columns: M3 {18.513 18.549 39.969 40.005 58.941 58.977 80.397 80.433 99.369 120.825 120.861 139.725 139.761 161.181 161.217} M5 {18.540 39.996 58.956 80.412 99.372 120.828 139.740 161.196}
   [INFO GRT-0096] Final congestion report: ... Total 20.46%  0 / 0 / 0 overflow
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0948] removed 23 SRAM pin keep-out obstructions

In a scratch session (not part of the flow), the router's checker run in a
1.2 um strip along each of the eight pin edges found no marker on this run's
``5_2_route.odb``; the same script on signoff-7's ``5_2_route.odb`` found its
one marker at 40.033, 87.396 um.

The ECO found five LVT cells on paths under the balance target:

.. code-block:: text

   worst hold slack at FF before the ECO 5.6 ps
   target 428.6 ps, SLVT share 11.4%
   round 1: 5 cells to SLVT, 5 in all, lowest stage 430.1 ps, SLVT share 11.4%
   worst hold slack at FF after the ECO 5.6 ps (floor 5.6 ps)
   PASS compare_wires: only twin masters changed

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  routing      6 of 6 items passed, 431 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 437 s
   PASS  drc          3 of 3 items passed, 444 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chengde_fdi: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every group passed: lock, rebuilt, placement, grid, size, structure, design,
macros, bench, crossings, equiv, coverage, parasitics, electrical, corners,
slack, lvs, power, rtl, gatesim, routing, ir, drc, mutants, exceptions,
constrained, clocks, sdc, goals. Not applicable: frozen (nothing frozen),
antenna (the kit has no antenna rules), levels (no hardened block), faults
(none listed), record (figures written, not compared).

Own checks and read-back of the views
-------------------------------------

.. code-block:: text

   PASS stage_balance: worst slacks 73.5 ps apart, fft_w64_rotator to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 11.4% of 67844 cells (at most 32%)
   PASS scan_flush: .../6_final.odb, 16 chains give the pattern back after their length (94 s)
   PASS reset_xcheck: .../6_final.odb, every control output known after both resets (20 s)
   PASS setup func SS: OpenSTA 77.64 ps, sign-off 77.64 ps (within 3.0 ps)
   PASS hold func FF: OpenSTA 5.64 ps, sign-off 5.64 ps (within 3.0 ps)
   PASS scan_flush: build/views/chengde_fdi.v, 16 chains give the pattern back after their length (133 s)

.. image:: images/signoff-8-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - signoff-7
     - signoff-8
   * - routing items
     - 1 (Lef58EolKeepOut/M4)
     - 0
   * - setup slack at SS, func / shift
     - +79.4 / +424.8 ps
     - +77.6 / +423.5 ps
   * - hold slack at FF / SS
     - +4.4 / +19.8 ps
     - +5.6 / +21.0 ps
   * - stage spread (own check)
     - 74.8 ps
     - 73.5 ps
   * - power at TT
     - 68.08 mW
     - 68.08 mW
   * - cell area
     - 9,743.2 um²
     - 9,743.7 um²
   * - cells after routing
     - 67,848
     - 67,844
   * - SLVT share
     - 11.4%
     - 11.4%
   * - wire length
     - 328,701 um
     - 328,388 um
   * - clock slew at TT
     - 23.4 ps
     - 24.7 ps
   * - port-register skew, clk at SS
     - 16.3 ps
     - 16.6 ps
   * - IR drop, VDD / VSS
     - 1.29% / 1.81%
     - 1.29% / 1.82%

The keep-out cost nothing measurable. The database after the clock tree
(``4_cts.odb``) is byte for byte signoff-7's (sha1 06d6135), since a flow at a
fixed thread count repeats; the global route has no overflow; and the figures
moved only as far as a new detailed route moves them. The VSS drop's worst point is still the
north-east corner (``u_tx_pipe.tx_out[13]``, 12.7 mV, 1.82% against 2%).
Hold at FF is the thinnest margin, +5.6 ps.

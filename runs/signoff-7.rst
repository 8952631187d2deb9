signoff-7: clean make signoff with the balance target, stage spread 74.8 ps, one routing item failed
==================================================================================================

``make final`` and ``make views`` ran in a fresh clone of main at commit
0a587cb with an empty build folder, on 8 threads (synthesis to GDS in 72
minutes, 18:33 to 19:45). The LEF and Liberty views that it built were
committed as 3f5fd50, which changes no input of any flow stage, and
``make signoff SIGNOFF_ARGS=--record`` then ran in the same clone at 3f5fd50
on that build: it rebuilt nothing but the views and ran the sign-off, the own
checks and the read-back of the views (``make views-check``). The flow is
that of balance-2 with the output ports left out of the balance repair
(commit 044ba1e).

The balance repair after the tree now found 9 endpoints under the target
(balance-2: 354, most of them the ``tx_out`` paths) and cleared them; the ECO
found every stage above its target and swapped nothing:

.. code-block:: text

   [INFO FLW-0975] 3929 FFT stage registers held to 460 ps of setup uncertainty
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   worst hold slack at FF before the ECO 4.4 ps
   target 424.4 ps, SLVT share 11.4%
   round 1: no LVT cell left on the paths below target
   68301 nets, 2 special nets, 1094 pins, 146362 components compared; 0 masters swapped for their twins
   PASS compare_wires: only twin masters changed

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  ir           2 of 2 items passed, 486 s
   FAIL  routing      5 of 6 items passed, 514 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: net8072 and u_bank0.bank_sram[1].u_sram.rdata[60] at 40.033 87.396 um
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL chengde_fdi (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Every other group passed (lock, rebuilt, placement, size, grid, structure,
design, macros, bench, crossings, equiv, electrical, parasitics, corners,
slack, coverage, lvs, power, gatesim, rtl, drc, ir, mutants, exceptions,
clocks, constrained, sdc, goals). The detailed router had ended with no
violation; the one item is an M4 wire end of ``net8072`` within the
end-of-line keep-out of an SRAM read-data pin. A stage that routed the nets
named in ``ECO_REROUTE_NETS`` again (commit 5f7c6a8) was stopped unfinished on
this build and reverted (ce69318); the fix that went into the flow is the
pin keep-out of commit 94e8511 (run signoff-8).

Own checks and read-back of the views
-------------------------------------

.. code-block:: text

   PASS stage_balance: worst slacks 74.8 ps apart, fft_w64_rotator to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 11.4% of 67848 cells (at most 32%)
   PASS scan_flush: 16 chains give the pattern back after their length (125 s)
   PASS reset_xcheck: every control output known after both resets (25 s)
   PASS setup func SS: OpenSTA 79.4 ps, sign-off 79.41 ps (within 3.0 ps)
   PASS hold func FF: OpenSTA 4.44 ps, sign-off 4.45 ps (within 3.0 ps)
   PASS views_check: 0 failed []

.. image:: images/signoff-7-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - signoff-5
     - signoff-7
   * - setup slack at SS, func / shift
     - +96.6 / +418.8 ps
     - +79.4 / +424.8 ps
   * - hold slack at FF / SS
     - +9.2 / +22.4 ps
     - +4.4 / +19.8 ps
   * - stage spread (own check)
     - 193.7 ps
     - 74.8 ps
   * - power at TT
     - 69.05 mW
     - 68.08 mW
   * - cell area
     - 9,795.7 um²
     - 9,743.2 um²
   * - cells after routing
     - 68,364
     - 67,848
   * - SLVT share
     - 11.3%
     - 11.4%
   * - wire length
     - 361,969 um
     - 328,701 um
   * - clock slew at TT
     - 41.6 ps
     - 23.4 ps
   * - IR drop, VDD / VSS
     - 1.34% / 1.39%
     - 1.29% / 1.81%

The VSS drop's worst point is again the north-east corner
(``u_tx_pipe.tx_out[13]``, 12.7 mV), where the pass-through's stage B
registers and their output buffers stand packed: 1.81% against 2%, lower
than balance-2's 2.01% but above signoff-5's 1.39%.

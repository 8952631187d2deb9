balance-1: the SLVT-twin ECO in two sessions on signoff-6's routed database
===========================================================================

First of the stage balance attempts of the closure. It takes the routed and
filled database of signoff-6 (setup repair of the FFT stage registers after
the tree against a 420 ps target, commit 232a3b6) and runs the ECO stage of
commit c366d5a on it: ``flow/eco_extract.tcl`` extracts and writes the SPEF in
a session of its own, ``flow/eco.tcl`` reads that SPEF, swaps LVT cells on the
slow FFT paths for their SLVT twins and writes ``5_route.odb``, and
``scripts/compare_wires.py`` compares the DEFs before and after. The stages
were run by hand on a copy of signoff-6's build folder (the ECO, then the
stock finishing and GDS steps, then ``signoff run signoff/chengde_fdi.toml``
and the own checks on 8 threads), since the stage keys of commit c366d5a
also restart the placement; it is not a clean-checkout run.

What the ECO did
----------------

.. code-block:: text

   worst hold slack at FF before the ECO 9.0 ps
   target 425.3 ps, SLVT share 11.5%
   round 1: 299 cells to SLVT, 299 in all, lowest stage 402.9 ps, SLVT share 11.9%
   round 2: 71 cells to SLVT, 370 in all, lowest stage 408.6 ps, SLVT share 12.0%
   round 3: 15 cells to SLVT, 385 in all, lowest stage 408.6 ps, SLVT share 12.0%
   round 4: 4 cells to SLVT, 389 in all, lowest stage 408.6 ps, SLVT share 12.0%
   round 5: no LVT cell left on the paths below target
   hold pass 1: 0 cells back to LVT
   worst hold slack at FF after the ECO 9.0 ps (floor 9.0 ps)

The hold floor is the worst hold slack before the ECO (9.0 ps, under the
flow's 15 ps margin), so no twin went back to LVT. The wire comparison of the
ECO stage, then its bad-input check (``tests/compare_wires/run.sh`` on the
same database: one routing point moved by 36 nm through a database), and the
same comparison applied to signoff-6's own ECO output:

.. code-block:: text

   68959 nets, 2 special nets, 1094 pins, 147404 components compared; 389 masters swapped for their twins
   PASS compare_wires: only twin masters changed

   original copy: compare_wires gave pass, expected pass
     NETS: 1 of 68959 changed, such as _00000_
   moved copy: compare_wires gave fail, expected fail
   PASS compare_wires bad-input check

   (signoff-6's 5_route.odb against its 5_3_fillcell.odb)
     NETS: 68869 of 68959 changed, such as _00000_
   FAIL compare_wires: 1 differences beyond twin swaps

Stage slacks
------------

Worst setup slack per stage at SS, in ps, from the own check
(``flow/stage_balance.tcl`` on ``6_final.odb`` with the flow's extraction);
the reset synchronizers' paths are left out, as the check does.

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-5
     - before the ECO
     - balance-1
   * - fft_stage1
     - 310.5
     - 391.8
     - 408.6
   * - fft_lane_rotator
     - 326.3
     - 390.0
     - 415.1
   * - fft_stage2
     - 338.9
     - 405.3
     - 434.7
   * - fft_w64_rotator
     - 347.0
     - 411.0
     - 425.7
   * - fft_cross1
     - 400.2
     - 441.7
     - 441.7
   * - fft_stage3
     - 427.5
     - 425.6
     - 425.6
   * - fft_cross2
     - 447.5
     - 450.2
     - 450.2
   * - fft_stage4
     - 448.2
     - 446.1
     - 446.1
   * - router_bank_port
     - 484.4
     - 470.0
     - 470.0
   * - router_broadcast
     - 492.1
     - 492.9
     - 492.9
   * - router_lookup
     - 504.2
     - 500.3
     - 500.3
   * - spread
     - 193.7
     - 110.3
     - 91.7

.. code-block:: text

   PASS stage_balance: worst slacks 91.7 ps apart, fft_stage1 to router_lookup (at most 100 ps)

The worst stage 1 path after the ECO (``scripts/stage_paths.py`` on
``flow/stage_paths.tcl``'s report, 20 worst paths a stage) still runs from
lane 0's last delay-line tap across 71 um with one buffer; no LVT cell was
left on it below the target:

.. code-block:: text

   stage              paths  slack  launch capture  crpr  skew   cell   wire levels bufs  slew   cap  dist(um)
   fft_stage1            20  408.6   433.3   347.0  46.6 -39.7  485.6    4.8     13    1  45.3  22.7    71.0
     median of paths         451.8   406.1   349.5  41.1        477.1    1.5     12    1  72.7  15.0    43.2
   fft_lane_rotator      20  415.1   421.9   342.6  41.1 -38.2  491.8    0.5     15    3  37.8  21.8    87.0
   router_lookup         20  500.3   409.5   342.8  42.6 -24.1  402.6    5.4      7    2 111.7  14.8    96.1

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS chengde_fdi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS stage_balance: worst slacks 91.7 ps apart, fft_stage1 to router_lookup (at most 100 ps)
   PASS slvt_share: 12.0% of 68527 cells (at most 32%)
   PASS scan_flush: 16 chains give the pattern back after their length (138 s)
   PASS reset_xcheck: every control output known after both resets (27 s)

drc, lvs and routing, which signoff-6 failed, pass.

.. image:: images/balance-1-routed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - signoff-5
     - balance-1
   * - setup slack at SS, func / shift
     - +96.6 / +418.8 ps
     - +90.0 / +411.6 ps
   * - hold slack at FF / SS
     - +9.2 / +22.4 ps
     - +9.0 / +24.7 ps
   * - power at TT
     - 69.05 mW
     - 69.13 mW (+0.07)
   * - leakage at TT
     - 1.195 mW
     - 1.201 mW
   * - cell area
     - 9,795.7 um²
     - 9,813.1 um² (+0.18%)
   * - cells
     - 68,364
     - 68,527
   * - SLVT share
     - 11.3%
     - 12.0%
   * - wire length
     - 361,969 um
     - 362,938 um
   * - IR drop (worst rail)
     - 1.39%
     - 1.40%
   * - clock slew at TT
     - 41.6 ps
     - 40.8 ps

Of the cost, the setup repair after the tree (signoff-6) gave the area and
the ECO gave no area, since a twin has its original's footprint.

signoff-6: stage balance repair and SLVT ECO, failed drc, lvs and routing
=========================================================================

This run tried two changes against the stage balance miss of signoff-5
(commit 232a3b6). It ran ``make signoff SIGNOFF_ARGS=--record`` on a copy of
signoff-5's build folder, so it restarted at the clock step; it is not a
clean-checkout run.

- After the tree, the FFT stage registers were held to 450 ps of setup
  uncertainty (30 ps of the SDC plus a 420 ps balance target) for one setup
  repair, with their scan inputs left out. It found 428 violating endpoints
  at -112.5 ps and ended with 5 at -29.7 ps, for 0.2% of area.
- ``flow/eco.tcl``, a new stage between routing and finishing, swapped LVT
  cells on the slow FFT paths of the routed database for their SLVT twins.

The stage slacks at SS in the ECO's own timing (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-5
     - signoff-6 before the ECO
     - after the ECO
   * - fft_stage1
     - 310.5
     - 391.8
     - 391.8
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
     - 424.8
   * - router_lookup
     - 504.2
     - 500.3
     - 500.3
   * - spread
     - 193.7
     - 110.3
     - 108.5

The ECO put 10 of its 389 twins back to LVT at the flow's 15 ps hold margin,
among them those of stage 1, on paths that were already under that margin
before it. With the worst hold slack before the ECO (9.0 ps) as the floor,
a second trial on the same routed database reached 408.6 ps for stage 1 in
the ECO's own timing (spread 91.7 ps); it was not taken through sign-off.

The sign-off run then failed three groups that signoff-5 passed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 5.823 um, ...
   FAIL  drc          2 of 7 items passed
           fail rule/M2.S.6: 149 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 966 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/V1.M2.EN.2: 13117 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/V1.S.3: 12 of 'Min. corner-to-corner spacing between two V1 instances'
   FAIL  routing      5 of 19 items passed
           fail rules/Corner_Spacing/M3: 4236 ...

The detailed router ended with ``[INFO DRT-0199] Number of violations = 0``,
and the GDS merge warned 16 times of ``Joining path (or parts of it) because
of short-edged begin or end segments`` on M2, which signoff-5's merge did not.
All other groups passed, setup and hold included.

A comparison of the decoded wires of every net, made afterwards in an
OpenROAD Python session, found 68,869 of 68,961 nets changed between
``5_3_fillcell.odb`` and the ECO's ``5_route.odb`` in this run, and none
between the same two files of signoff-5, where ``5_route.odb`` is a copy. The
ECO ran ``extract_parasitics`` in the session that then wrote the database,
and the stock final report writes ``6_final.odb`` before it extracts, so the
extraction is the likely writer of the changed wires. A repaired ECO must
extract in a session of its own (``write_spef``) and read that SPEF in the
session that swaps and writes; this was not tried here. The own checks of this run did not complete
(``6_stage_balance.log`` had no elapsed time when the record was written).

.. image:: images/signoff-6-routed.png
   :width: 600

Both flow changes were taken out of main again, so that main builds the
flow of signoff-5. They stay in the history (commits 232a3b6 and ab1245b)
for the next attempt, which must first show no changed wire between
``5_3_fillcell.odb`` and the ECO's output.

release-1.4: both grades with spare cells, make signoff and --release
=====================================================================

The release run of 1.4. Each grade was built from a clean clone of main
at commit 26f0351 with an empty build folder, on 8 threads, the two side
by side (``make final views``; global route after 25 minutes, the
1.1 GHz grade's views after about two hours).

- 1.1 GHz grade: global route, detailed route (0 violations) and the
  routed ECO stage, whose hold pass added no cell (every endpoint under
  the 10 ps margin has less than the 40 ps setup guard left). Its Liberty
  views were committed as 95d3546.
- 1.0 GHz grade: the routed ECO stage's hold pass added 74 hold buffers,
  and its detailed route stopped once with DRT-1231 (a scan enable pin
  without access point), cleared that net and ran again, and then ended
  with 145 Metal Spacing violations on M1 and M2, each between a clock net
  of the tree's non-default rule and a rail. The router's later iterations
  had ripped those clock nets up near the new cells and stayed at 145 from
  the 4th iteration to the 64th. A trial on that database, with the 64
  named nets cleared and routed globally again before the detailed route,
  ended at 0 violations in three iterations. The ECO route now does so in
  up to two clean-up rounds, and stops a stalled detailed route at its
  20th iteration (commits 4b69b4a and 724f9a3).

Both clones were then moved to 724f9a3, where ``make final views`` ran the
routed ECO stage and the stages after it again, since the ECO route is
their input; no stage before it ran again. In the 1.0 GHz grade the hold
ECO ran again as before (74 hold buffers, DRT-1231 once, 145 violations
left after two clean-up rounds inside the session), and the new clean-up
session of commit a7dc6c8 (``flow/eco_cleanup.tcl``, a stage of its own)
then read the written database, cleared the 64 nets that the report
names, and routed them to 0 violations in three iterations:

.. code-block:: text

   [WARNING FLW-1036] 145 routing violations after the hold ECO
   [INFO FLW-1060] 145 routing violations after the hold ECO: 64 nets cleared in a clean-up session
   [INFO DRT-0199]   Number of violations = 196.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1061] 0 routing violations after the clean-up session

   hold margin 10.0 ps, setup guard 25.0 ps
   before:         hold at FF     6.2 ps, setup at SS    49.6 ps
   after repair:   hold at FF    10.1 ps, setup at SS    38.0 ps (unrouted estimate)
   after routing:  hold at FF     9.2 ps, setup at SS    40.2 ps (extracted)
   cells added 74 (74 HB4xp67_ASAP7_75t_L), cells resized 0
   nets routed again 213, routing violations 145
   clean-up session: 64 nets cleared, 0 more by the router, routing violations 0

The 64 nets are clock nets of the tree (root, gated and leaf nets of
``clk`` and ``pclk``, and the delay nets of the tree) and a few signal
nets beside them. In the 1.1 GHz grade the hold pass adds no cell, so the
clean-up session had nothing to do, and the rebuilt final database is the
same file as before (sha256 de9d268c2d26...), as are its views.

The 1.0 GHz grade's Liberty views were committed as e906ce6, the release
commit; its LEF, and both LEFs of the 1.1 GHz grade, were unchanged. At
e906ce6 ``make signoff SIGNOFF_ARGS=--record`` ran on the 1.0 GHz build and
rebuilt nothing, then ``signoff run signoff/chengde_fdi.toml --release``.
The 1.1 GHz grade's ``make signoff GRADE=1100 SIGNOFF_ARGS=--record`` ran
at a7dc6c8, on the same database, and its ``--release`` run at e906ce6;
between the two commits only the 1.0 GHz grade's Liberty views changed,
which the 1.1 GHz configuration does not read. The release was not built
a second time from a clean clone of e906ce6 itself; its builds are the
clean clones of 26f0351 moved to a7dc6c8 and then to e906ce6, with every
stage whose inputs changed run again. The commits after e906ce6 add
records, documents, the recorded rows of ``runs/signoff.csv``, the
generated tables of ``doc/latency.rst`` and ``doc/integration.rst``, and
the layout pictures and the rehearsal's record (:doc:`rehearsal-1`), and
no input of a build.

Verdicts as printed
-------------------

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record (1.0 GHz, at e906ce6)
   SIGNOFF PASS chengde_fdi: 29 passed; not applicable: frozen, antenna, levels, faults, record
   make signoff GRADE=1100 SIGNOFF_ARGS=--record (at a7dc6c8)
   SIGNOFF PASS chengde_fdi_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/chengde_fdi.toml --release (1.0 GHz, at e906ce6)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS chengde_fdi: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/chengde_fdi_1100.toml --release (1.1 GHz, at e906ce6)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS chengde_fdi_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks and read-back
------------------------

.. code-block:: text

   1.0 GHz
   PASS stage_balance: worst slacks 73.7 ps apart, fft_w64_rotator to router_broadcast (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 12.7% of 60751 cells (at most 32%)
   PASS scan_flush: .../base/6_final.odb, 16 chains give the pattern back after their length (157 s)
   PASS reset_xcheck: .../base/6_final.odb, every control output known after both resets (29 s)
   spare area 147.0 um2 of 9374.1 um2 of cells (1.57%)
     tielo    70 spares, farthest cell 18.0 um (scan_out13_buffer)
   PASS spares: 1207 listed, 0 misses
   PASS views_check: 0 failed []
   PASS scan_flush: build/views/chengde_fdi.v, 16 chains give the pattern back after their length (186 s)
   1.1 GHz
   PASS stage_balance: worst slacks 75.0 ps apart, fft_lane_rotator to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 11.9% of 65773 cells (at most 32%)
   PASS scan_flush: .../1100/6_final.odb, 16 chains give the pattern back after their length (135 s)
   PASS reset_xcheck: .../1100/6_final.odb, every control output known after both resets (24 s)
   spare area 147.0 um2 of 9911.8 um2 of cells (1.48%)
     buf      70 spares, farthest cell 17.8 um (u_bank3.bank_sram[1].u_sram.u_sram_156)
   PASS spares: 1207 listed, 0 misses
   PASS views_check: 0 failed []
   PASS scan_flush: build/views_1100/chengde_fdi.v, 16 chains give the pattern back after their length (115 s)
   PASS 1092 signal and 2 supply pins, outline 179.766 x 114.48 um: 0 differences

The LEFs of both grades compared with 1.3's (``scripts/compare_lef.py``
against the LEFs of commit 9d78735):

.. code-block:: text

   1.0 GHz: PASS 1092 signal and 2 supply pins, outline 179.766 x 114.48 um: 0 differences
   1.1 GHz: PASS 1092 signal and 2 supply pins, outline 179.766 x 114.48 um: 0 differences

Global route
------------

Judged before detailed routing with ``make class-slacks
CLASS_STAGE=5_1_grt`` (overflow 0 in both grades):

.. code-block:: text

   class                 1.0 GHz    1.1 GHz (slack, ps)
   converter_port          215.3       94.8
   pass_through_in          88.0       24.7
   pass_through_out        241.3      114.3
   stream_ready_in          30.4       23.5
   stream_outputs          357.1      286.6
   sram_read_capture       628.8      539.1
   bank_write_sram         348.1      254.5
   crossbar                437.4      312.5
   fft_stages_rotators     404.2      299.2
   clock_gate_enables       23.7       46.9
   crossings_clk_pclk      808.7      726.5
   crossings_pclk_clk      390.2      313.8

The 1.0 GHz grade's worst class at global route is a clock gate's enable
behind the core reset synchroniser (+23.7 ps); at sign-off the worst
setup path of the grade is ``sub0_ready`` into bank 0 (+32.9 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - setup at SS / TT / FF, func
     - +32.9 / +186.6 / +257.1 ps
     - +18.8 / +111.0 / +163.2 ps
   * - setup at SS, shift
     - +417.5 ps
     - +326.7 ps
   * - hold at SS / TT / FF, func and shift
     - +24.1 / +17.5 / +10.0 ps
     - +32.0 / +16.9 / +5.6 ps
   * - static drop VDD / VSS
     - 0.97% / 1.80%
     - 0.69% / 0.72%
   * - placed cells, cell area
     - 60,751, 9,374 um²
     - 65,773, 9,912 um²
   * - power at TT
     - 66.8 mW
     - 73.6 mW
   * - port-register skew, clock slew at TT
     - 22.4 ps, 28.2 ps
     - 19.2 ps, 26.6 ps
   * - routing violations, DRC
     - 0, 0
     - 0, 0

The generated tables of ``doc/latency.rst`` and ``doc/integration.rst`` were
written by ``make report-doc`` from these builds, named release-1.4.

Not run: ``make mutant-proofs``, since the RTL is unchanged; the ``make
ci`` of the release commit ran on a clean clone before landing.

Pictures
--------

.. image:: images/release-1.4-1000.png

.. image:: images/release-1.4-1100.png

The routed 1.0 GHz and 1.1 GHz grades (``make picture
PICTURE_STAGE=6_final``), with the spare clusters in black: ten columns
by seven rows, four in each SRAM channel, and ``spare_apb`` beside the APB
slave on the west side.

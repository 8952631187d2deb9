release-1.3: both grades from clean checkouts, make signoff and --release
=========================================================================

The release run of 1.3. Each grade was built from a clean clone of main
with an empty build folder, on 8 threads, the two side by side:

- 1.0 GHz grade: ``make signoff`` from a clone of c511a6c. Its databases
  equal signoff-9's (the flow's database digests of ``5_1_grt``,
  ``5_2_route`` and ``6_1_fill`` are the same), and it gave SIGNOFF PASS
  (30 passed, record 18 of 18, rebuilt 3 of 3) with every own check
  passing. The checkout was then moved to 9d78735, where ``make signoff``
  built nothing again, because no input of a stage of this grade changed
  between the two commits, and ran the sign-off, the own checks and the
  read-back once more, without ``--record``.
- 1.1 GHz grade: ``make final views GRADE=1100`` from a clone of f78d3a1
  (grade-3). Its LEF and Liberty views were committed as 9d78735, the
  checkout was moved to that commit, and ``make signoff GRADE=1100
  SIGNOFF_ARGS=--record`` ran on the build with no stage run again.

Then ``signoff run signoff/NAME.toml --release --out ...`` ran on each build
at 9d78735. The commits after 9d78735 add records, documents, the
recorded rows of ``runs/signoff.csv`` and a fix of the argument order of
``make report-doc``, and no input of a build.

Verdicts as printed
-------------------

.. code-block:: text

   make signoff (1.0 GHz, at 9d78735)
   SIGNOFF PASS chengde_fdi: 30 passed; not applicable: frozen, antenna, levels, faults
   make signoff GRADE=1100 SIGNOFF_ARGS=--record (at 9d78735)
   SIGNOFF PASS chengde_fdi_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff run signoff/chengde_fdi.toml --release (1.0 GHz)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS chengde_fdi: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/chengde_fdi_1100.toml --release (1.1 GHz)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS chengde_fdi_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks and read-back
------------------------

.. code-block:: text

   1.0 GHz
   PASS stage_balance: worst slacks 71.9 ps apart, fft_w64_rotator to router_broadcast (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 13.0% of 59464 cells (at most 32%)
   PASS scan_flush: .../base/6_final.odb, 16 chains give the pattern back after their length (340 s)
   PASS reset_xcheck: .../base/6_final.odb, every control output known after both resets (39 s)
   PASS views_check: 0 failed []
   PASS scan_flush: build/views/chengde_fdi.v, 16 chains give the pattern back after their length (280 s)
   1.1 GHz
   PASS stage_balance: worst slacks 74.5 ps apart, fft_lane_rotator to router_lookup (at most 100 ps)
   PASS fanout map lookup: 240 registers, worst 30 sinks at u_router.bc_port[0].high[0]$_DFF_P_, 0 over 32 []
   PASS slvt_share: 12.1% of 64461 cells (at most 32%)
   PASS scan_flush: .../1100/6_final.odb, 16 chains give the pattern back after their length (334 s)
   PASS reset_xcheck: .../1100/6_final.odb, every control output known after both resets (43 s)
   PASS views_check: 0 failed []
   PASS scan_flush: build/views_1100/chengde_fdi.v, 16 chains give the pattern back after their length (262 s)
   PASS 1092 signal and 2 supply pins, outline 179.766 x 114.48 um: 0 differences

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (as signoff-9)
     - 1.1 GHz (grade-3)
   * - setup at SS, func / shift
     - +81.2 / +411.4 ps
     - +32.2 / +330.6 ps
   * - setup at TT / FF, func
     - +204.8 / +256.3 ps
     - +118.6 / +168.3 ps
   * - hold at SS / TT / FF, both modes
     - +22.6 / +17.2 / +8.7 ps
     - +32.0 / +20.1 / +8.5 ps
   * - static drop VDD / VSS
     - 1.29% / 1.79%
     - 0.69% / 0.71%
   * - placed cells, cell area
     - 59,464, 9,218 um²
     - 64,461, 9,744 um²
   * - power at TT
     - 66.6 mW
     - 73.1 mW

The generated tables of ``doc/latency.rst`` and ``doc/integration.rst`` were
written by ``make report-doc`` from these builds, named release-1.3 for the
1.0 GHz grade and grade-3 for the 1.1 GHz grade.

Not run: the ``make ci`` of the release commit runs on landing, and ``make
mutant-proofs`` was not run again, since the RTL is unchanged.

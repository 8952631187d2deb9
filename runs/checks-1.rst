checks-1: three checks held to what they claim
==============================================

Three of our checks passed on inputs that they should have caught. We
mended each and ran it once on an input that it now catches. No RTL,
constraint or layout changed. The builds were made from clean clones of
042f530 with ``make place`` at 8 threads (both grades), and a second
clone with one RTL line mutated (below).

Starting utilization
--------------------

The floorplan check judged the starting utilization on
``2_1_floorplan_sized.odb``, which the floorplan step writes before every
flop becomes a scan flop. The requirement is 52% with full scan. The check
now reads ``2_1_floorplan.odb``, which the step writes after the swap.

.. code-block:: text

   042f530, check on 2_1_floorplan_sized.odb (1.0 GHz)
   PASS utilization: 51.9% (7775 um2 cells + 2247 um2 macros in 19327 um2 core)
   PASS check_floorplan: 0 failed []

   mended check on 2_1_floorplan.odb, no row in signoff/pending (1.0 GHz)
   FAIL utilization: 55.9% (8558 um2 cells + 2247 um2 macros in 19327 um2 core)
   FAIL pending: utilization failed and has no row with its figure '55.9%'
   FAIL check_floorplan: 1 failed ['utilization'], 0 of them listed with this figure in signoff/pending, 1 problems with the list

   with the row (1.1 GHz)
   FAIL utilization: 55.9% (8559 um2 cells + 2247 um2 macros in 19327 um2 core)
   OPEN check_floorplan: 1 failed ['utilization'], each listed with its figure in signoff/pending

Every other judgement of the check passes on both grades. The sentence
in ``flow/scan_swap.tcl`` that said the check judges the sized floorplan is
removed. CI's build at 391098e gave ``2_1_floorplan.odb`` and
``3_place.odb`` of both grades with the same sha256 as the build of
042f530 (99ad9309881c and f4ab043dee36 at 1.0 GHz, 17ad42c0336e and
9e8d7a399b9c at 1.1 GHz), and the check gave the same lines there. The outline is
frozen, and 52% in it would need 755 um² less cell area, about 9% of the
cells. No logic is taken out to reach a size, so the miss stands in
``signoff/pending`` under the key ``check_floorplan`` with its figure, and
the specification ("Size") and the README's targets table give it.

A miss that is listed reads OPEN and exits 0, so that CI passes with it,
as the sign-off passes its own open items. The listing was tried three
ways on the 1.0 GHz build, each with exit status 1: the row with 55.8% in
place of 55.9%, an added row for ``keep-outs``, which passes, and the row
against the sized floorplan, on which utilization passes.

Unread write data
-----------------

Every configuration allowed ``unread_input`` on ``apb_pwdata`` as a bus,
although bits 8 to 0 are read. The allowance now names bits 9 to 31 one by
one, in the six configurations that carried it (both grades, their
rehearsal and their revision 1). To see it fail, a clone of 042f530 had
the ``MAP`` write data bit 8 replaced by a constant 1 in
``rtl/fdi_regs.sv``, so that no register reads ``apb_pwdata[8]``, and went
through ``make place``. ``signoff run signoff/chengde_fdi.toml --only
structure -D results=DIR`` read its placed database as the final one.

.. list-table::
   :header-rows: 1

   * - netlist
     - allowance
     - structure
   * - mutated, placed
     - bits 9 to 31
     - FAIL, ``unread_input: 1 unread inputs not listed ... apb_pwdata[8]``
   * - mutated, placed
     - the bus (042f530)
     - PASS, 27 listed unread inputs
   * - 042f530, placed
     - bits 9 to 31
     - PASS, 26 listed unread inputs

The structure check of a final netlist has not been run with the new
allowance in this session, since no final database was built. The placed
netlist of 042f530 reads every bit from 0 to 8.

Mutants of revision 1
---------------------

CI ran revision 1 with ``--only lock,design,bench``, and the ten mutants
of its changed lines had been run once, in copies outside the repository
(run rev1-bench). ``tests/rev1_mutants/mutants.patch`` now holds the ten
mutants in one copy of revision 1's ``fdi_regs.sv``, each turned on by
``+mutant=N``, and ``tests/rev1_mutants/run.sh`` builds that copy once,
runs the twelve bench runs with no mutant, which must all pass, and then
each mutant, which must fail a run. ``make ci`` runs it after the
revision 1 sign-off groups, which now include ``coverage``.

.. code-block:: text

   PASS no mutant: 12 runs
   PASS mutant 1 caught by 1 of 12 runs: FAIL test=fullscale,seed=8,mutant=1 ...
   PASS mutant 2 caught by 5 of 12 runs: FAIL test=programming,seed=2,mutant=2 ...
   PASS mutant 3 caught by 4 of 12 runs: FAIL test=resets,seed=5,mutant=3 ...
   PASS mutant 4 caught by 4 of 12 runs: FAIL test=programming,seed=2,mutant=4 ...
   PASS mutant 5 caught by 1 of 12 runs: FAIL test=programming,seed=2,mutant=5 ...
   PASS mutant 6 caught by 1 of 12 runs: FAIL test=programming,seed=2,mutant=6 ...
   PASS mutant 7 caught by 6 of 12 runs: FAIL test=workload,seed=1,mutant=7 ...
   PASS mutant 8 caught by 11 of 12 runs: FAIL test=workload,seed=1,mutant=8 ...
   PASS mutant 9 caught by 2 of 12 runs: FAIL test=resets,seed=5,mutant=9 ...
   PASS mutant 10 caught by 1 of 12 runs: FAIL test=fullscale,seed=8,mutant=10 ...
   PASS rev1_mutants: 10 mutants

The failing runs and first failing lines are those of the ten separate
builds in run rev1-bench. The script took 74 s (one build on 4 threads,
five mutants at a time), and the revision 1 groups with coverage 62 s
(``coverage`` 3 of 3 items). Run with an eleventh mutant number, which
the patch does not hold and so changes nothing, the script ends with
``FAIL mutant 11 survives every run`` and exit status 1.

The sign-off's random draw of mutants on revision 1 still runs only in
``make signoff``, and it hits none of the changed lines.

CI
--

``.ci/run`` on a clean clone of 391098e with an empty ``HOME`` passed in
16 min 3 s, with the floorplan check OPEN on both grades, revision 1's
coverage at 3 of 3 items and all ten mutants caught.

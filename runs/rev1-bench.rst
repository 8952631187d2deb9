rev1-bench: the revision 1 bench against both RTL revisions
===========================================================

Revision 1 changes three points of the register map (Chengde-FDI
interface, "Register map, revision 1"). ``ID`` reads 0x0000_1440, a write
to ``FRAME`` or ``ID`` completes without ``apb_pslverr`` and changes
nothing, and ``CTRL[8]`` is ``saturation_mask``. The bench change is
``eco/rev1/tb.patch``, which ``make metal-eco-source ECO=rev1`` applies
after ``eco/rev1/rtl.patch`` to the copy under ``build/eco/rev1/source``.
Its checks go into the existing twelve runs of ``design.json``, so no run
was added or removed.

We ran the revision 1 bench on the revision 1 RTL, and each bench on the
other revision's RTL, which must fail. All runs were on the committed
sources of b7846de with the two patches (sha256 of ``rtl.patch``
44eb0d6e581c, of ``tb.patch`` 098f85db27c5).

Checks
------

.. list-table::
   :header-rows: 1

   * - run
     - revision 1 checks
   * - programming
     - ``ID`` value. Writes to ``FRAME`` and ``ID``, also at byte addresses
       0x009 and 0x00F, complete without ``apb_pslverr`` and with
       ``apb_prdata`` zero, and every register keeps its reset value.
       ``CTRL[8]`` read back alone and written together with [0] and
       [7:4]. Mask set and cleared while frames run. ``FRAME`` and ``ID``
       written again after traffic, then ``FRAME`` still gives the newest
       frame.
   * - resets
     - Mask set before each of the three core resets alone reads 0 after
       it.
       Mask kept through four APB resets alone, read in the first
       ``pclk`` cycle after ``presetn`` rises and after a read started in
       the reset. Both resets together clear it. An ``ID`` write at the
       second ``pclk`` edge after a core reset completes with
       ``apb_pslverr``.
   * - reset_stress
     - Mask set in the random start state and read back after the 20 APB
       reset cases. The first core reset case then reads it as 0 (the
       existing ``CTRL`` read).
   * - fullscale
     - A set ``STATUS.saturation`` stays set when the mask is set. Every
       full-scale group under the mask with the streams on, so that the
       clipped bins are checked too, and the bit stays clear. Each of the
       six tone pairs (one rotator, one output cycle) under the mask and
       then without it. One saturating group after an APB reset alone
       (masked), after a core reset (not masked), after the mask is set
       again (masked) and after both resets (not masked).
   * - workload, resets, reset_stress, fullscale
     - ``ID`` in the reset value checks.

The bench keeps the mask as a register with a write history, like the
enables and offsets. A saturating frame whose window (first beat to last
beat plus the latency) sees only mask 1 sets nothing, one that sees only
mask 0 must set the bit, and one that sees both may. The interface note
does not say which cycle's mask decides for a frame in flight, so the tests
that count on a saturation change the mask only while no saturating frame
is in the pipe.

Commands
--------

.. code-block:: text

   make metal-eco-source ECO=rev1
   scripts/eco_bench.sh build/eco/rev1/source/design.json tb/chengde_fdi_tb.sv OUT RUN...
   scripts/eco_bench.sh design.json build/eco/rev1/source/tb/chengde_fdi_tb.sv OUT RUN...
   scripts/eco_bench.sh build/eco/rev1/source/design.json build/eco/rev1/source/tb/chengde_fdi_tb.sv OUT RUN...

``RUN...`` are the twelve ``bench.plusargs`` entries of ``design.json``,
each one argument (``"+test=programming +seed=2"``). The script builds
with the Verilator command of ``make report-bench`` on 4 threads, runs
each entry with ``+verilator+seed+1`` and the design file's ``clk``
period under a timeout of the design file's ``bench.seconds`` (40 s), and
takes the verdict from the last line of the log that is not a Verilator
note.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - revision 0 bench, revision 1 RTL
     - revision 1 bench, revision 0 RTL
     - revision 1 bench, revision 1 RTL
   * - workload, seed 1
     - FAIL
     - FAIL
     - PASS
   * - programming, seed 2
     - FAIL
     - FAIL
     - PASS
   * - partial, seed 3
     - PASS
     - PASS
     - PASS
   * - backpressure, seed 4
     - PASS
     - PASS
     - PASS
   * - resets, seed 5
     - FAIL
     - FAIL
     - PASS
   * - reset_stress, seed 6
     - FAIL
     - FAIL
     - PASS
   * - cadence, seed 7
     - PASS
     - PASS
     - PASS
   * - fullscale, seed 8
     - PASS
     - FAIL
     - PASS
   * - conflicts, seed 9
     - PASS
     - PASS
     - PASS
   * - enable, seed 10
     - PASS
     - PASS
     - PASS
   * - reset_stress, seed 11
     - FAIL
     - FAIL
     - PASS
   * - backpressure, seed 12
     - PASS
     - PASS
     - PASS

The cross runs pass where a run reads neither ``ID`` nor ``CTRL[8]``.
First failing lines, revision 0 bench on revision 1 RTL (the other three
failures are the same line at other cycles):

.. code-block:: text

   BENCH FAIL register 00c reads 00001440, expected 00000440 (test workload, cycle 356, time 356000)
   BENCH FAIL register 00c reads 00001440, expected 00000440 (test programming, cycle 353, time 353000)
   BENCH FAIL register 00c reads 00001440, expected 00000440 (test resets, cycle 5192, time 5192000)

Revision 1 bench on revision 0 RTL:

.. code-block:: text

   BENCH FAIL register 00c reads 00000440, expected 00001440 (test workload, cycle 356, time 356000)
   BENCH FAIL register 00c reads 00000440, expected 00001440 (test programming, cycle 353, time 353000)
   BENCH FAIL register 000 reads 000000f1, expected 000001f1 (test resets, cycle 4192, time 4192000)
   BENCH FAIL register 00c reads 00000440, expected 00001440 (test reset_stress, cycle 5300, time 5300000)
   BENCH FAIL register 000 reads 000000f1, expected 000001f1 (test fullscale, cycle 10049, time 10049000)

Each run stops at its first failure, so the ``ID`` read hides the checks
behind it. To see them, we ran three copies of the benches outside the
repository, each with one point set back to the other revision:

.. code-block:: text

   revision 0 bench, ID_VALUE 0x1440, on revision 1 RTL (only programming fails)
   BENCH FAIL APB write of 000001ff to 008 completed without pslverr (test programming, cycle 1613, time 1613000)

   revision 1 bench, ID_VALUE 0x440, on revision 0 RTL (resets and fullscale fail as above)
   BENCH FAIL APB write of 000001ff to read-only 008 completed with pslverr (test programming, cycle 1613, time 1613000)
   BENCH FAIL register 000 reads 00000071, expected 00000171 (test reset_stress, cycle 15794, time 15794000)

   revision 1 bench, ID_VALUE 0x440, no pslverr check on FRAME and ID writes,
   no CTRL[8] read-backs, on revision 0 RTL (only fullscale fails)
   BENCH FAIL STATUS.saturation is 1 after 45 saturating frames under the mask (read 00000002) (test fullscale, cycle 11369, time 11369000)

Wall time
---------

Each build took 57 to 59 s on 4 threads, and each of the three scripts
61 to 64 s in all. No run took more than 1.0 s against the budget of 40 s.
The revision 1 bench lengthens three runs in simulated cycles, all far
under the bench's 150 us watchdog:

.. list-table::
   :header-rows: 1

   * - run
     - revision 0 bench on revision 0 RTL (cycles)
     - revision 1 bench on revision 1 RTL (cycles)
   * - programming, seed 2
     - 14,056
     - 15,976
   * - resets, seed 5
     - 21,522
     - 22,812
   * - fullscale, seed 8
     - 11,279
     - 17,178
   * - reset_stress, seed 6 (longest)
     - 56,340
     - 56,120

Also run
--------

- The 1.1 GHz grade's copy (``make metal-eco-source ECO=rev1
  GRADE=1100``, ``design_1100.json``, ``clk`` at 0.909 ns): the twelve
  runs of the revision 1 bench pass on the revision 1 RTL.
- Seeds 21 to 40 of programming, resets, reset_stress, fullscale, enable
  and cadence on the revision 1 RTL: 120 runs, all pass.
- The script fails on a missing ``verilator``, on a run stopped by the
  timeout (a design file with ``bench.seconds`` 0.05) and on a log
  whose last line is not ``BENCH PASS``.

Not checked
-----------

- The revision 1 bench on a netlist of the ECO database, and coverage and
  mutants on the patched copy (the sign-off configuration of the ECO).
- A mask write while a saturating frame is in flight, whose outcome the
  interface note does not give.
- The mask's function in resets and reset_stress. The random vectors never
  saturate for sure, so these runs check the mask by reading it back, and
  fullscale checks its function after each kind of reset.

Targeted mutants
----------------

The random draw of 50 mutants in the sign-off on the revision 1 RTL hit
no line of ``eco/rev1/rtl.patch``. We therefore wrote ten mutants of
exactly the changed lines of ``rtl/fdi_regs.sv``, one change each, in
copies of ``build/eco/rev1/source`` outside the repository. Each copy
got its own design file from ``scripts/eco_design_file.py``. Every
mutant was built once and run with ``scripts/eco_bench.sh``, the
revision 1 bench ``build/eco/rev1/source/tb/chengde_fdi_tb.sv`` and the
twelve ``bench.plusargs`` runs of ``design.json``, on the same sources
as above (``rtl.patch`` 44eb0d6e581c, ``tb.patch`` 098f85db27c5).
The table gives the first failing line of the first failing run in
the order of ``design.json``, without ``BENCH FAIL`` and the time.

.. list-table::
   :header-rows: 1

   * - mutant
     - failing runs
     - first failing line
     - build / script (s)
   * - 1. ``status_events`` takes ``saturation`` without the mask
     - fullscale
     - ``STATUS.saturation is 1 after 45 saturating frames under the mask (read 00000002) (test fullscale, cycle 11429)``
     - 66 / 71
   * - 2. ``read_value`` bit 8 is 0 for ``CTRL``
     - programming, resets, reset_stress (both seeds), fullscale
     - ``register 000 reads 000000f0, expected 000001f0 (test programming, cycle 3773)``
     - 63 / 67
   * - 3. the core reset leaves the mask
     - resets, reset_stress (both seeds), fullscale
     - ``register 000 reads 00000100, expected 00000000 (test resets, cycle 5082)``
     - 58 / 62
   * - 4. the mask is loaded from ``req_wdata[7]``
     - programming, reset_stress (both seeds), fullscale
     - ``register 000 reads 00000000, expected 00000100 (test programming, cycle 4014)``
     - 57 / 60
   * - 5. a ``FRAME`` write is a decode error again
     - programming
     - ``APB write of 000001ff to read-only 008 completed with pslverr (test programming, cycle 1613)``
     - 61 / 66
   * - 6. an ``ID`` write is a decode error again
     - programming
     - ``APB write of 00000000 to read-only 00c completed with pslverr (test programming, cycle 1673)``
     - 63 / 68
   * - 7. ``rsp_rdata[12]`` is 0
     - workload, programming, resets, reset_stress (both seeds), fullscale
     - ``register 00c reads 00000440, expected 00001440 (test workload, cycle 356)``
     - 67 / 71
   * - 8. ``rsp_rdata[12]`` is ``response[6]``
     - every run but cadence
     - ``FRAME reads 000011ff, newest frame 511 (test workload, cycle 13273)``
     - 68 / 71
   * - 9. the mask is loaded by any ``CTRL`` access, reads too
     - resets, fullscale
     - ``register 000 reads 000000f1, expected 000001f1 (test resets, cycle 16252)``
     - 67 / 71
   * - 10. the mask acts while it is 0
     - fullscale
     - ``STATUS.saturation is clear after its event (read 00000000 from cycle 5155) (test fullscale, cycle 5200)``
     - 63 / 67

Every mutant fails at least one run, so none survives and the bench
needs no further test for these lines. The unmutated copy, built and run
the same way, passes all twelve runs. Mutant 9 loads the zero that
``read_register`` drives on ``apb_pwdata``, so the first ``CTRL``
read-back under the mask clears it. Mutant 8 sets bit 12 on every read
whose bit 6 is set (``CTRL``, ``STATUS`` and ``FRAME``), so 11 runs fail.

Mutants 1, 5, 6 and 10 fail a single run, and mutant 9 two. To see that
these catches do not rest on one seed, we ran the failing test of each
with seeds 21 to 30 on the same mutant builds (fullscale for 1, 9 and
10, programming for 5 and 6, resets for 9). All 60 runs fail.

Builds ran on 4 threads, two mutants at a time, with a load average of
12 to 15 from routing jobs on the same machine. The unmutated copy took
72 s to build and 78 s in all. No run took more than 1.0 s.

Not checked: mutants of the bench patch itself, and mutants of more
than one changed line at once.

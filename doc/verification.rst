Chengde-FDI verification notes
==============================

The block is verified at its ports by the self-checking top-level testbench
(``tb/chengde_fdi_tb.sv``, twelve runs), by the unit benches under
``tests/unit`` and by the sign-off's function checks. This note records the
mutants that the testbench does not catch and what answers them.

The sign-off passes each grade's ``clk`` period to every run of the
testbench (``+period_ns``): 1.0 ns for the 1.0 GHz grade and 0.909 ns for the
1.1 GHz grade, whose design file is ``design_1100.json``. The testbench
counts latency and throughput in cycles, so both grades answer to the same
figures, and the power workload of each grade runs at its own clock.

Mutant survivors
----------------

The sign-off's mutants group draws 50 mutants, 30 over all modules and 20 in
control logic, and runs every bench run on each. It was run on the frozen RTL
(commit cc19a8d) with ``signoff run signoff/chengde_fdi.toml --only mutants
-j 1``. It caught
47 of the 50 and passed both bars. Its own equivalence proof, which is
limited to about a minute a mutant, decided none of the other three, so they
stand as survivors in ``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1

   * - number
     - place
     - change
     - answer
   * - 13
     - ``rtl/fdi_conv_in.sv:15``
     - reset condition of ``u_conv_in.beat_valid`` stuck at 1 (lost reset)
     - proved equivalent at the ports
   * - 104
     - ``rtl/fdi_router.sv:174``
     - reset condition of ``u_router.bc_start`` stuck at 1 (lost reset)
     - proved equivalent at the ports in ``func``
   * - 107
     - ``rtl/fdi_fft_rotator.sv:149``
     - ``u_fft.g_lane[1].u_lane_rotator.phase[2]`` inverted at the Q pin
     - proved equivalent at the rotator's ports

The revision 1 configurations draw their mutants from the patched copy of
the RTL. In both grades' runs of rev1-1 (runs/rev1-1.rst) the draw gave
the same three survivors, in modules that the patch leaves as they are, so
the proofs below cover them too. That draw hit no line of the revision 1
change. Ten mutants of exactly the changed lines are in
``tests/rev1_mutants/mutants.patch``, each turned on by ``+mutant=N`` in
one build of the patched copy, and ``make ci`` runs them against the
revision 1 bench with ``tests/rev1_mutants/run.sh``. Every one fails at
least one run (runs/checks-1.rst, and runs/rev1-bench.rst, "Targeted
mutants", for the first run in ten separate copies).

The proofs are in ``formal/`` and run with ``make mutant-proofs``, which
takes 3 to 5 minutes and stays out of ``make ci``. Each proof builds its
mutant from the elaborated RTL with Yosys commands (``mutate`` on the
multiplexer or register that the sign-off names), so no changed RTL is kept.
Models and logs go to ``build/formal``. Every proof starts from all
registers, latches and memory words at zero, as the sign-off's proofs do.
Each proof is also run on a mutant of the same register that is not
equivalent, and the target fails unless that run gives a counterexample. A
proof that times out (30 minutes) or ends undecided fails the target.

The run times below are from one ``make mutant-proofs`` on the build
machine while other jobs ran (one solver at a time, the whole target 4 min
20 s). The front-end proof took 117 s in an earlier run of the same target,
so its time varies with the load.

.. list-table::
   :header-rows: 1

   * - mutant
     - model
     - solver
     - result
     - time
     - bad input
     - its result
   * - 107
     - miter of the lane 1 rotator against its mutant
     - ABC ``dprove``
     - equivalent
     - 0.7 s
     - ``phase[0]`` inverted
     - not equivalent, frame 3
   * - 13
     - miter of the front end against its mutant
     - ABC ``pdr`` (SBY)
     - proved
     - 177 s
     - reset condition stuck at 0
     - counterexample, frame 7
   * - 104
     - block and mutant router, invariant
     - ABC ``pdr`` (SBY)
     - proved
     - 4.9 s
     - reset condition stuck at 0
     - counterexample, frame 79

Rotator phase
~~~~~~~~~~~~~

``phase`` is read only by the compares with 15 (end of the frame) and with
``STEPS`` (3, the start marker), and ``start_soon`` loads it with 0. With
bit 2 inverted at the Q pin, the value seen after a load runs 4, 1, 6, 3, 0,
5, 2, 7, 12, 9, 14, 11, 8, 13, 10, 15, which meets 3 and 15 in the same
cycles as the count 0 to 15. The proof takes the lane 1 rotator as elaborated
in the block (``read_slang --keep-hierarchy`` gives each instance its own
module), so it holds for all inputs of that rotator.

Converter valid
~~~~~~~~~~~~~~~

Without its reset, ``beat_valid`` follows ``conv_valid`` during a core reset,
so ``beat_first`` and the beat registers of the framer differ in the first
cycles after it. The framer starts a frame only while ``enable`` is set, and
``u_regs`` clears ``enable`` with the same reset, so the difference never
reaches a slot. The front end
(``u_conv_in``, ``u_framer``, ``u_fft_gate`` with the terms of its enable,
and ``u_regs``) is cut out of the top level by ``submod`` for both designs,
and its outputs are compared with every other input free, ``core_rst_n`` and
``scan_en`` included.

Router start
~~~~~~~~~~~~

Without its reset, ``bc_start`` takes ``broadcast & out_start`` at the first
edge of a core reset, one cycle longer than the unchanged register. To keep
the model small, the proof is split at the readers of ``bc_start``:

- The script checks that the banks read ``bc_start`` in exactly eight cells:
  the reset multiplexer of each ``clear`` register (``core_rst_n ? bc_start
  : 0``) and the AND with ``running`` in each loss check.
- The harness ``formal/fdi_router_reset_formal.sv`` holds the unchanged block
  and a second router on the same inputs, whose ``bc_start`` loses its reset.
  It asserts that wherever the two starts differ, ``core_rst_n`` is low and no
  bank is running. Both clocks, both reset pins and all inputs are free in
  every step. ``scan_en`` and ``test_mode`` are held low, as in ``func``.

Where the property holds, both readers see the same values with either start,
and ``bc_start`` feeds nothing else. Every other register of the mutant then
follows the unchanged block cycle by cycle, so the ports agree. The property
holds because every core reset lasts at least two edges of ``clk`` in
``func`` (``fdi_reset_sync``) and the FFT output register is cleared at the
first of them.

With ``test_mode`` free, the property fails (ABC ``pdr``, counterexample in
frame 78, 39 s). A ``test_mode`` pulse can release the synchronized reset
after one edge, and the extra start pulse can then reach a ``clear``
register. We did not examine that counterexample or decide whether a port
differs in that case, and that run is not part of ``make mutant-proofs``.
The specification holds ``test_mode`` low in ``func`` and high only in
``shift``.

Limits
~~~~~~

- The proofs start from zero, as the sign-off's do. They say nothing of a
  start from random flop values before the first reset.
- In the router proof the SRAM macros are cut out and their read data is
  free, which covers every content.
- The sign-off run still lists the three mutants as survivors, because its
  own proof gives up after about a minute.

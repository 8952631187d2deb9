spares-1: both grades with spare clusters, from placement to GDS
================================================================

The first builds with the spare clusters of ``flow/spares.tcl``
(:doc:`../doc/specification` section "Spare cells"), one for each grade,
from clones of commit f761a86 with empty build folders, on 8 threads, the
two side by side. Both ran ``make final`` with the routed ECO stage's hold
repair (``flow/eco_hold.tcl``), and the 1.1 GHz grade then ran the whole
sign-off. The two build folders are not kept, so this record holds the
figures as the runs printed them and has no layout picture; the release
builds (:doc:`release-1.4`) replace them.

Global route
------------

Both grades were judged at global route (``5_1_grt``, ``make class-slacks
CLASS_STAGE=5_1_grt``) before detailed routing.

.. code-block:: text

                                       1.0 GHz      1.1 GHz
   overflow                                  0            0
   setup at SS, worst                     +23.7        +27.9 ps
   hold at FF, worst                      +14.9         +9.5 ps
   cells                                60,685       65,781
   class: stream ready inputs             +30.4        +23.5 ps
   class: pass-through inputs             +88.0        +24.7 ps

The 1.0 GHz grade's worst setup path at global route was a clock gate's
enable behind the reset synchroniser; it is not a spare path. The spares
add 1,207 cells (71 clusters of 17) and 147 um² to each grade, about 1.6%
of the cell area.

Detailed route
--------------

Both detailed routes ended with 0 violations, in 41:41 (1.0 GHz, after a
restart: the first attempt was stopped by the kernel for want of memory
while both routers and another session ran) and 49:58 (1.1 GHz), in 21 to
22 GB each.

In the 1.1 GHz grade the routed ECO stage wrote 77 twin cells and its hold
pass added no cell: the flow read +4.2 ps of hold at FF, but every endpoint
under the margin had less than the 40 ps setup guard left.

Sign-off of the 1.1 GHz grade
-----------------------------

``signoff run signoff/chengde_fdi_1100.toml`` on this build:

- passed: DRC, LVS, routing, clocks, bench and the goals (8 of 8); hold at
  FF was +5.64 ps (``tx_in[316]``), setup at SS +18.8 ps (``tx_in[215]``);
- error: ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``,
  ``ir`` and ``gatesim``, because the netlist named each tie net like its
  tie cell, and Yosys does not read a cell and a signal of one name;
- failed: ``parasitics`` (142 tie nets without parasitics, since the SPEF
  names were ambiguous in the same way), ``rebuilt`` (the views change with
  the spares) and ``record`` (power unmeasured).

Cause and fix: the tie nets are now named ``spare_NN_high`` and
``spare_NN_low`` (commit 26f0351). The same 1.1 GHz database with its tie
nets renamed gave PASS in ``structure``, ``equiv``, ``rtl`` and
``crossings`` (``signoff run --only``); ``power``, ``ir``, ``gatesim`` and
``parasitics`` were not read on it.

Weaknesses found
----------------

- The 1.1 GHz grade's hold at FF ends 0.64 ps above the 5 ps floor,
  because the routed hold pass may not spend the 40 ps setup guard of the
  pass-through inputs.
- The 1.0 GHz grade's routed hold repair costs setup on the stream ready
  inputs (run :doc:`eco-hold-1`: +81.2 to +27.3 ps).
- The 1.0 GHz grade's routed ECO stage had not finished when the build was
  stopped, so its sign-off figures were not read.

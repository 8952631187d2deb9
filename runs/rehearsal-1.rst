rehearsal-1: a metal-only ECO on the 1.0 GHz base of release 1.4
=================================================================

One rehearsal of the metal-only ECO stage, with a change that keeps the
function, on the final database of the 1.0 GHz grade's release build
(:doc:`release-1.4`). It is not released, and the base stays as built.

Run
---

The release build's flow folder was copied into a separate clone of main
at a7dc6c8, where every stage key of the base was found unchanged, and
``make metal-eco ECO=rehearsal`` ran there on 8 threads, then ``make
metal-eco-signoff ECO=rehearsal`` (``signoff run
signoff/chengde_fdi_rehearsal.toml --record --out
build/signoff/chengde_fdi_rehearsal``). The rehearsal has no RTL or bench
patch. The first attempt of its route session was stopped by the kernel for
want of memory while both grades' sign-off runs went on beside it; the
route session then ran again on its own key, beside one sign-off run.

Change
------

``eco/rehearsal/change.tcl`` looks for the ungated bank registers (write
port and read capture) in the SRAM channels with two loads or more, and
takes the one nearest to a free spare flop on the ungated ``clk`` tree:

.. code-block:: text

   register u_bank2.capture_valid$_SDFF_PN0_, spare spare_65_flop0, 1.2 um apart
     spare_65_flop0/D      spare_65_low -> _13066_
     _93203_/B             _00772_ -> spare_65_flop0_qn
     _93201_/A             _00772_ -> spare_65_flop0_qn
     _74578_/A             _00772_ -> spare_65_flop0_qn
     _74580_/A             _00772_ -> spare_65_flop0_qn
     _74582_/A             _00772_ -> spare_65_flop0_qn
     _73692_/A1            _00772_ -> spare_65_flop0_qn
     _74586_/A             _00772_ -> spare_65_flop0_qn
   7 of 14 loads of u_bank2.capture_valid$_SDFF_PN0_ moved to spare_65_flop0/QN

   ECO rehearsal on 6_final.odb of the variant base
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0
   pins reconnected 8 on 4 nets
   spare hold buffers used 0 of 213 (hold target at FF 9.5 ps, setup guard 25.0 ps)
   base: setup at SS 40.1 ps, hold at FF 9.5 ps

The spare's D joins the register's D net behind the same logic (the
synchronous reset is in that logic), so the clone holds the register's
value; its clock, scan enable, scan input and scan link stay. No endpoint
behind a touched net fell under the hold target, so the stage's hold pass
took no spare hold buffer.

Route
-----

The route session added the SRAM pin keep-out, routed the four touched
nets globally and in detail, and removed the keep-out. The detailed route
of the whole block took 18.6 minutes (peak 22.1 GB) and four iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 0.

The stage's report (``6_0_eco.rpt``), after extraction of the routed
database:

.. code-block:: text

   nets cleared and routed again 4, routing violations 0, antenna violations 0
   worst slack, ps                setup SS   setup FF    hold SS    hold FF
   whole block                        39.6      259.4       23.5        9.3
   paths through touched nets        413.0      662.3       57.2       23.3

``scripts/eco_wire_diff.py`` on the base's and the ECO's final DEF names
the wires that the router moved:

.. code-block:: text

   60288 nets compared; routing changed on 4 cleared nets, 53 clock nets and 13 other neighbours
   PASS eco_wire_diff: only routing changed

   clock: clk_regs clk_root10310 clknet_0_clk clknet_0_clk_regs clknet_0_fft_clk clknet_0_pclk clknet_0_pclk_regs clknet_0_u_apb.gclk clknet_0_u_bank0.control_clock clknet_0_u_bank1.control_clock clknet_0_u_bank2.control_clock clknet_0_u_bank3.control_clock clknet_0_u_regs.gclk clknet_0_u_router.map_group\[0\].group_clock clknet_0_u_router.map_group\[1\].group_clock clknet_0_u_router.map_group\[2\].group_clock clknet_0_u_router.map_group\[3\].group_clock clknet_0_u_router.map_group\[5\].group_clock clknet_0_u_router.map_group\[6\].group_clock clknet_0_u_router.map_group\[7\].group_clock clknet_0_u_router.pipe_clock clknet_1_0_0_clk_regs clknet_1_0_0_fft_clk clknet_1_1_0_clk_regs clknet_1_1_0_fft_clk clknet_2_2__leaf_u_bank2.control_clock clknet_leaf_32_clk_regs delaynet_0_pclk delaynet_14_clk delaynet_15_clk delaynet_16_clk delaynet_17_clk delaynet_18_clk delaynet_19_clk delaynet_1_pclk delaynet_20_clk delaynet_21_clk delaynet_22_clk delaynet_23_clk fft_clk pclk_regs pclk_root10311 u_bank0.control_clock u_bank1.control_clock u_bank2.control_clock u_bank3.control_clock u_regs.gclk u_router.map_group\[0\].group_clock u_router.map_group\[1\].group_clock u_router.map_group\[2\].group_clock u_router.map_group\[3\].group_clock u_router.map_group\[7\].group_clock u_router.pipe_clock
   neighbour: _00879_ _13024_ _17152_ _19763_ _19771_ net7609 net7878 net7894 net7993 net8387 net8391 net9411 u_bank3.candidate\[5\]

Besides the four touched nets (``_00772_``, the register's output,
``_13066_``, its D net, ``spare_65_flop0_qn`` and ``spare_65_low``), the
router moved 13 signal nets beside them and 53 clock nets across the
whole block: the ``clk`` and ``pclk`` roots and the delay buffers' nets
of the trunk, the roots of the clock gates' branches (banks, router map
groups, FFT, registers) and one leaf of bank 2's gated tree. These are the
nets of the tree's non-default rule, the same kind that the base's routed
hold ECO left in violation against the rails. A metal-only ECO on this
base thus reroutes clock trunks far from the change; the whole-block
slacks moved by 0.5 ps (setup at SS) and 0.2 ps (hold at FF) in the
stage's own timing.

Sign-off
--------

``make metal-eco-signoff ECO=rehearsal`` ran the rehearsal's whole
configuration on its own ``--out``, DRC, LVS, routing, timing, power, drop
and the goals included:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
         base_layers 0 changes, pins 0 changes, outline 0 changes
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS chengde_fdi_rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cells_added 0, nets_rerouted 70

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base (release-1.4)
     - rehearsal
   * - setup at SS / FF, func
     - +32.9 / +257.1 ps
     - +32.2 / +256.7 ps
   * - hold at SS / FF, func
     - +24.1 / +10.0 ps
     - +23.5 / +9.3 ps
   * - power at TT
     - 66.83 mW
     - 66.83 mW
   * - static drop VDD / VSS
     - 0.97% / 1.80%
     - 0.97% / 1.80%

The touched paths keep wide margins (the stage's timing: +413.0 ps setup at
SS, +23.3 ps hold at FF through the touched nets), so no spare hold buffer
was needed; the worst paths of the block moved by 0.7 ps at most, from the
rerouted clock trunks. The sign-off's ``nets_rerouted`` of 70 equals the
4 touched nets, 53 clock nets and 13 neighbours above.

Findings
--------

- A metal-only ECO of four nets reroutes clock trunks across the whole
  block: the detailed router of the incremental route rips up the nets of
  the tree's non-default rule, here without a violation at the end, in the
  base's routed hold ECO with 145 that only a session of its own cleared.
  A larger change may move clock arrivals by more than the 0.7 ps seen
  here, so every ECO needs its full sign-off run.
- The route costs 18.6 minutes and 22 GB for any change, since the router
  works on the whole block.
- The metal-only stage has no clean-up session of its own; had its route
  ended with violations, the stage would have stopped with FLW-1044.

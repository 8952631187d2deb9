Chengde-FDI release 1.4
=======================

Release 1.4 puts spare cells into the base layers of both speed grades, so
that a change after the base layers are fixed can be made in metal alone,
and adds the metal-only ECO stage that uses them, rehearsed once. It changes no function:
the RTL, the testbench and its lock, the register map, the outline, the
signal and supply pins, the limits and every margin are those of 1.3. The
base flow's routed ECO stage now also repairs hold on the routed database
with its extracted parasitics. Both grades come from the release run
(``runs/release-1.4.rst``).

Verdict
-------

**SIGNOFF PASS** for both grades, at ``make signoff SIGNOFF_ARGS=--record``
(29 groups passed each, the rebuilt views and the hold floor goals among
them) and at ``signoff run --release`` (30 passed each, with the record against the rows of ``make signoff``). Nothing
is pending. Every own check passes on both builds: stage balance, fanout,
SLVT share, scan flush, four-state reset, spare cells, the read-back of the
views, and for the 1.1 GHz grade the comparison of its LEF with the 1.0 GHz
LEF.

What changes
------------

- Spare cells (:doc:`specification`, section "Spare cells"; the
  integration notes, section "Spare cells"). ``flow/spares.tcl`` puts 71
  clusters into both grades after global placement, with the same recipe.
  ``scripts/check_spares.py`` holds each final database to the committed
  list (``views/spares.csv``, ``views/1100/spares.csv``) in ``make
  own-checks``.
- Hold on the extracted route. The routed ECO stage (``flow/eco.tcl``,
  ``flow/eco_hold.tcl``) reads the extracted parasitics of the routed
  database at SS and FF, repairs hold to ``ECO_HOLD_MARGIN`` (10 ps) with
  the hold buffers, keeps the hold pass's setup guard (25 ps at 1.0 GHz,
  40 ps at 1.1 GHz), and routes the new cells incrementally
  (``flow/eco_route.tcl``). Where that route ends with violations, a
  clean-up session of its own (``flow/eco_cleanup.tcl``) reads the written
  database, clears the nets that the router's report names, and routes them
  globally and in detail again.
- The hold floor of +5 ps at SS and FF in both modes is a goal of both
  sign-off configurations, so a miss fails the run.
- The metal-only ECO stage: ``make metal-eco ECO=NAME [GRADE=1100]``
  starts from a grade's final database, runs ``eco/NAME/change.tcl``,
  repairs the change's hold with spare hold buffers only, adds the SRAM pin
  keep-out before the incremental route and removes it after, and writes
  the flow variant ``base_NAME`` (``1100_NAME``) with its final database
  and GDS. ``make metal-eco-signoff ECO=NAME`` runs its own sign-off
  configuration, ``signoff/chengde_fdi_NAME.toml``, with the same limits
  and goals and a ``[frozen]`` table. One rehearsal ran on the 1.0 GHz base
  (``runs/rehearsal-1.rst``); it is not released.

Spare inventory
---------------

The same in both grades (``scripts/check_spares.py`` on each release
build):

.. list-table::
   :header-rows: 1

   * - cell (LVT)
     - on ``clk`` (70 clusters)
     - on ``pclk`` (``spare_apb``)
     - area
   * - ``SDFHx1`` (flop)
     - 140
     - 2
     - 51.8 um²
   * - ``NAND2x1``, ``NOR2x1``
     - 140 each
     - 2 each
     - 24.8 um²
   * - ``AOI22x1``, ``OAI22x1``
     - 70 each
     - 1 each
     - 20.7 um²
   * - ``XOR2x1``
     - 70
     - 1
     - 12.4 um²
   * - ``INVx1``, ``BUFx2``
     - 140, 70
     - 2, 1
     - 11.4 um²
   * - ``HB4xp67``, ``HB2xp67`` (hold)
     - 140, 70
     - 2, 1
     - 19.7 um²
   * - ``TIEHIx1``, ``TIELOx1``
     - 70 each
     - 1 each
     - 6.2 um²
   * - all
     - 1,190
     - 17
     - 147.0 um²

The spares are 1.57% of the 1.0 GHz grade's cell area and 1.48% of
the 1.1 GHz grade's. Every standard cell lies within 18.0 um (1.0 GHz) and 17.8 um (1.1 GHz),
Manhattan, of a cluster that holds each kind of ``clk`` spare (limit 20 um).

What the mix serves: a new register bit with its address decode and its
read-back (a flop, NAND2 and NOR2 for the decode, AOI22 or OAI22 as a
read-back mux bit); a changed constant (the cluster's TIEHI and TIELO); a
gate in a control path (NAND2, NOR2, AOI22, OAI22); an inverted select
(INV, or XOR2 under a control bit); a repeater (BUF); and the hold delay
that a new short path into a spare flop needs at FF (three hold buffers a
cluster), since a new register on an ungated branch talks to flops behind
clock gates whose arrivals differ by tens of ps. The ``pclk`` cluster
serves a change on the APB side without a ``pclk`` flop on a ``clk`` chain.

Cost against 1.3
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, 1.4
     - 1.1 GHz, 1.3
     - 1.1 GHz, 1.4
   * - placed cells, without the SRAMs
     - 59,464
     - 60,751 (+1,287)
     - 64,461
     - 65,773 (+1,312)
   * - cell area
     - 9,218 um²
     - 9,374 um² (+156)
     - 9,744 um²
     - 9,912 um² (+168)
   * - power at TT, workload
     - 66.6 mW
     - 66.8 mW
     - 73.1 mW
     - 73.6 mW
   * - setup at SS, func
     - +81.2 ps
     - +32.9 ps
     - +32.2 ps
     - +18.8 ps
   * - hold at SS / FF, both modes
     - +22.6 / +8.7 ps
     - +24.1 / +10.0 ps
     - +32.0 / +8.5 ps
     - +32.0 / +5.6 ps
   * - stage balance, spread of worst slacks
     - 71.9 ps
     - 73.7 ps
     - 74.5 ps
     - 75.0 ps
   * - SLVT share
     - 13.0%
     - 12.7%
     - 12.1%
     - 11.9%
   * - static drop VDD / VSS
     - 1.29% / 1.79%
     - 0.97% / 1.80%
     - 0.69% / 0.71%
     - 0.69% / 0.72%
   * - port-register skew, clock slew at TT
     - 18.7 ps, 24.8 ps
     - 22.4 ps, 28.2 ps
     - 15.9 ps, 28.4 ps
     - 19.2 ps, 26.6 ps

The 1.4 figures are those of the release run's ``make signoff`` and own
checks; the 1.3 figures are those of ``doc/release-1.3.rst``. The spares are
1,207 of the added cells and 147 um² of the added area in each grade; the
rest in the 1.0 GHz grade is mainly the 74 hold buffers of the routed hold
repair. Their power is leakage and the clock of 142 spare flops: the total
moves by 0.2 mW and 0.5 mW.

- Setup at SS, 1.0 GHz: +81.2 to +32.9 ps, on ``sub0_ready`` into bank 0.
  The routed hold repair put hold buffers on the stream ready inputs and
  keeps only the hold pass's 25 ps setup guard there (as in run
  eco-hold-1).
- Hold at FF: the 1.0 GHz grade gains 1.3 ps from the routed repair (the
  flow read +6.2 ps before it and +9.2 ps after the extracted route). The
  1.1 GHz grade's routed pass added no cell, because every endpoint under
  its 10 ps margin is a pass-through input with less than its 40 ps setup
  guard left, so it ends at +5.6 ps, 0.6 ps above the floor.
- Drop: the 1.0 GHz grade's VSS drop, read again at its new power, is
  1.80% (1.79% in 1.3), at ``u_tx_pipe.tx_out[13]`` in the north-east
  corner, where the top rows reach their M8 strap only through the M5
  straps; the grid is 1.3's. VDD fell to 0.97%, at a clock buffer.

Rehearsal of the metal-only ECO
-------------------------------

The rehearsal (``runs/rehearsal-1.rst``) cloned
``u_bank2.capture_valid`` in the channel of bank 2 onto ``spare_65_flop0``,
1.2 um away, and moved 7 of its 14 loads to the clone: 8 pins on 4 nets,
no cell added, removed, moved or resized, and no spare hold buffer needed
(the touched paths had +23.3 ps of hold at FF after routing). Its route
ended with 0 violations after four iterations and 18.6 minutes. Its own
sign-off configuration (``signoff/chengde_fdi_rehearsal.toml``) gave
**SIGNOFF PASS** (29 passed; ``frozen`` with base layers, pins and outline
unchanged, DRC, LVS, routing and the hold floor goals among them), with
``cells_added`` 0 and ``nets_rerouted`` 70: the 4 touched nets, 13 signal
nets beside them and 53 clock nets of the tree's non-default rule across
the block, which the router ripped up and routed again. The worst slacks
moved by 0.7 ps at most (setup at SS +32.2 ps, hold at FF +9.3 ps). The
rehearsal is not released, and the base stays as built.

Open items and limits
---------------------

- The 1.1 GHz grade's FF hold is +5.6 ps, 0.6 ps above the floor, and its
  setup at SS is +18.8 ps, both on the pass-through inputs, whose setup
  and hold squeeze each other at this period.
- The 1.0 GHz grade's setup at SS fell from +81.2 ps to +32.9 ps, paid for
  the routed hold repair on the stream ready inputs. A smaller hold buffer
  there, or a larger setup guard in the routed pass, was not tried.
- The routed hold ECO's detailed route ended with 145 spacing violations
  between clock nets of the tree's non-default rule and the rails. Two
  clean-up rounds inside the hold session left them (ending again at 145);
  a session of its own on the written database cleared them in three
  iterations. The rounds in the hold session still run, about 20 minutes
  that serve nothing on this design. The metal-only ECO stage has the
  in-session rounds only.
- A metal-only ECO reroutes clock trunks far from its change (53 clock
  nets in the rehearsal) and costs about 19 minutes and 22 GB of routing
  whatever its size; the metal-only stage has no clean-up session of its
  own, so a route that ends with violations stops the stage.
- The 1.0 GHz grade keeps 1.2's grid and its VSS drop of 1.80%.
- As in 1.3: the SRAM model's timing view is typical-only, so figures that
  rest on it are estimates, the SRAM power and the drop among them; the
  ``bc_start`` mutant proof holds in ``func`` only; the flop-output
  inverters stay; the detailed router does not hold M4's end-of-line
  keep-out against the SRAM pins by itself; DRC runs on the windows that
  the sign-off draws.

Views
-----

Each grade's views are written by ``make views`` from its release build.
The LEF and Liberty views are committed under ``views/`` and
``views/1100/``; the LEFs equal 1.3's in outline, signal pins and supply
pins (``scripts/compare_lef.py`` against the LEFs of 1.3), and the Liberty
views change with the spare cells' timing. ``make views-check`` read both
grades' views back against the sign-off's slacks. Their limits are those of
1.2 (``doc/release-1.2.rst``, Views and their limits).

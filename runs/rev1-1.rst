rev1-1: revision 1 on the release 1.4 databases of both grades
==============================================================

Revision 1 (the register map change of the interface note, "Register map,
revision 1") was made with ``make metal-eco ECO=rev1`` on each grade's
release 1.4 final database, the build folders of runs/release-1.4.rst,
and signed off with ``make metal-eco-signoff ECO=rev1`` in its own
configuration. These are development runs. They were made in clones of
main whose stage keys equal 1.4's, with the revision 1 files of the working
tree copied in, so the databases are 1.4's and no base stage ran again. The
release run of 1.5 rebuilds both bases and revision 1 from one clean clone.

The 1.0 GHz route ran with the version of ``flow/metal_eco_route.tcl``
before the restart on DRT-1231 moved into the make recipe (committed in
b582004). That path was not taken in its run, so the route is the same.

Change
------

``eco/rev1/change.tcl`` builds the change from register outputs alone, so
one script serves both grades. Each grade used 33 gates and one flop of the
spare clusters, with no cluster giving more than four gates.

.. list-table::
   :header-rows: 1

   * - function
     - spare logic
     - joins the base at
   * - access decode (a performed access below address 0x008)
     - 4 NAND2, 2 NOR2, NAND2, NOR2, INV, NOR2 (as AOI22)
     - QN of ``u_apb.req_addr[9:2]``, ``u_regs.state[2]``,
       ``u_cdc_bridge.u_req.q``
   * - ``FRAME`` and ``ID`` writes without error
     - NOR2, NAND2, NAND2, INV
     - D of ``u_regs.rsp_err``
   * - ``CTRL`` write of bit 8
     - NAND2, NOR2, NAND2, INV, AOI22 (mux), NAND2 with ``core_rst_n``,
       INV, spare flop
     - D of the spare flop; ``core_rst_n`` from D of ``u_regs.core_ready``
   * - ``CTRL`` read of bit 8
     - INV, NOR2, NAND2, OAI22 (map loads), NOR2, INV, NOR2, NOR2, INV
     - D of ``u_regs.response[8]``
   * - saturation mask
     - INV, NAND2
     - the loads of ``u_fft.saturation``
   * - ``ID[12]``
     - BUF
     - ``apb_prdata[12]``, taken off its TIELO, from the net in front of
       the output buffer of ``apb_prdata[10]``

The first 1.0 GHz sign-off of the change failed ``equiv`` on
``u_regs.response[8]``. The mask bit was added to the D input wherever a
``CTRL`` read was performed, also in states (IDLE together with MAP_READ,
say) that no run reaches but in which the register's map load takes
precedence in the RTL. The read term now gives way to a map read and to the
end of a map write (the OAI22 row), and ``equiv`` passes in both grades.

A TIEHI whose loads the change took all (``spare_40_tiehi`` in the
1.0 GHz grade) keeps no net, since the router refuses a net of one pin.

Route
-----

The router's first iteration on the untouched 1.0 GHz base counted 137
violations (probe with the tree's rules as routed), all metal spacing on
M1 and M2 between clock nets of the tree's non-default rules and the rails,
at the clock buffers' pins. The same probe with the rules at the layers'
default spacing counted none. The metal-only route therefore relaxes the
rules for its session. The router still writes the wires of the tree's
nets again, with the same shapes but without the taper of their pin stubs,
so the session keeps a copy of each and puts it back once
``scripts/eco_wire_diff.py --restorable`` has found the shapes unchanged.

The 1.1 GHz base gives DRT-1231 (no access point on the scan enable pin of
``u_fft.g_lane[0].u_w64_rotator.out_q[6]``, at 95.5, 56.4 um) in the
router's first iteration even without the change (probe with an empty
change). The router leaves its partial work in the database when it stops,
and a retry in the same session started from 114 violations and stalled at
101 to 114. The stage now names the net and runs the route again from the
changed database with that net cleared. The first try, with eight or nine
gates from each of clusters 10, 20, 30 and ``spare_apb``, stalled at 101
violations around those clusters (M2 to M4 shorts and end-of-line
keep-outs), so a cluster gives at most four gates.

.. list-table::
   :header-rows: 1

   * - grade
     - violations by iteration
     - nets touched
     - neighbours
     - clock nets changed
     - layers changed
   * - 1.0 GHz
     - 171, 1, 1, 0
     - 74
     - 1
     - 0 (51 written again with equal shapes, put back)
     - M1 to M6, V1 to V5
   * - 1.1 GHz
     - attempt 1 stopped at DRT-1231; 238, 2, 2, 0
     - 76
     - 0, and ``net10123`` (the scan enable net) cleared for access
     - 0 (58 written again with equal shapes, put back)
     - M1 to M7, V1 to V6

``scripts/eco_wire_diff.py --no-clock`` on the revision 1 DEF of each grade
passes. On the rehearsal's database (runs/rehearsal-1.rst) the same command
fails, as it must, on its 53 rerouted clock nets.

Sign-off
--------

Both grades' revision 1 configurations passed 29 checks, among them
``equiv`` against the resynthesised patched copy, ``frozen`` (base layers,
pins, pin order and outline of 1.4), ``crossings``, ``structure``,
``routing``, ``drc``, ``lvs``, ``gatesim`` with the patched bench,
``mutants`` (47 of 50 caught, the three survivors of
doc/verification.rst) and the goals. They failed ``rebuilt``, because the
revision 1 views were not committed yet, and ``record``, because
runs/signoff.csv has no row for them; the release run records them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz, 1.4
     - 1.0 GHz, revision 1
     - 1.1 GHz, 1.4
     - 1.1 GHz, revision 1
   * - setup at SS, ``func`` (ps)
     - +32.9
     - +32.3
     - +18.8
     - +18.8
   * - hold at SS / FF (ps)
     - +24.1 / +10.0
     - +24.0 / +9.9
     - +32.0 / +5.6
     - +32.0 / +5.7
   * - paths through touched nets, setup SS / hold FF (ps, ECO report)
     - 
     - +80.4 / +22.0
     - 
     - +90.5 / +22.0
   * - ``nets_rerouted``, ``cells_added``
     - 
     - 76, 0
     - 
     - 77, 0
   * - drop VDD / VSS
     - 0.97% / 1.80%
     - 0.97% / 1.80%
     - 0.69% / 0.72%
     - 0.69% / 0.72%
   * - power at TT (mW)
     - 66.8
     - 66.8
     - 73.6
     - 73.6
   * - spare hold buffers
     - 
     - 1 (``response[8]``, 4.3 ps before)
     - 
     - 1 (``response[8]``, 0.1 ps before)

The frozen check's ``cells_removed`` figure reads 2 (1.0 GHz) and 1
(1.1 GHz) while ``base_layers`` and the base-layer digest pass, so every
cell stands where it stood. We take the figure to count the tie cells whose
outputs the change left open (the former ``apb_prdata[12]`` tie and
``spare_40_tiehi``); this was not traced further.

Own checks on both revision 1 databases pass: stage balance (73.6 and
74.7 ps), fanout, SLVT share (12.7% and 11.9%), scan flush of all 16
chains with the used spare flop on its chain, the four-state reset check
with the patched reset bench (``ID`` 0x1440), the spare check with the
used spares (36 and 35) exempt from their ties, and the base-layer digest
of the base and of the revision 1 database. The views of both read back
(``make views-check``).

.. image:: images/rev1-1-1000.png
   :width: 600

The used spares of the 1.0 GHz grade in yellow, the free clusters in black.

Clean rebuild of the 1.0 GHz base
---------------------------------

To see that ``make`` still rebuilds the frozen base with the revision 1
files in the tree (E1), a clean clone of b582004 with an empty build ran
``make final``. Its ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``5_3_fillcell.odb`` and ``5_4_twin.odb`` equal the 1.4 release build's
byte for byte, its netlist differs only in the source paths that Yosys
writes into attributes, and the extraction of the routed ECO stage only in
its date. The rebuild had reached the base's routed hold ECO (the same 145
violations as in 1.4, then its clean-up rounds) when the session ended, so
the final database and its digest compare were not reached.

Not run: the release run (clean rebuild of both bases to the end with the
digest compare, ``--release``), and any revision 1 sign-off with the
recorded rows.

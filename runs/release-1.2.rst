release-1.2: the release run of 1.2, SIGNOFF PASS at --release
===============================================================

The release run is signoff-9's build (:doc:`signoff-9`):

1. ``make final`` and ``make views`` from a fresh clone of main at commit
   a9a05fa with an empty build folder, on 8 threads (02:37 to 03:39).
2. Its Liberty views committed as f207305; the LEF was unchanged, and no
   input of a flow stage changed. ``make signoff SIGNOFF_ARGS=--record`` at
   f207305 on the same build reran nothing but the sign-off run, the own
   checks and ``make views-check`` (03:42 to 04:02): ``SIGNOFF PASS``, every
   own check passed.
3. On the same build and checkout, with the ``runs/signoff.csv`` that step 2
   wrote, ``signoff run signoff/chengde_fdi.toml --release`` into a folder of
   its own (04:02 to 04:11).

The verdicts as the tool printed them:

.. code-block:: text

   (make signoff at f207305)
   SIGNOFF PASS chengde_fdi: 29 passed; not applicable: frozen, antenna, levels, faults, record

   (signoff run --release at f207305)
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chengde_fdi: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is open: ``signoff/pending`` is empty.

Read-back of the views (``make views-check``, step 2)
-----------------------------------------------------

What was read: the LEF and the SS Liberty view in an OpenROAD harness that
places one instance of the block (FIRM at 20, 20 um, legal, VDD and VSS
joined); pin sides, layers, supply pins and obstructions of the LEF; the
ports of LEF, Liberty and netlist (1,092 each); the netlist with the SPEF of
each corner and the hand-off SDC of each mode in OpenSTA; the scan flush on
the hand-off netlist with the chain order of ``4_scan_chains.txt``. What was
not read: the GDS, the TT corner, and pin access of a top-level router to
the LEF.

.. code-block:: text

   PASS setup func SS: OpenSTA 81.26 ps, sign-off 81.24 ps (within 3.0 ps)
   PASS hold func SS: OpenSTA 22.57 ps, sign-off 22.57 ps (within 3.0 ps)
   PASS setup func FF: OpenSTA 256.3 ps, sign-off 256.28 ps (within 3.0 ps)
   PASS hold func FF: OpenSTA 8.68 ps, sign-off 8.69 ps (within 3.0 ps)
   PASS setup shift SS: OpenSTA 411.42 ps, sign-off 411.42 ps (within 3.0 ps)
   PASS hold shift SS: OpenSTA 22.57 ps, sign-off 22.57 ps (within 3.0 ps)
   PASS setup shift FF: OpenSTA 693.24 ps, sign-off 693.24 ps (within 3.0 ps)
   PASS hold shift FF: OpenSTA 8.68 ps, sign-off 8.69 ps (within 3.0 ps)
   PASS parasitics SS: chengde_fdi_slow.spef equals sign-off's SS extraction but for its date
   PASS parasitics FF: chengde_fdi_fast.spef equals sign-off's FF extraction but for its date
   PASS views_check: 0 failed []
   PASS scan_flush: build/views/chengde_fdi.v, 16 chains give the pattern back after their length (134 s)

What went unchecked
-------------------

- The DRC deck ran on 44 of the die's 216 windows, as the sign-off draws
  them; the others were not run. 17,647 markers in 17 rules that stock
  blocks break too are not judged by the sign-off.
- The SRAMs are black boxes in ``drc``, taken as their LEF pins.
- ``rtl`` and ``gatesim`` compare with ``scan_en`` and ``test_mode`` at 0 and
  do not compare ``scan_out``; the scan chains, now in the order set after
  the tree, are covered by the own scan flush.
- Power and IR drop rest on the SRAM's stated power, and timing through the
  SRAMs on its typical-only view: estimates.
- The router's own checks still do not hold the end-of-line keep-out against
  the SRAM pins; the pin keep-out covers the via pads in front of them.

Figures: :doc:`signoff-9` and ``doc/release-1.2.rst``.

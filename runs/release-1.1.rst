release-1.1: the release run of 1.1, SIGNOFF PASS at --release
===============================================================

The release run is signoff-8's build (``runs/signoff-8.rst``):

1. ``make final`` and ``make views`` from a fresh clone of main at commit
   94e8511 with an empty build folder, on 8 threads (21:50 to 23:06).
2. Its LEF and Liberty views committed as e8832be, with ``signoff/pending``
   emptied; neither changes an input of a flow stage.
   ``make signoff SIGNOFF_ARGS=--record`` at e8832be on the same build reran
   nothing but the sign-off run, the own checks and ``make views-check``:
   ``SIGNOFF PASS``, every own check passed.
3. On the same build and checkout, with the ``runs/signoff.csv`` that step 2
   wrote, ``signoff run signoff/chengde_fdi.toml --release`` into a folder of
   its own.

The verdicts as the tool printed them:

.. code-block:: text

   (make signoff at e8832be)
   SIGNOFF PASS chengde_fdi: 29 passed; not applicable: frozen, antenna, levels, faults, record

   (signoff run --release at e8832be)
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  routing      6 of 6 items passed, 407 s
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
the hand-off netlist. What was not read: the GDS, the TT corner, and pin
access of a top-level router to the LEF.

.. code-block:: text

   PASS setup func SS: OpenSTA 77.64 ps, sign-off 77.64 ps (within 3.0 ps)
   PASS hold func SS: OpenSTA 20.99 ps, sign-off 21.0 ps (within 3.0 ps)
   PASS setup func FF: OpenSTA 254.09 ps, sign-off 254.1 ps (within 3.0 ps)
   PASS hold func FF: OpenSTA 5.64 ps, sign-off 5.64 ps (within 3.0 ps)
   PASS setup shift SS: OpenSTA 423.52 ps, sign-off 423.52 ps (within 3.0 ps)
   PASS hold shift SS: OpenSTA 20.99 ps, sign-off 21.0 ps (within 3.0 ps)
   PASS setup shift FF: OpenSTA 698.92 ps, sign-off 698.93 ps (within 3.0 ps)
   PASS hold shift FF: OpenSTA 5.64 ps, sign-off 5.64 ps (within 3.0 ps)
   PASS parasitics SS: chengde_fdi_slow.spef equals sign-off's SS extraction but for its date
   PASS parasitics FF: chengde_fdi_fast.spef equals sign-off's FF extraction but for its date
   PASS views_check: 0 failed []
   PASS scan_flush: build/views/chengde_fdi.v, 16 chains give the pattern back after their length (133 s)

What went unchecked
-------------------

- The DRC deck ran on 44 of the die's 216 windows, as the sign-off draws
  them; the others were not run. 17,956 markers in 17 rules that stock
  blocks break too are not judged by the sign-off.
- The SRAMs are black boxes in ``drc``, taken as their LEF pins.
- ``rtl`` and ``gatesim`` compare with ``scan_en`` and ``test_mode`` at 0 and
  do not compare ``scan_out``; the scan chains are covered by the own scan
  flush.
- Power and IR drop rest on the SRAM's stated power, and timing through the
  SRAMs on its typical-only view: estimates.
- The SRAM pin keep-out stops the one kind of line end that signoff-7 showed
  (a via pad in front of a pin); the router's own checks still do not hold
  the end-of-line keep-out against the SRAM pins, and only the sign-off's
  routing check would show another kind.

Figures: ``runs/signoff-8.rst`` and ``doc/release-1.1.rst``.

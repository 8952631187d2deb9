release-1.0: the release run of 1.0, not signed off (one routing item open)
===========================================================================

The release run is signoff-7's build (``runs/signoff-7.rst``):

1. ``make final`` and ``make views`` from a fresh clone of main at commit
   0a587cb with an empty build folder, on 8 threads (18:33 to 19:50).
2. Its LEF and Liberty views committed as 3f5fd50, which changes no input
   of a flow stage; ``make signoff SIGNOFF_ARGS=--record`` at 3f5fd50 on the
   same build reran nothing but the views, the sign-off run, the own checks
   and ``make views-check``. The verdict was ``SIGNOFF FAIL``, routing failed
   by one item.
3. The item listed in ``signoff/pending`` (commit 3d26cfb), then on the same
   build ``signoff run signoff/chengde_fdi.toml --record`` and
   ``signoff run signoff/chengde_fdi.toml --release``.

The verdicts as the tool printed them:

.. code-block:: text

   (make signoff at 3f5fd50)
   FAIL  routing      5 of 6 items passed, 514 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: net8072 and u_bank0.bank_sram[1].u_sram.rdata[60] at 40.033 87.396 um
   SIGNOFF FAIL chengde_fdi (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

   (signoff run --record at 3d26cfb)
   SIGNOFF OPEN chengde_fdi (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, levels, faults, record

   (signoff run --release at 3d26cfb)
   PASS  rebuilt      3 of 3 items passed, 1 s
   FAIL  routing      5 of 6 items passed, 600 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: net8072 and u_bank0.bank_sram[1].u_sram.rdata[60] at 40.033 87.396 um [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL chengde_fdi (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, levels, faults

At ``--release`` the open routing item counts as failed. Every other group
passed in all three runs. The own checks of step 2 all passed (stage
balance 74.8 ps, fanout, SLVT share 11.4%, scan flush, four-state reset).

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

   PASS setup func SS: OpenSTA 79.4 ps, sign-off 79.41 ps (within 3.0 ps)
   PASS hold func SS: OpenSTA 19.81 ps, sign-off 19.81 ps (within 3.0 ps)
   PASS setup func FF: OpenSTA 255.01 ps, sign-off 255.05 ps (within 3.0 ps)
   PASS hold func FF: OpenSTA 4.44 ps, sign-off 4.45 ps (within 3.0 ps)
   PASS setup shift SS: OpenSTA 424.78 ps, sign-off 424.78 ps (within 3.0 ps)
   PASS hold shift SS: OpenSTA 19.81 ps, sign-off 19.81 ps (within 3.0 ps)
   PASS setup shift FF: OpenSTA 699.3 ps, sign-off 699.3 ps (within 3.0 ps)
   PASS hold shift FF: OpenSTA 4.44 ps, sign-off 4.45 ps (within 3.0 ps)
   PASS parasitics SS: chengde_fdi_slow.spef equals sign-off's SS extraction but for its date
   PASS parasitics FF: chengde_fdi_fast.spef equals sign-off's FF extraction but for its date
   PASS views_check: 0 failed []
   PASS scan_flush: build/views/chengde_fdi.v, 16 chains give the pattern back after their length (158 s)

What went unchecked
-------------------

- The DRC deck ran on 44 of the die's 216 windows, as the sign-off draws
  them; the others were not run.
- ``rtl`` and ``gatesim`` compare with ``scan_en`` and ``test_mode`` at 0 and
  do not compare ``scan_out``; the scan chains are covered by the own scan
  flush.
- Power and IR drop rest on the SRAM's stated power, and timing through the
  SRAMs on its typical-only view: estimates.
- An incremental reroute of ``net8072`` was tried on this build and stopped
  unfinished after the router reopened 216 violations around it; nothing of
  it reached the database or the flow.

Figures: ``runs/signoff-7.rst`` and ``doc/release-1.0.rst``.

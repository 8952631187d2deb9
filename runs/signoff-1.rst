signoff-1: first full pass to GDS and the whole sign-off
========================================================

Detailed routing of the route-1 database, fill, the GDS and the whole
``signoff run signoff/chengde_fdi.toml`` in both modes at every corner, with
our own checks on the final database (the steps of ``make own-checks``, run by hand). This run was made
in the working build folder, stage by stage, and not yet from a clean
checkout.

Routing
-------

Detailed routing took 37 minutes on 8 threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2317.
   [INFO DRT-0199]   Number of violations = 1323.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 329624 um.
   Total number of vias = 618658.

.. image:: images/signoff-1-routed.png
   :width: 600

.. image:: images/signoff-1.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 24 pins over; worst place5671/A 0.3637 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 167 of 'Max. vertical width of M6 : 640nm' at (62.05, 85.86) ...
           fail rule/V7.M7.EN.1: 30 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  rtl          5 of 6 items passed
           fail registers: 440 of 10449 registers' next states differ from the RTL: u_bank0.record[1][0], ...

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +122.5 / +234.0 / +277.2 ps
   * - hold slack, SS / TT / FF (func)
     - +20.1 / +7.8 / +1.8 ps
   * - clock latency, skew, port-register skew (SS)
     - 359 ps, 50.8 ps, 26.5 ps
   * - clock-pin slew
     - 30.0 ps
   * - placed cells, cell area, utilization
     - 64,635, 9,462 um², 61.0%
   * - die, core
     - 179.766 x 114.480 um (20,580 um²), 175.446 x 110.160 um (19,327 um²)
   * - power at the workload (TT), of it SRAMs
     - 67.5 mW, 30.9 mW
   * - static IR drop
     - 1.48% (10.3 mV)
   * - coverage, mutants caught
     - 100% lines, 99.5% branches; 96.7% of 30, 90% of 20 in control
   * - SLVT share
     - 9.5% of 64,635 cells
   * - scan flush
     - 16 chains, longest 706 flops, pattern back after each length

A second whole run with the pending list in place and ``--record`` (which
wrote ``runs/signoff.csv``) ended:

.. code-block:: text

   SIGNOFF OPEN chengde_fdi (not signed off): 25 passed; open: rtl, drc, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The power and drop checks failed in the first full run only because the
workload was named without its seed. They passed in a run of those two
checks alone once the name matched the bench's run (``test=workload,seed=1``).

Misses and their causes
-----------------------

- **rtl**: the flow's synthesis keeps the written-half record and the stage-1
  delay lines as memories split in two (``u_bank0.record[1][0..255]``), while
  the RTL as ``signoff`` reads it names them ``record[slot][bit]``. The check
  pairs 440 registers with the wrong partner. ``equiv`` (synthesized to final
  netlist) and ``gatesim`` on both netlists pass. Packed names for these
  arrays are the fix.
- **electrical, slew**: 24 pins up to 363.7 ps against the library's 320 ps,
  all on lane broadcast nets that an ``SDFHx1`` drives to the eight bank
  ports (``u_router.bc_data[28]`` and ``[104]``).
- **electrical, port_buffers**: each chain's last flop drives its
  ``scan_out`` port directly.
- **drc**: the via stacks from M8 down to the M5 straps over the SRAMs land
  on M6 shapes wider than 640 nm (167 markers) and leave V7 short of its M7
  enclosure (30 markers).
- **record**: there was no ``runs/signoff.csv`` in the first run; the
  second run wrote it.
- **stage balance** (own check): worst slacks per stage span 470.6 ps, from
  the bank port (+189.0 ps) to the router lookup (+659.6 ps). The FFT stages
  and rotators alone span 150.9 ps.
- **fanout** (own check): ``u_router.bc_pos[4]`` and ``bc_pos[12]`` drive 37
  sinks against 32.
- **reset check** (own check): ``scan_out`` is unknown in ``func`` after
  reset on the stitched netlist, for the same reason as port_buffers.

Each stands in ``signoff/pending``.

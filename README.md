# Chengde-FDI

Chengde-FDI is the frequency-domain ingest and subcarrier demultiplexer of a
coherent optical DSP receiver. It takes four 8-bit complex samples a cycle from
the converter at 3 GS/s, cuts them into 64-sample frames that overlap by 16,
transforms each frame with a pipelined 64-point FFT, and writes each bin through
a programmable bin map into the buffers of four subcarriers (eight 128x64
two-port SRAMs). Four valid/ready streams read the buffers back, each delayed by
0 to 30 frames. A 320-bit transmit bus crosses the block through two register
stages. The block is hardened flat on ASAP7 with the core clock at 1.0 GHz, and
in a second speed grade at 1.1 GHz, and an APB slave at 100 MHz.

![routed chengde_fdi](runs/images/chengde_fdi.png)

Release 1.4 in two speed grades, 1.0 GHz and 1.1 GHz (909 ps,
`GRADE=1100`, for a converter at 3.3 GS/s), with the same RTL, outline and
pins. It reaches SIGNOFF PASS in both grades but is **not signed off** in
full: the floorplan check, which judges the floorplan with the scan flops
in it, finds the starting utilization at 55.9% against 52%, a miss listed
in `signoff/pending` ([runs/checks-1.rst](runs/checks-1.rst)). It adds 71 clusters of spare cells (1,207 cells, 147 um²)
to the base layers of both grades for changes in metal alone, hold repair
on the extracted route in the routed ECO stage, and a metal-only ECO stage
(`make metal-eco`), rehearsed once on the 1.0 GHz base
([runs/rehearsal-1.rst](runs/rehearsal-1.rst)). The figures below come from
the release run ([runs/release-1.4.rst](runs/release-1.4.rst)): each grade
built from a clean clone of main at 26f0351 with an empty build folder,
its routed ECO stage and the stages after it run again at a7dc6c8 (the
1.0 GHz grade's ECO route needed a clean-up session; the 1.1 GHz
database came out the same file), then `make signoff
SIGNOFF_ARGS=--record` and `signoff run --release` for each on its build,
at the release commit e906ce6 (the 1.1 GHz grade's `make signoff` at
a7dc6c8, on the same database). Both give SIGNOFF PASS at `make signoff` (29 groups passed each, the hold floor goals among them) and at `--release` (30 passed each), and every own check of `make own-checks` passes on both
([doc/release-1.4.rst](doc/release-1.4.rst)). Release 1.3 builds from a
checkout of commit 9d78735, 1.2 is its 1.0 GHz grade, and release 1.1
builds from a checkout of commit 569561b.

## Targets and results

| target | limit | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|---|
| core clock in `func` | 1.0 GHz; 909 ps for the 1.1 GHz grade | 1000 ps | 909 ps |
| setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +32.9 ps (func), +417.5 ps (shift) | +18.8 ps (func), +326.7 ps (shift) |
| hold at SS and FF | no negative slack; project floor +5 ps (a goal of both configurations) | +24.1 ps at SS, +10.0 ps at FF | +32.0 ps at SS, +5.6 ps at FF |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC, `signoff` sdc passes | in the SDC, `signoff` sdc passes |
| port budgets | converter 450, pass-through 550, streams 400 ps, APB 4 ns | met; port-register skew 22.4 ps (limit 50) | met; port-register skew 19.2 ps (limit 45.5) |
| clock slew at TT | at most 60 ps | 28.2 ps | 26.6 ps |
| latency, last beat to first word | at most 40 cycles, the same for every frame | 36 cycles, spread 0 | 36 cycles, spread 0 |
| throughput | one frame every 16 cycles | 16 cycles | 16 cycles |
| spare cells | about 1 to 2% of the cell area, a cluster of each kind within 20 um | 1,207 cells, 1.57%, every cell within 18.0 um (own check) | 1,207 cells, 1.48%, every cell within 17.8 um (own check) |
| stage balance | worst paths within 100 ps | 73.7 ps (own check) | 75.0 ps (own check) |
| fanout of FFT control, twiddle address, map lookup | at most 32 sinks | 14, 20, 30 | 14, 20, 30 |
| SLVT share | at most 32% of cells | 12.7% | 11.9% |
| outline | die at most 20,580 um², about 1.6:1 | 179.766 x 114.480 um (1.57:1) | the same, with the same pins (`scripts/compare_lef.py`) |
| starting utilization | 52%, with full scan | **55.9%, missed** (own check, run checks-1) | **55.9%, missed** (own check, run checks-1) |
| routing layers | signals M1 to M7, supplies M8 and M9 | M2 to M7, `signoff` routing passes | M2 to M7, `signoff` routing passes |
| static IR drop | 2% per rail, 2.5 mW per SRAM (2.75 mW at 1.1 GHz) | 0.97% VDD, 1.80% VSS | 0.69% VDD, 0.72% VSS |
| size | about 48,000 cells | 56,113 synthesized, 60,751 after routing, spares included | 56,113 synthesized, 65,773 after routing, spares included |
| power at TT | (reported) | 66.8 mW, of it 30.9 mW the SRAMs' | 73.6 mW, of it 33.5 mW the SRAMs' |

The bench figures come from the `bench` check of each grade's run, which
passes the grade's period to the testbench. Figures that rest on the SRAM's
typical-only timing view (derated by 10%) are estimates, the drop among
them.

## Status

Release 1.5 is in preparation. It is revision 1 of both grades, a change
of the register map (`ID` 0x1440, writes to `FRAME` and `ID` without
error, `CTRL[8]` `saturation_mask`; [doc/interface.rst](doc/interface.rst))
made in metal alone on the spare cells of the 1.4 base layers by
`eco/rev1/change.tcl`, with its RTL, bench and reset-bench patches in
`eco/rev1/`. On the 1.4 release databases ([runs/rev1-1.rst](runs/rev1-1.rst))
both grades' revision 1 pass every check of their own configurations but
`rebuilt` and `record` (the views have been committed since, and the rows
come with the release run), with 0 cells added, no clock net rerouted,
76 and 77 nets rerouted, hold at FF +9.9 ps (1.0 GHz) and +5.7 ps
(1.1 GHz), and every own check passing. The bench for revision 1 and its
cross runs are in [runs/rev1-bench.rst](runs/rev1-bench.rst). Still open
for 1.5: the release run from one clean clone (both bases rebuilt and
compared with the committed base-layer digests, revision 1 recorded and
run with `--release`) and the release notes. The table below is still
release 1.4's.

Closed in release 1.4: both grades at SIGNOFF PASS with the hold floor as
a goal, every check of `make own-checks` passing (the spare check among them), the spare
cells of both grades, the routed hold repair on the extracted route, and
the metal-only ECO stage with its configuration, and its rehearsal on the
1.0 GHz base, a register cloned onto a spare flop, which gave SIGNOFF PASS
in its own configuration with 0 cells added and 70 nets rerouted
([runs/rehearsal-1.rst](runs/rehearsal-1.rst)). Still closed
from 1.3: every target of the table but the starting utilization, timing in both modes at every corner,
routing, DRC and LVS, IR drop, the hand-off views of both grades, read back
against the sign-off's figures (`make views-check`), and the three
surviving mutants, each proved equivalent by `make mutant-proofs`
([doc/verification.rst](doc/verification.rst); `bc_start` in `func` only).
`signoff/pending` lists one miss, the starting utilization of 55.9%
against 52% (3.9 points over), which the frozen outline cannot reach
without logic taken out ([doc/specification.rst](doc/specification.rst),
"Size"). The spare builds before the release are
[spares-1](runs/spares-1.rst) (global route of both grades, and the tie net
names that the 1.1 GHz sign-off found), and the 1.1 GHz grade's history is
in [grade-0](runs/grade-0.rst) to [grade-3](runs/grade-3.rst).

Known weaknesses: hold at FF is +10.0 ps (1.0 GHz) and +5.6 ps (1.1 GHz) at
sign-off, the latter 0.6 ps above the project's 5 ps floor, because the
1.1 GHz grade's routed hold pass may not spend the 40 ps setup guard of the
pass-through inputs and added no cell; the 1.1 GHz grade's setup at SS is
+18.8 ps, on the pass-through inputs; the routed hold repair of the 1.0 GHz
grade costs setup on the stream ready inputs (+81.2 ps in 1.3, +32.9 ps now), since it keeps only the hold pass's 25 ps setup guard there; the routed ECO's detailed route ended with 145 spacing
violations between clock nets of the tree's non-default rule and the rails,
which only a clean-up session of its own cleared, and the clean-up rounds
inside the hold session, which did not clear them, still run (two rounds,
about 20 minutes); an ECO's detailed route costs 20 to 25 minutes and
about 22 GB whatever its size, and a metal-only ECO reroutes clock trunks
across the block (53 clock nets in the rehearsal); the 1.0 GHz grade's VSS drop, read again at its new power, is 1.80% in the north-east corner, on 1.2's grid (the 1.1 GHz grade's denser M5 straps are not in it); the SRAM's timing view is
typical-only, so figures that rest on it are estimates; the 5,126
inverters on flop outputs stay, since the one mapping that removes them
stores registers in complement and fails the sign-off's `rtl` check; the
detailed router does not hold M4's end-of-line keep-out against the SRAM
pins by itself, and the pin keep-out covers only the via pads in front of
them.

RTL freeze: the RTL is frozen. Its outline is a die of 179.766 x 114.480 um
(20,580 um², the locked `die_area_um2` goal) around a core of 175.446 x
110.160 um (19,327 um²), and the floorplan uses it as it stands.

## Hand-off views

`make views` writes into `build/views` (`build/views_1100` with
`GRADE=1100`), from the final database: the GDS, an
abstract LEF, Liberty views at SS and FF in `func` (one session a corner),
the routed scan-inserted netlist with its 16 chains, the SPEF of each corner
and a stand-alone SDC for each mode and corner with the port budgets as
numbers. The LEF and the two Liberty views are committed under `views/` and
`views/1100/`, and the sign-off's `rebuilt` check compares them with those
just built.
[doc/integration.rst](doc/integration.rst) gives the pins, budgets, resets,
scan chains and supplies, [doc/latency.rst](doc/latency.rst) the latency and
stage balance, and [doc/release-1.4.rst](doc/release-1.4.rst) the release
notes ([doc/release-1.3.rst](doc/release-1.3.rst), [doc/release-1.2.rst](doc/release-1.2.rst), [doc/release-1.1.rst](doc/release-1.1.rst) and [doc/release-1.0.rst](doc/release-1.0.rst) for the earlier ones).
The spare cells are listed with their places in `views/spares.csv` and
`views/1100/spares.csv`; the integration notes say how an ECO uses them.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the four-state reset check, the unit benches, the
sign-off function groups on the RTL (`lock`, `design`, `bench`, `coverage`,
`mutants`), the 1.1 GHz grade's settings check and its bench at 909 ps, the
flow of both grades through placement side by side with their checks and
`signoff run --early`, the floorplan check of both (a miss listed in `signoff/pending` with its
figure reads OPEN and passes; an unlisted miss, a changed figure or a row
for a judgement that passes fails), the spare check on both placements with
its spoilt copies, and revision 1's patched copies of both grades with its
bench and coverage in its sign-off configuration and the ten mutants of its
changed lines (`tests/rev1_mutants/run.sh`, one build, each mutant turned
on by `+mutant=N`). `make signoff` builds the block to GDS, runs the whole sign-off and our own
checks on the final design (`make own-checks`: stage balance, fanout, SLVT
share, scan flush, four-state reset, spare cells, and the base layers against
the committed digest `views/base_layers.txt` or `views/1100/base_layers.txt`),
then does the same for the grade's revision 1 (`make metal-eco-signoff
ECO=rev1`), and fails where any misses. `make views` writes the hand-off views ([doc/integration.rst](doc/integration.rst)), which `make signoff` builds first and reads back with `make views-check`.
Every flow, sign-off and view target takes `GRADE=1100` for the 1.1 GHz
grade, whose build lies in the flow variant `1100` beside the 1.0 GHz
grade's (`build/flow/results/asap7/chengde_fdi/1100`, `build/views_1100`,
`build/signoff/chengde_fdi_1100`); `GRADE=1000` is the default.
`make class-slacks CLASS_STAGE=5_1_grt` gives the worst setup slack of each
path class of a saved stage.
`make metal-eco ECO=NAME` applies the metal-only ECO in `eco/NAME/` to the
grade's final database: `change.tcl` reconnects spare cells, spare hold
buffers take the hold that the change costs at FF, and the touched nets are
routed again. It writes the flow variant `base_NAME` (`1100_NAME` with
`GRADE=1100`), with its final database, GDS and `6_0_eco.rpt` (cells added,
nets rerouted, setup and hold of the touched paths). An ECO's RTL and bench
patch, if it has one, is applied to a copy of the sources in
`build/eco/NAME/source` (`build/eco/NAME_1100/source`), with a design file
of its own, and `make metal-eco-synth ECO=NAME` synthesises that copy with
the base's script for the equivalence check. `make metal-eco-views ECO=NAME`
writes the ECO's views into `build/views_NAME` (`build/views_1100_NAME`).
`make metal-eco-signoff ECO=NAME` builds those, runs its own sign-off
configuration, `signoff/chengde_fdi_NAME.toml` (`chengde_fdi_1100_NAME.toml`),
the own checks on its database and the read-back of its views
(`ECO_SIGNOFF_ARGS=--record` records it). A metal-only route keeps every
clock net's wires and stops if one changes. `make base-digest` writes the
digest of the grade's base layers.
`make mutant-proofs` runs the proofs of the mutants that survive the testbench
([doc/verification.rst](doc/verification.rst)) in 3 to 5 minutes, outside CI. Each flow stage reruns only when the content of its inputs
changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `chengde_fdi` |
| `tb/` | self-checking top-level testbench and the SRAM model |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests, unit benches, own checks' benches, vectors in `tests/cases/` |
| `formal/` | proof harnesses of the register handshake and of the surviving mutants |
| `constraints/` | SDC for `func` and `shift`, the grades' core periods and the 1.1 GHz grade's mode files |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock, routing hooks on OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `eco/` | metal-only ECOs on the final database, one folder each: `rehearsal`, and `rev1` (revision 1 with its patches) |
| `scripts/` | own checks: floorplan, SLVT share, fanout, stage balance, reset, scan flush, grade settings, LEF of two grades, spare cells; the wires that a metal-only ECO changed; cell and hold breakdown, path classes and drop projection of a database |
| `doc/` | specification, interface, units, design review, model and verification notes |
| `views/` | abstract LEF and Liberty views of the block, as `make views` writes them; the 1.1 GHz grade's in `views/1100/`, revision 1's in `views/rev1/` and `views/1100/rev1/`; the spare lists and base-layer digests |
| `runs/` | run table and records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6d), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and Python 3 with numpy and pytest (`.ci/run` installs pytest when it
is missing).

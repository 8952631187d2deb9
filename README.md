# Chengde-FDI

Chengde-FDI is the frequency-domain ingest and subcarrier demultiplexer of a
coherent optical DSP receiver. It takes four 8-bit complex samples a cycle from
the converter at 3 GS/s, cuts them into 64-sample frames that overlap by 16,
transforms each frame with a pipelined 64-point FFT, and writes each bin through
a programmable bin map into the buffers of four subcarriers (eight 128x64
two-port SRAMs). Four valid/ready streams read the buffers back, each delayed by
0 to 30 frames. A 320-bit transmit bus crosses the block through two register
stages. The block is hardened flat on ASAP7 with the core clock at 1.0 GHz and
an APB slave at 100 MHz.

![routed chengde_fdi](runs/images/chengde_fdi.png)

Release 1.2, **signed off**. All figures below come from run
[signoff-9](runs/signoff-9.rst), the release run
([runs/release-1.2.rst](runs/release-1.2.rst)): `make final` and `make views`
from a clean checkout of commit a9a05fa, then `make signoff
SIGNOFF_ARGS=--record` at commit f207305 on that build (the commit between
adds only the Liberty views it built, no input of a flow stage). The
sign-off gives SIGNOFF PASS (29 groups passed), and `signoff run --release`
on the same build gives SIGNOFF PASS (30 passed). Every own check passes,
the stage balance among them (71.9 ps against 100 ps). Release 1.2 has 12%
fewer cells than 1.1, 5% less cell area and 1.5 mW less power at TT
([doc/release-1.2.rst](doc/release-1.2.rst)). Release 1.1 builds from a
checkout of commit 569561b.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +81.2 ps (func), +411.4 ps (shift) | signoff-9 |
| hold at SS and FF | no negative slack | +22.6 ps at SS, +8.7 ps at FF | signoff-9 |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC, `signoff` sdc passes | signoff-9 |
| port budgets | converter 450, pass-through 550, streams 400 ps, APB 4 ns | in the SDC; `signoff` clocks (port-register skew 18.7 ps in func) passes | signoff-9 |
| clock slew at TT | at most 60 ps | 24.8 ps | signoff-9 |
| latency, last beat to first word | at most 40 cycles, the same for every frame | 36 cycles, spread 0 | bench in signoff-9 |
| throughput | one frame every 16 cycles | 16 cycles | bench in signoff-9 |
| stage balance | worst paths within 100 ps | 71.9 ps spread of worst slacks (own check) | signoff-9 |
| fanout of FFT control, twiddle address, map lookup | at most 32 sinks | 30 (map lookup), 20 (twiddle), 14 (FFT control) | signoff-9 |
| SLVT share | at most 32% of cells | 13.0% | signoff-9 |
| starting utilization, outline | 52%, about 1.6:1, long side west to east; die at most 20,580 um² | 51.9%, die 179.766 x 114.480 um = 20,580 um² (1.57:1) | signoff-9 |
| routing layers | signals M1 to M7, supplies M8 and M9 | M2 to M7, `signoff` routing passes (0 items) | signoff-9 |
| static IR drop | 2% per rail, 2.5 mW per SRAM | 1.29% VDD, 1.79% VSS (estimate: typical-only SRAM view) | signoff-9 |
| size | about 48,000 cells | 56,113 synthesized, 59,464 after routing (67,844 in 1.1) | signoff-9 |
| power at TT | (reported) | 66.6 mW (68.1 mW in 1.1), of it 30.9 mW the SRAMs' stated figure | signoff-9 |

The bench figures come from the `bench` check of the same run. Figures that
rest on the SRAM's typical-only timing view (derated by 10%) are estimates.

## Status

Closed: every target of the table, timing in both modes at every corner,
routing, DRC and LVS, IR drop, the stage balance, the hand-off views, read
back against the sign-off's figures within 0.02 ps (`make views-check`), and
the three surviving mutants, each proved equivalent by `make mutant-proofs`
([doc/verification.rst](doc/verification.rst); `bc_start` in `func` only).
`signoff/pending` is empty. The recovery of 1.2 is closed: the breakdown of
1.1's cells and power ([recovery-0](runs/recovery-0.rst)), the fixes at the
causes it found (hold repair with the kit's hold buffers, port buffers that
take their registers' hold, scan chains stitched again after the tree;
[recovery-1](runs/recovery-1.rst)), and the release run with 59,472 cells
against the target of 61,000, the SRAMs among them.

Known weaknesses, measured in signoff-9: hold at FF is +8.7 ps at sign-off
and 5.0 ps in the flow's own timing, on a pass-through input port register,
and hold moves from the clock step to the extracted route by up to 12.4 ps
at its 0.1% point, more than the 15 ps margin leaves above a 5 ps floor; the
VSS drop reaches 1.79% in the north-east corner; the SRAM's timing view is
typical-only, so figures that rest on it are estimates; the 5,126 inverters
on flop outputs stay, since the one mapping that removes them stores
registers in complement and fails the sign-off's `rtl` check; the detailed
router does not hold M4's end-of-line keep-out against the SRAM pins by
itself, and the pin keep-out covers only the via pads in front of them.

RTL freeze: the RTL is frozen. Its outline is a die of 179.766 x 114.480 um
(20,580 um², the locked `die_area_um2` goal) around a core of 175.446 x
110.160 um (19,327 um²), and the floorplan uses it as it stands.

## Hand-off views

`make views` writes into `build/views`, from the final database: the GDS, an
abstract LEF, Liberty views at SS and FF in `func` (one session a corner),
the routed scan-inserted netlist with its 16 chains, the SPEF of each corner
and a stand-alone SDC for each mode and corner with the port budgets as
numbers. The LEF and the two Liberty views are committed under `views/`, and
the sign-off's `rebuilt` check compares them with those just built.
[doc/integration.rst](doc/integration.rst) gives the pins, budgets, resets,
scan chains and supplies, [doc/latency.rst](doc/latency.rst) the latency and
stage balance, and [doc/release-1.2.rst](doc/release-1.2.rst) the release
notes ([doc/release-1.1.rst](doc/release-1.1.rst) and [doc/release-1.0.rst](doc/release-1.0.rst) for the earlier ones).

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the four-state reset check, the unit benches, the
sign-off function groups on the RTL (`lock`, `design`, `bench`, `coverage`,
`mutants`), the 1.1 GHz grade's settings check and its bench at 909 ps, the
flow of both grades through placement side by side with their checks and
`signoff run --early`, and the floorplan check of both. `make signoff` builds the block to GDS, runs the whole sign-off and our own
checks on the final design (`make own-checks`: stage balance, fanout, SLVT
share, scan flush, four-state reset), and fails where either misses. `make views` writes the hand-off views ([doc/integration.rst](doc/integration.rst)), which `make signoff` builds first and reads back with `make views-check`.
Every flow, sign-off and view target takes `GRADE=1100` for the 1.1 GHz
grade, whose build lies in the flow variant `1100` beside the 1.0 GHz
grade's (`build/flow/results/asap7/chengde_fdi/1100`, `build/views_1100`,
`build/signoff/chengde_fdi_1100`); `GRADE=1000` is the default.
`make class-slacks CLASS_STAGE=5_1_grt` gives the worst setup slack of each
path class of a saved stage.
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
| `scripts/` | own checks: floorplan, SLVT share, fanout, stage balance, reset, scan flush, grade settings, LEF of two grades; cell and hold breakdown, path classes and drop projection of a database |
| `doc/` | specification, interface, units, design review, model and verification notes |
| `views/` | abstract LEF and Liberty views of the block, as `make views` writes them; the 1.1 GHz grade's in `views/1100/` |
| `runs/` | run table and records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6d), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and Python 3 with numpy and pytest (`.ci/run` installs pytest when it
is missing).

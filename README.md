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

The block is **not signed off**. The full design is routed to GDS, and the
whole `signoff` run of the current flow (run [signoff-2](runs/signoff-2.rst))
passes setup and hold in both modes at every corner, the clock checks, DRC,
LVS, routing, gate-level simulation, equivalence, crossings, power and drop.
It ends SIGNOFF OPEN on the misses listed under Status, each in
`signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +121.0 ps (func), +489.8 ps (shift) | [signoff-2](runs/signoff-2.rst) |
| hold at SS and FF | no negative slack | +11.3 ps at SS, +0.075 ps at FF | [signoff-2](runs/signoff-2.rst) |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC, `signoff` sdc passes | [signoff-2](runs/signoff-2.rst) |
| port budgets | converter 450, pass-through 550, streams 400 ps, APB 4 ns | in the SDC; `signoff` clocks (port-register skew) passes | [signoff-2](runs/signoff-2.rst) |
| latency, last beat to first word | at most 40 cycles, the same for every frame | 36 cycles, spread 0 | bench `test=workload,seed=1` |
| throughput | one frame every 16 cycles | 16 cycles | bench `test=workload,seed=1` |
| stage balance | worst paths within 100 ps | **460.2 ps** spread of worst slacks | [signoff-2](runs/signoff-2.rst) |
| fanout of FFT control, twiddle address, map lookup | at most 32 sinks | **37** at `u_router.bc_pos[4]`; FFT at most 20 | [signoff-2](runs/signoff-2.rst) |
| SLVT share | at most 32% of cells | 9.4% | [signoff-2](runs/signoff-2.rst) |
| starting utilization, outline | 52%, about 1.6:1, long side west to east | 51.7%, die 179.8 x 114.5 um (1.57:1) | [place-1](runs/place-1.rst) |
| routing layers | signals M1 to M7, supplies M8 and M9 | M2 to M7 used, `signoff` routing passes | [signoff-2](runs/signoff-2.rst) |
| static IR drop | 2% per rail, 2.5 mW per SRAM | 1.52% (estimate: typical-only SRAM view) | [signoff-2](runs/signoff-2.rst) |
| size | about 48,000 cells | 56,028 synthesized, 65,592 after routing | [synth-1](runs/synth-1.rst), [signoff-2](runs/signoff-2.rst) |

The bench figures come from the `bench` check of the same run. Figures that
rest on the SRAM's typical-only timing view (derated by 10%) are estimates.

## Status

RTL freeze: the RTL is frozen as it was implemented in signoff-1 and
signoff-2. Its outline
is a die of 179.766 x 114.480 um (20,580 um²) around a core of
175.446 x 110.160 um (19,327 um²). Later RTL changes need a reason from a
report, a review or a failing test.

Open, each in `signoff/pending`:

- `rtl`: the flow's synthesis names two register arrays differently from the
  RTL, so the check pairs 440 registers wrongly (equivalence and gate-level
  simulation pass).
- `electrical`: up to 29 pins at FF reach 338.1 ps of slew against 320 ps,
  on nets of about 90 loads behind one placement buffer.
- Hold at FF passes by only 0.075 ps.
- Own checks: stage balance (460.2 ps), fanout of two broadcast position
  bits (37 sinks) and `scan_out` unknown in `func` after reset.
- signoff-2 was built by `make final` in a build folder of its own; a
  `make signoff` from a clean checkout has not been run yet, and
  `signoff/chengde_fdi.toml` names the default build folder.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the four-state reset check, the unit benches, the
sign-off function groups on the RTL (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through placement with its checks and `signoff run --early`,
and the floorplan check. `make signoff` builds the block to GDS, runs the whole sign-off and our own
checks on the final design (`make own-checks`: stage balance, fanout, SLVT
share, scan flush, four-state reset), and fails where either misses. `make views` writes the hand-off views. Each flow stage reruns only when the content of its inputs
changes.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `chengde_fdi` |
| `tb/` | self-checking top-level testbench and the SRAM model |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests, unit benches, own checks' benches, vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock, routing hooks on OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `scripts/` | own checks: floorplan, SLVT share, fanout, stage balance, reset, scan flush |
| `doc/` | specification, interface, units, design review, model notes |
| `runs/` | run table and records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6d), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and Python 3 with numpy and pytest (`.ci/run` installs pytest when it
is missing).

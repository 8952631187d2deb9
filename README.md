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

![placed chengde_fdi](runs/images/place-1.png)

The block is **not signed off**. The design is placed at full size and meets
setup at placement; the clock tree, routing, GDS and the full sign-off run are
the next steps (see Status).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +166.6 ps at placement, ideal clocks | [place-1](runs/place-1.rst) |
| hold at SS and FF | no negative slack | not yet judged (needs the clock tree) | |
| latency, last beat to first word | at most 40 cycles, the same for every frame | 36 cycles, spread 0 | bench `test=workload` |
| throughput | one frame every 16 cycles | 16 cycles | bench `test=workload` |
| stage balance | worst paths within 100 ps | not yet run on routed timing | |
| fanout of FFT control, twiddle address, map lookup | at most 32 sinks | not yet run on the routed netlist | |
| SLVT share | at most 32% of cells | 10.9% at placement | [place-1](runs/place-1.rst) |
| starting utilization, outline | 52%, about 1.6:1, long side west to east | 51.7%, 179.8 x 114.5 um (1.57:1) | [place-1](runs/place-1.rst) |
| routing layers | signals M1 to M7, supplies M8 and M9 | set in the flow and checked at placement | [place-1](runs/place-1.rst) |
| static IR drop | 2% per rail, 2.5 mW per SRAM | not yet run | |
| size | about 48,000 cells | 56,028 synthesized, 54,775 placed | [synth-1](runs/synth-1.rst) |

The bench figures come from `signoff run signoff/chengde_fdi.toml --only design,bench`
on the current RTL. Coverage and mutants pass their bars in the same command
with `--only coverage,mutants`.

## Status

- RTL, testbench (12 runs), reference model, constraints for `func` and
  `shift`, and the flow to placement are in place. Coverage and mutants pass.
- Open: clock tree, routing, GDS and the full `signoff` run (`make signoff`),
  and the checks that need a routed design (stage balance, fanout, SLVT share,
  clock-pin slew). The open items stand in `signoff/pending`.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the four-state reset check, the unit benches, the
sign-off function groups on the RTL (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through placement with its checks and `signoff run --early`,
and the floorplan check. `make signoff` builds the block to GDS and runs the
whole sign-off. Each flow stage reruns only when the content of its inputs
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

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

The whole `signoff` run passes (SIGNOFF PASS, run
[signoff-5](runs/signoff-5.rst)) on the full design, built from a clean
checkout to GDS by `make signoff` at the frozen outline. One target is still
missed: our stage balance check finds the FFT stages up to 193.7 ps slower
than the router stages, against 100 ps. It is listed under Status and in
`signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +96.6 ps (func), +418.8 ps (shift) | [signoff-5](runs/signoff-5.rst) |
| hold at SS and FF | no negative slack | +22.4 ps at SS, +9.2 ps at FF | [signoff-5](runs/signoff-5.rst) |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC, `signoff` sdc passes | [signoff-5](runs/signoff-5.rst) |
| port budgets | converter 450, pass-through 550, streams 400 ps, APB 4 ns | in the SDC; `signoff` clocks (port-register skew) passes | [signoff-5](runs/signoff-5.rst) |
| clock slew at TT | at most 60 ps | 41.6 ps, 0 of 10,749 clock pins over | [signoff-5](runs/signoff-5.rst) |
| latency, last beat to first word | at most 40 cycles, the same for every frame | 36 cycles, spread 0 | bench `test=workload,seed=1` in [signoff-5](runs/signoff-5.rst) |
| throughput | one frame every 16 cycles | 16 cycles | bench `test=workload,seed=1` in [signoff-5](runs/signoff-5.rst) |
| stage balance | worst paths within 100 ps | **193.7 ps** spread of worst slacks | [signoff-5](runs/signoff-5.rst) |
| fanout of FFT control, twiddle address, map lookup | at most 32 sinks | 30 (map lookup), 20 (twiddle), 14 (FFT control) | [signoff-5](runs/signoff-5.rst) |
| SLVT share | at most 32% of cells | 11.3% | [signoff-5](runs/signoff-5.rst) |
| starting utilization, outline | 52%, about 1.6:1, long side west to east | 51.9%, die 179.766 x 114.480 um (1.57:1) | [signoff-5](runs/signoff-5.rst) |
| routing layers | signals M1 to M7, supplies M8 and M9 | M2 to M7 used, `signoff` routing passes | [signoff-5](runs/signoff-5.rst) |
| static IR drop | 2% per rail, 2.5 mW per SRAM | 1.34% VDD, 1.39% VSS (estimate: typical-only SRAM view) | [signoff-5](runs/signoff-5.rst) |
| size | about 48,000 cells | 56,113 synthesized, 68,364 after routing | [signoff-5](runs/signoff-5.rst) |

The bench figures come from the `bench` check of the same run. Figures that
rest on the SRAM's typical-only timing view (derated by 10%) are estimates.

## Status

RTL freeze: the RTL is frozen. Its outline is a die of 179.766 x 114.480 um
(20,580 um²) around a core of 175.446 x 110.160 um (19,327 um²), and the
floorplan uses it as it stands. Changes after the freeze, each with its
report: the write-port selects moved into the router's broadcast cycle
(stage balance and lookup fanout), and the written-half record and FFT
delay lines became registers of their own per entry (rtl register check).

Open, in `signoff/pending`:

- Stage balance (own check): the worst slacks of the FFT stages, rotators and
  router stages span 193.7 ps against 100 ps. The router stages lie within
  20 ps of one another; the FFT's adders and rotator trees are the deepest.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the four-state reset check, the unit benches, the
sign-off function groups on the RTL (`lock`, `design`, `bench`, `coverage`,
`mutants`), the flow through placement with its checks and `signoff run --early`,
and the floorplan check. `make signoff` builds the block to GDS, runs the whole sign-off and our own
checks on the final design (`make own-checks`: stage balance, fanout, SLVT
share, scan flush, four-state reset), and fails where either misses. `make views` writes the hand-off views ([doc/integration.rst](doc/integration.rst)), which `make signoff` builds first and reads back with `make views-check`.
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
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock, routing hooks on OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `scripts/` | own checks: floorplan, SLVT share, fanout, stage balance, reset, scan flush |
| `doc/` | specification, interface, units, design review, model and verification notes |
| `views/` | abstract LEF and Liberty views of the block, as `make views` writes them |
| `runs/` | run table and records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6d), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, and Python 3 with numpy and pytest (`.ci/run` installs pytest when it
is missing).

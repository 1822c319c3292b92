# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built in ASAP7 at
1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Placed layout](doc/layout_placed.png)

## Status

The block is **not signed off**. The RTL, the testbench, the constraints for
both modes and the flow to a placed, scan-stitched database are in place; clock
tree, routing and the whole sign-off run are open.

The targets are compared with measured results in the following table. Each
figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, placed, ideal clocks | WNS >= -50 ps at placement | -19.7 ps | placement at EQ_TAPS = 4, commit 1dd0dc5 |
| clk_cfg, clk_fab setup at SS, placed | met | 0 ps | same |
| Throughput, cycles per data symbol | <= 2.0 | 2.000 | testbench workload run, commit af2e3c7 |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run, commit af2e3c7 |
| Standard cells (estimate 50,000) | locked plan 100,000 | 103,624 at EQ_TAPS = 4 | first synthesis, commit 1dd0dc5 |
| Utilization at floorplan | 50 % | 50.0 % | first synthesis, commit 1dd0dc5 |
| Skew, insertion delay, trunk share on M6/M7 | 80 ps, 350 ps (420 ps), 95 % | not yet built | open |
| Static IR drop | 2 % per rail | not yet run | open |
| SLVT share | <= 25 % | not yet measured | open |
| Sign-off | SIGNOFF PASS | not yet run | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `wasaga_demod` |
| model/ | bit-accurate Python reference model and burst generator |
| tb/ | top-level testbench, unit benches, macro and cell simulation models |
| tests/ | generated test cases (tests/cases, with their generator) and the floorplan check |
| constraints/ | SDC for the func and shift modes |
| flow/ | grade set-up and layout scripts, one per stage |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, floorplan, verification, design review, integration notes |
| runs/ | table and records of the runs |

## Building and testing

The flow needs the sign-off command `signoff` (installed on the machine), the
synthesis, layout, simulation and equivalence tools listed in tools/README.rst,
OpenROAD, KLayout, Verilator and Python 3.

| Command | Does |
|---|---|
| `make ci` | the continuous-integration test: lock, design and testbench checks, the flow through placement, the floorplan check, the early sign-off run and equivalence |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make signoff` | the whole level from a clean build to GDS, then the sign-off run and the project's own checks |

The test command is `make ci`.

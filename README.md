# Wasaga-DEMOD

![Routed layout of run 011](doc/layout_routed.png)

The picture shows the routed layout of run 011. Macro rows are boxed and
named by their unit, and pin groups are named by their interface, with the
clock and reset pins in green.

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

## Status

The whole sign-off run of the current layout (run 009 in runs/) ended
**SIGNOFF PASS** in both modes at every corner, on the frozen outline. The
block is still **not complete for hand-off**: the trunk share of clk_cfg on
M6 and M7, which the sign-off command does not measure and the project's
clock report does, is 94.6 % against the 95 % target. That and the other
open items are listed below and stand in signoff/pending.

The targets are compared with measured results in the following table. Every
figure comes from the RTL of commit 9a994fa (EQ_TAPS = 3, with the fixes for
review findings R18 and R19) and the layout of run 007 (flow of commit
4f6fc3d, rebuilt unchanged at 79d97d4). Sign-off runs 008 and 009 gave the
same figures on that layout; run 009 used the configuration of commit
c62d2fe.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +56.7 ps worst (func, SS) | sign-off runs 008, 009 |
| Hold, both modes, all corners | slack >= 0 | +5.5 ps worst (func, FF) | sign-off runs 008, 009 |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 29.2 / 24.6 / 12.7 ps | clock report, run 007 |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 319.9 ps (325.0 ps) max | clock report, run 007 |
| Clock transition | <= 45 ps | 40.9 ps at SS, 29.3 ps at TT | clock report, run 007; sign-off runs 008, 009 |
| Trunk wire on M6 and M7, clk_core / clk_fab | >= 95 % | 97.4 % / 97.1 % | clock report, run 007 |
| Trunk wire on M6 and M7, clk_cfg | >= 95 % | **94.6 % (missed, open)** | clock report, run 007 |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items, worst 60.8 ps | sign-off runs 008, 009 |
| SLVT share of cells | <= 25 % | 0.34 % | make slvt-check, run 007 |
| Static IR drop per rail | <= 2 % | 0.79 % VDD, 1.29 % VSS | sign-off runs 008, 009 |
| DRC, LVS, routing | clean | 0 markers, 7 of 7, 0 opens or shorts | sign-off runs 008, 009 |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | sign-off runs 008, 009 |
| Clock-domain crossings | every crossing listed | 6 of 6 | sign-off run 009 (and xing2) |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | testbench workload run, sign-off runs 008, 009 |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run, sign-off runs 008, 009 |
| Testbench | every run passes | 12 of 12 runs | sign-off runs 008, 009 |
| Coverage, lines / branches | >= 90 % | 1981/1987, 778/783 | sign-off runs 008, 009 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off runs 008, 009 |
| Scan chains flushed | all 16 | 16 of 16, 20,788 flip-flops | make scan-check, placed and routed netlists of run 007 |
| Control outputs known after reset | none unknown | pass | make sim-xcheck, RTL of commit 9a994fa |
| Power in the workload (TT) | none | 241.4 mW | sign-off runs 008, 009 |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 99,401 after synthesis | run 007 |
| Utilization at the floorplan | 50 % | 49.9 % of the frozen core | run 007 |

The closed items are the targets above that are met. The open items are:

- clk_cfg's trunk share on M6 and M7 is 94.6 % against 95 %. Its tree covers
  the die and its 48 trunk nets are short, so the via stacks at their pins
  weigh; three attempts are recorded in run 007, and the best is kept;
- the planned clock structure (M6 spine, M7 ribs, gates on tap nets) is not
  built; the tree builder's tree with its trunk held to M6 and M7 meets every
  other clock limit;
- 11 router markers between the backs of abutting macros (the sign-off
  routing and DRC checks pass);
- the fabric bus is routed partly on M7, where the plan keeps it on M5;
- the findings left open in doc/design_review.rst (R15, R16);
- `make signoff` from an empty build/ was not run on this layout: the whole
  runs 008 and 009 used a clean checkout with the layout's netlist, DEF, GDS
  and grade files copied in, and the layout's stages were all run again at
  commit 79d97d4 with the same DEF;
- the whole sign-off run 008 failed only its crossings check, on entries that
  had not followed the synchronous reset; with the entries mended, run 009
  passed on the same layout (closed, kept for the record).

## RTL freeze

The RTL was frozen at commit 37736df with EQ_TAPS = 3. The frozen outline at
50 % utilization is a core of 278.370 x 173.880 um and a die of
280.530 x 176.040 um (49,385 um2), and the flow now takes it from
flow/settings.tcl. After the freeze the RTL changed twice, each for a review
finding whose directed test failed on the frozen design: the reset
synchronizers assert synchronously and close the handshake outputs one edge
before the logic resets (R18, commit 85f8ec1), and no symbol is released in
the cycle after a release (R19, commit 8986efd). With them the netlist fills
49.9 % of the frozen core. Any further RTL change needs a reason from a
report, a review finding or a failing test, written in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `wasaga_demod` |
| model/ | bit-accurate Python reference model and burst generator |
| tb/ | top-level testbench, unit benches, scan shift and four-state checks, macro and cell simulation models |
| tests/ | generated test cases (tests/cases, with their generator), floorplan and SLVT checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | grade set-up and layout scripts, one per stage, and the clock report |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, floorplan, verification, scan check, design review, integration notes |
| runs/ | table and records of the runs |

## Building and testing

The project needs the sign-off command `signoff` installed on the machine, the
synthesis, layout, simulation and equivalence tools listed in tools/README.rst,
OpenROAD, KLayout, Verilator and Python 3.

| Command | Does |
|---|---|
| `make ci` | the continuous-integration test: locked limits, design, testbench, mutant and coverage checks, the flow through placement, the floorplan check, the early sign-off run and equivalence |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make layout` | clock tree, routing, repair on extracted wires, fill and the merged GDS |
| `make clock-report slvt-check scan-check sim-xcheck` | the project's own checks |
| `make views` | the hand-off views of the routed layout in build/wasaga_demod/views: GDS, netlists, LEF abstract, SPEF, port constraints of both modes, timing models and the trunk-layer report |
| `make model-check` | each timing model against static timing of the routed block at its corner (`make model-check-fault` runs it on damaged copies, which must fail) |
| `make sim-unit-cfg sim-unit-fab sim-unit-track` | unit benches of the configuration registers, fabric pipe and tracking unit |
| `make signoff` | the whole level from a clean build to GDS and the hand-off views, then the sign-off run and the project's own checks |

The test command is `make ci`.

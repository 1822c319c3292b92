# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout](doc/layout_routed.png)

## Status

The block is **not signed off**. It is routed to GDS, and the RTL is frozen
(see below). The one whole sign-off run (run 004 in runs/) passed timing in
both modes at every corner, routing, DRC, LVS, equivalence, placement, grid,
macros and power, failed the static IR drop, and was stopped in its constraint
audit, so the clock, constraint and exception checks have no result from it.
The open items are listed in signoff/pending and below.

The targets are compared with measured results in the following table. Every
figure comes from the RTL of commit 37736df (EQ_TAPS = 3) and the flow of
commit cb14d91, unless the run column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, all modes and corners | slack >= 0 | 42 of 42 slack items pass | sign-off run 004 (layout of run 003) |
| Setup at SS, clk_core / clk_cfg, extracted | >= 0 | +34.2 ps / +56.8 ps | flow report, run 005 |
| Hold at FF, extracted | >= 0 | +6.2 ps | flow report, run 005 |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 33.2 / 18.5 / 9.6 ps | clock report, run 005 |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 319 ps (325 ps) max | clock report, run 005 |
| Clock transition | <= 45 ps | 40.5 ps | clock report, run 005 |
| Trunk wire on M6 and M7 | >= 95 % | 97.6 % (clk_cfg 96.2 %, clk_fab 97.3 %) | clock report, run 005 |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items pass | sign-off --only electrical on the final layout |
| SLVT share of cells | <= 25 % | 0.48 % | make slvt-check, run 005 |
| Static IR drop per rail | <= 2 % | **20.6 % VDD, 21.8 % VSS (open)** | sign-off run 004 |
| DRC, LVS | clean | pass, pass | sign-off run 004 |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | testbench workload run |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run |
| Testbench | every run passes | 11 of 11 runs | sign-off --only bench, commit fafe57f |
| Coverage, lines / branches | >= 90 % | 1983/1989, 773/777 | sign-off --only coverage, commit fafe57f |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off --only mutants, commit fafe57f |
| Scan chains flushed | all 16 | 16 of 16, 20,788 flip-flops | make scan-check on the routed netlist |
| Control outputs known after reset | none unknown | pass | make sim-xcheck |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 100,235 after synthesis | run 000 |
| Utilization at the floorplan | 50 % | 50.0 % | run 001 |

The closed items are the targets above that are met. The open items are:

- the static IR drop (signoff/pending gives the cause found so far);
- the whole sign-off run to its end, so that the clocks, sdc, constrained,
  exceptions, gatesim, rtl, goals and record checks get a result on one layout;
  structure and crossings passed on their own (run xing1), and the rtl check's
  merged registers are now listed under `[[retimed]]` but not yet rerun;
- the planned clock structure (M6 spine, M7 ribs, gates on tap nets) is not
  built; the tree builder's tree with its trunk held to M6 and M7 meets the
  clock limits instead;
- 11 router markers between the backs of abutting macros (the sign-off routing
  and DRC checks pass);
- the fabric bus is routed partly on M7, where the plan keeps it on M5;
- the findings left open in doc/design_review.rst (R15, R16).

## RTL freeze

The RTL is frozen at commit 37736df with EQ_TAPS = 3. The frozen outline at
50 % utilization is a core of 278.370 x 173.880 um and a die of
280.530 x 176.040 um (49,385 um2). After the freeze an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.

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
| `make ci` | the continuous-integration test: locked limits, design, testbench and mutant checks, the flow through placement, the floorplan check, the early sign-off run and equivalence |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make layout` | clock tree, routing, fill and the merged GDS |
| `make clock-report slvt-check scan-check sim-xcheck` | the project's own checks |
| `make signoff` | the whole level from a clean build to GDS, then the sign-off run and the project's own checks |

The test command is `make ci`.

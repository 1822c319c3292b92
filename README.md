# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout of run 014](doc/layout_routed.png)

The picture shows the routed layout of run 014. Macro rows are boxed and
named by their unit, and pin groups are named by their interface, with the
clock and reset pins in green.

## Status

Release 1.1 is commit c3796cb. Its power grid removes the two DRC faults
that the release run of 1.0 (run 012) found: the M6 straps over the 32x46
register files are 0.416 um wide (0.864 um broke the 0.640 um maximum), the
register-file grids have no halo, so that no rail ends under an M7 strap
with a row of V6 cuts 34 nm apart, and the core M7 straps of each net stand
2.7 um apart, which brings the VSS drop within the block's share. The
release run (run 014 in runs/) cloned that commit with an empty build/,
built the layout and views with `make layout views`, and ran `make signoff
SIGNOFF_FLAGS=--record`. The sign-off command ended **SIGNOFF FAIL**, with
28 checks passed and the DRC check failed on two items only: the pending
list still held the two DRC rows of release 1.0, under which nothing failed
any more ("nothing fails under the pending row: remove the row"). Its deck
ran 258 rules on 105 of the die's 522 windows and judged no marker. The rows
were removed at commit a33e26c, and a run with `--only lock,drc` at that
commit passed its DRC check (3 of 3 items, on the same 105 windows), as did
a DRC run with `--seed 2` on 105 other windows. The project's own checks
passed except the timing-model check, whose hold arcs of four AXI inputs are
2.2 to 5.1 ps pessimistic against its 2 ps tolerance, and a probe of the
routed database found two short jogs of the fabric bus on M6, which the
specification keeps off M6 and M7. The block is therefore **not signed
off**: no whole run of the sign-off command has yet ended SIGNOFF PASS on
one commit. The release record (doc/release.rst) lists the views and every
open item with its reason.

The targets are compared with measured results in the following table. Every
figure comes from the RTL of commit 117a9e4 (EQ_TAPS = 3, with the fixes for
review findings R15, R18 and R19) and the layout of run 014 (flow of commit
bf2aeab), built by the release run at commit c3796cb. Later commits remove
the stale pending rows (a33e26c), add `make fabric-check` and the records
and documents; none of them changes an input of the layout or the views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +43.7 ps worst (func, SS) | sign-off, run 014 (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +3.7 ps worst (func, FF) | sign-off, run 014 |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 34.0 / 24.3 / 9.8 ps | clock report, run 014 |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 310.2 ps (284.7 ps) max | clock report, run 014 |
| clk_cfg mean arrival to clk_core's | within 30 ps | -13.7 ps | clock report, run 014 |
| Clock transition | <= 45 ps | 43.6 ps at SS | clock report, run 014 |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | >= 95 % | 97.7 % / 95.5 % / 96.7 % | clock report, run 014 |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items | sign-off, run 014 |
| SLVT share of cells | <= 25 % | 0.45 % (621 of 137,318 cells) | make slvt-check, run 014 |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.45 % VDD, 0.62 % VSS (4.31 mV) | sign-off, run 014 |
| DRC, LVS, routing | clean | no marker in the deck's 105 windows, nor in 105 others (`--seed 2`); the check failed only on the two stale pending rows, removed at a33e26c, where `--only lock,drc` passed; LVS 7 of 7; router 0 markers | sign-off, run 014 |
| Router markers | none | 0 | run 014 |
| Fabric bus off M6 and M7 | no wire | **0.56 um of M6 in two jogs (open)**; 0 um in run 011 | probe of the routed database, run 014 |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | sign-off, run 014 |
| Clock-domain crossings | every crossing listed | 6 of 6 | sign-off, run 014 |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | testbench workload run, run 014 |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run, run 014 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items) | sign-off, run 014 |
| Coverage, lines / branches | >= 90 % | 1993/1999, 780/785 | sign-off, run 014 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 014 |
| Scan chains flushed | all 16 | 16 of 16, 20,854 flip-flops | make scan-check, run 014 |
| Control outputs known after reset | none unknown | pass | make sim-xcheck, run 014 |
| Timing models against the block | within 2 ps | **2,941 and 2,942 of 2,948 arcs; 4 inputs' hold arcs up to 5.1 ps pessimistic** | make model-check, run 014 |
| Power in the workload (TT) | none | 241.9 mW | sign-off, run 014 |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 99,505 after synthesis | run 014 |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | sign-off goal, run 014 |
| Utilization at the floorplan | 50 % | 49.9 % of the frozen core | run 014 |

The closed items are the targets above that are met. The open items stand
in signoff/pending with their figures:

- The timing models give the hold arcs of cfg_awvalid, cfg_wvalid,
  cfg_wstrb[0] and cfg_wstrb[1] 2.2 to 5.1 ps (SS) and 2.3 to 2.5 ps
  (FF) above the block's own hold times, against the 2 ps tolerance of `make model-check`. Every other arc
  of both models agrees within 2 ps. The error is pessimistic for the chip.
  On the build of run 012 the SS offset of cfg_awvalid's rising hold arc
  was 4.5 ps at every point of its table that was tried, and the block's
  own hold times did not change with the scan inputs free. The worst paths
  of the failing inputs run through the A3 pin of AO32 gates behind the
  input buffer of a high-fanout net. The cause in the model writer is not
  found, and no fix has been tried; the probes only narrowed it down.

- The fabric bus has 0.56 um of wire on M6 in run 014: two jogs of 0.13 to
  0.18 um each on fab_out_data[75] and fab_out_data[78] at x 56.3 um, y
  4.0 to 4.5 um, over buffer memory 6, where the router stepped off M5
  although the bus is held to M2-M5 (specification, section 8.3). Run 011
  had none and run 013 0.30 um, so the jogs came with the grid changes of
  runs 013 and 014. A probe of the routed database found it after the
  release run. `make fabric-check`, added since, fails on it and passes on
  the layout of run 011; the release run did not run it.

Weaknesses found on the way, which no check fails:

- The tree builder chose 9, 10 or 11 levels for clk_core on placements that
  differed only a little (run 011). The 39.8 ps insertion margin of run 014
  rests on its depth, and a new netlist or grid can move it.
- The gate-driven register groups of clk_cfg are bounded by their span
  (50 um) rather than by their clock transition; groups of 51 and 53 um
  reached 45.3 and 45.6 ps in run 013.
- After an abort, one pending register in u_farrow can still lose an
  interpolant of a burst that the abort cuts anyway (farrow chapter).
- The DRC deck judges a sample of the die's windows; the grid's V6 and M6
  fixes were also checked on the whole routed database by a scratch probe
  (runs 013 and 014), not by the deck.

## RTL freeze

The RTL was frozen at commit 37736df with EQ_TAPS = 3. The frozen outline at
50 % utilization is a core of 278.370 x 173.880 um and a die of
280.530 x 176.040 um (49,385 um2), and the flow now takes it from
flow/settings.tcl. After the freeze the RTL changed three times, each for a
review finding whose directed test failed on the frozen design: the reset
synchronizers assert synchronously and close the handshake outputs one edge
before the logic resets (R18, commit 85f8ec1), no symbol is released in the
cycle after a release (R19, commit 8986efd), and the release positions of
u_farrow follow the ticks by the latency of the interpolant writes, so that
chn_valid gaps lose no symbol (R15, commit 117a9e4). With them the netlist
fills 49.9 % of the frozen core. Any further RTL change needs a reason from a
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
| views/ | the committed hand-off views (LEF, timing models, port constraints, grade script), generated by make views |
| doc/ | specification, interface, floorplan, verification, scan check, design review, integration notes, release record |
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
| `make clock-report slvt-check fabric-check scan-check sim-xcheck` | the project's own checks (fabric-check: fabric bus wire by layer, failing on wire outside M2-M5) |
| `make views` | the hand-off views of the routed layout in build/wasaga_demod/views: GDS, netlists, LEF abstract, SPEF, port constraints of both modes, timing models and the trunk-layer report |
| `make model-check` | each timing model against static timing of the routed block at its corner (`make model-check-fault` runs it on damaged copies, which must fail) |
| `make sim-unit-cfg sim-unit-fab sim-unit-track sim-unit-freq` | unit benches of the configuration registers, fabric pipe, tracking unit, frequency estimator and Farrow interpolator (`FREQ_VECTOR_OPTIONS=--corrupt` makes the last six fail) |
| `make signoff` | the whole level from a clean build to GDS and the hand-off views, then the sign-off run and the project's own checks |

The test command is `make ci`.

# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout of run 018](doc/layout_routed.png)

The picture shows the routed layout of run 018 (drawn from run 017, whose
DEF is the same). Macro rows are boxed and named by their unit, and pin
groups are named by their interface, with the clock and reset pins in
green.

## Status

Release 1.2 is commit 9601457, and the block is **signed off** at its
targets on the frozen outline. The release run (run 018 in runs/) cloned
that commit into a new folder with an empty build/ and ran `make signoff
SIGNOFF_FLAGS=--record`: synthesis, the layout and the views at 6 threads,
the sign-off command with 4 jobs, and the project's own checks. The
sign-off command ended **SIGNOFF PASS** (29 checks passed; frozen, antenna,
levels, faults and record not applicable), every own check passed, and
the target ended with exit 0 after 9,684 s. signoff/pending is empty. The
release record (doc/release.rst) gives the verdict lines, the views and
the figures.

Release 1.2 closes the two items that release 1.1 (commit c3796cb, run 014)
left open, each at its cause:

- The timing models gave the hold arcs of cfg_awvalid, cfg_wvalid and
  cfg_wstrb[1:0] 2.2 to 5.1 ps above the block's own. Probes on the layout
  of run 014 traced it to the layout tool's model writer, which timed the
  A3 arc of an AO32x1 on the hold path of cfg_awvalid about 4.7 ps faster
  than its own timer and the open timer do (runs/015-head-signoff.rst).
  Each set-up and hold table of both models is now set on the timer's
  check time at its first point, at transitions of 0, and keeps the
  writer's steps in transition (flow/views_model.tcl,
  flow/model_derate.py). `make model-check` passes all 2,948 arcs of each
  model at 30/20 ps and 4 fF.
- The fabric bus had 0.56 um of wire on M6 in two steps over buffer memory
  6. Over the buffer memories only M5 of the bus's M2-M5 is open, and nets
  that cross the macros on M6 changed track through short M5 pieces on
  the bus's tracks. The repair stage now holds such crossing nets to M6-M7
  and routes them and the bus net again (flow/eco.tcl); `make fabric-check`
  finds no bus wire outside M2-M5. Routing the bus first, tried before,
  moved the steps and broke a clock transition limit (run 016).

The targets are compared with measured results in the following table. Every
figure comes from the RTL of commit 117a9e4 (EQ_TAPS = 3, with the fixes for
review findings R15, R18 and R19) and the release run 018 of commit
9601457. Later commits add records and documents only; none of them
changes an input of the layout or the views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 018 |
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +43.7 ps worst (func, SS) | sign-off, run 018 (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +3.7 ps worst (func, FF) | sign-off, run 018 |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 34.0 / 24.3 / 9.8 ps | clock report, run 018 |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 310.2 ps (285.0 ps) max | clock report, run 018 |
| clk_cfg mean arrival to clk_core's | within 30 ps | -13.5 ps | clock report, run 018 |
| Clock transition | <= 45 ps | 43.6 ps at SS | clock report, run 018 |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | >= 95 % | 97.7 % / 95.5 % / 96.7 % | clock report, run 018 |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items | sign-off, run 018 |
| SLVT share of cells | <= 25 % | 0.45 % (621 of 137,318 cells) | make slvt-check, run 018 |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.45 % VDD, 0.62 % VSS (4.31 mV) | sign-off, run 018 |
| DRC, LVS, routing | clean | no marker in the deck's 105 windows; LVS 7 of 7; routing 6 of 6 | sign-off, run 018 |
| Router markers | none | 0 | run 018 |
| Fabric bus off M6 and M7 | no wire | 0 (3,742 nets on M2-M5) | make fabric-check, run 018 |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | sign-off, run 018 |
| Clock-domain crossings | every crossing listed | 6 of 6 | sign-off, run 018 |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | testbench workload run, run 018 |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run, run 018 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items) | sign-off, run 018 |
| Coverage, lines / branches | >= 90 % | 1993/1999, 780/785 | sign-off, run 018 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 018 |
| Scan chains flushed | all 16 | 16 of 16, 20,854 flip-flops | make scan-check, run 018 |
| Control outputs known after reset | none unknown | pass | make sim-xcheck, run 018 |
| Timing models against the block | within 2 ps | 2,948 of 2,948 arcs in each model (worst -1.62 ps SS, -1.79 ps FF) | make model-check, run 018 |
| Power in the workload (TT) | none | 241.9 mW | sign-off, run 018 |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 99,505 after synthesis | run 018 |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | sign-off goal, run 018 |
| Utilization at the floorplan | 50 % | 49.9 % of the frozen core | run 018 |

Every target above is met, and no item is open. Weaknesses found on the
way, which no check fails:

- The tree builder chose 9, 10 or 11 levels for clk_core on placements that
  differed only a little (run 011). The 39.8 ps insertion margin of run 018
  rests on its depth, and a new netlist or grid can move it.
- The gate-driven register groups of clk_cfg are bounded by their span
  (50 um) rather than by their clock transition; groups of 51 and 53 um
  reached 45.3 and 45.6 ps in run 013.
- After an abort, one pending register in u_farrow can still lose an
  interpolant of a burst that the abort cuts anyway (farrow chapter).
- The DRC deck judges a sample of the die's windows; the grid's V6 and M6
  fixes were also checked on the whole routed database by a scratch probe
  (runs 013 and 014), not by the deck.
- The timing models' check tables are anchored to the timer at one point
  and compared at another; a fault of the model writer that also bends its
  steps in transition would show only as far as it reaches the compared
  point. The writer's wrong arc timing was found on complex gates, not
  explained inside the writer.
- The repair of the bus's steps holds each crossing net near a step to
  M6-M7 over its whole length (15 nets in run 018); a layout with many
  more such nets would put more signal wire on the trunk layers.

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

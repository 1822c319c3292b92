# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout of run 021](doc/layout_routed.png)

The picture shows the routed layout of release run 021 (release 1.3).
Macro rows are boxed and named by their unit, and pin groups are named by
their interface, with the clock and reset pins in green.

## Status

Release 1.3 is commit db60216, and the block is **signed off** at its
targets on the frozen outline. It is release 1.2 with a base for
metal-only changes: the layout revision in ID comes from tie cells that
metal alone can move, and 69 groups of spare cells (1,242 cells, 0.94 % of
the cells) stand spread over the core (specification, section 8.8;
integration notes, section 11). The release run (run 021 in runs/) cloned
that commit into a new folder with an empty build/ and ran `make signoff
SIGNOFF_FLAGS=--record`: synthesis, the layout and the views at 6 threads,
the sign-off command with 4 jobs, and the project's own checks. The
sign-off command ended **SIGNOFF PASS** (29 checks passed; frozen, antenna,
levels, faults and record not applicable), every own check passed, and
the target ended with exit 0 after 5,690 s. No item of release 1.3 is
open. The release record (doc/release.rst) gives the verdict lines, the
worst paths and the figures.

Release 1.4 is the first metal-only change on that base:
STATUS.symbol_lost and layout revision 2 (interface document, section
6.4). It is **not signed off yet**. The change is a source patch
(eco/symbol_lost.patch, applied by make to a copy under build/) and a
stage on the routed 1.3 database (flow/eco_metal.tcl with
eco/symbol_lost.tcl) that takes 16 spare cells from 7 groups, reconnects
them and the revision ties, and routes the changed nets; no cell is added,
moved, resized or removed. On that database the stage leaves no router
marker, every own check passes on the patched build (`make eco-check`),
and a sign-off run of the change's configuration on the build of
release 1.3 (run 022, ECO script of commit 11740db) passed 29 checks, timing at
every corner and mode included (setup +32.8 ps, hold +5.7 ps; the new read
path of STATUS bit 1 +33.7 ps at SS), and failed frozen and record, both
in signoff/pending. Open for release 1.4 (runs/022-eco.rst):

- the router moves a few neighbouring wires and routes some new branches
  of base nets on M5 to M7, so the [frozen] check fails on the layers above
  M4 that the change should leave as they are;
- runs/signoff.csv has no row of the change's configuration, which the
  release run writes;
- no release run has yet built both releases from a clean checkout with
  both sign-off configurations.

The targets are compared with measured results in the following table. Every
figure comes from the release run 021 of commit db60216 (release 1.3).
Later commits add records, documents and the ECO's scripts; none of them
changes an input of the 1.3 layout or its views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run 021 |
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +32.8 ps worst (func, SS) | sign-off, run 021 (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +5.7 ps worst (func, FF) | sign-off, run 021 |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 28.2 / 35.6 / 10.3 ps | clock report, run 021 |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 327.6 ps (349.3 ps) max | clock report, run 021 |
| clk_cfg mean arrival to clk_core's | within 30 ps | +20.4 ps | clock report, run 021 |
| Clock transition | <= 45 ps | 43.5 ps at SS | clock report, run 021 |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | >= 95 % | 97.1 % / 97.9 % / 97.3 % | clock report, run 021 |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items | sign-off, run 021 |
| SLVT share of cells | <= 25 % | 0.62 % (856 of 138,988 cells) | make slvt-check, run 021 |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.45 % VDD, 0.61 % VSS (4.30 mV) | sign-off, run 021 |
| DRC, LVS, routing | clean | no marker in the deck's 105 windows; LVS 7 of 7; routing 6 of 6 | sign-off, run 021 |
| Router markers | none | 0 | run 021 |
| Fabric bus off M6 and M7 | no wire | 0 (3,912 nets on M2-M5) | make fabric-check, run 021 |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | sign-off, run 021 |
| Clock-domain crossings | every crossing listed | 6 of 6 | sign-off, run 021 |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | testbench workload run, run 021 |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run, run 021 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items) | sign-off, run 021 |
| Coverage, lines / branches | >= 90 % | 1994/2000, 782/787 | sign-off, run 021 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 021 |
| Scan chains flushed | all 16 | 16 of 16, 20,854 flip-flops (138 spare flip-flops outside) | make scan-check, run 021 |
| Control outputs known after reset | none unknown | pass | make sim-xcheck, run 021 |
| Timing models against the block | within 2 ps | 2,948 of 2,948 arcs in each model (worst -1.64 ps SS, -1.80 ps FF) | make model-check, run 021 |
| Power in the workload (TT) | none | 242.9 mW | sign-off, run 021 |
| Spare cells | about 1 % of the cells | 1,242 cells and 69 ties, 0.94 %; leakage 15.6 of 1,769.6 uW at SS | make leakage, run 021 |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 99,346 after synthesis | run 021 |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | sign-off goal, run 021 |
| Utilization at the floorplan | 50 % | 49.9 % of the frozen core | run 021 |

Compared with release 1.2 (commit 9601457, run 018), release 1.3 adds the
spare cells and the revision ties, and its new placement has a clk_core
tree one level deeper: setup fell from +43.7 to +32.8 ps, clk_core's
latest register rose from 310.2 to 327.6 ps, and the clk_cfg trunk share
rose from 95.5 to 97.9 % once a spare flip-flop of every group hung on
clk_cfg (runs 019 and 020). Weaknesses found on the way, which no check
fails:

- The tree builder's depth moves with small changes of the placement:
  clk_core has 8 to 9 levels in release 1.2 and 9 to 10 in release 1.3,
  which leaves 22.4 ps of the 350 ps insertion limit.
- The clk_cfg trunk share rests on the spare flip-flops that spread the
  clk_cfg tree over the block; without them the compact u_cfg tree reached
  94.3 % (run 019), and the share of release 1.2 rested on the router's
  detours.
- The gate-driven register groups of clk_cfg are bounded by their span
  (50 um) rather than by their clock transition; groups of 51 and 53 um
  reached 45.3 and 45.6 ps in run 013.
- After an abort, one pending register in u_farrow can still lose an
  interpolant of a burst that the abort cuts anyway (farrow chapter). From
  release 1.4 STATUS.symbol_lost reports the loss of a held interpolant,
  but not that of a pending one replaced by its own carrier's next one.
- The loss flag of release 1.4 has no reset of its own and is known from
  the fifth clk_core edge of the first core reset; a configuration reset
  released before that after power-up can leave symbol_lost set, which
  software clears once (interface document, section 6.4).
- The DRC deck judges a sample of the die's windows.
- The timing models' check tables are anchored to the timer at one point
  and compared at another; the writer's wrong arc timing was found on
  complex gates, not explained inside the writer.
- The repair of the fabric bus's steps holds each crossing net near a step
  to M6-M7 over its whole length.
- The three spare flip-flops that release 1.4 uses stay out of the scan
  chains (the chain trace lists them), so 3 functional flip-flops are not
  scanned in that release.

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
| signoff/ | sign-off configurations of release 1.3 and of the ECO of release 1.4, locked limits and pending items |
| eco/ | the change of release 1.4: source patch, ECO script and the change's committed views |
| views/ | the committed hand-off views (LEF, timing models, port constraints, grade script), generated by make views |
| doc/ | specification, interface, floorplan, verification, scan check, design review, integration notes, release record |
| runs/ | table and records of the runs |

## Building and testing

The project needs the sign-off command `signoff` installed on the machine, the
synthesis, layout, simulation and equivalence tools listed in tools/README.rst,
OpenROAD, KLayout, Verilator and Python 3.

| Command | Does |
|---|---|
| `make ci` | the continuous-integration test: locked limits, design, testbench, mutant and coverage checks, the flow through placement, the floorplan check, the early sign-off run and equivalence, then the lock, design and testbench checks of the release 1.4 sources (make eco-ci) |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make layout` | clock tree, routing, repair on extracted wires, fill and the merged GDS |
| `make clock-report slvt-check fabric-check scan-check sim-xcheck` | the project's own checks (fabric-check: fabric bus wire by layer, failing on wire outside M2-M5) |
| `make views` | the hand-off views of the routed layout in build/wasaga_demod/views: GDS, netlists, LEF abstract, SPEF, port constraints of both modes, timing models and the trunk-layer report |
| `make model-check` | each timing model against static timing of the routed block at its corner (`make model-check-fault` runs it on damaged copies, which must fail) |
| `make sim-unit-cfg sim-unit-fab sim-unit-track sim-unit-freq` | unit benches of the configuration registers, fabric pipe, tracking unit, frequency estimator and Farrow interpolator (`FREQ_VECTOR_OPTIONS=--corrupt` makes the last six fail) |
| `make leakage` | leakage of the routed layout at SS and FF, the spare cells apart |
| `make eco-layout eco-views eco-check` | the metal-only change of release 1.4: the patched copy of the sources, its synthesis, the ECO stage on the routed 1.3 database, its views and every own check on the patched build |
| `make signoff` | the whole level from a clean build to GDS and the hand-off views, then the sign-off run and the project's own checks |

The test command is `make ci`.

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
Release 1.4 changes about 500 um of wire on M2 to M4, which it would not
show.
Macro rows are boxed and named by their unit, and pin groups are named by
their interface, with the clock and reset pins in green.

## Status

Release 1.4 is commit 846b63f, and both releases are **signed off** at
their targets on the frozen outline: release 1.3 (commit db60216), the
base with spare cells, and release 1.4, its first metal-only change. The
release run of both (run 024 in runs/) cloned commit 846b63f into a new
folder with an empty build/ and ran `make signoff SIGNOFF_FLAGS=--record`.
It rebuilt release 1.3 byte for byte (DEF md5 db387093..., as in run 021),
applied the change and built its views, and ran the sign-off command on
each configuration, one after the other with 4 jobs each, and every own
check of both. Both configurations ended **SIGNOFF PASS** (29 checks
passed each; release 1.4 with its [frozen] check passing on the base
layers, pins, ports, outline and every layer from V4 up), every own check
of both passed on its own database, and the target ended with exit 0
after 9,985 s. No item of either release is open. The release record
(doc/release.rst) gives the verdict lines, the worst paths and the figures
of both.

Release 1.3 is release 1.2 with a base for metal-only changes: the layout
revision in ID comes from tie cells that metal alone can move, and 69
groups of spare cells (1,242 cells, 0.94 % of the cells) stand spread over
the core (specification, section 8.8; integration notes, section 11).

Release 1.4 adds STATUS.symbol_lost and layout revision 2, so ID reads
0x5744_0002 (interface document, section 6.4). The change is a source
patch (eco/symbol_lost.patch, applied by make to a copy under build/) and
three stages on the routed 1.3 database: flow/eco_edit.tcl with
eco/symbol_lost.tcl reconnects 18 spare cells of eight groups and two
revision ties, flow/eco_route.tcl routes the changed nets on M2 to M4 in a
session in which every other net near them is held as fixed shapes, and
flow/eco_splice.py and flow/eco_metal.tcl put the wires into the layout.
No cell is added, moved, resized or removed, and a respin pays for the
masks of M1 to M4 and V1 to V3 only (runs 022 and 023).

The targets are compared with measured results in the following table. The
figures of release 1.3 come from its release run 021 (commit db60216),
which run 024 repeated with the same figures, and those of release 1.4
from the release run 024 of commit 846b63f. The frozen-layout goals of
release 1.4 (no cell added, removed or moved; base layers, pins, ports,
outline and the layers from V4 up unchanged) passed in run 024. Later
commits add records and documents only; none changes an input of either
layout or its views.

| Target | Limit | Release 1.3 (run 021) | Release 1.4 (run 024) | Source |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed (frozen among them) | sign-off |
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +32.8 ps worst (func, SS) | +32.8 ps worst (func, SS); clk_cfg +40.3 ps | sign-off (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +5.7 ps worst (func, FF) | +5.7 ps worst (func, FF) | sign-off |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 28.2 / 35.6 / 10.3 ps | as 1.3 | clock report |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 327.6 ps (349.3 ps) max | as 1.3 | clock report |
| clk_cfg mean arrival to clk_core's | within 30 ps | +20.4 ps | as 1.3 | clock report |
| Clock transition | <= 45 ps | 43.5 ps at SS | as 1.3 | clock report |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | >= 95 % | 97.1 % / 97.9 % / 97.3 % | as 1.3 | clock report |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items | 13 of 13 electrical items | sign-off |
| SLVT share of cells | <= 25 % | 0.62 % (856 of 138,988 cells) | 0.62 % (856 of 138,988 cells) | make slvt-check |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.45 % VDD, 0.61 % VSS (4.30 mV) | 0.45 % VDD, 0.61 % VSS | sign-off |
| DRC, LVS, routing | clean | no marker in the deck's 105 windows; LVS 7 of 7; routing 6 of 6 | no marker in the deck's windows; LVS 7 of 7; routing 6 of 6 | sign-off |
| Router markers | none | 0 | 0 outside the tapped nets' own pins (run 023) | layout flow |
| Fabric bus off M6 and M7 | no wire | 0 (3,912 nets on M2-M5) | 0 (3,912 nets on M2-M5) | make fabric-check |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | 6, 7 and 24 items | sign-off |
| Clock-domain crossings | every crossing listed | 6 of 6 | 6 of 6 | sign-off |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | 2.000 | testbench workload run |
| Cycles per burst estimate | <= 256 | 256.00 | 256.00 | testbench workload run |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items) | 12 of 12 runs (17 of 17 items) | sign-off |
| Coverage, lines / branches | >= 90 % | 1994/2000, 782/787 | 2004/2010, 786/791 | sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| Scan chains flushed | all 16 | 16 of 16, 20,854 flip-flops (138 spare flip-flops outside) | 16 of 16, 20,854 flip-flops (3 spare flip-flops in use outside) | make scan-check |
| Control outputs known after reset | none unknown | pass | pass | make sim-xcheck |
| Timing models against the block | within 2 ps | 2,948 of 2,948 arcs in each model (worst -1.64 ps SS, -1.80 ps FF) | 2,948 of 2,948 arcs in each model (worst -1.64 ps SS, -1.80 ps FF) | make model-check |
| Power in the workload (TT) | none | 242.9 mW | 242.9 mW | sign-off |
| Spare cells | about 1 % of the cells | 1,242 cells and 69 ties, 0.94 %; leakage 15.6 of 1,769.6 uW at SS | 18 in use, 1,224 free | make leakage |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 99,346 after synthesis | 99,796 after synthesis of the patched sources; layout cells as 1.3 | synthesis |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | 49,385 um2 | sign-off goal |
| Utilization at the floorplan | 50 % | 49.9 % of the frozen core | frozen outline, no cell moved | floorplan |

Compared with release 1.2 (commit 9601457, run 018), release 1.3 adds the
spare cells and the revision ties, and its new placement has a clk_core
tree one level deeper: setup fell from +43.7 to +32.8 ps, clk_core's
latest register rose from 310.2 to 327.6 ps, and the clk_cfg trunk share
rose from 95.5 to 97.9 % once a spare flip-flop of every group hung on
clk_cfg (runs 019 and 020). Release 1.4 changes only M1 to M4 and V1 to
V3 of release 1.3: it adds STATUS.symbol_lost and the revision 2 on 18
spare cells, and its new read of STATUS bit 1 becomes the worst clk_cfg
set-up path (+40.3 against +57.1 ps); every other figure stays that of
release 1.3 (runs 023 and 024). Weaknesses found on the way, which no
check fails:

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
- The router's wiring check finds three faults of one net's own wires in
  release 1.4, none in release 1.3: an overlap and a loop of the STATUS
  decode's low half (_022616_) on M2 at its branch pin, and a tie of
  write_commit (net24282) on M3, where a new branch lies on the net's own
  wire (run 023). Each branch of a base net also joins that net on a cell
  pin's M1 shape rather than on its wire.
- The routing stage of a change takes the router's markers that name only
  a tapped net and its branch, on that net's pins, as those of its own
  session, without a second look at their geometry.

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
| `make eco-layout eco-views eco-check` | the metal-only change of release 1.4: the patched copy of the sources, its synthesis, the three ECO stages on the routed 1.3 database (edits, routing with the base wires held, splice), its views and every own check on the patched build |
| `make signoff` | both releases from a clean build to GDS and the hand-off views, then the sign-off run of release 1.3 with the own checks of both beside it, and the sign-off run of release 1.4 |

The test command is `make ci`.

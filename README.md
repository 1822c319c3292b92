# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout of release run 031](doc/layout_routed.png)

The picture shows the routed layout of release 2.2 from its release run
031 (commit 97686ab, DEF md5 c9bb8bc2...). Macro rows are boxed and named
by their unit, and pin groups are named by their interface, with the
clock and reset pins in green.

## Status

**SIGNOFF PASS.** Release 2.2 is commit 97686ab, a full-layer revision on
the frozen outline with the RTL and netlist of release 2.1, and the
sign-off command ended SIGNOFF PASS on it, with every own check passing,
the clock report included. Its release run (run 031 in runs/) cloned
commit 97686ab into a new folder with an empty build/ and ran `make
signoff SIGNOFF_FLAGS=--record`: synthesis, the layout and the hand-off
views at 8 threads, then the sign-off command on
signoff/wasaga_demod.toml with 4 jobs and every own check beside it. The
sign-off command passed 29 checks (frozen, antenna, levels, faults
and record not applicable), the lock check among them. The DEF (md5
c9bb8bc2...) equals that of the layout judged before the run, the views
equal the committed ones, and `make signoff` ended with exit 0.

The clock trees are built of BUFx12f, BUFx16f and BUFx24, which take the
clk_core registers 8 to 10 stages from the pin, and the latest clk_core
sink arrives at 320.4 ps against the 350 ps limit (specification,
sections 8.4 to 8.6). The synthesis, layout,
simulation and equivalence tools and the steps each runs are given in
tools/README.rst.

The figures below come from run 031 of commit 97686ab unless the source
names another run; those of release 2.1 from run 029 of commit f7004ff.
Later commits change records, documents and, in commit aa60672, the
stimulus of the reconfigure run, no input of the layout or its views. The
testbench, coverage and mutant rows of that stimulus come from run 032
(commit aa60672), which ran the lock, design, bench, coverage and mutant
checks of the sign-off command alone.

| Target | Limit | Release 2.2 (run 031) | Release 2.1 (run 029) | Source |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 28 checks passed | sign-off |
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +27.1 ps worst (func, SS, clk_core); clk_cfg +56.5 ps | +22.9 ps; clk_cfg +78.6 ps | sign-off (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +4.0 ps worst (func, FF, clk_core) | +6.0 ps | sign-off |
| Clock skew as section 8.6 defines it (clk_core / clk_cfg / clk_fab) | <= 80 ps | 76.6 / 70.1 / 53.7 ps | 79.2 / 57.4 / 28.3 ps | clock report |
| Spread of late arrivals | <= 40 ps | 32.4 / 28.8 / 29.2 ps | 33.3 / 23.4 / 6.1 ps | clock report |
| Derate spread below the first branch | 35 ps budget | 44.2 / 41.3 / 24.4 ps (clk_core and clk_cfg over the budget) | 45.8 / 32.0 / 22.2 ps | clock report |
| Insertion delay to any sink, clk_core (clk_cfg) | <= 350 ps (420 ps) | 320.4 ps (325.1 ps) | **352.0 ps (missed)** (337.8 ps) | clock report |
| clk_core margin under the insertion limit | aim >= 30 ps | 29.6 ps (open, 0.4 ps short) | -2.0 ps | clock report |
| clk_cfg mean arrival to clk_core's | within 30 ps | +10.4 ps | -0.2 ps | clock report |
| Clock transition | <= 45 ps | 42.2 ps at SS | 42.4 ps | clock report |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | budget | 97.4 / 97.7 / 97.7 % (budget 96.4 / 96.9 / 96.8 %) | 97.5 / 98.0 / 97.8 % | clock report |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 items; worst 62.7 ps at SS | 13 of 13 items; worst 67.4 ps | sign-off |
| SLVT share of cells | <= 25 % | 0.26 % (389 of 147,653 cells) | 0.41 % | make slvt-check |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.45 % VDD (3.15 mV), 0.61 % VSS (4.30 mV) | 0.45 %, 0.61 % | sign-off |
| DRC, LVS, routing | clean | no marker in 105 of 522 windows; LVS 7 of 7; routing 6 of 6 | no marker in 105 of 522 windows; LVS 7 of 7; routing 6 of 6 | sign-off |
| Fabric bus off M6 and M7 | no wire | 0 (4,239 nets on M2-M5); the repair stage routed 2 bus nets again | 0 (3,945 nets) | make fabric-check |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | 6, 7 and 24 items | sign-off |
| Clock-domain crossings | every crossing listed | 7 of 7 | 7 of 7 | sign-off |
| Cycles per data symbol / per burst estimate | <= 2.0 / <= 256 | 2 / 256 | 2 / 256 | sign-off goals |
| Testbench | every run passes | 17 of 17 items (run 032 with the new reconfigure stimulus; 17 of 17 in run 031) | 17 of 17 items | sign-off |
| Coverage, lines / branches | >= 90 % | 2044/2050, 813/818 (runs 031 and 032) | 2044/2050, 813/818 | sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (runs 031 and 032) | 29 of 30, 19 of 20 | sign-off |
| Scan chains flushed | all 16 | 16 of 16, 21,821 flip-flops (130 spare flip-flops outside, none in use) | 16 of 16, 21,821 | make scan-check |
| Control outputs known after reset | none unknown | pass | pass | make sim-xcheck |
| Timing models against the block | within 2 ps | 2,948 arcs in each (worst -1.62 ps SS, -1.75 ps FF) | 2,948 arcs in each | make model-check |
| Power in the workload (TT) | none | 246.4 mW | 246.0 mW | sign-off |
| Spare cells | about 1 % of the cells | 1,170 cells and 65 ties; leakage at SS 14.7 uW beside 1,802.2 uW of the other cells | 1,170 and 65 ties | make leakage |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 104,060 after synthesis (size check: 102,420 without buffers and ties, at most 150,000) | 104,060 | sign-off |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | 49,385 um2 | sign-off goal |
| Utilization at the floorplan | 50 % | 51.4 % of the frozen core | 51.4 % | floorplan |

Closed in release 2.2, each shown by the run named:

- The clk_core insertion delay: the latest sink arrives at 320.4 ps
  against the 350 ps limit, with the skew (76.6 ps) and the spread
  (32.4 ps) within their limits, and the clock report passes (run 031).
  The pending row of release 2.1 is removed.

Closed after release 2.2, in the tests alone:

- A record released by an estimate drop is shown reused at the ports:
  carrier 2 goes on detecting in the reconfigure run after the drop, its
  next burst takes the released record, and a burst queued in a record of
  twice the dropped index is served. The fault that compares the dropped
  record with bits 4 to 1 of the index fails the run with 13 errors
  (run 032; verification document, section 1.8).

Open in release 2.2:

- The 30 ps margin aim under the clk_core insertion limit: 29.6 ps.
- The derate spread below the first branch is 44.2 ps on clk_core and
  41.3 ps on clk_cfg against its 35 ps budget; the skews of 76.6 and
  70.1 ps hold the 80 ps limit.
- The clk_core tree is not of fixed depth (8 to 10 stages).
- 104,060 cells after synthesis against the locked plan of 100,000, at the
  smallest EQ_TAPS (3); utilization 51.4 % at the floorplan against 50 %.
- ID does not tell release 2.2 from releases 2.0 and 2.1 (revision 3
  ties kept).
- The repair stage routes two bus nets again.
- No block-level run produces a pending-register loss of u_farrow, and the
  sign-off command's mutant draw holds no mutant of the loss flag; two
  mutants survive every round for reasons given in the verification
  document, section 1.8.
- The DRC deck judges a sample of the die's windows, and the metal-only
  stages were tried on the revision ties alone.
- The frequency chapter's accuracy rows at 0.25 symbol were not reproduced
  by a probe of the model.

The metal-only stages (flow/eco_edit.tcl, flow/eco_route.tcl,
flow/eco_splice.py, flow/eco_metal.tcl, tools/eco.mk and eco/) stay in
the tree outside the build and CI. They last ran, as `make eco-trial`, on
the layout of release 2.1 at commit f7004ff (record 029, section 3), and
were not run on release 2.2.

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
fills 49.9 % of the frozen core. The layout revision moved to tie cells for
release 1.3 (commit ff9a6a7), and release 2.0 takes release 1.4's change
into the RTL with the fixes of review findings F1 and F4, whose directed
tests fail on the release 1.4 sources (commit 03bfd83). Release 2.1 mends
six faults at the ports, each with a directed scenario that fails on the
release 2.0 RTL (commits 3a06260, df912c8, 3c53149 and 5a815c6); with them
the netlist fills 51.4 % of the frozen core. Any further RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit.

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
| signoff/ | sign-off configuration of the block, its locked limits and, when an item is open, signoff/pending (none in release 2.2) |
| eco/ | the change script of the metal-only stages (eco/revision.tcl, the revision trial) and the trial's sign-off configuration |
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
| `make leakage` | leakage of the routed layout at SS and FF, the spare cells apart |
| `make eco-trial` | the metal-only stages on a routed base (ECO_BASE, by default this build's layout) into build/wasaga_demod_trial: edits of eco/revision.tcl, which advances the layout revision by one on its ties, routing with the base wires held, splice and the database. `signoff run eco/trial.toml --only frozen,routing` judges its frozen layers and routing |
| `make signoff` | a clean build to GDS and the hand-off views, then the sign-off run with the own checks beside it |

The test command is `make ci`.

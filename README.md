# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout of release run 029](doc/layout_routed.png)

The picture shows the routed layout of release 2.1 from its release run
029 (commit f7004ff, DEF md5 41b2e1ab...). Macro rows are boxed and named
by their unit, and pin groups are named by their interface, with the
clock and reset pins in green.

## Status

Release 2.1 is commit f7004ff, a full-layer revision on the frozen outline,
and the sign-off command ended **SIGNOFF PASS** on it. Its release run
(run 029 in runs/) cloned commit f7004ff into a new folder with an empty
build/ and ran `make signoff SIGNOFF_FLAGS=--record`: synthesis, the
layout and the hand-off views at 6 threads, then the sign-off command on
signoff/wasaga_demod.toml with 4 jobs and every own check beside it. The
sign-off command passed 28 checks (lock, frozen, antenna, levels, faults
and record not applicable; the lock was not applicable because the run's
folder has no copy of the locked limits beside it, and a lock run on the
repository passed 2 of 2 items). The DEF (md5 41b2e1ab...) equals that of
the layout judged before the run, and the views equal the committed ones.

One limit is **not met**: the clock report fails the clk_core insertion
delay, whose latest sink arrives at 352.0 ps against the 350 ps of the
specification (section 8.4), so `make signoff` ends with exit 1. The item
stands in signoff/pending, and record 028 gives three attempts at it. Every
other own check passed. Release 2.1 mends six faults at the ports, each
with a directed scenario that fails on the release 2.0 RTL; the release
record (doc/release.rst, sections 12 to 15) lists them with the figures
of release 2.1 beside those of release 2.0. The synthesis, layout,
simulation and equivalence tools and the steps each runs are given in
tools/README.rst.

The figures below come from run 029 of commit f7004ff unless the source
names another run; those of release 2.0 from run 027 of commit 9d2f40f.
Later commits change records and documents only, no input of the layout
or its views.

| Target | Limit | Release 2.1 (run 029) | Release 2.0 (run 027) | Source |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | sign-off |
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +22.9 ps worst (func, SS, clk_core); clk_cfg +78.6 ps | +42.7 ps; clk_cfg +71.1 ps | sign-off (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +6.0 ps worst (func, FF, clk_core) | +5.4 ps | sign-off |
| Clock skew as section 8.6 defines it (clk_core / clk_cfg / clk_fab) | <= 80 ps | 79.2 / 57.4 / 28.3 ps | not judged so (43.1 / 29.4 / 10.1 ps spread) | clock report |
| Spread of late arrivals | <= 40 ps budget | 33.3 / 23.4 / 6.1 ps | 43.1 / 29.4 / 10.1 ps | clock report |
| Derate spread below the first branch | 35 ps budget | 45.8 / 32.0 / 22.2 ps (clk_core over its budget) | not judged | clock report |
| Insertion delay to any sink, clk_core (clk_cfg) | <= 350 ps (420 ps) | **352.0 ps (missed)** (337.8 ps) | 341.7 ps (331.2 ps) | clock report |
| clk_core margin under the insertion limit | aim >= 30 ps | -2.0 ps (open) | 8.3 ps (open) | clock report |
| clk_cfg mean arrival to clk_core's | within 30 ps | -0.2 ps | +7.3 ps | clock report |
| Clock transition | <= 45 ps | 42.4 ps at SS | 42.2 ps | clock report |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | budget | 97.5 / 98.0 / 97.8 % (budget 96.6 / 97.2 / 97.0 %) | 97.6 / 98.2 / 97.5 % | clock report |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 items; worst 67.4 ps at SS | 13 of 13 items | sign-off |
| SLVT share of cells | <= 25 % | 0.41 % (595 of 145,107 cells) | 0.38 % | make slvt-check |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.45 % VDD, 0.61 % VSS (4.30 mV) | 0.45 %, 0.61 % | sign-off |
| DRC, LVS, routing | clean | no marker in 105 of 522 windows; LVS 7 of 7; routing 6 of 6 | same | sign-off |
| Fabric bus off M6 and M7 | no wire | 0 (3,945 nets on M2-M5); the repair stage routed 2 bus nets again | 0 (4,334 nets) | make fabric-check |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | 6, 7 and 24 items | sign-off |
| Clock-domain crossings | every crossing listed | 7 of 7 | 6 of 6 | sign-off |
| Cycles per data symbol / per burst estimate | <= 2.0 / <= 256 | 2 / 256 | 2 / 256 | sign-off goals |
| Testbench | every run passes | 17 of 17 items | 17 of 17 items | sign-off |
| Coverage, lines / branches | >= 90 % | 2044/2050, 813/818 | 2008/2014, 788/793 | sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| Scan chains flushed | all 16 | 16 of 16, 21,821 flip-flops (130 spare flip-flops outside, none in use) | 16 of 16, 20,857 | make scan-check |
| Control outputs known after reset | none unknown | pass | pass | make sim-xcheck |
| Timing models against the block | within 2 ps | 2,948 arcs in each (worst -1.58 ps SS, -1.79 ps FF) | 2,948 arcs in each | make model-check |
| Power in the workload (TT) | none | 246.0 mW | 243.5 mW | sign-off |
| Spare cells | about 1 % of the cells | 1,170 cells and 65 ties; leakage 14.7 of 1,864.8 uW at SS | 1,152 and 64 ties | make leakage |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 104,060 after synthesis (size check: 102,420 without buffers and ties, at most 150,000) | 99,469 | sign-off |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | 49,385 um2 | sign-off goal |
| Utilization at the floorplan | 50 % | 51.4 % of the frozen core | 49.9 % | floorplan |

Closed in release 2.1, each shown by the run named:

- An abort on a replay's final sample adds no symbol and no second
  dec_last, and a length written during the replay's end no longer moves
  dec_last (reconfigure run; fails on the release 2.0 RTL).
- Samples of one carrier 1 to 3 cycles apart keep their timing statistic,
  correlator entry and history updates (slot_jump run).
- The first data symbol after a lost symbol 24 carries dec_first and the
  header and frees the record (simultaneous run).
- Queued bursts of a cancelled carrier leave one every second cycle, and a
  second UW that peaks on the old hold end is detected (delays and
  reconfigure runs).
- The clock report judges skew as the specification defines it, with the
  spread budget; the crossing entries name the registers behind each reset
  bypass; the integration notes and the scan check notes give the figures
  of release 2.1 (run 029).

Open in release 2.1:

- clk_core insertion delay 352.0 ps, 2.0 ps over the limit (signoff/pending;
  three attempts in record 028), and the 30 ps margin aim.
- clk_core derate spread 45.8 ps against its 35 ps budget; the skew of
  79.2 ps holds the 80 ps limit with 0.8 ps to spare.
- The clk_core tree is not of fixed depth (10 and 11 stages).
- 104,060 cells after synthesis against the locked plan of 100,000, at the
  smallest EQ_TAPS (3); utilization 51.4 % at the floorplan against 50 %.
- ID does not tell release 2.1 from release 2.0 (revision 3 ties kept).
- The repair stage routes two bus nets again.
- No block-level run produces a pending-register loss of u_farrow, and the
  sign-off command's mutant draw holds no mutant of the loss flag; two
  mutants survive every round for reasons given in the verification
  document, section 1.8.
- The DRC deck judges a sample of the die's windows, and the metal-only
  stages were tried on the revision ties alone.
- The frequency chapter's accuracy rows at 0.25 symbol were not reproduced
  by a probe of the model.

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
| signoff/ | sign-off configuration of the block, locked limits and pending items |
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

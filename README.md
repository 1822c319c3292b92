# Wasaga-DEMOD

Wasaga-DEMOD is the 32-carrier MF-TDMA burst demodulator of one sub-band of a
satellite hub's return-link baseband chip. It takes one complex sample a cycle
from the channelizer in a 32-slot frame, finds each burst by its 24-symbol QPSK
unique word, estimates timing, frequency and phase once per burst, and replays
the burst from a buffer through a Farrow interpolator, a derotator, an LMS
equalizer and a second-order phase loop. It emits 6-bit soft symbols with a
carrier tag and a per-burst estimate header. The block is built flat in ASAP7
at 1.0 GHz with 23 SRAM macros, for a 15-year continuous-duty grade.

![Routed layout of run 011](doc/layout_routed.png)

The picture shows the routed layout of run 011. Macro rows are boxed and
named by their unit, and pin groups are named by their interface, with the
clock and reset pins in green.

## Status

Release 1.0 is commit 80039dc. The release run (run 012 in runs/) cloned
that commit with an empty build/, rebuilt the layout of run 011 byte for
byte with `make layout views`, and ran `make signoff`. The sign-off command
found two faults of the power grid in its sampled DRC deck: M6 straps
0.864 um wide over the 32x46 register files, against the 0.640 um maximum
width of M6, and V6 cuts 32 nm apart at the halo edge of one correlator
slice. The command ended **SIGNOFF FAIL**, with 28 checks passed and the
DRC check failed, and wrote its figures to runs/signoff.csv. The block is
therefore **not signed off**. The project's own checks passed except the
timing-model check. The clk_cfg trunk share, the
router markers, the fabric bus layers and finding R15 are closed. The
release record (doc/release.rst) lists the views and every open item with
its reason.

The targets are compared with measured results in the following table. Every
figure comes from the RTL of commit 117a9e4 (EQ_TAPS = 3, with the fixes for
review findings R15, R18 and R19) and the layout of run 011 (flow of commit
6d7bcfb), which the release run rebuilt byte for byte at commit 80039dc.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF, extracted | slack >= 0 | +65.0 ps worst (func, SS) | sign-off, run 012 (36 of 36 items) |
| Hold, both modes, all corners | slack >= 0 | +3.7 ps worst (func, FF) | sign-off, run 012 |
| Clock skew (clk_core / clk_cfg / clk_fab) | <= 80 ps | 35.1 / 26.8 / 11.7 ps | clock report, runs 011 and 012 |
| Insertion delay to registers, clk_core (clk_cfg) | <= 350 ps (420 ps) | 301.7 ps (303.5 ps) max | clock report, runs 011 and 012 |
| clk_cfg mean arrival to clk_core's | within 30 ps | +8.7 ps | clock report, runs 011 and 012 |
| Clock transition | <= 45 ps | 41.8 ps at SS | clock report, runs 011 and 012 |
| Trunk wire on M6 and M7, clk_core / clk_cfg / clk_fab | >= 95 % | 97.7 % / 95.8 % / 96.8 % | clock report, runs 011 and 012 |
| Data transition, capacitance, port buffers | 70 ps | 13 of 13 electrical items | sign-off, run 012 |
| SLVT share of cells | <= 25 % | 1.19 % | make slvt-check, runs 011 and 012 |
| Static IR drop per rail | <= 2 % (block share 1.0 %) | 0.83 % VDD, **1.29 % VSS (over the share, open)** | sign-off, run 012 |
| DRC, LVS, routing | clean | **DRC failed**: 8 M6.W.2 and 26 V6.S.1-2-3 markers in the power grid; LVS 7 of 7; router 0 markers | sign-off, run 012 |
| Router markers | none | 0 | runs 011 and 012 |
| Fabric bus off M6 and M7 | no wire | 0 um | run 011 |
| Equivalence, RTL and gate simulation | pass | 6, 7 and 24 items | sign-off, run 012 |
| Clock-domain crossings | every crossing listed | 6 of 6 | sign-off, run 012 |
| Cycles per data symbol at full load | <= 2.0 | 2.000 | testbench workload run, run 012 |
| Cycles per burst estimate | <= 256 | 256.00 | testbench workload run, run 012 |
| Testbench | every run passes | 12 of 12 runs (17 of 17 items) | sign-off, run 012 |
| Coverage, lines / branches | >= 90 % | 1993/1999, 780/785 | sign-off, run 012 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 012 |
| Scan chains flushed | all 16 | 16 of 16, 20,854 flip-flops | make scan-check, run 012 |
| Control outputs known after reset | none unknown | pass | make sim-xcheck, run 012 |
| Timing models against the block | within 2 ps | **2,942 and 2,943 of 2,948 arcs**; 3 inputs' hold arcs up to 5.1 ps pessimistic | make model-check, run 012 |
| Power in the workload (TT) | none | 241.7 mW | sign-off, run 012 |
| Standard cells (estimate about 50,000) | locked plan 100,000 | 99,505 after synthesis | runs 011 and 012 |
| Die area of the frozen outline | <= 49,385 um2 | 49,385 um2 | sign-off goal, run 012 |
| Utilization at the floorplan | 50 % | 49.9 % of the frozen core | runs 011 and 012 |

The closed items are the targets above that are met. The open items stand in
signoff/pending with their figures:

- The power grid breaks two rules of the DRC deck (run 012). The M6 straps
  of the 32x46 register-file grid are 0.864 um wide, over the 0.640 um
  maximum width of M6 (M6.W.2, 8 markers). They have stood since run 006,
  and the deck, which samples 105 of 522 windows, drew none of them until
  run 012. V6 cuts stand 32 nm apart, against 45 nm, in a column at the east
  halo edge of correlator slice 6 (V6.S.1-2-3, 26 markers), where an M7
  strap of the core grid meets the edge of the correlator grid. The fix is
  in flow/power_grid.tcl: straps of at most 0.640 um (for example two of
  0.432 um at half the pitch, the same metal), and a cut pitch on the via
  arrays that meet at the grid edges; it needs a new layout and a whole
  sign-off run.
- The timing models give the hold arcs of cfg_awvalid, cfg_wvalid and
  cfg_wstrb[1] 4.3 to 5.1 ps (SS) and 2.3 to 2.6 ps (FF) above the block's
  own hold times, against the 2 ps tolerance of `make model-check`. Every
  other arc of both models agrees within 2 ps. The error is pessimistic and
  did not shrink with the clock transition on a table point, so it is taken
  to come from the model writer; its cause is not found.
- The static drop on VSS is 1.29 % at the VSS pins of correlator slices 7
  and 6, against the block's 1.0 % share of the 2 % limit that the
  specification gives (section 9.2). The 2 % limit of the sign-off passes on
  both rails, and the integration notes say what the chip must then deliver.

Weaknesses found on the way, which no check fails:

- The tree builder chose 9, 10 or 11 levels for clk_core on placements that
  differed only a little (run 011). The 48 ps insertion margin of this
  layout rests on its 9 levels, and a new netlist can move it.
- After an abort, one pending register in u_farrow can still lose an
  interpolant of a burst that the abort cuts anyway (farrow chapter).
- The farrow unit bench (tb/unit/freq) has no make target and is run by
  hand.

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
| `make clock-report slvt-check scan-check sim-xcheck` | the project's own checks |
| `make views` | the hand-off views of the routed layout in build/wasaga_demod/views: GDS, netlists, LEF abstract, SPEF, port constraints of both modes, timing models and the trunk-layer report |
| `make model-check` | each timing model against static timing of the routed block at its corner (`make model-check-fault` runs it on damaged copies, which must fail) |
| `make sim-unit-cfg sim-unit-fab sim-unit-track` | unit benches of the configuration registers, fabric pipe and tracking unit |
| `make signoff` | the whole level from a clean build to GDS and the hand-off views, then the sign-off run and the project's own checks |

The test command is `make ci`.

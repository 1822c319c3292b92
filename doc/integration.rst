..
   ============================================================================
   integration.rst
   Notes for placing the block in the chip
   ============================================================================

==================================
Wasaga-DEMOD integration notes
==================================

1 Design
========

Wasaga-DEMOD demodulates the return link of one sub-band. The chip holds
eight instances, one for each sub-band, and each instance is independent of
the others. An instance abuts its channelizer on its west edge and drives
its decoder from its east edge. The fabric's forward-link bus passes through
every instance from north to south. The ports, registers and transfer timing
are specified in the interface document (doc/interface.rst), and the
outline is given in the floorplan chapter (doc/floorplan.rst).

2 Pins
======

The pins are placed on the sides and in the order given in the following
table. Along the north and south edges the order is from west to east.

======  =============================================================================
Edge    Pins in order
======  =============================================================================
West    clk_core and rst_core_n at mid-height, the chn\_ pins grouped around them
East    dec\_ pins grouped at mid-height
South   clk_cfg, rst_cfg_n and the cfg\_ pins at the west end, then fab_out_valid and
        fab_out_data, then scan_en, scan_mode, scan_in and scan_out at the east end
North   fab_in_valid and fab_in_data over the same x span as their fab_out\_ pins,
        with clk_fab and rst_fab_n beside them
======  =============================================================================

Each fab_in\_ pin lies directly above the fab_out\_ pin of the same bit, so
the bus continues straight through a column of instances. The clock pins are
on M6 (west edge) and M7 (north and south edges), and the other pins on the
north and south edges are on M5. The chip must reach them on those layers.

3 Clocks
========

3.1 Clock pins
--------------

The three clocks are given in the following table. The insertion delays are
the block's budgets at SS with the grade's derates, and the end-of-life
Liberty model carries the values of the built layout.

==========  ========  ======================================  ===============
Clock       Period    Source                                  Insertion delay
==========  ========  ======================================  ===============
clk_core    1.000 ns  chip clock shared with the channelizer  at most 350 ps
clk_cfg     2.000 ns  clk_core divided by 2                   at most 420 ps
clk_fab     1.111 ns  fabric clock, asynchronous              at most 350 ps
==========  ========  ======================================  ===============

Each clock must reach its pin with a transition of at most 30 ps, which the
latency budget of the block assumes.

3.2 clk_cfg window
------------------

clk_cfg is divided from clk_core by the chip's clock generator, and its
rising edges coincide with every other rising edge of clk_core. The paths
between the two domains are timed as synchronous and have no synchronizer.
The clk_cfg edge must arrive at its pin from 0 to 50 ps after the clk_core
edge at its pin, at every corner.

Outside this window those paths are not timed. An early clk_cfg edge lets a
new configuration value race into clk_core registers at the same edge, and a
late one takes set-up margin from the configuration paths and hold margin
from the status paths that u_cfg reads. Either can capture a configuration
or status bit in the wrong cycle.

4 Resets
========

Each reset pin (rst_core_n, rst_cfg_n, rst_fab_n) is active low and is
sampled by a three-stage synchronizer in its own domain, so both its
assertion and its release act at that domain's clock edges. The pins have no
timing relation to any clock, and each goes only to the data input of the
first synchronizer flip-flop. Each reset acts on its own domain alone, and the
interface document gives its effect.

Counting the first edge that samples the pin low as E, the domain still
takes transfers at E and E + 1, and its valid and ready outputs are low from
E + 2. Counting the first edge that samples the pin high as edge 1, the
domain accepts its first transfer at edge 4. Samples, AXI accesses and
fabric words offered in between are not taken. A pin change within the setup
window of an edge can move either sequence by one edge. Each pin must be held
low for at least four edges of its clock with the clock running, because the
synchronizer flip-flops have no reset.

5 Timing budgets
================

The port budgets are given in the following table. Each counts from the mean
clock arrival at the block's registers of that domain, which the Liberty
model gives as the insertion delay from the clock pin. The minimum input and
output delays are 0 ps.

==============  ========  ==================================================================
Interface       Clock     Budget
==============  ========  ==================================================================
Channelizer     clk_core  chn\_ inputs change no earlier than the edge and are valid by
                          350 ps after it
Soft output     clk_core  dec\_ outputs change no earlier than the edge and are valid by
                          550 ps after it, which leaves 450 ps to the decoder
AXI4-Lite       clk_cfg   cfg\_ inputs valid by 900 ps after the edge, cfg\_ outputs valid
                          by 1,100 ps after it, which leaves 900 ps
Fabric in       clk_fab   fab_in\_ inputs valid by 500 ps after the edge
Fabric out      clk_fab   fab_out\_ outputs valid by 611 ps after the edge, which leaves
                          500 ps
==============  ========  ==================================================================

Neither the channelizer nor the decoder interface has backpressure. The
block takes a sample at every clk_core edge with chn_valid high, and the
decoder must take a symbol at every edge with dec_valid high. The AXI ports
are on clk_cfg, the divided clock, so the chip's AXI interconnect must drive
them from clk_cfg or from a clock in phase with it.

6 Traffic limits
================

Detection on a carrier is held off while its burst is on air, and a later
burst waits behind the replay of the one before, so bursts of one carrier
may follow each other with no guard time, each with its preamble. The
limits that bear on the traffic the system may send are given in the
following table, with the section of the specification chapter that gives
the exact rule.

===================================  ==================================================  ===============
Traffic                              Outcome                                             Rule
===================================  ==================================================  ===============
Bursts of one carrier back to back   The replay lag grows until a burst is dropped for   ingress, 6.1
without a preamble                   age and counted.
Many UWs ending together             Jobs start every 256 cycles, and a burst whose      ingress, 7.1
                                     first frame has left the buffer is dropped and
                                     counted. Of 32 one-slot UWs in one frame 24 or 25
                                     are served.
More than 32 bursts held at once     The 32 records are shared by all carriers, and a    ingress, 5.1
                                     detection that finds none free is dropped and
                                     counted.
===================================  ==================================================  ===============

7 Fabric pass-through
=====================

The fabric bus crosses the instance through two register stages on clk_fab,
with no connection to the rest of the block. A word taken at clk_fab edge E
leaves after edge E + 1. Stage one lies just inside the north buffer row, so
each fab_in\_ pin drives 45 to 52 um of M5 (8 to 9 fF) and one register
input. The chip's driver must keep that transition within the 70 ps data
limit.

8 Power
=======

The block's supply pins are its M9 straps, and the chip's grid must connect
to every one of them. The static IR-drop limit of 2 % per rail is shared
between the levels because their drops add. The block takes 1.0 % (7 mV at
0.7 V) from its M9 pins to any cell or macro, and the chip must deliver every
M9 pin within 1.0 % of nominal, on VDD and on VSS alike. The macros draw
88 mW (about 126 mA at 0.7 V) for this analysis, and the standard cells add
their share at the activity of the workload run, which the power-grid run
reports.

9 Test
======

The block has 16 scan chains: 14 on clk_core, one on clk_cfg and one on
clk_fab. Chains never mix domains. The test pins must be held as given in
the following table.

==========  ==============  ==========================================
Pin         Function mode   Shift mode
==========  ==============  ==========================================
scan_en     0               1
scan_mode   0               1
scan_in     any value       chain data, chain n on scan_in[n]
scan_out    ignored         chain data, chain n on scan_out[n]
==========  ==============  ==========================================

In shift mode all three clocks run at 5.000 ns (200 MHz) and the reset
synchronizers pass their pins directly. Chains 0 to 13 shift on clk_core,
chain 14 on clk_cfg and chain 15 on clk_fab.

10 Hand-off views
=================

The block is handed over with the views given in the following table.
``make views`` builds them from the signed-off layout into
build/wasaga_demod/views.

======================  ==============================  ===============================================
View                    File                            Content
======================  ==============================  ===============================================
GDS                     wasaga_demod.gds                Layout of the block, with the macro views
                                                        merged
LEF                     wasaga_demod.lef                Outline, pins on their edges and layers, the
                                                        M9 supply pins, and M1 to M9 closed over the
                                                        whole block
Liberty, set-up         wasaga_demod_ss_eol.lib         End-of-life timing model at SS
Liberty, hold           wasaga_demod_ff.lib             Timing model at FF, capture clock aged
Netlist                 wasaga_demod.v                  Verilog netlist of the routed block with its
                                                        VDD and VSS connections
Netlist with fill       wasaga_demod_physical.v         The same with the fill and tap cells
SPEF                    wasaga_demod_ss.spef, _tt, _ff  Extracted parasitics at each sign-off corner
SDC                     wasaga_demod_func.sdc,          Port constraints of each mode, with ideal
                        wasaga_demod_shift.sdc          clocks, drivers and loads
Grade set-up script     wasaga_demod_grade.tcl          Derates of each corner role and the transition
                                                        limits, sourced by each SDC
Trunk-layer report      wasaga_demod_trunk_layers.txt   Trunk wire length of each clock on each layer
                                                        and its share on M6 and M7
======================  ==============================  ===============================================

The Liberty models carry the grade's derates of their corner, given in
the specification's grade chapter, and name them in their header. The SS
model is the end-of-life set-up view. It gives the timing of the block after
15 years of continuous duty, and the chip must time against it rather than
against a fresh model. The FF model is the hold view, with the capture
clock slowed by aging. The macro figures in both rest on typical-only views
derated by 10 %, so they are estimates.

Both models are written from the functional mode with the clocks
propagated from the clock pins, with no driving cell and no source latency.
The chip's own clock transition and the clk_cfg window of section 3.2 are
therefore timed at the chip. The models give the reset pins a set-up arc
to their clock that stands for the block's maximum delay of one period,
and the chip should time those pins as asynchronous, as section 4 gives.
Each model agrees with static timing of the routed block at its corner
within 2 ps, at a clock transition of 30 ps, a data transition of 20 ps and
a load of 4 fF (``make model-check``).

The kit has one set of extraction rules for its three corners, so the three
SPEF files hold one extraction.

..
   ============================================================================
   017-bus-repair.rst
   Fabric bus steps repaired after routing, and timing models set on the timer
   ============================================================================

==================================
017 Bus repair and model checks
==================================

1 Changes
=========

Two changes, both judged on the layout of run 014 in a clone whose build
held that of the release run (6 threads).

- flow/eco.tcl (commit 67885a0): after the repair on extracted wires, the
  stage lists every piece of fabric-bus wire outside M2-M5, holds the
  other signal nets with M5 wire within 1 um of such a piece to M6-M7,
  where their crossings over the macros run anyway, destroys the wires of
  those nets and of the bus net, and routes them again (up to three
  rounds). Only the repair stage and those after it were rebuilt.
- flow/views_model.tcl and flow/model_derate.py (commit af6d4c1): the
  model session times each clocked input's set-up and hold at the tables'
  first point (both transitions 0) from the path pieces, so that neither
  port delays nor clock uncertainty enter, and each check table of the
  model is moved so that its first point equals that time. The reset pins,
  which have no clocked check, keep the writer's tables.

2 Layout
========

The repair stage ran two rounds: the first rerouted the two bus nets of
run 014 with 3 crossing nets held to M6-M7, and left four pieces on
fab_out_data[78]; the second rerouted that net with 12 crossing nets, and
the third round found no piece. Each round's detailed routing took about
5 s and left no marker. The final DEF has md5 b409326e...

=====================================  ====================  ====================
Figure                                 Run 014               Run 017
=====================================  ====================  ====================
Fabric bus wire outside M2-M5          0.56 um (4 pieces)    0
Router markers                         0                     0
Setup, worst (func, SS, final stage)   36.9 ps               36.9 ps
Hold, worst (func, FF, final stage)    4.8 ps                4.8 ps
clk_core insertion max                 310.2 ps              310.2 ps
Skew, clk_core / clk_cfg / clk_fab     34.0 / 24.3 / 9.8     34.0 / 24.3 / 9.8
clk_cfg mean arrival to clk_core's     -13.7 ps              -13.5 ps
Clock transition, worst                43.6 ps               43.6 ps
Trunk share, clk_core / cfg / fab      97.7 / 95.5 / 96.7 %  97.7 / 95.5 / 96.7 %
=====================================  ====================  ====================

``make fabric-check`` passes (3,742 bus nets, all wire on M2-M5) and the
clock report passes.

3 Models
========

``make views`` rebuilt the views from this layout; the LEF and the port
constraints are unchanged, and the models equal each other at 4 and at 6
threads. The check tables moved by -5.16 ps at most at SS and -2.59 ps at
FF (cfg_wstrb[1] hold, fall); elsewhere the moves are about -0.06 ps.

.. code-block:: text

   model check: PASS 2948 arcs within 2 ps      (SS model)
   model check: PASS 2948 arcs within 2 ps      (FF model)
   model check: fault arc caught
   model check: fault group caught
   model check: fault syntax caught

The largest differences left are the set-up arcs of fab_in_data[88],
-1.62 ps (SS) and -1.79 ps (FF) at the compared transitions, where the
writer's steps in transition differ from the timer's. The step of
model_derate.py stops on a check line that it cannot read and on a check
arc without a time; both were seen to fail so.

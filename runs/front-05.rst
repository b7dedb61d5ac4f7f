===============================================
front-05: output registers at the front end's pins
===============================================

1. Run
======

The front end was placed again from its global placement of front-04, with
its output registers moved to their pins, and taken on through the clock
tree, global route, detailed route, ECO and GDS. Every stage ran on 7
threads (cores 0 to 6).

2. Output registers at their pins
=================================

In front-04 the output ports read 139 ps short with global-route parasitics.
The registers that drive them sat beside their fan-in, up to 160 um from the
east pins, and a 2x inverter drove the whole wire to the port buffer:

::

   u_dispatch/req_tag[45]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)      66.90  439.51
   u_dispatch/_0673_/Y (INVx2_ASAP7_75t_R)        32.34 fF 266 ps  84.71  524.22
   output1969/Y (BUFx2_ASAP7_75t_R)                               189.30  713.52
   slack (VIOLATED)                                                     -138.93

The register's own input path had 842 ps to spare. The placement stage now
moves each register that drives an output through at most two single-load
inverters or buffers next to its pin, with those cells (275 registers), and
the legaliser spreads them along the edge. After the clock tree the worst
output port met its budget, and the six misses left were the scan outputs,
whose chains end on flops far from their pins.

::

   FLOW PLACE 275 output registers moved to their pins
   FLOW TIMING placed   slow  setup WS    -20.1 ps  TNS    -1992.8 ps  hold WS    22.5 ps
   FLOW TIMING cts      slow  setup WS    -31.5 ps  TNS     -132.8 ps  hold WS    10.2 ps
   FLOW TIMING cts      fast  setup WS     23.6 ps  TNS        0.0 ps  hold WS     4.9 ps
   FLOW CLOCK cts    slow  flops   6448 pins  insertion min  288.2 mean  312.4 max  322.9 ps  skew  34.8 ps

3. Global route
===============

With a quarter of the tracks kept back, as in the other levels, the global
router still overflowed by 108 after its 50 rounds of rerouting, and the
detours took setup to -275 ps and hold to -122 ps. The 213 overflowing cells
of a trial with five rounds lay in the 8 um channel between the two stage
register files and along the east pins. The front end now keeps back 15%.

::

   (25% kept back)
   FLOW ROUTE global overflow 108
   FLOW TIMING routed   slow  setup WS   -275.2 ps  TNS  -260325.1 ps  hold WS  -122.4 ps
   (15% kept back)
   FLOW ROUTE global overflow 0
   FLOW TIMING routed   slow  setup WS   -105.2 ps  TNS   -23755.3 ps  hold WS   -32.5 ps
   FLOW TIMING routed   fast  setup WS     65.1 ps  TNS        0.0 ps  hold WS   -21.7 ps

Global-route parasitics also double the capacitance of the top nets of the
clock tree (clknet_1_0__leaf_clk: 7.6 fF estimated at placement, 17.3 fF
routed), which cross the stage register files at the south edge. Skew grows
from 33 ps to 71 ps, and hold on scan paths between gated and free branches
goes 40 ps short. This was found in a trial on the database of front-04 and
has no fix yet.

With 15% kept back the router needed no overflow at the end, and hold repair
at global route finished this time (2,375 endpoints, about 25 minutes), since
the routed skew no longer came with detours:

::

   FLOW ROUTE global overflow 0 after repair
   FLOW TIMING grt      slow  setup WS   -105.2 ps  TNS   -30812.6 ps  hold WS    22.1 ps
   FLOW TIMING grt      fast  setup WS     54.7 ps  TNS        0.0 ps  hold WS     9.4 ps

The setup repair at global route is still skipped for the front end, so the
output ports that met after the clock tree read short again (``req_key[51]``
-82.4 ps, where a 1x inverter and the port buffer drive 10 and 9 fF), and the
scan outputs read up to 107.6 ps short.

A trial on a copy of this database, run beside the flow on 8 threads, gave
the setup repair a budget of the worst path only (``-repair_tns 0``). It took
the worst slack from -95.3 to -38.6 ps in its first 50 moves, within a few
minutes, and then spent its time on one reorder-unit path
(``u_reorder/listed_q[1]``).

4. Clock wires at global route
==============================

Two trials on the clock tree database, each on 4 threads, routed the front
end globally with 15% of the tracks kept back and read the tree with
global-route parasitics. The following table gives the clock pins' spread at
SS against the placement estimate (34.8 ps).

========================  ===========  ==============  =============
Clock layers              Skew at SS   Mean insertion  Hold at FF
========================  ===========  ==============  =============
M4 to M6 (the flow's)     53.5 ps      328.1 ps        -21.7 ps
M2 to M6                  84.7 ps      334.6 ps        -43.4 ps
========================  ===========  ==============  =============

The flow's layers stay. With 25% kept back in front-04 the same growth was
from 33 to 71 ps, so part of it came from detours around congestion.

5. Detailed route
=================

The detailed route started from the global route above and was stopped in
its third pass, so that the machine was free for other runs. Its first two
passes left 35,283 and then
14,544 violations, each pass taking about 20 minutes on 7 threads, against
6,053 and 846 on the bank. The thinner track reserve leaves the detailed
router much more to clean up. The ECO, final database, GDS, views and the
whole sign-off run of the front end are still to come.

==================================================================
top-05: the top to GDS on the final partition views, and sign-off
==================================================================

1. Run
======

The top was built by make on an empty build folder: up to detailed route
on the early views (the bank's final views of bank-09 and views of
front-07's clock-tree database, ``make views-early-top route-top``, 4
threads on cores 0 to 3), and its ECO, fill and GDS on the final views of
bank-09 and front-07 (``make views-top final-top``, 8 threads on cores 0
to 7). The flow is that of commit 5d45b2e; the ECO stage first stopped on
an escaped instance name in its swap list, which that commit mends (the
stage then ran again from the routed database).

::

   FLOW OUTLINE own cells 1466.0 um2, bank 105.894 x 174.690, front 133.002 x 96.660, strip 96.66, die 231.498 x 475.470 um
   FLOW CHANNELS widest 9.708 um
   FLOW SCAN stitched 1994 clk flops into 12 chains and 80 reg_clk flops into one, at most 167 a chain
   FLOW PLACE 266 output drivers moved to their pins
   FLOW TIMING placed   slow  setup WS      0.4 ps  TNS        0.0 ps  hold WS    39.6 ps
   FLOW CLOCK cts    slow  flops   2074 pins  insertion min  184.4 mean  472.3 max  497.9 ps  skew 313.6 ps
   FLOW CLOCK cts    slow  blocks     5 pins  insertion min  196.4 mean  245.3 max  281.2 ps  skew  84.8 ps
   FLOW TIMING grt      slow  setup WS     24.6 ps  TNS        0.0 ps  hold WS    32.3 ps
   FLOW TIMING grt      fast  setup WS    175.6 ps  TNS        0.0 ps  hold WS     6.1 ps
   FLOW ROUTE detailed violations 0

Global route took 20 minutes and detailed route 21, on 4 threads.

2. ECO on the final views
=========================

Read with the partitions' final views, the routed top missed setup by
113.7 ps on one path and hold at FF by 10.4 ps; the ECO mended both:

::

   FLOW TIMING routed   slow  setup WS   -113.7 ps  TNS     -113.7 ps  hold WS    14.8 ps
   FLOW TIMING routed   fast  setup WS     60.5 ps  TNS        0.0 ps  hold WS   -10.4 ps
   FLOW ECO slew misses 42, capacitance misses 1
   FLOW ECO setup round 1: 4 cells to SLVT, setup WS 8.8 ps TNS 0.0 ps
   FLOW ECO 46 cells swapped on the routed database
   FLOW ECO hold buffer for u_front/tup_valid (hold -10.4 ps, setup 132.6 ps)
   FLOW ECO hold buffer for u_front/tup_build (hold -8.1 ps, setup 312.5 ps)
   FLOW ECO 27 hold buffers placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS      8.8 ps  TNS        0.0 ps  hold WS    14.8 ps
   FLOW TIMING final    fast  setup WS     93.7 ps  TNS        0.0 ps  hold WS     1.4 ps
   FLOW CLOCK final  slow  flops   2074 pins  insertion min  198.9 mean  482.4 max  510.2 ps  skew 311.3 ps
   FLOW CLOCK final  slow  blocks     5 pins  insertion min  217.3 mean  258.1 max  288.9 ps  skew  71.6 ps
   FLOW FINAL cells 13639, cell area 1969.3 um2, utilisation 81.8%, SLVT 2.2%

The hold misses lay on the front end's tuple inputs. The routed front
end's clock reaches its flops later than its clock-tree database did,
from which the early view was written (front-07: mean insertion 355.2 ps
against 337.0 ps at SS), which fits misses of this size at its inputs; the
paths were not traced one by one. The setup miss of top-04 on
``m_result_tvalid`` did not come back.
``top-05-route.png`` is the final database with the partitions as blocks.

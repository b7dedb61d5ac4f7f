=====================================================================
front-12: synthesis without six-input AND-OR cells
=====================================================================

1. Run
======

The front end on the flow of commit 2437cb4 (synthesis leaves out OA33x2,
AO33x2, OA222x2, AO222x2, AO322x2 and the AO33n and OA33n cells), built by
``make final-front views-front`` from synthesis on cores 0 to 7 at 8
threads, the thread count of ``make signoff``. Beside it, front-12p ran
front-11's netlist with two sites of placement padding on each side of those
cells in every legalisation (cores 8 to 14, 7 threads, a side checkout); it
was stopped after the first pass of its detailed route.

::

   FLOW OUTLINE cells 5994.9 um2, macros 1030.0 um2, die 134.946 x 96.660 um
   FLOW TIMING placed   slow  setup WS    -23.3 ps  TNS     -670.1 ps  hold WS    22.9 ps
   FLOW PLACED cells 45047, utilisation 59.0%, SLVT 3.9%
   FLOW SCAN restitched 24 chains by clock leaf: 6448 flops, at most 270 a chain, each ending beside its pin, 206 shift-path buffers removed
   FLOW TIMING cts      slow  setup WS    -64.0 ps  TNS     -442.2 ps  hold WS    13.7 ps
   FLOW CLOCK cts    slow  flops   6448 pins  insertion min  280.8 mean  308.9 max  324.9 ps  skew  44.1 ps
   FLOW TIMING grt      slow  setup WS    -73.9 ps  TNS   -16691.3 ps  hold WS    27.1 ps
   FLOW ROUTE detailed violations 0
   FLOW TIMING routed   slow  setup WS   -109.9 ps  TNS   -46984.4 ps  hold WS    26.5 ps
   FLOW ECO 5132 cells moved to SLVT for setup
   FLOW ECO 25 cells sized up
   FLOW ECO 3 hold buffers and 31 resized cells placed and routed, 0 violations
   FLOW TIMING retime1  slow  setup WS    -40.5 ps  TNS      -76.5 ps  hold WS   -10.3 ps
   FLOW TIMING retimed2 slow  setup WS     -6.2 ps  TNS       -6.2 ps  hold WS   -10.3 ps
   FLOW ECO retime round 3: 0 threshold swaps listed
   FLOW TIMING final    slow  setup WS     -6.2 ps  TNS       -6.2 ps  hold WS   -10.3 ps
   FLOW TIMING final    fast  setup WS    109.3 ps  TNS        0.0 ps  hold WS     1.0 ps
   FLOW FINAL cells 49740, cell area 6695.6 um2, utilisation 61.6%, SLVT 15.0%

2. Route
========

The detailed router's violations after each pass, against front-11 and
front-12p:

==========  =====  =====  =====  ====  ====  ====  ====
Pass        1      2      3      4     5     6     7
front-12    12969  3905   2881   41    1     1     0
front-11    12255  8837   8767   3961  2534  1657  1359
front-12p   18398
==========  =====  =====  =====  ====  ====  ====  ====

front-12 routed clean after pass 7. The global route's timing was -73.9 ps
against front-11's -120.3 ps, and its congestion map
(``runs/front-12-congestion.png``) no longer shows the dark square at
(100, 50) um. The padding alone (front-12p) started its route with more
violations than front-11 and was not taken further.

3. Sign-off
===========

``signoff run signoff/hje_front.toml -j 7 --record`` (cores 8 to 14):

::

   FAIL  slack        50 of 54 items passed, 572 s
           fail setup/func/SS: -0.006234 ns (at least 0), u_reorder/ahead_q[0]$_SDFFE_PP0P_/QN to u_reorder/listed_q[1]$_SDFF_PP0_/D; 1 of 13164 endpoints miss, by 0.006234 ns in all
           fail setup/bist/SS: -0.006234 ns (at least 0), u_reorder/ahead_q[0]$_SDFFE_PP0P_/QN to u_reorder/listed_q[1]$_SDFF_PP0_/D; 1 of 13168 endpoints miss, by 0.006234 ns in all
           fail hold/shift/SS: -0.008539 ns (at least 0), scan_in[7] to u_ingest/out_data[195]$_DFF_P_/SI; 1 of 13210 endpoints miss, by 0.008539 ns in all
           fail hold/shift/TT: -0.000335 ns (at least 0), scan_in[7] to u_ingest/out_data[195]$_DFF_P_/SI; 1 of 13210 endpoints miss, by 0.000335 ns in all
   FAIL  ir           1 of 2 items passed, 723 s
           fail drop/VDD: 0.93071 % (at most 0.75), 6.51 mV at clkbuf_macro_u_stage0_u_macro (52.758, 32.67)
   PASS  rtl          7 of 7 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 956 s   (28 of 30 and 17 of 20)
   SIGNOFF FAIL hje_front (not signed off): 25 passed; failed: ir, slack

Passed besides: lock, size, structure, design, equiv, placement, lvs,
electrical, parasitics, corners, crossings, exceptions, clocks, constrained,
sdc, grid, routing, coverage (100% lines, 99.68% branches), bench, power,
macros, gatesim and drc (36 of 140 windows). The rtl check, open since
front-07, passes: the packed arrays of finding I-9 hold on the routed
netlist.

The misses, each traced:

* Setup -6.2 ps, one endpoint: ``u_reorder/ahead_q[0]`` to
  ``u_reorder/listed_q[1]``. Every cell on the path is SLVT; ``ahead_q[0]``
  feeds the entry selection through six BUFx3 and BUFx4f at fanout ten
  (390 ps), and its clock arrives 45 ps after the capturing register's.
* Hold -8.5 ps at SS in shift: ``scan_in[7]`` to its first flop. The ECO's
  hold search read +21.1 ps at SS on this front end before its own route and
  -10.3 ps after it: the cells around the input buffer were resized and
  their nets routed again after the hold buffers had been chosen.
* IR 0.93% on VDD against 0.75%, at the clock buffer of the stage macro
  ``u_stage0`` (52.8, 32.7) um; front-10 read 0.54%. This run carries 15.0%
  SLVT cells (front-10: 10.1%). The drop map and the grid near that macro
  were not read yet.

4. Changes from this run
========================

The ECO's second pass (commit of this record): after the second timing, the
endpoints under the hold margin at either corner get buffers, and cells on
a path that still misses with all cells in SLVT go up one size on trial,
both placed and routed on the ECO database and timed once more. Tried on a
copy of this run's ECO database (cores 12 to 14): two hold buffers for
``scan_in[7]``'s flop, and four cells sized up (-6.2 to -4.2 ps in the
trial's own timing before the route). After its route the flow's timing read
setup -4.3 ps and hold +10.2 ps at SS and +7.7 ps at FF, and the threshold
swaps that follow took setup to -3.3 ps:

::

   FLOW ECO 2 hold buffers and 4 resized cells placed and routed, 0 violations
   FLOW TIMING retime5  slow  setup WS     -4.3 ps  TNS       -4.3 ps  hold WS    10.2 ps
   FLOW TIMING retime5  fast  setup WS    109.4 ps  TNS        0.0 ps  hold WS     7.7 ps
   FLOW TIMING retimed5 slow  setup WS     -3.3 ps  TNS       -3.3 ps  hold WS    10.2 ps

The second pass has not been run through the final stage and sign-off.

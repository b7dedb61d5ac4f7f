=====================================================================
front-07: the front end to GDS, views and a whole sign-off run
=====================================================================

1. Run
======

The front end was built by make on an empty build folder, with the flow of
commit 0c4657c, from synthesis to GDS and views (``make final-front
views-front``, 11 threads on cores 4 to 14). Two changes against front-06:

- the east pins stand four tracks apart rather than two, so that they, and
  the output registers that the placement stage moves to them, spread over
  more of the edge (front-06 had its last M2 shorts there);
- the detailed route ends after pass 15, and the ECO's route too, so that
  the engine reaches GDS and a whole sign-off run within one working
  session. The violations left stay in the database and are listed.

Stage figures from the flow's own lines:

::

   FLOW OUTLINE cells 5893.6 um2, macros 1030.0 um2, die 133.002 x 96.660 um
   FLOW SCAN stitched 6448 flops into 24 chains of at most 269
   FLOW PLACE 275 output registers moved to their pins
   FLOW TIMING placed   slow  setup WS    -21.7 ps  TNS     -302.7 ps  hold WS    22.6 ps
   FLOW PLACED cells 43512, utilisation 58.9%, SLVT 4.1%
   FLOW CLOCK cts    slow  flops   6448 pins  insertion min  304.7 mean  337.0 max  351.3 ps  skew  46.6 ps
   FLOW CLOCK cts    slow  macros     4 pins  insertion min  358.0 mean  362.2 max  366.5 ps  skew   8.4 ps
   FLOW TIMING cts      slow  setup WS    -41.2 ps  TNS     -210.8 ps  hold WS    11.0 ps
   FLOW ROUTE global overflow 0
   FLOW TIMING grt      slow  setup WS    -83.7 ps  TNS   -20692.5 ps  hold WS    17.4 ps
   FLOW TIMING grt      fast  setup WS     79.6 ps  TNS        0.0 ps  hold WS     2.0 ps

Synthesis to the end of global route took 75 minutes (12:39 to 13:54).

2. Detailed route
=================

The router's violation counts after each pass, from its log, beside
front-06's (same global-route settings, pins two tracks apart):

=====  ========  ========  =====  ========  ========
Pass   front-07  front-06  Pass   front-07  front-06
=====  ========  ========  =====  ========  ========
0      31,086    35,283    8      1,112     1,346
1      11,714    14,544    9      922       1,296
2      10,087    13,454    10     726       1,005
3      2,756     4,059     11     461       766
4      1,778     2,206     12     381       481
5      1,330     1,751     13     341       381
6      1,222     1,598     14     214       319
7      1,140     1,452     15     156       204
=====  ========  ========  =====  ========  ========

The route took 2 h 7 min on 11 threads (6 h 50 min of processor time), and
left 156 violations in the database: 87 end-of-line keep-out and 27
end-of-line spacing misses (mostly M2 and M4), 17 shorts (M2 and M3),
12 metal spacing and 9 cut spacing misses. 120 of them lie in one 10 um
square at (90, 40) um and 23 at (60, 80) um, all on nets of the reorder
unit; none is left at the east pins, where front-06 kept its last shorts.

The congestion map of global route (``front-07-congestion.png``) shows the
reorder unit's middle of the die as the densest region. The router's
layer report reads 57% of M2 and 55% of M3 in use, against 24% of M5 and
33% of M6: the global router keeps to the lower layers, which the cells'
pins also need.

3. Global-route probe for the next pass
=======================================

Two global routes of this clock-tree database on 2 threads (no repair),
with 15% of every layer kept back as the flow does, and with 45% of M2,
35% of M3, 15% of M4 and 10% of M5 and M6 kept back:

=======  ====================  ====================
Layer    15% on every layer    45/35/15/10/10%
=======  ====================  ====================
M2       184,772 (56.2%)       124,923 (60.7%)
M3       237,465 (53.5%)       200,170 (59.1%)
M4       167,106 (47.8%)       195,222 (55.8%)
M5       81,774 (23.8%)        127,410 (36.8%)
M6       76,202 (32.2%)        106,097 (39.4%)
=======  ====================  ====================

Demand in tracks, with the share of the layer's resource. Both routed with
no overflow, and the wire grew by 1.4% (529,526 to 536,826 um). The second
setting moves a third of M2's demand and a sixth of M3's to M4 to M6, away
from the layers where the violations stay. It was found after this run's
detailed route had started, so it is not in the flow yet; it is the next
change to judge on the front end, by the detailed router's pass counts.

4. ECO
======

The post-route ECO read the routed database with the flow's extraction:

::

   FLOW TIMING routed   slow  setup WS   -102.0 ps  TNS   -55725.2 ps  hold WS    12.1 ps
   FLOW TIMING routed   fast  setup WS     20.2 ps  TNS        0.0 ps  hold WS     3.7 ps
   FLOW ECO slew misses 20, capacitance misses 0
   FLOW ECO setup round 1: 4650 cells to SLVT, setup WS -62.1 ps TNS -2108.1 ps
   FLOW ECO setup round 2: 60 cells to SLVT, setup WS -60.9 ps TNS -1631.2 ps
   FLOW ECO setup round 3: 34 cells to SLVT, setup WS -60.0 ps TNS -1289.5 ps
   FLOW ECO setup round 4: 20 cells to SLVT, setup WS -52.4 ps TNS -968.2 ps
   FLOW ECO setup round 5: 16 cells to SLVT, setup WS -48.6 ps TNS -904.3 ps
   FLOW ECO setup round 6: 17 cells to SLVT, setup WS -48.6 ps TNS -821.4 ps
   FLOW ECO 4797 cells moved to SLVT for setup
   FLOW ECO hold buffer for u_ingest/skid_data_q[195]$_DFF_P_/SI (hold 3.7 ps, no setup check)
   FLOW ECO hold buffer for u_stage0/u_macro/wdata_in[7] (hold 5.2 ps, setup 579.5 ps)
   FLOW ECO hold buffer for u_stage0/u_macro/wdata_in[27] (hold 5.7 ps, setup 580.8 ps)

Routed, the front end read -102.0 ps against front-06's -157.7 ps (TNS
-55.7 ns against -123.4 ns). The ECO's route was first run with its end
pass at 15, as the commit of this run's start had it. It was stopped while
the hold buffers were being placed, since each further pass over the
violations that the main route left takes 8 to 13 minutes, and the ECO's
route now ends after pass 3 (commit 14194dd); the stage was then run again
from the routed database. Its route stopped once with DRT-1231 on a scan
enable pin (``u_reorder/g_links[1].g_entry[4].seq_q[2]/SE``); the stage
removed the wire of that net (``net596``) and routed again, and passes 0 to
3 left 195, 159, 157 and 142 violations.

5. Final database, GDS and views
================================

::

   FLOW FILL 0 empty sites left in 838 rows
   FLOW TIMING final    slow  setup WS    -48.6 ps  TNS     -821.5 ps  hold WS    21.1 ps
   FLOW TIMING final    fast  setup WS     20.2 ps  TNS        0.0 ps  hold WS     6.0 ps
   FLOW CLOCK final  slow  flops   6448 pins  insertion min  314.3 mean  355.2 max  377.0 ps  skew  62.8 ps
   FLOW CLOCK final  slow  macros     4 pins  insertion min  374.6 mean  377.0 max  378.7 ps  skew   4.1 ps
   FLOW CLOCK final  fast  flops   6448 pins  insertion min  177.0 mean  207.5 max  222.3 ps  skew  45.3 ps
   FLOW FINAL cells 50742, cell area 6794.7 um2, utilisation 63.3%, SLVT 13.7%
   FLOW STREAM 0 wire shapes drawn again into build/hje_front/6_final.gds
   FLOW VIEWS hje_front slow written from 6_final, 26 test ports freed

The GDS and the three timing views (one corner a session) were written by
make; the whole chain from the routed database to the views took
29 minutes. ``front-07-route.png`` is the final database with M4 and the
cells shown.

6. Sign-off
===========

The whole run (``signoff run signoff/hje_front.toml -j 7 --record``,
cores 8 to 14, 31 minutes) on the final database and GDS printed SIGNOFF
FAIL, with 19 checks passed (among them equiv, bench, coverage, mutants,
gatesim, power, ir, crossings, constrained, sdc and exceptions) and eight
failed:

::

   FAIL  structure    5 of 6 items passed, 56 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": crd_match[1], crd_match[3], crd_match[5], crd_match[7]
   FAIL  lvs          6 of 7 items passed, 299 s
           fail shorts: 18 shorts: VDD to u_reorder/_22293_, u_reorder/_07911_ to u_reorder/_22189_, ...
   FAIL  electrical   16 of 19 items passed, 385 s
           fail slew/func/SS: 1 pins over; worst u_ingest/skid_data_q[29]$_DFF_P_/SI 0.3412 ns (at most 0.32)
   FAIL  slack        48 of 54 items passed, 386 s
           fail output_setup/func/SS: -0.047349 ns (at least 0), u_output/g_queue[4].rowid_q[2]$_DFFE_PP_/QN to scan_out[9]; 4 of 338 endpoints miss, by 0.1483 ns in all
           fail setup/func/SS: -0.044747 ns (at least 0), g_lane[0].u_lane/out_data[53]$_DFFE_PP_/QN to u_reorder/listed_q[1]$_SDFF_PP0_/D; 49 of 13164 endpoints miss, by 0.6693 ns in all
           fail output_setup/func/TT: -0.004984 ns (at least 0), u_output/g_queue[4].rowid_q[2]$_DFFE_PP_/QN to scan_out[9]; 1 of 338 endpoints miss, by 0.004984 ns in all
   FAIL  routing      4 of 20 items passed, 1009 s
   FAIL  drc          3 of 5 items passed, 1174 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (96.30, 47.92) in hje_front, (96.33, 47.92) in hje_front; stock blocks have none
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (94.60, 48.83) in hje_front; stock blocks have none
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1424 s
   FAIL  rtl          4 of 6 items passed, 1752 s
           fail outputs: 2 of 318 outputs differ from the RTL: res_kind[0], res_kind[1]
           fail registers: 4934 of 6411 registers' next states differ from the RTL: u_output.token_kind_q[0], u_reorder.listed_now, ...
   FAIL  clocks       12 of 15 items passed, 1823 s
           fail slew/func/TT: 73.017 ps (at most 60), u_output/g_payload[1].data_q[77]$_DFF_P_/CLK; 1 of 6448 pins over
   figures: ... cell_area_um2=6794.7 wire_length_um=4.4953e+05 power_mw=42.197 period_ns=1 setup_slack_ns=-0.047349 hold_slack_ns=0.005084 timed_endpoints=40556 ...
   SIGNOFF FAIL hje_front (not signed off): 19 passed; failed: rtl, structure, routing, drc, lvs, slack, clocks, electrical

The bist and shift modes fail the same items as func. Routing lists 142
rule markers in 15 rules and 19 shorts, all on nets of the reorder unit or
between them and the supplies, at (60, 80) um and (89 to 100, 46 to 54) um,
which is where the detailed route left its violations; drc (on 40 windows,
as its note says) and lvs see the same places. Other figures: IR drop
0.47% on VDD and 0.54% on VSS, 42.2 mW at TT on the workload, coverage
100% of lines and 99.67% of branches, mutants 26 of 30 and 17 of 20, hold
+5.08 ps.

What was done on the misses:

- structure: the upper bit of each bank's two-bit match credit is 0 by
  design (``hje_front_output``, credit stage). The four outputs are now
  listed under ``[[allow]]`` with that reason, and a run of structure alone
  (``--only structure``) then passed 7 of 7 items. The whole run was not
  repeated.
- rtl: the check found 42 registers of the RTL and 46 of the final netlist
  without a partner (on one side ``u_output.park_ahead_q``, ``step_q`` and
  ``res_kind``, on the other ``config_q[28:31]`` and ``u_output.crd_match``
  among others) and then read res_kind[1:0] and 4,934 of 6,411 next states
  as different. The equivalence of the final netlist with the synthesised
  one, and gate-level simulation of both (24 of 24 runs), passed in the
  same run. The cause was not traced; the item is open.
- the rest (routing, lvs, drc, slack, electrical, clock slew) stand open
  in the pending list with their figures.

The project's own checks on the final netlist: the scan shift simulation
passed (24 chains of 261 to 269 flops, 1,172 shift cycles), and the SRAM
pins' functional slack at SS is at least 405.1 ps (read data) against the
30 ps bar.

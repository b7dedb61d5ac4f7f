=====================================================================
front-10r: the ECO with a second timing on its own route
=====================================================================

1. Trials
=========

Two trials of the ECO stage on front-10's databases, in a scratch build
folder, before the whole rebuild of commit 9b6338b:

* ``eco_retime.tcl`` alone (find and apply, 4 threads), on front-10's ECO
  database ``5_3_eco.odb``, whose final timing was -73.4 ps at SS.
* the whole ECO stage (``eco.tcl``, 3 threads), on front-10's routed
  database ``5_2_route.odb``, with its setup and upsizing loops cut to one
  round each to reach the new parts sooner (a copy of the script; the
  committed script runs six and four rounds).

Both time the database at SS and FF with the flow's own extraction.

2. Second timing on front-10's ECO database
===========================================

::

   FLOW TIMING retime1  slow  setup WS    -73.4 ps  TNS     -549.1 ps  hold WS    15.1 ps
   FLOW ECO retime round 1 pass 6: 6 cells to SLVT, setup WS -34.5 ps TNS -34.5 ps
   FLOW ECO retime round 1: 53 threshold swaps listed
   FLOW ECO retime round 2 pass 12: 3 cells to SLVT, setup WS -16.8 ps TNS -16.8 ps
   FLOW ECO retime round 2: 80 threshold swaps listed
   FLOW ECO retime round 3 pass 17: 4 cells to SLVT, setup WS -4.6 ps TNS -4.6 ps
   FLOW TIMING retimed3 fast  setup WS    107.1 ps  TNS        0.0 ps  hold WS     5.9 ps
   FLOW ECO retime round 3: 75 threshold swaps listed

The first timing after the route agreed with sign-off's figure of front-10
(-73.4 ps). The rounds were cut at 6, 12 and 20 passes while the trial ran;
the third round also swaps the capturing register. The path left was the
same one as in front-10, ``g_lane[1].u_lane/out_data[53]`` to
``u_reorder/listed_q[1]``, now wholly in SLVT: its 84 um net from the lane's
register to the reorder unit's buffer tree takes 118 ps, and three BUFx2 and
BUFx3 at fanout ten take 82 to 84 ps each.

3. The whole ECO on front-10's routed database
==============================================

::

   FLOW TIMING routed   slow  setup WS    -78.4 ps  TNS   -27514.3 ps  hold WS    11.0 ps
   FLOW ECO setup round 1: 4119 cells to SLVT, setup WS -52.0 ps TNS -454.2 ps
   FLOW ECO upsizing round 1: 33 cells kept, setup WS -50.1 ps TNS -275.6 ps
   FLOW ECO 113 hold buffers and 39 resized cells placed and routed, 0 violations
   FLOW TIMING retime1  slow  setup WS    -55.7 ps  TNS     -281.1 ps  hold WS    14.8 ps
   FLOW TIMING retimed1 slow  setup WS      0.1 ps  TNS        0.0 ps  hold WS    14.8 ps
   FLOW ECO retime round 1: 334 threshold swaps made on the routed database
   FLOW TIMING retimed2 slow  setup WS     10.3 ps  TNS        0.0 ps  hold WS    14.8 ps
   FLOW TIMING retimed2 fast  setup WS    115.6 ps  TNS        0.0 ps  hold WS     6.1 ps
   FLOW ECO retime round 2: 102 threshold swaps made on the routed database
   FLOW ECO retime round 3: 0 threshold swaps listed

The ECO's own route moved setup by 5.6 ps here (-50.1 to -55.7 ps), and the
second timing closed it to +10.3 ps, the margin that it keeps, with 436
threshold swaps and no hold lost (FF hold +6.1 ps). No swap had to be taken
back for hold. The hold buffers and the resized cells routed clean. The
final stage, sign-off and the SLVT share of this trial were not run: the
trial database is a scratch copy, and the rebuild of commit 9b6338b repeats
the stage on a new netlist.

4. Changes
==========

* ``flow/scripts/eco_retime.tcl``: the second timing, up to four rounds of up
  to 20 passes, paths within 10 ps and five an endpoint, the capturing
  register included, swaps taken back where a shortest path through them
  falls under 4 ps of hold.
* ``flow/scripts/eco.tcl``: the first setup swaps also count paths within
  10 ps and five an endpoint. A first version gave the margins as 10e-12 and
  4e-12: the commands take ps, so those were read as 0 ps. It was corrected
  before the rebuild; trial 2 above ran with the 0 ps setup margin in its
  first swaps and the 10 ps margin in its second timing.

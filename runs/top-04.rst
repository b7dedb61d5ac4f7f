=========================================================
top-04: the top by make on early views, and an ECO for setup
=========================================================

1. Run
======

The top's stages up to detailed route now read early partition views, kept
in ``build/hje_top/views_early``: the bank's final views of bank-08, and
views that ``abstract.tcl`` writes from the front end's clock-tree database
of front-05, one corner a session, with wires estimated from placement. The
ECO and final stages read both partitions' final views. The early views that
make wrote were equal, byte for byte, to the views that top-03 read, and
make's run from floorplan to detailed route (8 threads, cores 7 to 14,
42 minutes) repeated top-03's figures:

::

   FLOW TIMING placed   slow  setup WS     -1.5 ps  TNS       -5.0 ps  hold WS    39.5 ps
   FLOW TIMING cts      slow  setup WS      5.1 ps  TNS        0.0 ps  hold WS    26.2 ps
   FLOW CLOCK cts    slow  flops   2074 pins  insertion min  189.5 mean  472.4 max  500.3 ps  skew 310.8 ps
   FLOW CLOCK cts    slow  blocks     5 pins  insertion min  207.0 mean  248.0 max  281.2 ps  skew  74.2 ps
   FLOW TIMING grt      slow  setup WS      3.2 ps  TNS        0.0 ps  hold WS    36.8 ps
   FLOW TIMING grt      fast  setup WS    133.3 ps  TNS        0.0 ps  hold WS    14.0 ps
   FLOW ROUTE detailed violations 0

The ECO and final stages wait for the front end's final views.

2. Setup swaps in the ECO
=========================

The post-route ECO now moves every cell on a path that misses setup at the
slow corner to SLVT (the launching register included; the capturing
register, macros and the clock tree keep their masters), in rounds until no
missing path has a cell left to swap, and makes the slew swaps in the same
session, so that the hold search sees them. A trial of the new ECO on
top-03's routed database:

::

   FLOW TIMING routed   slow  setup WS    -37.0 ps  TNS     -143.9 ps  hold WS    32.5 ps
   FLOW ECO setup round 1: 38 cells to SLVT, setup WS -22.2 ps TNS -22.2 ps
   FLOW ECO setup round 2: 0 cells to SLVT, setup WS -22.2 ps TNS -22.2 ps
   FLOW TIMING swapped  slow  setup WS    -22.2 ps  TNS      -22.2 ps  hold WS    32.5 ps
   FLOW TIMING swapped  fast  setup WS     93.1 ps  TNS        0.0 ps  hold WS     9.4 ps

The one path left runs from the reset register ``u_reset/rst_top`` to the
output ``m_result_tvalid``, whose cells were SLVT already. On bank-08's
routed database the new ECO finds no setup swap and lists the same three
slew swaps and five hold endpoints as before, so bank-08's ECO result stands.

3. Trial: the reset register at the result port
===============================================

A trial of the placement stage moved a register that launches a path
missing an output port's budget after legalisation next to that port. It
moved ``u_reset/rst_top`` 206 um to ``m_result_tvalid``. Placement ended at
+2.4 ps (TNS 0) against -1.5 ps, but global-route parasitics then read
-201.3 ps against -162.6 ps, setup repair left the same port at -11.3 ps,
and the incremental global route after hold repair (528 buffers) stopped
with GRT-0232 (congestion too high). The rule was not kept; the path stays
a listed miss.

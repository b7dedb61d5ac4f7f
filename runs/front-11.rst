=====================================================================
front-11: the front end rebuilt from a clean checkout, route stopped
=====================================================================

1. Run
======

The same ``make signoff`` of a clean clone of commit 9b6338b as bank-11
built the front end on cores 0 to 7 at 8 threads: the packed arrays of
design review finding I-9, the core held at 350 rows, and the ECO's second
timing. The run was stopped during detailed routing, at 02:15 UTC.

::

   FLOW OUTLINE cells 5989.2 um2, macros 1030.0 um2, die 134.838 x 96.660 um
   FLOW TIMING placed   slow  setup WS    -36.1 ps  TNS   -18284.8 ps  hold WS    21.4 ps
   FLOW PLACED cells 44714, utilisation 59.2%, SLVT 5.2%
   FLOW SCAN restitched 24 chains by clock leaf: 6448 flops, at most 270 a chain, each ending beside its pin, 204 shift-path buffers removed
   FLOW TIMING cts      slow  setup WS    -61.0 ps  TNS     -332.1 ps  hold WS    11.4 ps
   FLOW TIMING grt      slow  setup WS   -120.3 ps  TNS   -59288.1 ps  hold WS    19.8 ps
   FLOW ROUTE global overflow 0 after repair

The worst paths at global route were the scan outputs (``scan_out[22]``
-149.8 ps), whose tails the ECO joins to their last flops; in front-10 all
of them met after the ECO.

2. The route
============

The detailed router's violations after each pass:

==========  =====  =====  =====  =====  ====  ====  ====  ====
Pass        1      4      7      10     12    13    15    16
Violations  12255  2534   909    422    319   381   262   236
==========  =====  =====  =====  =====  ====  ====  ====  ====

Pass 16 took 11 min 37 s. front-10 had routed clean after pass 14 in
15 min 50 s in all. Of the 422 markers after pass 10, 204 lay in the 10 um
square at (100, 50) um and 93 at (40, 90) um. The cells there
(5_1_grt.odb):

* (100, 50) um: 186 OA33x2, 50 AND4x1, 42 BUFx2 and 19 flops, all of the
  reorder unit, 48.5 um2 of cells in the 100 um2 square;
* (40, 90) um: 115 OA33x2 and 38 AND4x1 of the reorder unit, 23.1 um2.

The synthesised netlist holds 1,213 OA33x2 against front-10's 913 (and
1,129 from the RTL of commit f9088c1). The global route's congestion map
(``runs/front-11-congestion.png``) is darkest over the same two places. The
cell area there is low; the pins of the six-input cells are not.

3. Next
=======

Two runs from this netlist's cause:

* front-12: synthesis leaves out AND-OR cells of six inputs and more
  (OA33x2, AO33x2, OA222x2, AO222x2, AO322x2 and the AO33n and OA33n
  cells), in the committed flow;
* front-12p, a side trial: the same netlist as front-11 with two sites of
  placement padding on each side of those cells in every legalisation.

They are judged by their global routes and the router's first passes
against the table above.

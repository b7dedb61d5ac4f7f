=====================================================================
hold-1: where release 1.0's flow spends its hold buffers
=====================================================================

1. Run
======

Readings on the databases of record-1: the rebuild of commit f0cd339 from
an empty build folder (runs/release-1.0.rst section 7), whose flow and
scripts equal release 1.0's commit 8b847d1. Record-1's front end equals
the release's; its bank equals the release's through placement and then
differs in the ECO (25 hold buffers against 39, 29,902 cells against
29,898). Release 1.0's own databases were lost with its machine, so every
figure here is record-1's. Run on 2026-12-23, 18:25 to 19:05 UTC, before
any flow change:

- ``flow/scripts/hold_census.tcl`` (``make hold-census-LEVEL``) on each
  partition: hold buffers by the stage that added them and the class of
  pin they serve; every flop input's worst hold path at FF.
- ``flow/scripts/hold_gap.tcl`` (``make hold-gap-LEVEL``): the hold slack of
  every endpoint on the tree stage's database with placement parasitics
  (``tree``) and with a fresh global route (``grt``), and on the global-route
  stage's database with a fresh global route (``routed``) and on the routed
  database with the detailed route's extraction (``extract``).
- ``scripts/hold_compare.tcl`` (``make hold-compare``): the hold slack of
  every register and macro input at FF in func and shift, for each
  partition alone and for the top with its partitions.
- ``scripts/hold_delta.py`` compares two such readings endpoint by endpoint.

2. Hold buffers by stage and class
==================================

Buffers whose names the repair gives them (``holdN``, ``eco_hold_N``), by
the first stage database that holds them. A buffer is classed by the pins
it reaches through buffers and logic.

::

   bank (29,902 cells)                 front end (47,110 cells)
   stage     class           buffers   stage     class           buffers
   3_place   functional_d          1   3_place   functional_d        333
   3_place   macro               935   3_place   macro               341
   4_cts     functional_d         45   4_cts     functional_d       1137
   4_cts     functional_d+macro    1   4_cts     functional_d+scan    39
   4_cts     macro               381   4_cts     macro               452
   4_cts     macro+scan_input     16   4_cts     macro+scan_input     10
   4_cts     scan_input         1939   4_cts     scan_input          445
   5_1_grt   functional_d         40   5_1_grt   functional_d        162
   5_1_grt   functional_d+macro    1   5_1_grt   functional_d+macro    3
   5_1_grt   functional_d+scan     4   5_1_grt   functional_d+scan    63
   5_1_grt   macro               254   5_1_grt   macro               135
   5_1_grt   macro+scan_input    166   5_1_grt   macro+scan_input     86
   5_1_grt   scan_input         1731   5_1_grt   scan_input          824
   5_3_eco   functional_d          3   5_3_eco   functional_d          4
   5_3_eco   scan_input           22   5_3_eco   scan_input            1
   total                        5539   total                        4035

No hold buffer serves a port. The bank's 5,539 are 18.5% of its cells,
and 3,692 of them serve scan inputs alone.

3. Register inputs at FF
========================

Each flop input's worst hold path, by what launches it. Skew is the late
capture clock, less the reconvergence credit, minus the early launch
clock; own delay runs from the launching clock pin to the pin, without
the hold buffers just ahead of it. The hold uncertainty is 10 ps.

::

   bank
   class      launch          paths  buffered  buffers  skew avg  skew max  own min  own avg
   functional from port         174        40       62
   functional other leaf       3400         0        0      18.2      34.6     37.4     76.4
   functional same leaf        1657         0        0       0.1       2.1     37.1     55.2
   scan       from port          24         2        2
   scan       other leaf       2909      2539     3558      11.7      31.9     24.7     30.6
   scan       same leaf        2405       318      318       0.3       5.6     27.5     32.8

   front end
   class      launch          paths  buffered  buffers  skew avg  skew max  own min  own avg
   functional from macro       1024         0        0
   functional from port         854       271      845
   functional other leaf       1647        65       65      15.4      55.4     37.3     87.5
   functional same leaf        2893         0        0       0.0       1.8     32.7     64.9
   scan       from port          24         1        1
   scan       other leaf       1125       674      993      12.0      51.0     25.6     36.7
   scan       same leaf        5299       474      474       0.3       4.7     23.3     37.1

A shift path is a flop's QN straight to the next flop's SI: its own delay
is the clock-to-output and the wire, 25 to 37 ps. Against it stand the
library's 4 to 6 ps of SI hold, the 10 ps of uncertainty and the skew.
Between two flops of one leaf the skew is nothing, and a path keeps about
17 ps of slack. Between two leaves the SDC's 5% early and late derates
apply to every buffer of the two clock paths that they do not share: in
the bank the path from ``req_key_q[27]`` (leaf 27 of the register tree) to
``u_req_queue/g_entry[7].entry_q[84]`` (behind the entry's clock gate)
parts at the clock port buffer, and reads 27.5 ps of skew from arrivals
3.8 ps apart. The bank's chains were stitched by location at global
placement and cross a leaf at 2,909 of their 5,314 links; 87% of those
links took hold buffers, 1.4 each. The front end's chains, ordered by
leaf after the tree (``flow/scripts/scan_restitch.tcl`` as of release 1.0),
cross at 1,125 links, but the leaves follow each
other by mean x, not along the tree, so a crossing still reads up to
51 ps.

Functional paths carry logic, 37 ps and more: none between two flops
inside the bank took a buffer, and 65 in the front end. The front end's
functional hold buffers sit on paths from its ports: 256 of the 271
endpoints that take them are the ingest registers behind ``tup_data``,
with 820 buffers, because the SDC gives the tuple inputs a hold budget of
-12 ps (set after top-05, whose flat timing read 5.6 ps worse there; see
section 6 for flat timing now).

Macro inputs need the view's 50 ps of hold. The macro clock buffers were
fed beside the nearest leaf, so the macros were clocked a few ps after
the collar flops and, once derated, 13 to 17 ps after them, e.g.:

::

   u_node0/u_collar/func_wdata_q[7] -> u_node0/u_macro/wd_in[7], FF
     launch clock 144.1 ps, capture clock 171.3 ps, credit 13.2 ps
     2 hold buffers (26.9 ps), slack 10.9 ps

4. From the tree stage to global route
======================================

``tree`` against ``grt`` on the bank's tree database, endpoints within 30 ps
in either (ps, second minus first):

::

   class         count     mean   median  5th pct  1st pct      min      max
   all            6873     0.72     0.69    -1.49    -3.93   -19.10     9.23
   scan input     5314     0.53     0.57    -1.53    -3.24   -17.95     6.49
   flop D          792     0.63     1.01    -4.89   -14.40   -19.10     7.81
   other input     767     2.15     2.01    -0.04    -0.79    -1.33     9.23

The front end: mean +0.64 ps, 5th percentile -1.80 ps, 1st -6.88 ps
over 7,520 endpoints.

5. From global route to extraction
==================================

``routed`` against ``extract`` on the bank (the same netlist):

::

   class         count     mean   median  5th pct  1st pct      min      max
   all            7351    -1.68    -1.00    -9.39   -12.69   -17.99    13.18
   scan input     5318    -0.74    -0.74    -3.49    -9.62   -16.40    13.18
   flop D         1266    -4.90    -2.37   -12.69   -16.17   -17.99    12.81
   other input     767    -2.92    -2.84    -5.73    -7.82   -10.49     3.59

The worst are D pins of the request queue's entries. The front end: mean
-0.37 ps, 5th percentile -3.63 ps (scan inputs -1.91, D pins -6.37, other
inputs -4.61).

6. Flat timing against each partition alone
===========================================

Every register and macro input, func and shift at FF, the top with its
partitions against the partition alone:

::

   copy      mode   endpoints  worse by at most
   u_bank0   func        7225   0.06 ps
   u_bank0   shift       7254   0.06 ps
   u_bank1   func        7225   0.04 ps
   u_bank1   shift       7254   0.04 ps
   u_bank2   func        7225   0.05 ps
   u_bank2   shift       7254   0.05 ps
   u_bank3   func        7224   0.02 ps
   u_bank3   shift       7253   0.02 ps
   u_front   func        7250   0.02 ps
   u_front   shift       7282   0.02 ps

Since the clock port buffer of top-08, flat timing reads no partition's
hold worse than the partition alone does. The 4 to 6 ps that the tree
stage's and the global-route stage's margins kept for it are no longer
needed. Endpoints fed from the partitions' ports read better flat (up to
+313 ps) because the views' budgets are not the top's wires.

7. What follows
===============

- The scan chains are ordered along the clock tree after it is built, in
  every partition (bank-14, front-16).
- Each macro is clocked two tree levels above its nearest leaf.
- Hold is not repaired at placement; the tree stage repairs only misses;
  the global-route stage's margin is the ECO's 6 ps plus 6 ps of gap.
- The front end's tuple hold budget of -12 ps is left as it is here: it is
  a port budget of the integration, and changing it is a separate step.

=====================================================================
bank-16: output setup margin; the bank for release 1.1
=====================================================================

1. Run
======

bank-15's flow with the outputs' setup margin in
``flow/scripts/port_hold.tcl`` (every output's maximum delay 10 ps longer,
in the flow alone), from the tree stage, cores 8 to 14 at 7 threads,
2026-12-23, 20:32 to 20:56 UTC (commit fb799c5), then
``signoff run signoff/hje_bank.toml -j 7`` (21:02 to 21:14 UTC) and
``make hold-census-hje_bank``.

::

   FLOW CONSTRAINTS hold uncertainty 20.0 ps at 176 registers within 30 ps of hold from input ports
   FLOW CONSTRAINTS 91 output setup budgets 10 ps tighter
   [INFO RSZ-0032] Inserted 90 hold buffers.                      (tree stage)
   [INFO RSZ-0032] Inserted 269 hold buffers.                     (global route)
   FLOW ROUTE detailed violations 0
   FLOW ECO 23 hold buffers and 0 resized cells placed and routed, 0 violations
   FLOW ECO 1 hold buffers and 0 resized cells placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS     20.7 ps  TNS        0.0 ps  hold WS    24.8 ps
   FLOW TIMING final    fast  setup WS    125.0 ps  TNS        0.0 ps  hold WS     7.3 ps
   FLOW CLOCK final  fast  flops   5338 pins  insertion min  154.2 mean  163.7 max  175.5 ps  skew  21.3 ps
   FLOW CLOCK final  fast  macros     7 pins  insertion min  130.0 mean  143.0 max  153.1 ps  skew  23.2 ps
   FLOW FINAL cells 24732, cell area 3854.6 um2, utilisation 58.1%, SLVT 1.5%

   SIGNOFF FAIL hje_bank (not signed off): 27 passed; failed: record
   fail cell_area_um2: 3854.6, recorded as 4237.1 (within 84.7)
   fail wire_length_um: 2.3716e+05, recorded as 2.2466e+05 (within 4.49e+03)

Sign-off: setup +17.1 ps at SS, hold +7.3 ps at FF, IR drop 0.69%, power
48.12 mW at TT. Every check passes but the record, which holds record-1's
figures and which release 1.1 writes anew.

2. Hold census
==============

::

   stage      class                  buffers
   4_cts      functional_d                81
   4_cts      scan_input                   9
   5_1_grt    functional_d                52
   5_1_grt    functional_d+scan_input      1
   5_1_grt    macro                       93
   5_1_grt    macro+scan_input             4
   5_1_grt    scan_input                 119
   5_3_eco    functional_d                 4
   5_3_eco    scan_input                  19
   total                                 382

   class      launch          paths  buffered  buffers  skew avg  skew max  own min  own avg
   functional from macro         64         0        0
   functional from port         168        69      114
   functional other leaf       3421         0        0      12.7      36.9     37.9     78.7
   functional same leaf        1642         0        0       0.1       1.8     37.0     55.9
   scan       from port          24         8       13
   scan       other leaf        444        36       37       5.0      34.0     27.7     44.4
   scan       same leaf        4870       102      102       0.3       3.8     23.4     33.4

Against record-1 (runs/hold-1.rst): 382 hold buffers for 5,539; links
between leaves 444 for 2,909, and their mean skew 5.0 ps for 11.7; macro
inputs 97 buffers for about 1,570.

3. Against the targets of release 1.1
=====================================

::

   figure                          record-1      bank-16    target
   hold buffers (final)               5,539          382    at most 1,500
   final cells                       29,902       24,732    at most 26,000
   setup at SS / hold at FF      +15.6 / +6.1  +17.1 / +7.3  at least +10 / +5 ps
   power at TT                     48.44 mW     48.12 mW    lower
     clock network                  2.025        2.057
     registers                      5.244        5.296
     combinational                  2.525        2.123
     macros                        38.645       38.646

The buffers' saving is in the combinational group (-0.40 mW). The clock
and register groups rise by 0.03 and 0.05 mW. The total wire is 5.6%
longer; which nets took it was not measured. The macros' 38.6 mW are 80%
of the bank's power and the next recovery would start there.

===================================================
bank-09: the bank rebuilt by make, and signed off
===================================================

1. Run
======

The bank was built again from its RTL on an empty build folder, with the
flow of commit 0c4657c (``make final-bank views-bank``, 4 threads on cores
0 to 3), from synthesis to GDS and its three timing views, in about
70 minutes. The flow's scripts had changed since bank-08 only in steps that
act on the front end alone (the end pass of its routes, its east pins) and
in the ECO's setup rounds, which found nothing to swap here. The stages'
figures equal those of bank-08:

::

   FLOW PLACED cells 24354, utilisation 57.7%, SLVT 0.4%
   FLOW TIMING cts      slow  setup WS      5.2 ps  TNS        0.0 ps  hold WS    18.3 ps
   FLOW ROUTE global overflow 0 after repair
   FLOW TIMING grt      slow  setup WS     18.1 ps  TNS        0.0 ps  hold WS    26.6 ps
   FLOW ROUTE detailed violations 0
   FLOW ECO setup round 1: 0 cells to SLVT, setup WS 9.3 ps TNS 0.0 ps
   FLOW ECO 3 cells swapped on the routed database
   FLOW ECO 5 hold buffers placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS      9.3 ps  TNS        0.0 ps  hold WS    26.2 ps
   FLOW TIMING final    fast  setup WS     90.5 ps  TNS        0.0 ps  hold WS     6.4 ps
   FLOW CLOCK final  slow  flops   5338 pins  insertion min  240.7 mean  256.6 max  272.8 ps  skew  32.1 ps
   FLOW FINAL cells 30220, cell area 4265.0 um2, utilisation 60.3%, SLVT 1.3%

2. Sign-off
===========

The whole run (``signoff run signoff/hje_bank.toml -j 3 --record``, cores
12 to 14, 44 minutes beside the front end's detailed route) printed
SIGNOFF PASS with 27 checks passed, and wrote the same figures to
``runs/signoff.csv`` as bank-08:

::

   PASS  lvs          7 of 7 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 1100 s
   PASS  slack        54 of 54 items passed, 1104 s
   PASS  routing      6 of 6 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1834 s
   PASS  gatesim      24 of 24 items passed, 2280 s
   PASS  drc          3 of 3 items passed, 2528 s
   PASS  mutants      2 of 2 items passed, 2649 s
   SIGNOFF PASS hje_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.008911 hold_slack_ns=0.005228 timed_endpoints=34393 ...

The drc check ran the deck on 40 of the die's 198 windows, as its note
says, and three mutants survived (two of 30 over all modules, one of 20 in
control logic), within the bars.

3. Project checks on the bank
=============================

On the same final netlist: the scan shift simulation passed (24 chains of
209 to 223 flops, 988 shift cycles, ``make scan-shift-bank``), and the bad
cases of the scan shift simulation, the SRAM-pin slack check and the reset
check failed as they must (``make scan-shift-bad sram-slack-bad
check-reset-bad``); the four-state reset check passed.

=====================================================================
bank-11: the bank rebuilt from a clean checkout, and its release run
=====================================================================

1. Run
======

A clean clone of commit 9b6338b with an empty build folder ran ``make
signoff`` (started 00:31 UTC). The bank was built by it on cores 8 to 14 at
7 threads, beside the front end on cores 0 to 7 (front-11), from synthesis
to GDS and views in 40 minutes. The front end's route then went slowly
(front-11) and the run was stopped there, so the bank was judged by hand in
the same checkout: ``signoff run signoff/hje_bank.toml --record -j 7``, then
``signoff run signoff/hje_bank.toml --release -j 7 --out
build/signoff/release-hje_bank``.

The synthesised bank is smaller than bank-09's (3,483.8 um2 against
3,495.7 um2 of cells at the floorplan), from the RTL of commit f7e08f9,
whose assertion changes moved the synthesis, so its outline is 105.786 x
174.690 um (bank-09: 105.894 x 174.690 um). The same area came from
synthesis at 2 and at 8 threads.

::

   FLOW OUTLINE cells 3483.8 um2, macros 6524.4 um2, die 105.786 x 174.690 um
   FLOW TIMING placed   slow  setup WS     -2.6 ps  TNS       -6.5 ps  hold WS    25.9 ps
   FLOW TIMING cts      slow  setup WS      4.9 ps  TNS        0.0 ps  hold WS    20.6 ps
   FLOW TIMING grt      slow  setup WS     18.4 ps  TNS        0.0 ps  hold WS    30.0 ps
   FLOW ROUTE detailed violations 0
   FLOW TIMING routed   slow  setup WS     -0.0 ps  TNS       -0.0 ps  hold WS    14.4 ps
   FLOW ECO 5 cells moved to SLVT for setup
   FLOW ECO 21 hold buffers and 0 resized cells placed and routed, 0 violations
   FLOW ECO retime round 1: 0 threshold swaps listed
   FLOW TIMING final    slow  setup WS     12.2 ps  TNS        0.0 ps  hold WS    14.4 ps
   FLOW TIMING final    fast  setup WS     99.5 ps  TNS        0.0 ps  hold WS     6.0 ps
   FLOW CLOCK final  slow  flops   5338 pins  insertion min  251.5 mean  264.9 max  282.3 ps  skew  30.8 ps
   FLOW FINAL cells 29915, cell area 4236.8 um2, utilisation 60.2%, SLVT 1.2%

The ECO's second timing (eco_retime.tcl) found nothing to swap: the bank's
setup was 12.2 ps after the first swaps, over the 10 ps margin.

2. Sign-off
===========

::

   SIGNOFF PASS hje_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=22618 die_area_um2=18480 core_area_um2=17879 cell_area_um2=4236.8 wire_length_um=2.251e+05 power_mw=48.423 period_ns=1 setup_slack_ns=0.015288 hold_slack_ns=0.006048 ...

and with the release bars:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Against bank-10 (bank-09's layout): setup +15.3 ps (+8.9), hold +6.0 ps
(+5.2), IR 0.69% (0.69%), cells 29,915 (30,220), power 48.42 mW (48.49 mW),
mutants 30/30 and 19/20 (the same), line and branch coverage 100%.

The figures that this run recorded are in ``runs/signoff.csv``. The
release checkout's build folder was kept, so the top can be built on this
bank's views.

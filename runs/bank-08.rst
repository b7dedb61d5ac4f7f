=====================================
bank-08: hold buffers in the ECO stage
=====================================

1. Run
======

The bank's routed database of bank-07 was taken through the ECO stage again,
now with hold buffers, and then through fill, GDS, views and a whole sign-off
run. The stages before the ECO were not rerun. Their scripts changed only in
steps that do nothing on the bank (the output registers moved to their pins
in the front end alone, and a second round of electrical repair at global
route that runs only while misses are left, which bank-07 had none of). The
ECO stage ran on 4 threads, and the sign-off run on 4 threads (cores 7 to 10).
The layout differs from bank-07 by five buffers, so its picture stands.

2. Hold buffers
===============

In bank-07 sign-off failed hold at FF by 1.03 ps on ``req_tag[31]`` in
every mode, where the flow's own extraction read +0.2 ps. The path has only
its RVT port buffer, and no threshold is slower, so a swap cannot mend it.
The ECO stage now lists every endpoint within 6 ps of its hold limit at the
fast corner on its own extraction, keeps those with at least 60 ps of setup
slack at the slow corner, and puts a BUFx2 (RVT) ahead of each pin. This is
done in a second session on a fresh copy of the routed database, as the
threshold swaps are, because a database written after extraction reads
corner-spacing misses in sign-off (bank-07). All placed cells are locked
while the new buffers are legalised, the wires of the touched nets are
removed, and the global and detailed routers run incrementally.

::

   FLOW ECO hold buffer for req_tag_q[31]$_DFF_P_/D (hold 0.2 ps, setup 167.2 ps)
   FLOW ECO hold buffer for bist_pol_q$_DFF_P_/D (hold 2.5 ps, setup 155.3 ps)
   FLOW ECO hold buffer for bist_addr_q[0]$_DFF_P_/D (hold 3.3 ps, setup 162.1 ps)
   FLOW ECO hold buffer for u_node0/u_collar/u_bist/expect_pol_q$_DFF_P_/SI (hold 5.0 ps, ...)
   FLOW ECO hold buffer for req_tag_q[15]$_DFF_P_/D (hold 5.9 ps, setup 151.4 ps)
   FLOW ECO 3 cells swapped on the routed database
   FLOW ECO 5 hold buffers placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS      9.3 ps  TNS        0.0 ps  hold WS    26.2 ps
   FLOW TIMING final    fast  setup WS     90.5 ps  TNS        0.0 ps  hold WS     6.4 ps
   FLOW FINAL cells 30220, cell area 4265.0 um2, utilisation 60.3%, SLVT 1.3%

The detailed router took 12 minutes on 4 threads for the five nets, because
it visits the whole block, and ended with no violation. The SI entry had no
setup check to read, since its path starts at a scan input.

A first try of the stage stopped with a segmentation fault in
``sta::Path::vertex``: the setup search for each endpoint was made while the
hold search's path ends were still being read, and one search frees the
other's. The endpoints are now listed before any setup search runs.

3. Sign-off
===========

The whole run (``signoff run signoff/hje_bank.toml --record``) passed 26
checks, among them drc, lvs, routing, electrical, ir, power, equiv, rtl,
gatesim, bench, coverage and mutants. Slack failed only because its pending
row no longer had a miss under it. The row was removed, a run of slack alone
(``--only slack --record``) passed 54 of 54 items, and a second whole run on
the same database and GDS passed every check:

::

   PASS  slack        54 of 54 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 1731 s
   SIGNOFF PASS hje_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run's lines were:

::

   PASS  gatesim      ...
   FAIL  slack        54 of 55 items passed, 876 s
           fail pending/hold/*/FF: nothing fails under the pending row hje_bank:slack:hold/*/FF: remove the row
   SIGNOFF FAIL hje_bank (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives the figures that moved between bank-07 and
bank-08.

==========================  ===========  ===========
Figure (sign-off)           bank-07      bank-08
==========================  ===========  ===========
Hold slack                  -1.03 ps     +5.23 ps
Setup slack                 +8.91 ps     +8.91 ps
Cell area                   4264.59 um2  4264.96 um2
Power                       48.487 mW    48.487 mW
Gate-level simulation       22 of 24     24 of 24
==========================  ===========  ===========

4. Gate-level fault injection
=============================

In bank-07 the bench's ``bist_fault`` run at seed 15 failed on both
netlists: the bench plants a stuck read-data bit in the macro whose path ends
in ``u_bank2.u_node1.u_macro``, and sign-off's flattened netlist names that
macro ``\u_u_node1.u_macro``, so no fault was planted and BIST rightly read no
failure. The fault package now drops the ``u_`` that the flattening adds
ahead of an escaped name (no RTL instance name begins with ``u_u_``). A run
of gatesim alone then passed all items, and the whole run above passed it.

5. Own checks
=============

The project's scan shift simulation (``make scan-shift-bank``) and flat
timing of the bank alone (``make flat-timing TIMING_LEVEL=hje_bank``, 4
threads) were run on the final netlist and parasitics of this run.

::

   SCAN PASS 24 chains, longest 223, 988 shift cycles
   hje_bank  func   slow    3.3     0.0  0  24.5  0.0  0  ...  PASS
   hje_bank  func   fast    90.5    0.0  0  6.4   0.0  0  ...  PASS
   hje_bank  shift  fast    2610.5  0.0  0  6.4   0.0  0  ...  PASS

All six mode and corner sessions passed. The SRAM-pin slack check reads every
level's final netlist and stopped on the front end's and the top's, which do
not exist yet.

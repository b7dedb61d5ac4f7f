=====================================================================
top-15: the top on release 1.1's partitions, and the engine's checks
=====================================================================

1. Run
======

The top from synthesis to GDS on the final views of bank-16 and
front-17, by ``make FLOW_CPUS=0-7 FLOW_THREADS=8 views-top
build/hje_top/6_final.gds`` (flow of commit 73ffe1d, whose top stages
equal fb799c5's) on cores 0 to 7, 2026-12-24, 05:02 to 05:30 UTC
(synthesis at 03:55 UTC on cores 8 to 14 at 8 threads). Then
``signoff run signoff/hje_top.toml -j 10 --record`` on cores 0 to 9
(05:30 to 06:09 UTC), beside the project's own checks on cores 10 to
14 (``make -k`` of the own checks, as ``make signoff`` runs them).

::

   FLOW RAILS VDD within 4.422 um of a strap via, worst on the rail at y = 471.150 um
   FLOW RAILS VSS within 4.614 um of a strap via, worst on the rail at y = 470.880 um
   FLOW ROUTE detailed violations 0
   FLOW ECO 221 hold buffers and 2 resized cells placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS     34.6 ps  TNS        0.0 ps  hold WS    29.3 ps
   FLOW TIMING final    fast  setup WS    196.3 ps  TNS        0.0 ps  hold WS    10.6 ps
   FLOW FINAL cells 14336, cell area 2234.1 um2, utilisation 82.3%, SLVT 1.1%

Layout: ``runs/top-15-route.png``.

2. Sign-off
===========

::

   PASS  slack        45 of 45 items passed, 227 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  drc          3 of 3 items passed, 2260 s
   SIGNOFF PASS hje_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.9 ps at SS, hold +10.6 ps at FF, IR drop 1.95% on VDD and 1.81%
on VSS against the top's 2.25%, engine power 239.47 mW at TT (the top's
own cells: clock network 1.295, registers 2.717, combinational
1.796 mW; the partitions 233.66 mW). The record check wrote the figures
to ``runs/signoff.csv``.

3. Own checks
=============

``build/own-checks.log``:

::

   RESET PASS control outputs known after reset
   RESET FAIL reg_ack is unknown at 257000                      (check-reset-bad, as it must)
   SCAN PASS 24 chains, longest 223, 988 shift cycles           (bank)
   SCAN PASS 24 chains, longest 269, 1172 shift cycles          (front end)
   SCAN PASS 133 chains, longest 269, 1499 shift cycles         (top with its partitions)
   SCAN FAIL 1203 mismatches                                    (scan-shift-bad, as it must)
   TIMING SLACK hje_top func slow: setup WS -4.3 ps TNS -47.7 ps, hold WS 19.4 ps TNS 0.0 ps, after 123 s
   TIMING RESULT FAIL setup
   TIMING SLACK hje_top func fast: setup WS 166.0 ps TNS 0.0 ps, hold WS 7.1 ps TNS 0.0 ps, after 103 s
   TIMING SLACK hje_top bist slow: setup WS -4.3 ps TNS -47.7 ps, hold WS 19.4 ps TNS 0.0 ps, after 120 s
   TIMING RESULT FAIL setup
   TIMING SLACK hje_top bist fast: setup WS 166.0 ps TNS 0.0 ps, hold WS 7.8 ps TNS 0.0 ps, after 108 s
   TIMING SLACK hje_top shift slow: setup WS 386.1 ps TNS 0.0 ps, hold WS 19.4 ps TNS 0.0 ps, after 120 s
   TIMING SLACK hje_top shift fast: setup WS 562.2 ps TNS 0.0 ps, hold WS 7.1 ps TNS 0.0 ps, after 106 s

SRAM-pin slack passes at every level (worst 374.6 ps, read data of
``u_node0`` in a bank) and its bad case fails; layout figures pass at
every level (SLVT: bank 1.46%, front end 12.43%, top 1.07%; channels at
most 9.708 um; every rail within 8.1 um of a strap via) and their bad
case fails. ``make bist-gate`` passes on the final netlists (BIST CYCLES
5198 from the start request to done read, all 32 macros good), and its
bad case reports macro 17 alone bad. The own checks ended at 06:13 UTC.

Flat timing misses setup at SS in func and bist by up to 4.3 ps, on 27
endpoints, every one a path from the input port ``m_result_tready`` into
the result stage's FIFO, which is the top's own logic:

::

   Startpoint: m_result_tready (input port clocked by clk)
   Endpoint: u_result/u_fifo/entry_q[4][87]$_DFFE_PP_
                         513.2  513.2   clock network delay (propagated)
                         500.0 1013.2 v input external delay
      10   15.2   45.0   33.6 1237.9 ^ u_result/u_fifo/_7776_/Y (BUFx4f_ASAP7_75t_SL)
      10   23.0   67.7   45.0 1282.9 ^ u_result/u_fifo/_7777_/Y (BUFx4f_ASAP7_75t_SL)
      10    9.0   52.7   49.2 1332.1 ^ u_result/u_fifo/_7868_/Y (BUFx2_ASAP7_75t_SL)
                         411.5 1411.5   clock network delay (propagated)   (capture)
                                 -4.3   slack (VIOLATED)

The top's port budgets count from the registers' mean clock arrival
(sign-off's ``at_mean_arrival`` in ``flow/sdc/hje_top.sdc``). Flat timing
counts every register of the engine, the partitions' too, and its
reference stands at 513.2 ps at SS; the top alone counts its own 2,074
flops (mean insertion 442.4 ps in the flow's final clock report), and its
own timing and sign-off read setup +34.6 ps and +24.9 ps at the worst
endpoint. The input budgets of the top are therefore tighter in flat
timing than at the top alone. ``port_hold.tcl`` gives its 10 ps only to
partitions; the top's flow was not given a margin for this, and the miss
was found only here, after the build. Release 1.0's flat timing passed
(setup +0.7 ps, inside the front end); which change of the partitions
moved the flat reference was not measured.

4. The engine against release 1.0
=================================

::

   figure                         release 1.0        this build     target of release 1.1
   bank hold buffers                    5,539              382      at most 1,500        (release 1.0: record-1)
   bank final cells                    29,898           24,732      at most 26,000
   engine final cells                 180,952          159,006      at most 166,000
   engine power, workload at TT      240.8 mW        239.47 mW      lower
   bank setup / hold              +13.7 / +6.1     +17.1 / +7.3     at least +10 / +5 ps
   front-end setup                    +0.67          +10.45 ps      not below 0 and +0.67
   top setup / hold               +33.0 / +11.3    +24.9 / +10.6 ps
   flat timing, setup at SS           +0.7             -4.3 ps      0 ps (own check)

The engine's cells are 4 x 24,732 + 45,742 + 14,336. Every figure of the
issue's table is met in this build, but flat timing, an own check that
release 1.1 must pass, fails. The power saving is 1.3 mW (0.6%): 180.8 mW,
75% of the engine's power, is in its 32 SRAM macros (38.65 mW in each
bank, 26.17 mW in the front end), which hold repair does not touch.

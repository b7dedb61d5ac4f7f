=====================================================================
front-17: the front end on release 1.1's flow, closed at the close stage
=====================================================================

1. Run
======

The engine's partitions were rebuilt from an empty build folder on
2026-12-24 from 00:51 UTC, with the flow of commit fb799c5 (checkout
53f877b): the bank on cores 8 to 14 at 7 threads, the front end on cores
0 to 7 at 8 threads. The bank came out byte-equal to bank-16 (final
netlist MD5 86310d85cc7cc7bc6e9fd362eb78d9ee, 24,732 cells, setup
+20.7 ps and hold +7.3 ps in the flow's own final timing), and
``signoff run signoff/hje_bank.toml -j 7 --record`` passed it (01:41 to
01:52 UTC: SIGNOFF PASS, 27 checks, setup +17.1 ps, hold +7.3 ps, power
48.12 mW, bank-16's figures). The bank's stages after the ECO were not
rebuilt by commit 73ffe1d: its ECO ran again and its close stage wrote a
byte-equal database, since its setup is met. The front end repeated front-16 through the ECO:
its ECO database read setup -9.6 ps at SS.

That database was read and tried on cores 8 to 14 (section 3). Commit
73ffe1d then gave the close stage's resizer repair a margin of 30 ps in
place of 15 (``REPAIR_MARGIN`` in ``flow/scripts/eco_repair.tcl``, set by
``flow/scripts/eco_close.tcl``). The ECO stage, which hashes
``eco_repair.tcl``, ran again (03:41 to 04:44 UTC) at its own default
of 15 ps, then the close stage, the final stage and the views
(04:44 to 05:02 UTC).

2. The front end's stages
=========================

The flow's own timing at each stage (``build/flow/hje_front.*.log``):

::

   FLOW TIMING placed   slow  setup WS    -31.5 ps  TNS     -184.8 ps  hold WS   -12.1 ps
   FLOW TIMING tree     slow  setup WS   -136.9 ps  TNS   -31433.6 ps  hold WS   -54.8 ps
   FLOW CONSTRAINTS hold uncertainty 20.0 ps at 1100 registers within 30 ps of hold from input ports
   [INFO RSZ-0032] Inserted 1473 hold buffers.                                 (tree stage)
   FLOW TIMING cts      slow  setup WS      3.7 ps  TNS        0.0 ps  hold WS    14.9 ps
   FLOW TIMING routed   slow  setup WS    -61.2 ps  TNS   -24467.0 ps  hold WS    15.5 ps   (global route)
   [INFO RSZ-0032] Inserted 1014 hold buffers.                                 (global route)
   FLOW TIMING grt      slow  setup WS    -96.3 ps  TNS   -21183.6 ps  hold WS    22.6 ps
   FLOW ROUTE detailed violations 0
   FLOW TIMING routed   slow  setup WS   -175.2 ps  TNS   -44319.3 ps  hold WS    19.6 ps   (extracted)
   FLOW TIMING swapped  slow  setup WS   -113.1 ps  TNS    -4240.2 ps  hold WS    19.5 ps
   FLOW ECO setup -104.4 ps left after the swaps: resizer repair
   FLOW TIMING eco_repair slow  setup WS     -6.4 ps  TNS      -16.6 ps  hold WS    17.5 ps   (estimate)
   FLOW TIMING retimed6 slow  setup WS     -9.6 ps  TNS      -53.7 ps  hold WS    19.4 ps   (extracted)

The global-route stage's hold repair (12 ps, and 22 ps at the 704
registers that ``port_hold.tcl`` then tagged) took setup from -61.2 to
-96.3 ps. On the routed database the worst paths ran from ``rsp_valid[3]``
(input budget 650 ps) into lane 3's skid registers through hold buffers
that the shortest paths from ``rsp_data`` had put on the shared net:

::

   Startpoint: rsp_valid[3] (input port clocked by clk)
   Endpoint: g_lane[3].u_lane/skid_data_q[42]$_DFFE_PP_
      59   45.1   90.3   48.5 1114.2 ^ g_lane[3].u_lane/_764_/Y (AND2x6_ASAP7_75t_SL)
       1    9.3  121.4  106.1 1220.2 ^ g_lane[3].u_lane/_812_/Y (AND3x1_ASAP7_75t_L)
       1    9.9   83.6   90.8 1311.0 ^ g_lane[3].u_lane/hold4222/Y (BUFx2_ASAP7_75t_R)
       1    0.7   12.9   36.4 1347.5 ^ g_lane[3].u_lane/_813_/Y (AO21x2_ASAP7_75t_L)
                             -104.4   slack (VIOLATED)            (after the ECO's swaps)

The shortest path through ``hold4222`` had +93.0 ps of hold at FF
there, with three hold buffers on it. The ECO's resizer repair mended
these paths by itself (-104.4 to -6.4 ps at the estimate). What it left
were the reorder unit's entry registers, on paths that are SLVT from end
to end and run through a chain of ten load-slew buffers:

::

   u_reorder/g_links[0].g_entry[51].at_scan_q$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL) 1274.45 1284.00   -9.55 (VIOLATED)
   u_reorder/g_links[0].g_entry[49].at_scan_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1284.58 1293.15   -8.58 (VIOLATED)
   u_reorder/g_links[0].g_entry[48].at_scan_q$_DFFE_PP_/D (SDFHx4_ASAP7_75t_SL) 1284.30 1291.10   -6.80 (VIOLATED)
   u_reorder/g_links[1].g_entry[28].at_next_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1278.33 1285.07   -6.73 (VIOLATED)

   Startpoint: g_lane[2].u_lane/out_data[48]$_DFFE_PP_
     17   19.7   20.3   24.6  992.4 v u_reorder/load_slew166/Y (BUFx16f_ASAP7_75t_SL)
      ... eight more BUFx16f and BUFx12f in series, 17 to 23 loads on every second one ...
     23   21.6   21.4   26.1 1222.1 v u_reorder/load_slew157/Y (BUFx16f_ASAP7_75t_SL)
                       350.9 / 297.3   clock network delay, launch / capture (CRPR 26.9)

3. Trials on the ECO database
=============================

Each on a copy of the database, on cores 8 to 14, outside the flow:

- Hold buffers taken off paths that miss setup, each only where the
  extracted hold behind it, less its delay, kept the ECO's margin (a trial
  script, ``eco_unhold``). On the routed database 109 hold buffers lay on
  such paths and 85 could go: setup -175.2 to -89.9 ps once routed again,
  but a sibling register of the same input net, whose driver the removal
  had lightened, then read -6.2 ps of hold with port_hold's margin. On the
  ECO database no hold buffer lay on a missing path, so the script was
  not kept in the flow.
- The resizer with buffer removal allowed and the port buffers held by
  ``set_dont_touch``: +12.3 ps at the estimate, no buffer removed.
- One close round at the ECO's 15 ps (the flow of fb799c5): +12.3 ps at
  the estimate, 3 new cells, -6.8 ps extracted after the threshold swaps.
- One round at 30 ps: +15.2 ps at the estimate, 51 new cells, 28 resized,
  and +9.6 ps extracted once routed (0 violations), hold +4.7 ps at FF
  with port_hold's margins.

The last is the change of commit 73ffe1d.

4. Result
=========

Close, final and sign-off (``signoff run signoff/hje_front.toml -j 7
--record`` on cores 8 to 14, 05:02 to 05:25 UTC):

::

   FLOW CLOSE round 1: setup -9.6 ps, resizer repair
   FLOW TIMING eco_repair slow  setup WS     15.2 ps  TNS        0.0 ps  hold WS    17.5 ps   (estimate)
   FLOW ECO repair: 51 new cells, 28 changed, 0 removed, 212 nets to route again
   FLOW ECO repair routed, 0 violations
   FLOW TIMING retimed7 slow  setup WS      9.6 ps  TNS        0.0 ps  hold WS    19.4 ps
   FLOW CLOSE setup 9.6 ps
   FLOW TIMING final    slow  setup WS      8.8 ps  TNS        0.0 ps  hold WS    19.4 ps
   FLOW TIMING final    fast  setup WS    119.3 ps  TNS        0.0 ps  hold WS     7.1 ps
   FLOW FINAL cells 45742, cell area 6572.5 um2, utilisation 60.6%, SLVT 12.4%

   SIGNOFF PASS hje_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The close round repeated the trial of section 3 exactly, since its input
was byte-equal to the trial's (MD5 471b8201391c0cd9507961ce7787172a of
``5_3_eco.odb``). Sign-off read setup +10.45 ps at SS, hold +7.07 ps at FF,
IR drop 0.52% on VDD and 0.67% on VSS (at most 0.75%), power 41.18 mW at
TT. Its record check wrote the figures to ``runs/signoff.csv`` rather
than comparing them. The layout picture is ``runs/front-17-route.png``.

5. Hold census
==============

``make hold-census-hje_front`` on the final and stage databases:

::

   stage      class           buffers
   4_cts      clock_gate+functional_d        1
   4_cts      functional_d       1441
   4_cts      scan_input           31
   5_1_grt    functional_d        312
   5_1_grt    functional_d+scan_input       28
   5_1_grt    scan_input          674
   5_3_eco    functional_d          5
   5_3_eco    scan_input            9
   total                         2501

   class      launch           paths  buffered   buffers  skew avg  skew max   own min   own avg
   functional from macro        1024         0         0
   functional from port          629       273       842
   functional other leaf        1745        65        65      14.8      56.4      37.1      85.9
   functional same leaf         3020         1         1       0.0       2.6      33.3      64.3
   scan       from port           24         9        23
   scan       other leaf        453        56        59       6.2      53.5      25.9      43.6
   scan       same leaf         5971       658       660       0.3       4.1      23.3      37.2

Against record-1's 4,035 (runs/hold-1.rst): 2,501, none at placement,
1,473 at the tree stage (record-1: 2,083). The largest group left is the
842 buffers at 273 registers behind input ports, which the tuple hold
budget of -12 ps and port_hold.tcl's 10 ps set; neither was changed. The
census lists 30 register inputs without a hold check (``u_match0``'s
collar write data); they were not looked into here.

``make hold-gap-hje_front``, over the endpoints within 30 ps: tree to
global route +0.96 ps mean, 5th percentile -0.89 ps, 1st -3.70 ps; global
route to extraction -0.65 ps mean, 5th percentile -3.12 ps, 1st -6.45 ps,
macro inputs -4.19 ps mean. These are the bank's gaps within 1 ps at the
mean, so the stage margins serve the front end too.

6. Against release 1.0
======================

::

   figure                      release 1.0     front-17
   final cells                      47,110       45,742
   hold buffers (final)              4,035        2,501      (release 1.0: record-1's census)
   setup at SS / hold at FF     +0.67 / +6.4  +10.45 / +7.07 ps
   SLVT                              10.6%        12.4%
   IR drop VDD / VSS          0.52 / 0.74%  0.52 / 0.67%
   power at TT                    41.25 mW     41.18 mW
     clock network                                3.182
     registers                                    7.299
     combinational                                4.525
     macros                                      26.171

Release 1.0's power by group was not recorded and its databases are gone,
so only its total stands here. The front end's target of release 1.1,
setup not below 0 ps and not lower than +0.67 ps, is met.

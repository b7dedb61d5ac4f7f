==================================================================
top-05: the top to GDS on the final partition views, and sign-off
==================================================================

1. Run
======

The top was built by make on an empty build folder: up to detailed route
on the early views (the bank's final views of bank-09 and views of
front-07's clock-tree database, ``make views-early-top route-top``, 4
threads on cores 0 to 3), and its ECO, fill and GDS on the final views of
bank-09 and front-07 (``make views-top final-top``, 8 threads on cores 0
to 7). The flow is that of commit 5d45b2e; the ECO stage first stopped on
an escaped instance name in its swap list, which that commit mends (the
stage then ran again from the routed database).

::

   FLOW OUTLINE own cells 1466.0 um2, bank 105.894 x 174.690, front 133.002 x 96.660, strip 96.66, die 231.498 x 475.470 um
   FLOW CHANNELS widest 9.708 um
   FLOW SCAN stitched 1994 clk flops into 12 chains and 80 reg_clk flops into one, at most 167 a chain
   FLOW PLACE 266 output drivers moved to their pins
   FLOW TIMING placed   slow  setup WS      0.4 ps  TNS        0.0 ps  hold WS    39.6 ps
   FLOW CLOCK cts    slow  flops   2074 pins  insertion min  184.4 mean  472.3 max  497.9 ps  skew 313.6 ps
   FLOW CLOCK cts    slow  blocks     5 pins  insertion min  196.4 mean  245.3 max  281.2 ps  skew  84.8 ps
   FLOW TIMING grt      slow  setup WS     24.6 ps  TNS        0.0 ps  hold WS    32.3 ps
   FLOW TIMING grt      fast  setup WS    175.6 ps  TNS        0.0 ps  hold WS     6.1 ps
   FLOW ROUTE detailed violations 0

Global route took 20 minutes and detailed route 21, on 4 threads.

2. ECO on the final views
=========================

Read with the partitions' final views, the routed top missed setup by
113.7 ps on one path and hold at FF by 10.4 ps; the ECO mended both:

::

   FLOW TIMING routed   slow  setup WS   -113.7 ps  TNS     -113.7 ps  hold WS    14.8 ps
   FLOW TIMING routed   fast  setup WS     60.5 ps  TNS        0.0 ps  hold WS   -10.4 ps
   FLOW ECO slew misses 42, capacitance misses 1
   FLOW ECO setup round 1: 4 cells to SLVT, setup WS 8.8 ps TNS 0.0 ps
   FLOW ECO 46 cells swapped on the routed database
   FLOW ECO hold buffer for u_front/tup_valid (hold -10.4 ps, setup 132.6 ps)
   FLOW ECO hold buffer for u_front/tup_build (hold -8.1 ps, setup 312.5 ps)
   FLOW ECO 27 hold buffers placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS      8.8 ps  TNS        0.0 ps  hold WS    14.8 ps
   FLOW TIMING final    fast  setup WS     93.7 ps  TNS        0.0 ps  hold WS     1.4 ps
   FLOW CLOCK final  slow  flops   2074 pins  insertion min  198.9 mean  482.4 max  510.2 ps  skew 311.3 ps
   FLOW CLOCK final  slow  blocks     5 pins  insertion min  217.3 mean  258.1 max  288.9 ps  skew  71.6 ps
   FLOW FINAL cells 13639, cell area 1969.3 um2, utilisation 81.8%, SLVT 2.2%

The hold misses lay on the front end's tuple inputs. The routed front
end's clock reaches its flops later than its clock-tree database did,
from which the early view was written (front-07: mean insertion 355.2 ps
against 337.0 ps at SS), which fits misses of this size at its inputs; the
paths were not traced one by one. The setup miss of top-04 on
``m_result_tvalid`` did not come back.
``top-05-route.png`` is the final database with the partitions as blocks.

3. Sign-off
===========

The whole run (``signoff run signoff/hje_top.toml -j 8 --record``, cores 0
to 7, started at 16:56 while the front end's run was still going) on the
final database and the merged GDS:

::

   FAIL  crossings    4 of 11 items passed, 239 s
           fail unlisted/func: 75 crossings with no [[crossing]] entry: u_front.crd_match[7] (asynchronous) to u_xbar.u_crd_stage.out_match[7] (clk), u_reg_file.cross_ack (clk) to u_reg_port.u_ack_sync.stage1_q (reg_clk), ...
   PASS  rtl          6 of 6 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  bench        16 of 16 items passed, 478 s
   PASS  routing      6 of 6 items passed, 627 s
   FAIL  electrical   7 of 19 items passed, 678 s
           fail slew/func/SS: 21 pins over; worst wire1054/A 2.021 ns (at most 0.32), wire1434/A 1.929 ns (at most 0.32)
           fail capacitance/shift/SS: 1 pins over; worst input354/Y 93.87 fF (at most 92.16)
   FAIL  slack        39 of 45 items passed, 706 s
           fail output_setup/func/SS: -0.81356 ns (at least 0), u_result/row_q[80]$_DFFE_PP_/QN to scan_out[128]; 11 of 179 endpoints miss, by 4.175 ns in all
   FAIL  macros       10 of 11 items passed, 711 s
           fail lef/hje_front: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, ...
   FAIL  gatesim      12 of 24 items passed, 720 s
           fail synth/test=workload: fails from seed1: %Error: hje_bank_walk.sv:581: Assertion failed in hje_tb.dut.u_u_bank0.u_walk: 'assert' failed.
   PASS  power        4 of 4 items passed, 790 s
   PASS  clocks       24 of 24 items passed, 802 s
   PASS  sdc          30 of 30 items passed, 1086 s
   FAIL  ir           0 of 2 items passed, 1241 s
           fail drop/VDD: 3.6556 % (at most 2.25), 25.6 mV at u_front (71.493, 237.189)
           fail drop/VSS: 4.8387 % (at most 2.25), 33.9 mV at u_front (71.493, 236.805)
   PASS  mutants      2 of 2 items passed, 1300 s
   FAIL  lvs          6 of 7 items passed, 1827 s
           fail shorts: 1 shorts: bank_req_bucket[9] to bank_req_key[23] to bank_req_key[33] to bank_req_key[36]

::

   PASS  drc          3 of 3 items passed, 4689 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail hje_front: build/signoff/hje_front/report.json says FAIL
   figures: ... cell_area_um2=1969.3 wire_length_um=2.9146e+05 power_mw=241.61 period_ns=1 setup_slack_ns=-0.81356 hold_slack_ns=0.003228 timed_endpoints=16635 exceptions=9 excepted_endpoints=438 max_delays_ns=1
   SIGNOFF FAIL hje_top (not signed off): 21 passed; failed: gatesim, crossings, macros, ir, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 77 minutes, the last 53 of them in drc alone. The other failing items of
electrical, slack and gatesim are the same
pins, outputs and assertion in the other modes, corners and tests. Setup
and hold inside the top passed at every corner; only its own scan outputs
(``scan_out[121]`` to ``[131]``) miss their output budget.

What was done on the misses:

- crossings: the register port's synchronisers and held buses go by the
  names of their registers' output nets in the netlist
  (``u_reg_port.cross_req``, ``u_reg_file.cross_ack``, ``cross_rdata``,
  ``cross_write``, ``cross_addr``, ``cross_wdata``), which the entries'
  patterns (``u_reg_port*req_q*`` and so on) did not match. The entries
  now name them; the front end's upper match credit bits, tied to 0 inside
  it and so without a timing arc in its view, are listed with scheme
  "other"; and an entry for shift mode, in which crossings are not
  searched, was dropped. A run of crossings alone then passed 11 of 11
  items. The whole run was not repeated.
- electrical: the 2 ns slews are on the inputs of repair buffers
  (``wire1054`` is driven by ``wire1055``, a BUFx16f, alone on its net).
  They were not there at global route on the early views and appeared
  when the ECO read the final views (42 slew misses in its first report).
  Not yet traced.
- the rest stand open in the pending list with their figures.

The project's own checks on the final netlists: the scan shift simulation
through the whole engine passed (133 chains of 80 to 269 flops, 1,499 shift
cycles); functional SRAM-pin setup slack at SS is at least 311.2 ps (read
data, ``u_bank0/u_node0``) over all 32 macros; the layout figures passed
(channels 9.630 to 9.708 um, pin sides, SLVT 2.18%, routing layers M2 to
M7) once the rule left the supply pins on M9 out; flat timing failed:
setup -772.6 ps at SS in func and bist on ``scan_out[128]`` and ten more
scan outputs, and hold -5.6 ps at FF on 14 endpoints, the worst from
``s_tuple_tvalid`` into ``u_front/u_ingest``.

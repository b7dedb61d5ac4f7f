=====================================================================
top-08: the top on bank-11 and front-12
=====================================================================

1. Run
======

The top of the flow of commit c6c01b2, built by ``make
build/hje_top/6_final.gds`` on cores 0 to 7 at 8 threads from its floorplan,
on the final views of bank-11 and front-12. A first start of this run read
the views of top-07b (bank-09 and front-10), because the partitions'
Liberty files had been named to make as old (``-o``) so that it would not
rebuild them, and make then left the top's copies alone; it was stopped at
its placement and started again without those names.

::

   FLOW OUTLINE own cells 1465.5 um2, bank 105.786 x 174.690, front 134.946 x 96.660, strip 96.66, die 231.282 x 475.470 um
   FLOW CHANNELS widest 9.708 um
   FLOW SCAN stitched 1994 clk flops into 12 chains and 80 reg_clk flops into one, at most 167 a chain
   FLOW TIMING placed   slow  setup WS     -1.3 ps  TNS       -7.2 ps  hold WS    39.7 ps
   FLOW TIMING cts      slow  setup WS      3.8 ps  TNS        0.0 ps  hold WS    24.5 ps
   FLOW TIMING grt_final slow  setup WS    -20.5 ps  TNS      -20.5 ps  hold WS    22.1 ps
   FLOW ROUTE detailed violations 0
   FLOW TIMING routed   slow  setup WS     21.7 ps  TNS        0.0 ps  hold WS     4.6 ps
   FLOW ECO 5 hold buffers and 4 resized cells placed and routed, 0 violations
   FLOW ECO 0 endpoints under the hold margin after the route
   FLOW TIMING final    slow  setup WS     21.7 ps  TNS        0.0 ps  hold WS    30.0 ps
   FLOW TIMING final    fast  setup WS    178.7 ps  TNS        0.0 ps  hold WS     9.8 ps
   FLOW FINAL cells 12976, cell area 1964.9 um2, utilisation 82.0%, SLVT 1.2%

The die is 109,968 um2, under the goal of 110,100 um2, and the front end's
height, held at 350 rows, kept the die's height at 475.470 um while its
width grew by 1.9 um.

2. Sign-off
===========

``signoff run signoff/hje_top.toml -j 10 --record`` (cores 0 to 9), with the
bank's report of bank-11 and the front end's of front-12:

::

   PASS  slack        45 of 45 items passed, 110 s
           note: timed by the project's Liberty views as given, not flat: hje_front, hje_bank
   FAIL  electrical   9 of 19 items passed, 110 s
           fail slew/func/SS: 1 pins over; worst u_reg_port/wire1852/A 0.3418 ns (at most 0.32)
           (the same pin in every mode and corner, 0.3407 to 0.3419 ns)
           fail port_buffers: 120 ports meet logic with no buffer or pad between: scan_out[0], scan_out[100], scan_out[101], scan_out[102], scan_out[103] and 115 more
   PASS  ir           2 of 2 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 721 s   (28 of 30 and 17 of 20)
   PASS  lvs          7 of 7 items passed, 988 s
   FAIL  drc          3 of 4 items passed, 2104 s
           fail rule/M7.W.2: 89 of 'Max. horizontal width of M7 : 640nm' at (148.88, 236.49) in hje_top, (154.28, 236.49) in hje_top, (146.18, 236.88) in hje_top and 86 more; stock blocks have none
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail hje_front: build/signoff/hje_front/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=10196 die_area_um2=1.0997e+05 core_area_um2=1.0845e+05 cell_area_um2=1964.9 wire_length_um=2.9623e+05 power_mw=240.59 period_ns=1 setup_slack_ns=0.029912 hold_slack_ns=0.009819 ...
   SIGNOFF FAIL hje_top (not signed off): 26 passed; failed: drc, electrical, levels

IR: 1.92% on VDD at the front end (72.5, 237.2) um and 1.79% on VSS at bank 2,
against the top's share of 2.25% (top-07b: 1.76%). Line and branch
coverage 99.84% and 99.61%. Passed besides: lock, size, structure, design,
equiv, grid, placement, parasitics, corners, crossings, rtl, bench, power,
macros, gatesim, clocks, exceptions, constrained, routing, sdc and coverage.
The bank's report was that of bank-11's own run, copied from its checkout
into this build folder with the bank's files, which are byte copies of
bank-11's.

3. Own checks
=============

On the final netlists and SPEF of top-08, front-12 and bank-11 (cores 10 to
14):

* scan shift through all 133 chains: SCAN PASS, longest 270, 1,503 shift
  cycles; its bad case failed (1,203 mismatches);
* SRAM-pin slack: at least 289.2 ps (read data of ``u_bank0/u_node0``,
  through the bank's view at the top), PASS;
* layout figures: SLVT 1.21%, 14.99% and 1.21% (bank, front end, top),
  channels 9.630 to 9.708 um, pins on their edges, routing within M2-M6 in
  the partitions and M2-M7 at the top, PASS; its bad cases failed;
* ``make bist-gate``: 5,198 cycles, all 32 macros good; with macro 17 made
  faulty, that macro alone was reported bad;
* the four-state reset check: PASS;
* flat timing: FAIL in func and bist at SS (setup -134.2 ps, 950 endpoints)
  and at FF in every mode (hold -5.1 ps, 84 endpoints); shift at SS passes.
  Its bad cases failed as they must.

::

   hje_top  func   slow    -134.2       -21814.1      950            14.4        0.0          0             -134.2             53.7              0            135      FAIL
   hje_top  func   fast    162.2        0.0           0              -5.1        -187.4       84            190.6              5.8               0            150      FAIL
   hje_top  bist   slow    -134.2       -21814.1      950            14.4        0.0          0             -134.2             53.7              0            154      FAIL
   hje_top  bist   fast    162.2        0.0           0              -5.1        -187.4       84            190.6              5.8               0            147      FAIL
   hje_top  shift  slow    295.4        0.0           0              14.4        0.0          0             4734.6             53.7              0            150      PASS
   hje_top  shift  fast    491.0        0.0           0              -5.1        -187.4       84            5051.6             5.8               0            153      FAIL

4. The misses, traced
=====================

* Flat setup -134.2 ps: ``u_xbar/g_lane[2].u_rsp_stage/out_data[16]`` to
  ``u_front/g_lane[2].u_lane/out_data[16]``. The response stage for bank 2
  sits at (97.4, 187.9) um, in the channel under the front end, and its
  INVx6 drives a 76.3 fF net to the front end's pin ``rsp_data[112]``. The
  top's own timing of the path on the front end's view (a session on
  top-08's database and SPEF) reads 440.6 ps of wire, a slew of 1,316.6 ps
  at the pin, and +78.6 ps of slack; flat timing reads 646.5 ps to the
  front end's first cell (a hold buffer) and -134.2 ps. The partition's
  Liberty pin sets no transition limit, so neither the top's repair nor
  the electrical check limits that slew, and the view's setup arc does not
  carry its effect inside the front end. A transition limit on the
  partition pins in the top's constraints, so that the top buffers such
  nets, is the next change.
* Flat setup -37.2 ps from ``m_result_tready`` into the result FIFO, a path
  of the top alone that its sign-off meets; not traced yet.
* Flat hold -5.1 ps at FF on 84 endpoints inside ``u_bank0``, from the
  request registers to the request queue's scan inputs; the bank alone
  meets hold with +6.0 ps, and its ECO keeps 6 ps of margin, which is not
  enough for the 11 ps that the flat clock at bank 0's pin takes off.
* Slew 342 ps at ``u_reg_port/wire1852/A``, a repeater on the register
  port's wiring; not traced yet.
* port_buffers: the 120 partition scan outputs leave the top through AND
  gates held by ``test_mode`` at their pins (commit of top-06), with no
  buffer between the gate and the port. This item of the electrical check
  did not fail on top-07b's sign-off, which used the same gates; whether
  the item is new in this version of ``signoff`` was not established.
* drc M7.W.2: the top's M7 power straps are 0.72 um wide (since top-06,
  for the IR drop), over the deck's 640 nm maximum for horizontal M7; drc
  had not been run on top-06 or top-07. The straps must go to 0.64 um or
  less, and the IR drop be judged again.
* levels: the front end's own verdict (front-12) is FAIL.

================================
Rionegro-HJE Integration Notes
================================

1. Engine
=========

Rionegro-HJE (``hje_top``) is one equi-join hash build-and-probe engine. The
chip carries sixteen of them beside its column-scan units. Each engine is one
hard block with its own clock tree and power mesh, built in ASAP7 and timed for
1.0 GHz at SS (0.63 V, 100 C). Tuples enter on the west edge from the adjacent
scan unit, rows leave on the east edge towards a network stop across a
channel, and the register port, clocks, resets and test pins are on the south
edge. Its function at the ports is specified in "Rionegro-HJE Interface".

Every figure below names the run it comes from. The figures are those of the
final databases of the release run release-1.1, which built ``hje_bank``,
``hje_front`` and ``hje_top`` from an empty build folder, the partitions
from the files of commit 772591d and the top from those of commit fc28d58.
Its bank has the same final netlist as bank-16. Run records are
kept in ``runs/``, with the run table ``runs/runs.csv`` and the sign-off
figures ``runs/signoff.csv``. Where a figure still comes from an older run,
the text or table names that run. Every level of release-1.1 is signed off
under ``signoff run --release``, with 28 checks for the bank, 28 for the front
end and 30 for the top.

The kit's Liberty for the SRAM macros is typical only (218 ps read at every
corner). Every figure that rests on it is an estimate: the timing of paths
through a macro, the clock arrival at macro pins, the macro power, and
therefore every power and IR-drop figure of this document.

2. Outline and pins
===================

2.1 Outline
-----------

The engine is a rectangle of 231.282 x 475.470 um (109,968 um2, release-1.1),
so sixteen engines take 1.760 mm2. The derivation from the partition outlines
is in "Rionegro-HJE Specification", section 10. The engine routes signals on M2
to M7 and carries its supply mesh on M8 and M9, so it uses every routing layer
of the kit and the chip routes nothing over it.

2.2 Pins
--------

The signal pins of the engine, by edge and layer, are given in the following
table. Positions are pin centres from the engine's lower-left corner in the
final database of release-1.1, as its abstract from ``make handoff`` gives
them. Every pin sits on the die edge.

==============  ==================================================  =====  =====  ==========================
Edge            Ports                                               Pins   Layer  Position
==============  ==================================================  =====  =====  ==========================
West            ``s_tuple_tdata``, ``s_tuple_tvalid``,              200    M6     y = 215.7 to 266.6 um
                ``s_tuple_tuser``, ``s_tuple_tlast``,
                ``s_tuple_tready``
West            the same ports                                      60     M4     y = 232.0 to 243.3 um
East            ``m_result_tdata``, ``m_result_tvalid``,            133    M4     y = 231.4 to 244.0 um
                ``m_result_tuser``, ``m_result_tlast``,
                ``m_result_tready``
South           ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``      4      M7     x = 109.7 to 115.7 um
South           ``reg_req``, ``reg_write``, ``reg_addr``,           75     M7     x = 125.6 to 141.5 um
                ``reg_wdata``, ``reg_ack``, ``reg_rdata``
South           ``test_mode``, ``scan_en``                          2      M7     x = 87.8 and 88.0 um
South           ``scan_in[132:0]``                                  133    M7     x = 79.1 to 156.3 um
South           ``scan_out[132:0]``                                 133    M7     x = 101.6 to 139.8 um
==============  ==================================================  =====  =====  ==========================

The tuple pins face the front end's own pins on the same layer and track, so
the scan unit's wires should arrive on M6 and M4 at those heights. The result
pins stand two M4 tracks apart and take 12.7 um of the east edge. The south
pins keep out of line with the engine's M7 supply straps.

The supply pins are given in the following table (release-1.1).

=====  =====  ======  ==========  ==================================  ===================
Net    Layer  Straps  Width       x                                   y
=====  =====  ======  ==========  ==================================  ===================
VDD    M9     9       2.0 um      18.58 + 25k um, k = 0..8            1.07 to 474.40 um
VSS    M9     9       2.0 um      6.08 + 25k um, k = 0..8             1.07 to 474.40 um
=====  =====  ======  ==========  ==================================  ===================

3. Clocks
=========

The engine has two clocks, asynchronous to each other. Their periods in each
mode are given in the following table.

===========  ====================  ========  ============================================
Clock        Functional and BIST   Shift     Clocks
===========  ====================  ========  ============================================
``clk``      1.0 ns (1.0 GHz)      10.0 ns   both partitions and the top's own logic
``reg_clk``  5.0 ns (200 MHz)      10.0 ns   the register port's 80 flip-flops at the top
===========  ====================  ========  ============================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode. The clock
pins are driven, for timing, by ``BUFx4_ASAP7_75t_R``. Each clock is one tree
from its south pin. ``clk`` reaches the five partition clock pins and the top's
own 2,027 flip-flops, ``reg_clk`` the register port's 80 (release-1.1), and
every partition balances its own tree below its pin.

The port budgets of section 5 count from the mean clock arrival at the
engine's port registers. The chip's registers at the other end of each port
must therefore be clocked that much later than the engine's clock pin, or the
difference counts against the budget. The figures are given in the following
table. Sign-off bounds the skew at the port registers, the largest distance of
one of them from the mean, at 5% of the period (50 ps for ``clk`` and 250 ps
for ``reg_clk``, 500 ps in shift).

The values of this table come from ``build/handoff/<level>/clocks.txt``,
which ``make handoff`` writes with the project's clock script
(``flow/scripts/handoff_clocks.tcl``) from each level's final database and
its extracted parasitics, for release-1.1. A clock pin's
latency there is its rising arrival midway between the early and late
paths. The offset is the largest distance of a port register from the mean
over the flip-flops of its clock, which is the arrival that the port budgets
count from. At the top, the partitions are measured at their clock pins, and
their own insertion is inside their views.

=============  ===========================================  =============  =============  ===========
Level          Figure                                       SS             FF             Run
=============  ===========================================  =============  =============  ===========
``hje_top``    ``clk`` insertion at own flip-flops, min,    445.0, 469.1,  279.2, 293.6,  release-1.1
               mean, max                                    494.4 ps       315.1 ps
``hje_top``    ``clk`` at port registers, mean at inputs    468.4 and      292.0 and      release-1.1
               and at outputs, and offset                   468.0 ps,      291.9 ps,
                                                            11.0 ps        8.4 ps
``hje_top``    ``reg_clk`` insertion, min, mean, max        195.3, 198.1,  133.0, 135.4,  release-1.1
                                                            199.8 ps       136.8 ps
``hje_top``    ``reg_clk`` at port registers, offset        2.8 ps         2.3 ps         release-1.1
``hje_top``    ``clk`` at the five partition clock pins,    180.2 to       120.9 to       release-1.1
               min to max                                   210.5 ps       150.7 ps
``hje_bank``   ``clk`` at flip-flops below its pin, min,    251.5, 264.1,  154.2, 163.7,  release-1.1
               mean, max                                    280.7 ps       175.5 ps
``hje_bank``   ``clk`` at macro pins below its pin          211.5 to       130.0 to       release-1.1
               (estimate)                                   244.4 ps       153.1 ps
``hje_bank``   ``clk`` at port registers, offset            15.8 ps        11.0 ps        release-1.1
``hje_front``  ``clk`` at flip-flops below its pin, min,    282.5, 317.0,  172.2, 195.0,  release-1.1
               mean, max                                    336.9 ps       211.4 ps
``hje_front``  ``clk`` at macro pins below its pin          270.2 to       162.4 to       release-1.1
               (estimate)                                   277.6 ps       170.4 ps
``hje_front``  ``clk`` at port registers, offset            29.0 ps        21.8 ps        release-1.1
=============  ===========================================  =============  =============  ===========

The front end's input registers spread furthest from its mean (29.0 ps at
SS, release-1.1), against the 50 ps that sign-off allows. The top's port
registers lie within 11.0 ps of the top's mean (release-1.1).

Flat timing of the engine, with the partitions' netlists and parasitics in
place of their views, passes in the func, bist and shift modes at SS and FF,
with setup +10.5 ps inside the front end and hold +6.7 ps (release-1.1).

The tuple inputs are captured inside the front end, whose registers are
clocked later than the mean of the table. The top's flow keeps 20 ps of hold
margin at a partition input pin, and in release-1.1 its ECO placed one hold
buffer ahead of each of 8 of the front end's tuple input pins.

4. Resets
=========

Both reset pins are active low and asynchronous at the pin. Each is
synchronised in its own clock domain, and ``rst_n`` then passes two register
stages to every partition, so that all of them leave reset in the same cycle.
Every register has a synchronous reset, so both clocks must run while a reset
is low. Timing bounds the wire from each reset pin to its synchroniser to
1.0 ns and checks no hold on it.

What each reset does alone, and the first access that the chip may make after
it, are given in the following table. The full behaviour is in
"Rionegro-HJE Interface", sections 5 and 8.

==============  ==============  ===============================================  ===============================================
Reset           Low for at      Effect alone                                     First access after it
                least
==============  ==============  ===============================================  ===============================================
``rst_n``       8 ``clk``       Drops every tuple and row in flight, clears      A tuple may be offered at any time and is
                cycles          the join tables, stops BIST, and sets CONFIG,    accepted when ``s_tuple_tready`` rises, at
                                STATUS, BIST_FAIL and DROPPED to their reset     most 16 ``clk`` cycles after ``rst_n`` rises.
                                values. The register port keeps running and      A register access may start in the first
                                answers an open access with read data zero.      ``reg_clk`` cycle after ``rst_n`` rises.
``reg_rst_n``   4 ``reg_clk``   Resets the register port's ``reg_clk``           A register access may start in the first
                cycles          flip-flops only. ``reg_ack`` falls and an open   ``reg_clk`` cycle after ``reg_rst_n`` rises.
                                access is abandoned. The core keeps running      It is served once the acknowledge of the
                                with its configuration and register contents.    abandoned access has cleared.
==============  ==============  ===============================================  ===============================================

No port accepts a transfer while the logic behind it is in reset:
``s_tuple_tready`` and ``m_result_tvalid`` stay low during a core reset.

5. Port budgets
===============

The outside delays that the chip must meet at the engine's pins are given in
the following table. They are those of "Rionegro-HJE Specification", section
12.2, as the constraints of each mode set them (``flow/sdc/hje_top.sdc``). Each
counts from the mean clock arrival at the port registers (section 3), and
every minimum delay is 0. The shift mode gives every port 4.0 ns at 100 MHz.

===========  =========================================  ======================  ========  ======================
Clock        Ports                                      Functional and BIST     Shift     Load or driver
===========  =========================================  ======================  ========  ======================
``clk``      ``s_tuple_tvalid``, ``s_tuple_tdata``,     400 ps input            4.0 ns    ``BUFx2_ASAP7_75t_R``
             ``s_tuple_tuser``, ``s_tuple_tlast``
``clk``      ``s_tuple_tready``                         400 ps output           4.0 ns    4 fF
``clk``      ``m_result_tvalid``, ``m_result_tdata``,   500 ps output           4.0 ns    10 fF
             ``m_result_tuser``, ``m_result_tlast``
``clk``      ``m_result_tready``                        500 ps input            4.0 ns    ``BUFx2_ASAP7_75t_R``
``reg_clk``  ``reg_req``, ``reg_write``, ``reg_addr``,  2.0 ns input            4.0 ns    ``BUFx2_ASAP7_75t_R``
             ``reg_wdata``
``reg_clk``  ``reg_ack``, ``reg_rdata``                 2.0 ns output           4.0 ns    4 fF
``clk``      ``test_mode``, ``scan_en``,                500 ps input, held      4.0 ns    ``BUFx2_ASAP7_75t_R``
             ``scan_in[131:0]``                         at 0
``clk``      ``scan_out[131:0]``                        500 ps output           4.0 ns    4 fF
``reg_clk``  ``scan_in[132]``                           500 ps input, held      4.0 ns    ``BUFx2_ASAP7_75t_R``
                                                        at 0
``reg_clk``  ``scan_out[132]``                          500 ps output           4.0 ns    4 fF
none         ``rst_n``, ``reg_rst_n``                   1.0 ns to the           1.0 ns    ``BUFx2_ASAP7_75t_R``
                                                        synchroniser
===========  =========================================  ======================  ========  ======================

The timing sign-off of release-1.1 on the partition views reads setup +34.3 ps
at SS and hold +6.7 ps at FF over every mode, the tuple, result and register
ports included. The top's own scan outputs are held at 0 by ``test_mode``
outside shift (since top-06), so their functional budget is met. Flat timing is
given in section 3. How much of the partitions' port budgets the routed design
uses is in "Rionegro-HJE Partition Port Budgets", section 6.

6. Power
========

6.1 Rails and bumps
-------------------

The engine has one supply domain, VDD and VSS, on the M9 straps of section 2.2.
Its static IR analysis feeds the top's mesh at the bump sites of the die's grid
over the block, as given in the following table (``signoff/hje_top.toml``).
Each site is a 16 um pad, modelled as five points 3.2 um apart along the M9
strap under it, which gives the 225 VDD and 180 VSS points of the analysis of
release-1.1. The chip's bump map must put a bump of the rail on every listed
site, or the IR analysis must be repeated.

=====  ================================  ================================  =====
Rail   x                                 y                                 Sites
=====  ================================  ================================  =====
VDD    18.58 + 50i um, i = 0..4          25 + 50j um, j = 0..8             45
VSS    31.08 + 50i um, i = 0..3          50 + 50j um, j = 0..8             36
=====  ================================  ================================  =====

Inside the engine, the top's M7 straps drop vias onto the partitions' M6
supply pins, and each partition's own analysis feeds it over those pins (32
shapes a rail in the bank and 18 in the front end, release-1.1).

6.2 Power and IR drop
---------------------

The power of each level on the testbench's workload run and its static IR
drop are given in the following table. The workload (``+test=workload``) is
three back-to-back passes of 1,000 builds and 1,000 probes at one tuple per
cycle, 6,848.87 ns in the functional mode at the typical corner, with activity
from a simulation without cell delays, so glitch power is not counted. The IR
drop is a share of the 0.70 V typical supply. All figures are estimates,
because the macro power rests on assumed figures and the typical-only Liberty.

===========================  =========  ========  ===========  ===========  ========  ==============
Level                        Power      Of which  IR drop VDD  IR drop VSS  Share of  Run
                                        macros                              3%
===========================  =========  ========  ===========  ===========  ========  ==============
``hje_bank``, each of four   48.12 mW   38.6 mW   0.61%        0.69%        0.75%     release-1.1
``hje_front``                41.18 mW   26.2 mW   0.52%        0.67%        0.75%     release-1.1
``hje_top``, own logic       5.65 mW              1.94%        1.81%        2.25%     release-1.1
Engine                       239.31 mW                                      3%        release-1.1
===========================  =========  ========  ===========  ===========  ========  ==============

The drops of the levels add. In release-1.1 the top's worst drop on VDD lies
over the front end (x = 72.5 um, y = 237.2 um), 1.94% against its 2.25% share,
and on VSS over bank 2 (1.81%). Adding the worst drop of either partition on
the same rail, 0.61% on VDD in the bank and 0.69% on VSS in the bank, bounds
the engine at 2.55% on VDD and 2.50% on VSS, within its 3%. The front end's
worst drop lies at the clock buffer of its ``u_match1`` macro (release-1.1). The top's figure of the engine's power counts each partition by
its view, so the partitions' own figures above are the measured ones, and the
top's own logic is the engine's figure less four banks and the front end.

6.3 Macro power assumed
-----------------------

The macro power assumed for the analysis is given in the following table
("Rionegro-HJE Specification", section 11). Sign-off adds it to what the kit's
typical-only Liberty gives for each macro, which brings the macros to the
totals of section 6.2.

===================  ========  =====  ==============
Macro                Power     Count  Total
===================  ========  =====  ==============
fakeram_256x128      2.5 mW    16     40.0 mW
fakeram_256x64       1.5 mW    4      6.0 mW
fakeregfile (all)    1.0 mW    12     12.0 mW
Total                                 58.0 mW
===================  ========  =====  ==============

7. Scan
=======

The engine has 133 scan chains, each inside one partition or the top and
inside one clock domain, with at most 300 flip-flops. They are assigned to the
scan pins as the following table shows. The partition chains are those that
the scan check traced in the final netlists of release-1.1, and the top's are
those that the flow of release-1.1 stitched. The chains of the final
netlists, flop by flop, and which of them invert, are in "Rionegro-HJE Scan
Chain Map".

=======  ======  ===========  ===========  =====  =============  ===========
Bits     Chains  Owner        Clock        Flops  Flops a chain  Run
=======  ======  ===========  ===========  =====  =============  ===========
23:0     24      ``u_front``  ``clk``      6448   261 to 269     release-1.1
47:24    24      ``u_bank0``  ``clk``      5338   209 to 223     release-1.1
71:48    24      ``u_bank1``  ``clk``      5338   209 to 223     release-1.1
95:72    24      ``u_bank2``  ``clk``      5338   209 to 223     release-1.1
119:96   24      ``u_bank3``  ``clk``      5338   209 to 223     release-1.1
131:120  12      top          ``clk``      2027   at most 169    release-1.1
132      1       top          ``reg_clk``  80     80             release-1.1
=======  ======  ===========  ===========  =====  =============  ===========

Shift runs at 100 MHz on both clocks, with ``scan_en`` at 1 and ``test_mode``
at 1. ``test_mode`` turns on the test enable of every clock gate and passes the
partition chains to ``scan_out[119:0]``, which the top holds low otherwise.
Chain 132 shifts on ``reg_clk``, so the tester pulses both clocks. One load
takes 269 shift cycles, the longest chain (release-1.1). No chain holds a
lockup latch. In the functional and BIST modes ``test_mode``, ``scan_en`` and
``scan_in`` must be 0. The scan shift simulation of release-1.1 shifted
patterns through all 133 chains of its final netlists (1,499 shift cycles) and
passed.

8. BIST
=======

The BIST controller at the top tests all 32 SRAM macros at speed with March C-
on two data backgrounds. Software runs it through the register port as
follows ("Rionegro-HJE Interface", sections 4 and 6).

1. Clear STATUS bit 2 (address 0x03) by writing 1 to it, since an earlier
   run leaves it set.
2. With no pass open and nothing in flight, write 1 to bit 0 of CONTROL
   (address 0x02). A start on a busy engine is refused and sets STATUS bit 3.
3. Poll STATUS until bit 2 is set. Bit 1 is set while the start is checked
   and while BIST runs, and ``s_tuple_tready`` stays low.
4. Read BIST_FAIL (address 0x04). Bit n is 1 when macro n failed, mapped as in
   "Rionegro-HJE BIST Macro Map" (bits 7b to 7b + 6 for bank b, bits 28 to 31
   for the front end).

One run took 5,210 ``clk`` cycles in the testbench of release-1.1, from the
start write to the STATUS read that showed bit 2, against the specification's
40,000 (bench figure ``bist_cycles``, all 32 macros good). On the final
netlists of release-1.1 (``make bist-gate``, zero delay, 1.0 ns clock) the
same pass took 5,198 cycles, all 32 macros good, and with macro 17 made faulty
that macro alone read bad.
March C- is 10 operations on each of 256 addresses for each of two
backgrounds, 5,120 cycles, and the bus pipeline, the result drain and the
table clear take the rest. The run ends with the join tables cleared as by a
core reset, and CONFIG keeps its value. The ``bist`` mode is timed at 1.0 GHz
with every collar select held on its BIST side.

9. Hand-off views
=================

``make handoff`` writes the views of every level under
``build/handoff/<level>/``, for ``hje_bank``, ``hje_front`` and ``hje_top``.
They are listed in the following table. The chip needs those of ``hje_top``,
and the partition views serve its flat timing and debugging.

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         final layout, with the partitions merged into the top. The kit's
            fakeram macros have no layout, so their cells are empty.
LEF         abstract with pins, supply pins and obstructions
Liberty     timing models at the slow, typical and fast corners, written
            without a driving cell on the inputs
Netlist     final Verilog netlist
SPEF        extracted parasitics for each corner. The kit has one set of
            extraction rules, so the three hold the same values.
SDC         constraints for each mode: ``func``, ``bist`` and ``shift``
clocks.txt  the clock figures of section 3, at SS and FF
==========  ==================================================================

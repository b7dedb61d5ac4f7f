===============================
Rionegro-HJE Design Review
===============================

1. Review
=========

The specification was reviewed in its first form, the architecture plan,
before any design work. The reviewers had no part in the plan and read only the
requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show with a failing case. A second review of the revised plan added the cases
R-1 to R-3. Every fix below is part of "Rionegro-HJE Specification", and later
work that changes the architecture is reviewed in the same way.

The bench runs are named by their ``+test=NAME`` argument of the top-level
testbench. Model runs are those of ``make model``.

2. Findings
===========

The findings, their fixes and the runs that cover them are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A pass ends with a build, or has no probes. The end-of-pass row leaves
       and the tables clear while that build is still queued, its head write
       lands after the clear, and a probe of the next pass returns a stale
       row id.
     - Serious
     - The marker is an in-order request to all four banks. A bank serves it
       after every earlier request and with its walkers idle, and the row
       waits for all four answers (Specification, section 6.3).
     - ``+test=passes``, bank.m
   * - DR-2
     - The oldest probe read nodes without a credit and bypassed the match
       buffers. With the sink low, or while its buffered rows drain, its new
       rows have nowhere to go.
     - Serious
     - Every node read holds a credit, 4 of the 32 per bank are kept for the
       oldest probe, and progress is required only while the sink is ready
       (Specification, section 6.1, rules 3 and 7).
     - ``+test=order``, reorder.m
   * - DR-3
     - In a many-to-many join four matches reach the front end in one cycle,
       but the two match buffers have one write port each, and the response
       crossbar had no back-pressure.
     - Serious
     - Response lanes with ready and skid registers, a bank pair sharing one
       write port by round robin, and a node read only with room in the
       response queue (Specification, sections 4.1 and 6.1).
     - ``+test=joins``, reorder.m
   * - DR-4
     - After BIST the head words hold the last March background. The first
       probe walks a chain whose next pointer names itself, forever, and as
       the oldest probe it blocks every other.
     - Serious
     - BIST only on an idle engine, ``s_tuple_tready`` low during BIST, the
       table clear of a core reset at its end, and a walk limit of 1,024 nodes
       with a chain error (Specification, section 9.1).
     - ``+test=bist``
   * - DR-5
     - Software writes the next join kind while the current pass drains, and
       the remaining probes of that pass get the wrong rows.
     - Moderate
     - The configuration is loaded at the first tuple of a pass, the join
       kind travels with each probe, and ``cfg_`` and ``sts_`` ports are
       registered (Specification, section 2.1).
     - ``+test=passes``
   * - DR-6
     - At 4,000 builds some bank overflows its 1,024 nodes in about half of
       all passes, and the lost builds leave no sign in the output.
     - Moderate
     - Dropped builds are counted in the end-of-pass row and STATUS bit 4,
       and a pass is limited to 3,600 builds (Specification, section 3).
     - ``+test=overflow``
   * - DR-7
     - In back-to-back one-node hits a probe is rarely the oldest, so its row
       passes a match buffer and takes 20 cycles, or 22 with spare crossbar
       stages.
     - Moderate
     - A match of the oldest number with none of its rows queued goes
       straight to row assembly (Specification, sections 4.1 and 5.2).
     - ``+test=latency``
   * - DR-8
     - The context is taken when the head data returns, and the key-store
       write and the first key read land on one edge, so the first compare
       sees the previous occupant's key.
     - Moderate
     - The first step compares against the key carried with the request
       (Specification, section 5.1).
     - ``+test=order``, bank.m
   * - DR-9
     - A 256-cycle head sweep between passes gives 0.964 tuples per cycle
       for a pass of 3,600 builds and 3,600 probes.
     - Moderate
     - A word-valid register per bank, cleared in one cycle by the marker,
       with the next pass following at once (Specification, section 5.3).
     - ``+test=workload``
   * - DR-10
     - The top mesh carries all of the die's current and was estimated at
       1.7 to 2.2% with point sources, against a small share. M6 and M8 both
       run horizontally, so the mesh could not reach the partition grids.
     - Moderate
     - 0.75% per partition and 2.25% for the top, pad-sized source areas, and
       M7 straps over the partitions (Specification, sections 10.4 and 11).
     - Sign-off IR drop at each level
   * - DR-11
     - The BIST mux sat ahead of the collar register, at the end of the walk
       loop's compare cycle.
     - Minor
     - The BIST mux sits between the collar register and the macro pin
       (Specification, section 9.1).
     - Functional SRAM-pin setup slack at placement and after routing
   * - DR-12
     - The rule that a walker never holds a context while waiting for a
       credit only a younger probe can free cannot hold.
     - Minor
     - Replaced by the in-order argument, which makes the rule unnecessary
       (Specification, section 6.1, rule 7).
     - reorder.m
   * - R-1
     - A short pass ends in builds to one bank, and the next pass's probe
       hits an idle bank. Its row takes the direct path before the
       end-of-pass row.
     - Serious
     - The marker takes a sequence number and retires in order, and no row of
       a later pass leaves before it by any path (Specification, section 6.1,
       rule 6).
     - ``+test=passes``, reorder.m
   * - R-2
     - A BIST start with the stream paused in mid-pass and the engine
       otherwise empty passes the idle test and erases the build table
       without an error.
     - Serious
     - Idle means no pass open and nothing in flight. The front end lowers
       ``s_tuple_tready`` first, drains its input and then reports idle, and
       otherwise the start is refused and flagged (Specification, section
       9.1).
     - ``+test=bist``
   * - R-3
     - A pass starts with a mix of old and new configuration, because its
       fields were written by separate slow accesses.
     - Moderate
     - All fields sit in one 32-bit CONFIG register, written and loaded as a
       unit (Interface, section 2.2).
     - ``+test=passes``

3. Checked and found sound
==========================

The reviewers also checked the following and found no fault: partition and die
outlines at 56%, macro fit and pin access, pin counts against layer pitches, the
walk loop's compare cycle (about 690 of 1,000 ps), key packing with CRC-32C
(0.75 to 0.86 ns, the tightest stage), the BIST cycle count (about 5,120
cycles), scan chain counts, all 128 sequence numbers in use, all walker contexts
busy, and a register-port reset alone. These rest on hand estimates from the
kit's views. Section 4 gives what the first synthesis and placement found
against them.

4. Findings of the implementation
=================================

The first synthesis, placement and sign-off runs found the following faults in
the plan or in its first implementation. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - I-1
     - The front end's reorder unit, with per-sequence list heads and tails read
       by four 128-way ports, synthesised to 53,775 cells against the planned
       19,000, and its retirement loop was about 1.6 ns deep in a 1.0 ns cycle.
     - Serious
     - Match-buffer entries carry their sequence number and lists are found by
       compare (34,212 cells). The retirement loop is pipelined so that the
       issue decision reads only registers.
     - Front-end synthesis and placement records in runs/
   * - I-2
     - The front end has about 6,200 flip-flops, so 16 scan chains would hold
       over 380 each against the limit of 300.
     - Moderate
     - The front end has 24 chains.
     - Floorplan and scan check (``make flow-ci``)
   * - I-3
     - A partition scan chain that ends in an upper bank cannot reach the south
       edge within the 500 ps output budget in functional mode.
     - Moderate
     - Partition scan outputs are held low by ``test_mode`` at the top, so only
       shift mode times them.
     - Top placement timing in func and shift
   * - I-4
     - A register-port reset shorter than four ``reg_clk`` cycles can let the
       first access after it be answered with the previous access's data.
     - Minor
     - The core reset must stay low for at least 8 ``clk`` cycles and the
       register-port reset for at least 4 ``reg_clk`` cycles (Interface,
       section 5.1).
     - ``+test=reg_reset``
   * - I-5
     - The head-word merge, written as an indexed part-select after a
       whole-word default, was lowered wrongly by Yosys's SystemVerilog reader,
       so the synthesised bank lost head links while the RTL passed.
     - Serious
     - The merge assigns each of the four slots in turn. Every synthesis since
       then is checked by the bench on the RTL as Yosys reads it.
     - sign-off mutants (no-mutant runs), gate-level simulation
   * - I-6
     - State assertions in the RTL (credit counters within their range) are
       armed by ``disable iff (rst)``, but a gate-level simulation starts every
       flip-flop at random, and the reset takes four cycles to reach the
       partitions, so an assertion fires before the reset has acted.
     - Moderate
     - Each module with assertions keeps a simulation flag that starts at 0 by
       an initial statement, which a random start does not overwrite, and is
       set by the first reset cycle. The assertions are disabled until then.
       The flag has no load in synthesis.
     - sign-off gatesim of every level
   * - I-7
     - The reorder unit gated the sequence and link registers of each of its
       128 match-buffer entries with a clock gate of six or seven flops. At
       the first clock tree of the front end, the tree builder clocked the 256
       gates 130 ps ahead of the flops, so the entry select logic, which feeds
       the gates' enables, missed setup by 180 ps at SS.
     - Serious
     - Those registers take plain enables, as do the five 60-bit entries of the
       output unit's row queue, whose gates then missed by 160 ps for the
       same reason. Clock gates remain where the enable comes from a
       register or a short path: the ingest, hash and dispatch registers and
       the output unit's payload and result registers.
     - Front-end clock tree record in runs/ (front-04)
   * - I-8
     - The flag of I-6 is set by any reset cycle. From a random start the four
       reset stages ahead of a partition can hold a short pulse followed by a
       gap, so the flag is set, the partition leaves that pulse and runs for a
       few cycles on the random outputs of its neighbours, and only then does
       the real reset arrive. The sign-off gate-level simulation of the top's
       synthesised netlist (top-05) failed all 12 runs from its first random
       start with ``hje_bank_walk.sv:581: Assertion failed in
       hje_tb.dut.u_u_bank0.u_walk`` at 4 ns. Traced on the same netlist and
       start, bank 0 saw two reset cycles, then a returned match credit
       raised its count to 33 before the real reset arrived.
     - Moderate
     - The flag is set only after the reset has been high for four cycles in a
       row, which no pulse ahead of the real reset can give, since it must end
       within the four stages. An unknown reset counts as low. The same change
       is made in every module with assertions (bank walk, head, request queue
       and response unit, front-end dispatch, reorder and output, and the
       top's result stage). Only assertion logic changes, and it has no load in
       synthesis.
     - Sign-off gatesim of the top, and the bench at every level
   * - I-9
     - The sign-off check of the front end's netlist against its RTL (rtl)
       pairs registers by name. Synthesis names the words of a small
       unpacked array as one packed word (``token_kind_q[k][b]`` became
       ``token_kind_q[0][2k+b]``, and ``token_valid_q``, ``token_pair_q``,
       ``queue_valid_q`` and ``window_q`` alike), so 39 RTL registers had no
       partner, and from them 4,937 of 6,413 next states read as different in
       front-09 and front-10, while equiv and gatesim passed.
     - Minor
     - Those five arrays are declared packed in the output and reorder units.
       The logic is the same; only the declarations change. The rtl check on
       the synthesised netlist of the changed RTL then proved every output
       and register, 12 hash registers resting on the check's random cycles
       (run in a side checkout, ``signoff run --only rtl`` on the floorplan
       database, 169 s), and the bench passed 15 of 15 at the front end.
     - Sign-off rtl of the front end
   * - I-10
     - Each partition's clock pin fed its clock tree's roots directly, so the
       top's wire to the pin drove the roots' inputs. Flat timing of top-08
       with bank-11 read 174 ps and 144 ps of top-driven wire into bank 0's
       two roots, the partitions' registers about 145 ps after the top's at
       SS, and hold -5.1 ps at FF on 84 endpoints inside bank 0, which the
       bank alone met with +6.0 ps.
     - Moderate
     - A BUFx12f port buffer (``clkbuf_port``) stands at each partition's
       clock pin and drives the net to the tree roots, so that the top's wire
       ends at one input. The bank's clock tree probe read 21.0 ps of skew at
       SS against 28.9 ps.
     - Bank and front-end clock tree stages (bank-12, front-13); flat timing
       of the engine on bank-13, front-14 and top-11: hold +6.1 ps at FF in
       every mode
   * - I-11
     - The partitions' timing views carry no transition limit on their input
       pins, so the top neither limits nor times the slew that its wire
       brings to a pin. In top-08 a 76 fF net reached the front end's
       ``rsp_data[112]`` with 1.32 ns of slew; the top's timing on the view
       read +78.6 ps and its electrical check saw nothing, while flat timing
       read -134.2 ps inside the front end. On top-11, 598 of 1,284
       partition input pins saw more than 250 ps, up to 2.06 ns, and flat
       timing read -82.8 ps on 8 endpoints.
     - Moderate
     - A limit on every input pin of the views, read at placement, made the
       top's repair add about 1,600 buffers and sent bank 2's clock net round
       the front end (top-09), and was taken out. The top's global-route
       stage now reads copies of the views whose data inputs, not their clock
       pins, carry the cells' own 320 ps limit, so its repair on routed
       parasitics buffers those nets (1,359 buffers in top-12). Sign-off reads
       the views as written. On top-12 with bank-13 and front-14 the worst
       partition pin read 253 ps, and flat timing passed setup at +1.3 ps
       (a path inside the front end) and hold at +6.0 ps in func and bist.
     - top-09 (the limit at placement), top-12 (the limit at global route),
       flat timing of top-13
   * - I-12
     - Synthesis leaves chains of buffers in the front end's netlist, and
       placement repair sizes them instead of removing them. front-12's worst
       path ran through six chained buffers at fanout ten.
     - Minor
     - The front end's synthesis buffers are removed before placement repair.
       On front-12's global placement this gave -9.8 ps and -98 ps TNS after
       repair against -23.3 ps and -670 ps, and 42,179 cells against 45,047.
       The routed front end of front-13 still misses setup, on a different
       path (see that record); front-14 meets it after the ECO's resizer
       repair and close stage (sign-off setup met, SIGNOFF PASS).
     - Front-end placement (front-13), ECO (front-14)
   * - I-13
     - Removing every synthesis buffer in the front end (I-12) also removed
       those that kept its output ports apart. The odd bits of ``crd_match``
       are constant 0 in the RTL (``hje_front_output``), and after the
       removal the four ports ``crd_match[1]``, ``[3]``, ``[5]`` and ``[7]``
       share one net inside the front end. The front end's own lvs passes,
       but the top joins four distinct nets to those pins, and the top's lvs
       reads them as one short (top-11).
     - Moderate
     - The removal leaves every buffer whose output drives a port (31 of
       4,326 in front-15), so that each port keeps a driver of its own.
     - Top lvs of the build on front-15
   * - I-14
     - A long top-level net in the die's 5 um margins beside the banks reads
       about 40% more slew after extraction than the global-route estimate on
       which the repair judged it, since the margin carries up to 183
       parallel wires and their coupling. In top-11 a BUFx24 drove 178 um of
       M5 down the east margin beside bank 3 with 368 ps at its load (limit
       320), and in top-12 a register-port net read 341 ps.
     - Minor
     - At the top the ECO gives a slew miss whose driver stands more than
       100 um from its load a BUFx12f halfway, which legalisation puts into
       the margin's rows. Blocking M2 to M6 in the margins overflowed the
       channel below the front end (22) and was dropped; routing the net at
       twice the width and spacing gained 10 ps and broke M5's rule for
       rectangles, and was dropped too.
     - top-12 (trials), sign-off electrical of top-13
   * - I-15
     - The top's power grid stopped its M5 straps at a partition's 1 um halo,
       and above the front end pdngen put no via stack on the first row's VDD
       rail at y = 287.010 um, 38 nm clear of the halo. That rail was fed only
       from its ends, 70.2 um from the nearest via, and top-13 dropped 4.84% on
       VDD (33.9 mV) at a repair buffer in that row, against the top's 2.25%.
     - Moderate
     - The front end's grid at the top is drawn with a 0.5 um halo on its
       north side, which brings the straps' lower ends to 286.987 um. The top's
       floorplan stops if any rail lies more than 10.8 um from a strap via, and
       the layout-figures check measures the same at every level.
     - Sign-off ir of top-14 and release-1.0; layout-figures and its bad case

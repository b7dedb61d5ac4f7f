=====================================================================
release-1.0: the engine from an empty build folder
=====================================================================

1. Run
======

Release 1.0 was built from commit 8b847d1 in a clean clone of the
repository, with ``build/`` a link to an empty folder, by

::

   make signoff SIGNOFF_ARGS="--release --record"

started at 2026-12-23 05:57:59 UTC. The make rebuilt every level from its
RTL: the bank on cores 8 to 14 at 7 threads beside the front end on cores
0 to 7 at 8 threads, then the top on cores 0 to 7 at 8 threads, and the
project's own checks on cores 10 to 14.

signoff refuses ``--record`` together with ``--release``, so each level's
run in that make stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release runs were therefore made by hand on the same build folder,
``signoff run signoff/LEVEL.toml --release``, one level at a time and the
partitions first, since the top's run reads their verdicts. The
figures were not written to ``runs/signoff.csv`` by these runs, and the
record check compared them with the figures recorded there before.

2. Build
========

The make ended its builds as follows (``build/make-hje_*.log`` of the
clone). The front end repeats front-15 exactly: its final netlist and DEF
are byte-equal to those of front-15, whose ECO had been finished by hand,
so the ECO now runs in one session, including the retry after RSZ-0074.
The bank's figures equal bank-13's, but 39 of its ECO hold buffers stand
elsewhere, since bank-13 was built on an earlier ECO script. The top was
built on these views and so differs from top-14.

::

   hje_bank   FLOW FINAL cells 29898, cell area 4236.5 um2, utilisation 60.2%, SLVT 1.1%
   hje_front  FLOW ECO repair attempt 1 stopped on u_reorder/_22869_, routed again
   hje_front  FLOW CLOSE setup 0.7 ps
   hje_front  FLOW FINAL cells 47110, cell area 6668.9 um2, utilisation 61.4%, SLVT 10.6%
   hje_top    FLOW RAILS VDD within 4.422 um of a strap via, worst on the rail at y = 471.150 um
   hje_top    FLOW ROUTE detailed violations 0
   hje_top    FLOW ECO 162 hold buffers and 3 resized cells placed and routed, 0 violations
   hje_top    FLOW TIMING final    slow  setup WS     42.4 ps  TNS        0.0 ps  hold WS    17.0 ps
   hje_top    FLOW TIMING final    fast  setup WS    204.4 ps  TNS        0.0 ps  hold WS    10.0 ps
   hje_top    FLOW FINAL cells 14250, cell area 2231.9 um2, utilisation 82.2%, SLVT 1.9%

The bank was built from 05:58 to 06:40 UTC, the front end to 08:11 UTC,
and the top from 08:11 to 08:35 UTC.

3. Sign-off
===========

Each level by ``signoff run signoff/LEVEL.toml --release`` in the clone:
the bank on cores 8 to 14 (08:13 to 08:21 UTC), the front end on cores 8
to 14 (08:23 to 08:39 UTC) and the top on cores 0 to 9 (08:43 to 09:16 UTC), once the make's
own runs had stopped.

::

   SIGNOFF PASS hje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hje_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hje_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the three runs are given in the following table.

===================  ===============  ===============  ===============
Figure               ``hje_bank``     ``hje_front``    ``hje_top``
===================  ===============  ===============  ===============
Setup, SS            +13.7 ps         +0.67 ps         +33.0 ps
Hold, FF             +6.1 ps          +6.4 ps          +11.3 ps
IR drop VDD / VSS    0.61% / 0.69%    0.52% / 0.74%    1.95% / 1.82%
IR share             0.75%            0.75%            2.25%
Worst slew, SS       308.1 ps         292.4 ps         290.1 ps
Power, workload TT   48.43 mW         41.25 mW         240.8 mW (engine)
Final cells          29,898           47,110           14,250
Cell area            4,236.5 um2      6,668.9 um2      2,231.9 um2
Mutants, all         30 of 30         28 of 30         28 of 30
Mutants, control     19 of 20         18 of 20         18 of 20
Coverage, lines      100%             100%             99.84%
Coverage, branches   100%             99.68%           99.61%
drc, lvs             pass, pass       pass, pass       pass, pass
===================  ===============  ===============  ===============

The die is 231.282 x 475.470 um (109,968 um2, goal 110,100). The surviving
mutants are bank 93 of the control set, front end 19 and 28 of all and 95
and 101 of the control set, and top 19 and 25 of all and 91 and 95 of the
control set, each argued in the specification's section 13.4.
Layout: ``runs/release-1.0-top.png``.

4. Own checks
=============

The make's own checks on cores 10 to 14 (08:35 to 09:13 UTC), each with
its bad case failing as it must:

==================  ===================================================
Check               Result
==================  ===================================================
Reset               pass, control outputs known after reset
Scan shift          pass at every level, 133 chains through the engine,
                    longest 270, 1,503 shift cycles
Flat timing         pass in func, bist and shift at SS and FF: setup
                    +0.7 ps (inside the front end), hold +6.1 ps
SRAM-pin slack      pass at every level, 32 macros, worst 300.2 ps
                    (bar 30 ps)
Layout figures      pass: SLVT 1.09%, 10.61% and 1.94%, channels at most
                    9.708 um, pins on their edges, rails within 3.6,
                    8.1 and 4.6 um of a strap via
BIST on gates       pass, 5,198 cycles, all 32 macros good; macro 17
                    alone bad in the faulty case
==================  ===================================================

The make itself ended with an error, because its sign-off runs had stopped
on the refused option (section 1).

5. Hand-off and documents
=========================

In the release build folder, after the sign-off runs:

* ``make handoff`` wrote the views of every level (GDS, LEF, Liberty and
  SPEF at slow, typical and fast, netlist, SDC of each mode, clock table)
  in 1 min 55 s on 15 cores at 2 threads a job.
* ``make budget-use``: every port group meets timing, the worst with
  109.1 ps of slack (``BUDGET PASS 49 groups split``).
* ``make scan-docs`` wrote the scan chain and BIST macro maps unchanged
  from the release's final netlists.

6. Not checked
==============

* The figures of these runs are not in ``runs/signoff.csv``, since
  signoff records in a run of its own. When these runs were made, the
  file held those of bank-13, front-15 and top-13, and the record check of
  each release run passed against them. Section 7 gives the later run
  that recorded a rebuild's figures.
* Timing, power and IR figures rest on the kit's typical-only SRAM views
  and are estimates.
* The front end's setup margin is +0.67 ps at SS.

7. Rebuild and record
=====================

A second build, on a different machine, made the record that section 6
left out. It started from a checkout of commit f0cd339 with ``build/`` a
link to an empty folder. That commit changes only documents and records
after 8b847d1, so its flow is the release's. The build ran plain
``make signoff``, whose default ``--record`` writes the main figures to
``runs/signoff.csv``, from 10:35 to 13:29 UTC on 2026-12-23. The make
ended without error:

::

   SIGNOFF PASS hje_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hje_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hje_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The front end repeated the release to the last figure (47,110 cells, setup
+0.67 ps, hold +6.4 ps, 10.6% SLVT). The bank did not, although its flow,
thread count and cores were the same. Its timing through placement equals
bank-13's (``FLOW TIMING placed slow setup WS -2.6 ps TNS -6.5 ps hold WS
25.9 ps``). Its clock insertion after routing differs from bank-13's by up to 0.8 ps.
Its ECO placed 25 hold buffers where the release placed 39, and it ended
with 29,902 cells against 29,898. The top, built on those bank views,
differs too. This build read, in ``build/make-hje_*.log``:

::

   hje_bank   FLOW CLOCK final  slow  flops   5338 pins  insertion min  241.7 mean  255.2 max  269.7 ps  skew  28.0 ps
   hje_bank   FLOW ECO 25 hold buffers and 0 resized cells placed and routed, 0 violations
   hje_bank   FLOW FINAL cells 29902, cell area 4237.2 um2, utilisation 60.2%, SLVT 1.1%
   hje_front  FLOW FINAL cells 47110, cell area 6668.9 um2, utilisation 61.4%, SLVT 10.6%
   hje_top    FLOW ECO 154 hold buffers and 0 resized cells placed and routed, 0 violations
   hje_top    FLOW TIMING final    slow  setup WS     38.0 ps  TNS        0.0 ps  hold WS    14.9 ps
   hje_top    FLOW TIMING final    fast  setup WS    206.8 ps  TNS        0.0 ps  hold WS     8.2 ps
   hje_top    FLOW FINAL cells 14226, cell area 2222.2 um2, utilisation 82.2%, SLVT 1.1%

The following table gives the sign-off figures of this build, from each
level's ``report.json``, against the release's.

===================  =================  =================  =================
Figure               ``hje_bank``       ``hje_front``      ``hje_top``
===================  =================  =================  =================
Setup, SS            +15.6 (+13.7) ps   +0.67 (+0.67) ps   +31.0 (+33.0) ps
Hold, FF             +6.1 (+6.1) ps     +6.4 (+6.4) ps     +9.0 (+11.3) ps
IR drop, worst rail  0.69% (0.69%)      0.74% (0.74%)      1.95% (1.95%)
Power, workload TT   48.44 mW           41.25 mW           240.8 mW
Final cells          29,902 (29,898)    47,110 (47,110)    14,226 (14,250)
===================  =================  =================  =================

The project's own checks in the same make all passed, and each bad case
failed. Their figures:

* scan shift: 133 chains, longest 270;
* flat timing in func, bist and shift at SS and FF: setup +0.7 ps, hold
  +6.1 ps;
* SRAM-pin slack: worst 316.7 ps;
* layout figures: SLVT 1.09%, 10.61% and 1.15%, channels at most 9.708 um;
* bist-gate: 5,198 cycles, all 32 macros good, and macro 17 alone bad in
  the faulty case.

``runs/signoff.csv`` now holds this build's figures. The release's
databases were not kept, so the two builds' files were not compared byte
by byte.

A level's results are therefore the same at a fixed thread count within
one machine, as the repeated front-end builds show, but not always across
machines. This build repeats the release's verdicts, not all its figures.
After the make, ``make handoff`` wrote the views of every level on this
build in 11 min 28 s. ``make budget-use`` passed, with every port group
met and the worst at 112.5 ps (``BUDGET PASS 49 groups split``). Its
document was not committed: ``doc/budget_use.rst`` stays on the release.
scan-docs was not run on this build.

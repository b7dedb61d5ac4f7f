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
to 14 (08:23 to 08:39 UTC) and the top on cores 0 to 9 (from 08:43 UTC), once the make's own runs
had stopped.

::

   SIGNOFF PASS hje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hje_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

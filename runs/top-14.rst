=====================================================================
top-14: the top with every rail fed from its straps
=====================================================================

1. Run
======

The top from floorplan to GDS on the final views of bank-13 and front-15,
by ``make views-top build/hje_top/6_final.gds`` (commit 8168820) on cores
0 to 7 at 8 threads (2026-12-23, 05:24 to 05:52 UTC; synthesis of
top-11). The one change against top-13 is in the top's power grid
(finding I-15).

top-13 dropped 4.84% on VDD in the first row above the front end, whose
rail at y = 287.010 um had no via to any M5 strap between x = 1.5 and
141.9 um. The core grid's straps stop at a partition's halo, and at a
halo of 1 um pdngen put no via stack on that rail, 38 nm clear of it. The
front end's grid at the top now has a halo of 0.5 um on its north side.
The straps above the front end then begin at y = 286.987 um, 1.015 um from
the front end, and no other shape of the grid moves (the M5, M6 and M7
shapes of both floorplans were compared).

The new measure of the longest stretch of rail to a strap via reads, on
the floorplan:

::

   top-13  VDD 70.200 um on the rail at y = 287.010 um   VSS 4.614 um
   top-14  VDD  4.422 um on the rail at y = 471.150 um   VSS 4.614 um

The floorplan now stops above 10.8 um (two strap pitches), and the
layout-figures check reports the same for every level (bank-13 3.6 um,
front-15 8.1 um). Its bad case, a bank rail stripped of its vias, fails
it at 103.6 um; on top-13's database it failed at 70.2 um.

::

   FLOW RAILS VDD within 4.422 um of a strap via, worst on the rail at y = 471.150 um
   FLOW ROUTE global overflow 0 after repair
   FLOW ROUTE detailed violations 0
   FLOW ECO net3100 split halfway for wire2496/A
   FLOW ECO 207 hold buffers and 1 resized cells placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS     25.9 ps  TNS        0.0 ps  hold WS    19.4 ps
   FLOW TIMING final    fast  setup WS    188.5 ps  TNS        0.0 ps  hold WS    10.2 ps
   FLOW FINAL cells 14317, cell area 2239.6 um2, utilisation 82.3%, SLVT 1.2%

Layout: ``runs/top-14-route.png``.

2. Sign-off
===========

``signoff run signoff/hje_top.toml -j 7 --out build/signoff/top14`` on
cores 8 to 14 (06:40 to 07:25 UTC), beside the release build:

::

   PASS  ir           2 of 2 items passed, 844 s
   PASS  drc          3 of 3 items passed, 2735 s
   SIGNOFF PASS hje_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  =================  =================
Figure                 top-13             top-14
=====================  =================  =================
Setup, every mode      +32.5 ps           +25.9 ps
Hold, every mode       +9.9 ps            +10.2 ps
IR drop VDD / VSS      4.84% / 1.82%      1.95% / 1.82%
Worst slew             310.6 ps           301.1 ps
lvs, drc               pass, pass         pass, pass
Power, workload at TT  240.8 mW           240.8 mW
Control mutants        18 of 20           18 of 20
Cells                  14,371             14,317
Verdict                FAIL (26 passed)   PASS (30 passed)
=====================  =================  =================

The worst VDD drop is now at the front end's supply pins (72.465,
237.189 um), as in top-11. The worst setup path runs from
``m_result_tready`` into the result FIFO. The surviving mutants are 19
and 25 of all and 91 and 95 of the control mutants, each argued in the
specification's section 13.4.

The project's own checks on this build are in section 3.

3. Own checks
=============

The project's own checks on bank-13, front-15 and top-14, by ``taskset -c
8-14 make -k`` with the list of ``make signoff`` (07:26 to 08:01 UTC), each
with its bad case failing as it must:

==================  ===================================================
Check               Result
==================  ===================================================
Reset               pass, control outputs known after reset
Scan shift          pass at every level, 133 chains through the engine,
                    longest 270, 1,503 shift cycles
Flat timing         pass in func, bist and shift at SS and FF: setup
                    +0.7 ps (inside the front end), hold +6.0 ps
SRAM-pin slack      pass at every level, 32 macros, worst 299.9 ps at
                    a bank's node macro read data (bar 30 ps)
Layout figures      pass: SLVT 1.09%, 10.61% and 1.22%, channels at most
                    9.708 um, pins on their edges, rails within 3.6,
                    8.1 and 4.6 um of a strap via
BIST on gates       pass, 5,198 cycles, all 32 macros good; macro 17
                    alone bad in the faulty case
==================  ===================================================

Not run on this build: ``make budget-use`` and ``make scan-docs``.

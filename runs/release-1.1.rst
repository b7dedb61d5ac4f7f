=====================================================================
release-1.1: the engine on the hold-repair flow, with the status mend
=====================================================================

1. Run
======

Release 1.1 was built on a new machine from a new checkout, with
``build/`` a link to an empty folder, on 2026-12-24 and 25. The
partitions were built from the files of commit 772591d. Later commits
leave their RTL, flow scripts and constraints unchanged. The top was built
from those of commit fc28d58, which adds the status mend in ``rtl/top``
(338b7e0) and the top flow's 30 ps margin at ``m_result_tready``. The
stages are those of ``make signoff``, run level by level through their own
targets:

::

   make FLOW_CPUS=8-14 FLOW_THREADS=7 build/hje_bank/6_final.gds          20:37 to 21:15 UTC
   make FLOW_CPUS=0-7  FLOW_THREADS=8 build/hje_front/6_final.gds         20:37 to 23:55 UTC
   make FLOW_CPUS=0-7  FLOW_THREADS=8 views-top build/hje_top/6_final.gds 23:56 to 00:43 UTC

The top was synthesised at 20:51 UTC on core 14 at one thread, ahead of
the partitions. Its first layout, with an 80 ps margin at
``m_result_tready`` (commit 5956429), was stopped after the clock tree.
842 result-FIFO endpoints then read -31.8 ps, because the margin had been
taken from the top's mean flop insertion and not from its reference
register, which stood at 500.7 ps at SS. The floorplan and scan databases
of that attempt do not read the constraints and were kept. Placement and
every later stage ran again at commit fc28d58 from 00:10 UTC.

Each level was then judged by ``signoff run signoff/LEVEL.toml --release``,
the partitions first, since the top's run reads their verdicts.

2. Build
========

The partitions repeat bank-16 and front-17 exactly. The bank's final
netlist has bank-16's MD5, and the front end's ECO database has
front-17's (471b8201391c0cd9507961ce7787172a). Both earlier builds were
made on another machine. The make logs (``build/make-hje_*.log``) read:

::

   hje_bank   FLOW CLOSE setup 10.7 ps
   hje_bank   FLOW FINAL cells 24732, cell area 3854.6 um2, utilisation 58.1%, SLVT 1.5%
   hje_front  FLOW CLOSE round 1: setup -9.6 ps, resizer repair
   hje_front  FLOW CLOSE setup 9.6 ps
   hje_front  FLOW FINAL cells 45742, cell area 6572.5 um2, utilisation 60.6%, SLVT 12.4%
   hje_top    FLOW TIMING cts      slow  setup WS      5.5 ps  TNS        0.0 ps  hold WS    17.3 ps
   hje_top    FLOW ECO 9 hold buffers and 1 resized cells placed and routed, 0 violations
   hje_top    FLOW TIMING final    slow  setup WS     30.7 ps  TNS        0.0 ps  hold WS    30.0 ps
   hje_top    FLOW TIMING final    fast  setup WS    180.6 ps  TNS        0.0 ps  hold WS     6.7 ps
   hje_top    FLOW FINAL cells 14032, cell area 2224.9 um2, utilisation 82.2%, SLVT 3.2%

The top's flow reads its slow setup with the 30 ps margin at
``m_result_tready``. Sign-off reads the budget as written.

The MD5 checksums of the final files are given in the following table.

=============  ================================  ================================  ================================
Level          ``6_final.v``                     ``6_final.def``                   ``6_final.gds``
=============  ================================  ================================  ================================
``hje_bank``   86310d85cc7cc7bc6e9fd362eb78d9ee  209f7deae3ae8f2361ad4168ff6c8150  36f2086086a1f7d135b64ff9366da560
``hje_front``  a81d09de6172bb5f0f2c2d5fdb3f4dfc  20b4b5f1efc1ccd78994b4be0e7ac271  98217ac97e1f01c5a26c971d863c5cbf
``hje_top``    59ab38aac1c5eb7f30e2caef4473ca58  5a054b3cfbe15779c3dfaf26afe86286  e2f1ff8699595cc95c159a34bbcd6041
=============  ================================  ================================  ================================

3. Sign-off
===========

The bank ran on cores 8 to 14 from 21:34 to 21:46 UTC at commit a9ba433,
the front end on cores 8 to 14 from 23:57 to 00:24 UTC at commit ebedeeb,
and the top on cores 0 to 9 from 00:48 to 01:33 UTC at commit fc28d58.
The commits between them change only documents.

::

   SIGNOFF PASS hje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hje_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hje_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of the three runs, from each level's ``report.json``, are
given in the following table.

===================  ===============  ===============  ===============
Figure               ``hje_bank``     ``hje_front``    ``hje_top``
===================  ===============  ===============  ===============
Setup, SS            +17.1 ps         +10.45 ps        +34.3 ps
Hold, FF             +7.3 ps          +7.07 ps         +6.7 ps
IR drop, worst rail  0.69%            0.67%            1.94%
Power, workload TT   48.12 mW         41.18 mW         239.31 mW (engine)
Final cells          24,732           45,742           14,032
Cell area            3,854.6 um2      6,572.5 um2      2,224.9 um2
Mutants, all         30 of 30         28 of 30         28 of 30
Mutants, control     19 of 20         18 of 20         18 of 20
Coverage, lines      100%             100%             99.84%
Coverage, branches   100%             99.68%           99.61%
===================  ===============  ===============  ===============

The engine holds 158,702 cells (4 x 24,732, 45,742 and 14,032). Power by
group at TT is given in the following table, in mW.

=============  =======  =========  =============  ======
Level          Clock    Registers  Combinational  Macros
=============  =======  =========  =============  ======
``hje_bank``   2.056    5.296      2.123          38.646
``hje_front``  3.182    7.299      4.525          26.171
``hje_top``    1.305    2.754      1.589          233.66 (partitions)
=============  =======  =========  =============  ======

The surviving mutants are those of the specification's section 13.4: bank
93, front end 19, 28, 95 and 101, top 19, 25, 91 and 95. The record
check compared each run with ``runs/signoff.csv`` and passed, for the top
against top-15's figures. A further run of the top with ``--record``
(cores 0 to 9, 01:43 to 02:23 UTC, SIGNOFF PASS with 29 checks) then wrote
this build's top figures to the file. Layout: ``runs/release-1.1-top.png``.

4. Own checks
=============

``make -k`` of the project's own checks on cores 10 to 14, from 00:48 UTC,
each with its bad case failing as it must:

==================  ===================================================
Check               Result
==================  ===================================================
Reset               pass, control outputs known after reset
Scan shift          pass at every level, 133 chains through the engine,
                    longest 269, 1,499 shift cycles
Flat timing         pass in func, bist and shift at SS and FF: setup
                    +10.5 ps (inside the front end), hold +6.7 ps
SRAM-pin slack      pass at every level, 32 macros, worst 374.6 ps
Layout figures      pass: SLVT 1.46%, 12.43% and 3.17%, channels at most
                    9.708 um
BIST on gates       pass, 5,198 cycles, all 32 macros good
==================  ===================================================

Flat timing's worst setup path ends in the front end's reorder unit, as
the front end alone reads it (+10.45 ps). The paths from
``m_result_tready`` are no longer the worst.

5. Hand-off and documents
=========================

In the release build folder, after the sign-off runs:

* ``make handoff`` wrote the views of every level (GDS, LEF, Liberty and
  SPEF at slow, typical and fast, netlist, SDC of each mode, clock table),
  one level at a time beside the other runs. The clock tables fill the
  clock section of the integration datasheet.
* ``make budget-use``: every port group meets timing, the worst with
  52.5 ps of slack, bank 2's reset (``BUDGET PASS 49 groups split, worst
  slack 52.5 ps``). It wrote ``doc/budget_use.rst``.
* ``make scan-docs`` wrote the scan chain and BIST macro maps from the
  release's final netlists. The top's chains changed (2,107 own flops,
  longest 169), the BIST macro map did not.
* ``make model`` passed on both Murphi models (reorder 2,898,501 states,
  bank 1,090,461), after the comment of ``model/reorder.m`` was rewritten.

6. Against release 1.0
======================

The figures of release 1.0 and of this release are given in the following
table.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Engine final cells              180,952             158,702
Bank final cells                29,898              24,732
Front-end final cells           47,110              45,742
Top final cells                 14,250              14,032
Bank hold buffers               5,539               382
Engine power, workload at TT    240.8 mW            239.31 mW
Bank setup / hold               +13.7 / +6.1 ps     +17.1 / +7.3 ps
Front-end setup / hold          +0.67 / +6.4 ps     +10.45 / +7.07 ps
Top setup / hold                +33.0 / +11.3 ps    +34.3 / +6.7 ps
Flat timing setup / hold        +0.7 / +6.1 ps      +10.5 / +6.7 ps
==============================  ==================  ==================

The bank's hold-buffer count for release 1.0 is record-1's, a rebuild on
the same flow. The saving in power is 1.5 mW: 180.8 mW of the engine's
power is in its 32 SRAM macros, which hold repair does not touch.

7. Not checked
==============

* The build was not repeated.
* The top was synthesised at one thread. ``make signoff`` synthesises it
  at eight, and whether that gives the same netlist was not checked.
* Timing, power and IR figures rest on the kit's typical-only SRAM views
  and are estimates.

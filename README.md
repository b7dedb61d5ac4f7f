# Rionegro-HJE

Rionegro-HJE is the equi-join hash build-and-probe engine of an analytics
accelerator, built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).
Tuples of 256 bits enter on an AXI4-Stream port, one per cycle, as build or
probe. The front end packs each key, hashes it with CRC-32C and sends it to one
of four banks. A bank keeps 1,024 hash chains in a head table and four node
macros, and walks them with up to 16 concurrent walker contexts. The front end
puts the matches back in probe order and sends inner, left-outer, semi or anti
join rows out on a 128-bit AXI4-Stream port. A 32-bit register port on its own
200 MHz clock configures the engine, starts memory BIST and reads status.

The hierarchy is one front-end partition (`hje_front`), one bank partition
(`hje_bank`) placed four times, and the top (`hje_top`) with the crossbars,
register port, BIST controller and result stage. The engine holds 32 SRAM
macros. The specification is `doc/spec.rst`, the port and register behaviour
`doc/interface.rst`, the port budgets and how much of them the routed design
uses `doc/budgets.rst`, the integration datasheet `doc/integration.rst`, the
design review `doc/design_review.rst`, and the scan chain and BIST macro maps
`doc/scan_chains.rst` and `doc/bist_macros.rst`, which `make scan-docs`
generates from final netlists (last run on those of release 1.0, where it
wrote the maps unchanged).

![Top level after routing, release 1.0](runs/release-1.0-top.png)

## Status

Release 1.1, which recovers the power and area that hold repair spent in
release 1.0, is in progress on the frozen RTL; it changes the flow only.
The readings behind it are in `runs/hold-1.rst`: of the bank's 5,539 hold
buffers (record-1), 3,692 served scan inputs, where chain links between
clock leaves read up to 32 ps of derated skew, and about 1,570 served
macro inputs, clocked after the flops that feed them. The flow of commit
fb799c5 orders every partition's scan chains along the clock tree, clocks
each macro two tree levels above its nearest leaf, repairs no hold before
the tree, sets each stage's hold margin from the measured gap to the next,
and keeps a 10 ps margin at the port budgets that sign-off's reference
register needs (`flow/scripts/port_hold.tcl`). Commit 73ffe1d gives the
front end's close stage a resizer repair margin of 30 ps (`runs/front-17.rst`).

The engine was rebuilt on that flow from an empty build folder on
2026-12-24 (00:51 to 05:30 UTC; the front end's ECO and close ran again
after commit 73ffe1d) and each level judged by `signoff run --record`,
which wrote `runs/signoff.csv`. No `--release` run has been made, and the
release build from a clean checkout is still to come.

- Bank (bank-16, equal byte for byte in this rebuild on another machine):
  SIGNOFF PASS, 27 checks; 24,732 cells (29,898 in release 1.0), 382 hold
  buffers (5,539 in record-1), setup +17.1 ps at SS, hold +7.3 ps at FF,
  IR 0.69%, power 48.12 mW at TT (48.43 mW). Scan shift through its 24
  chains passes (longest 223).
- Front end (front-17): SIGNOFF PASS, 27 checks; 45,742 cells (47,110),
  2,501 hold buffers (4,035 in record-1), setup +10.45 ps at SS (+0.67 ps),
  hold +7.07 ps at FF, IR 0.67%, power 41.18 mW (41.25 mW).
- Top (top-15): SIGNOFF PASS, 29 checks; 14,336 cells (14,250), setup
  +24.9 ps at SS, hold +10.6 ps at FF, IR 1.95% on VDD and 1.81% on VSS,
  engine power 239.47 mW at TT (240.8 mW).
- Engine: 159,006 cells (4 x 24,732, 45,742 and 14,336) against 180,952 in
  release 1.0 and the target of at most 166,000.
  Power by group, bank: clock network 2.056, registers 5.296,
  combinational 2.123, macros 38.646 mW; front end: 3.182, 7.299, 4.525
  and 26.171 mW; the top's own cells 1.295, 2.717 and 1.796 mW.
- Own checks on these databases: four-state reset, scan shift at every
  level (133 chains through the engine, longest 269), SRAM-pin slack
  (worst 374.6 ps) and layout figures pass, each with its bad case
  failing, and `make bist-gate` passes (5,198 cycles, all 32 macros good;
  with macro 17 made faulty, macro 17 alone bad). Flat timing fails:
  setup -4.3 ps at SS in func and bist (see Open; `runs/top-15.rst`).

Release 1.0 is made: every level is signed off. It was built from commit
8b847d1 in a clean clone with an empty build folder on 2026-12-23 (05:58
to 09:16 UTC) and judged by `signoff run --release` on every level
(record `runs/release-1.0.rst`).

- Bank: SIGNOFF PASS, 28 checks; setup +13.7 ps, hold +6.1 ps, IR 0.69%,
  29,898 cells, SLVT 1.1%.
- Front end: SIGNOFF PASS, 28 checks; setup +0.67 ps at SS, hold +6.4 ps
  at FF, IR 0.74%, 47,110 cells, SLVT 10.6%. Its final netlist and DEF are
  equal to front-15's, whose ECO had been finished by hand; the ECO now runs
  in one session.
- Top: SIGNOFF PASS, 30 checks; setup +33.0 ps at SS, hold +11.3 ps at FF,
  IR 1.95% on VDD and 1.82% on VSS against the top's 2.25%, drc and lvs
  clean, 14,250 cells. top-13 had dropped 4.84% on VDD in a row whose rail
  no strap reached (finding I-15, fixed in the top's floorplan, top-14).
- Own checks on the release databases all pass, each with its bad case
  failing: reset, scan shift at every level (133 chains, longest 270),
  flat timing in three modes at SS and FF (setup +0.7 ps inside the front
  end, hold +6.1 ps), SRAM-pin slack (worst 300.2 ps), layout figures and
  `make bist-gate` (5,198 cycles, all 32 macros good).

Timing, power and IR figures rest on the kit's typical-only SRAM views and
are estimates. `signoff/pending` is empty. The figures of this section and
the table below are release 1.0's (commit 8b847d1) unless a line names
another run.

The targets of the specification and the measured results are given in the
following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.0 tuple per cycle | 1.0000 | bench `+test=workload` |
| Probe latency, one-node hit | at most 20 cycles | 16 | bench `+test=latency` |
| Walk step | at most 3 cycles | 3.00 | bench `+test=latency` |
| BIST pass over 32 macros | under 40,000 cycles | 5,210 on the RTL, all 32 good; 5,198 on the final netlists (`make bist-gate`), all 32 good | bench `+test=bist`, release-1.0 |
| Bank setup and hold | 0 ps | setup +13.7 ps at SS, hold +6.1 ps at FF, every mode, in sign-off | release-1.0 |
| Bank static IR drop | at most 0.75% | 0.69% | release-1.0 |
| Front-end setup and hold | 0 ps | setup +0.67 ps at SS, hold +6.4 ps at FF, every mode, in sign-off | release-1.0 |
| Front-end static IR drop | at most 0.75% | 0.74% at one macro clock buffer | release-1.0 |
| Top setup and hold | 0 ps | setup +33.0 ps at SS, hold +11.3 ps at FF, every mode, in sign-off on the partitions' views | release-1.0 |
| Flat timing of the engine | 0 ps | setup +0.7 ps at SS, hold +6.1 ps at FF, func, bist and shift | release-1.0 (`make flat-timing`) |
| Top static IR drop | at most 2.25% (the top's share of 3%) | 1.95% on VDD, 1.82% on VSS | release-1.0 |
| SLVT share | at most 28% | bank 1.09%, front end 10.61%, top 1.94% | release-1.0 (`make layout-figures`) |
| Starting utilisation | 56% | 56.0% at the floorplan of each partition | release-1.0 |
| Channels between partitions | at most 10 um | 9.708 um | release-1.0 |
| Die area | at most 110,100 um2 | 109,968 um2 (231.282 x 475.470 um) | release-1.0 |
| Scan chain length | at most 300 | bank 223, front end 270, top 167 (133 chains shifted through the engine) | release-1.0 |
| Line and branch coverage | at least 90% | bank 100% and 100%, front end 100% and 99.68%, top 99.84% and 99.61% | release-1.0 |
| Mutants caught | 85% and 70% | bank 30/30 and 19/20, front end 28/30 and 18/20, top 28/30 and 18/20 | release-1.0 |
| Cells | about 115,000 | 180,952 final (4 x 29,898, 47,110 and 14,250) | release-1.0 |

Closed:

- the specification and review table, both Murphi models, the RTL of every
  level at full size, and the testbench with its figures;
- constraints in three modes with port budgets, and the report of how much
  of each budget the routed design uses (`make budget-use` on the release,
  every group met, worst +109.1 ps);
- the project's own checks, each seen to fail on its bad case: the
  floorplan and scan check, the four-state reset check, the scan shift
  simulation, SRAM-pin slack, flat timing, layout figures (with the rail
  feed of every level), the gate-level BIST pass and the budget report;
- the hand-off views (`make handoff`) and the scan chain and BIST macro
  maps, on the release databases;
- sign-off of every level under `--release` (release-1.0);
- the top's IR drop (finding I-15), lvs (finding I-13) and slew (finding
  I-14), flat timing of the engine in every mode at both corners (finding
  I-11), and the front end's ECO in one session (RSZ-0074 retry);
- CI, which passed in 15 min 31 s on a clean clone of 1a883e5 with an
  empty HOME.

Open:

- Release 1.1 (see above). Flat timing of the engine on the new
  databases misses setup at SS in func and bist by 4.3 ps on 27 paths from
  the input port `m_result_tready` into the result stage's FIFO at the top
  (`runs/top-15.rst`, section 3): flat timing counts the input budgets
  from the mean clock arrival of every register of the engine (513.2 ps),
  the top alone from its own 2,074 flops. The top's flow has no margin for
  this; it is the next change. Still to run on the new flow: the release
  build from a clean checkout and `signoff run --release` on each level,
  `make budget-use`, `make scan-docs`, `make handoff`, the final counts of
  specification section 10.1, and CI on the commits after 53f877b.
- The front end's tuple inputs keep a hold budget of -12 ps, and
  `port_hold.tcl` adds 10 ps at the registers within 30 ps of hold from
  input ports; behind the input ports 273 of the front end's registers
  hold 842 hold buffers in front-17. Neither margin was changed.
- Power by group (clock network, registers, combinational, macros) stands
  for release 1.0 only on the bank (record-1); the front end's and the
  top's were not recorded before their databases were lost, so only their
  totals are compared.
- Surviving mutants above the bars: bank 1 of 20 control mutants, front
  end 2 of 30 and 2 of 20, top 2 of 30 and 2 of 20. Specification section
  13.4 gives the reason for each; two of them (front end 101, top 95) can
  change an output that no test within the interface reaches. The bench
  case that now catches top mutant 94 depends on a three-cycle window of
  the present pipeline.
- The release is not repeated to the last figure on another machine. A
  second build from an empty folder (record-1, commit f0cd339, same flow)
  gave SIGNOFF PASS at every level, and all own checks passed. The front
  end came out equal to the release. The bank differed after
  placement (29,902 cells against 29,898; setup +15.6 ps, hold +6.1 ps).
  The top, built on those bank views, differed too (14,226 cells; setup
  +31.0 ps, hold +9.0 ps). `runs/signoff.csv` holds record-1's figures,
  since signoff records only in a run of its own (`runs/release-1.0.rst`,
  section 7).
- The engine holds 180,952 cells against the 115,000 planned
  (specification section 10.1).

## Hand-off

`make handoff` writes, from the final databases of every level, the views
that chip integration reads, under `build/handoff/LEVEL`: GDS, abstract LEF,
Liberty at slow, typical and fast (one corner a session, from constraints
without driving cells), the netlist, SPEF for each corner, the SDC of each
mode and a clock table. `hje_top` gets them too, as the block that the chip
instantiates sixteen times. The views are built, not committed.
`doc/integration.rst` gives the outline, pins, clocks, resets, budgets,
power, scan and BIST as the chip needs them.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on every level, the
bank's flow through global placement with the floorplan and scan check, and
`signoff run --early` on the placed bank and on the synthesised front end and
top, then the four-state reset simulation. On a clean clone of commit b4b5cc9
with an empty HOME, `.ci/run` passed in 13 min 49 s; the own BIST
check ran beside its first three minutes (on 1a883e5, 15 min 31 s; on acd4c03, 11 min 25 s on
an otherwise idle machine). Later commits change only records and the
README.

Other targets are given in the following table.

| Target | Result |
|---|---|
| `make signoff` | every level to GDS (the front end on cores 0-7 at 8 threads beside the bank on cores 8-14 at 7 threads, then the top), `signoff run --record` whole on the bank and the front end while the top is built, then on the top beside the project's own checks; signoff refuses `--release` together with `--record`, so a release runs `signoff run signoff/LEVEL.toml --release` on each level afterwards, partitions first |
| `make handoff` | the integration views of every level under `build/handoff/LEVEL`: GDS, LEF, Liberty at slow, typical and fast (one corner a session, no driving cell), netlist, SPEF a corner, SDC of each mode, and a clock table |
| `make bist-gate`, `bist-gate-bad` | a BIST pass through the register port on the final netlists of the whole engine at 1.0 ns (Icarus, zero delay), all 32 macros good; with one macro made faulty, exactly that one bad |
| `make bench` | the testbench's runs through `signoff` on the top |
| `make model` | both Murphi models with rumur (outside CI) |
| `make place-bank`, `place-front`, `place-top` | each level through placement, under `build/` |
| `make final-bank`, `final-front`, `final-top` | clock tree, routing, ECO, fill and GDS of a level |
| `make views-bank`, `views-front` | a partition's LEF and its Liberty and SPEF for each corner, one corner a session |
| `make views-early-top` | early views of the front end from its clock-tree database, to start the top ahead of it (the top itself is built on final views) |
| `make scan-shift-bank`, `scan-shift-front`, `scan-shift-top` | shift simulation through every scan chain of a final netlist (Icarus) |
| `make flat-timing` | flat timing of the engine with extracted parasitics, three modes at SS and FF |
| `make sram-slack` | functional SRAM-pin setup slack at every level (at least 30 ps) |
| `make budget-use` | how much of each partition port budget the routed design uses, from flat timing at SS (generates `doc/budget_use.rst`) |
| `make layout-figures` | SLVT share, utilisation, channels, pin sides and routing layers from the final databases |
| `make scan-docs` | the scan chain and BIST macro maps in `doc/` from the final netlists |
| `make check-reset` | four-state reset simulation in Icarus |
| `make lint` | Verilator lint of the RTL |

Release 1.0 stays buildable from its commit: in a clean clone, `git
checkout 8b847d1`, an empty `build/`, then `make signoff
SIGNOFF_ARGS=` and `signoff run signoff/LEVEL.toml --release` on the bank,
the front end and the top in turn (`runs/release-1.0.rst` gives its
figures). Later flows change results from placement on.

The hold readings behind the flow's hold margins and scan order
(`runs/hold-1.rst`) are `make hold-census-hje_bank` (and `-hje_front`),
`make hold-gap-hje_bank` and `make hold-compare`; they read the final and
stage databases as they stand and rebuild nothing.

Each own check has a target with the suffix `-bad` that breaks a copy of its
input and passes only when the check then fails. Stages rerun when the
content of their inputs changes. On one machine, a level's results repeat
exactly at a fixed thread count. Across machines, the bank and the top did
not in record-1; bank-16 did, byte for byte (`runs/front-17.rst`). `build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
version 1.6), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7
platform), Yosys with its built-in SystemVerilog reader, Verilator 5, Icarus
Verilog 13, KLayout, GNU make and Python 3, and rumur (a Debian package) for
`make model`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `mem/` (macro wrappers and BIST collars), `front/`, `bank/`, `top/` |
| `tb/` | testbench, reference model, macro simulation models |
| `model/` | Murphi models of the messages and of the bank pipeline |
| `flow/` | synthesis settings, the project's OpenROAD stages, constraints by level and mode (`flow/sdc/`) |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `scripts/`, `tests/` | the project's own checks and their bad cases |
| `doc/` | specification, interface, budgets, review |
| `runs/` | run table and records of the decisive runs |

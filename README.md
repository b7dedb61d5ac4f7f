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
generates from final netlists (last run on those of release 1.1).

![Top level after routing, release 1.1](runs/release-1.1-top.png)

## Status

Release 1.1 is made: every level is signed off under `signoff run
--release` (record `runs/release-1.1.rst`). It recovers the power and area
that hold repair spent in release 1.0, and mends the status that the top
reports while rows wait at its result port.

- Flow (commit fb799c5, readings in `runs/hold-1.rst`): every partition's
  scan chains follow the clock tree, each macro is clocked two tree levels
  above its nearest leaf, no hold is repaired before the tree, each stage's
  hold margin comes from the measured gap to the next, and the port budgets
  keep the 10 ps margin that sign-off's reference register needs
  (`flow/scripts/port_hold.tcl`). The front end's close stage repairs with
  a 30 ps margin (commit 73ffe1d, `runs/front-17.rst`).
- Status (commit 338b7e0): idle, for STATUS bit 0 and for the BIST start
  check, also waits for the top's result stage to be empty, and STATUS bit
  4 and DROPPED are taken from the end-of-pass row in the cycle it is sent
  on `m_result`. The bench run `held_rows` fails on the RTL before the mend
  and passes after it. The front end's `sts_dropped` and `sts_drop_count`
  are left unconnected at the top, so the laid-out front end is unchanged.
- Top flow (commit fc28d58): the top's own stages time `m_result_tready`
  30 ps later than its budget, since flat timing counts the budgets from
  every register of the engine and top-15 missed flat setup by 4.3 ps there.

The engine was built on 2026-12-24 and 25 on a new machine, in a new
checkout with an empty build folder. The partitions were built from the
files of commit 772591d, which later commits leave unchanged, and repeat
bank-16 and front-17 exactly. The top was built from those of commit
fc28d58. Later commits change only documents and records.

- Bank: SIGNOFF PASS, 28 checks; 24,732 cells (29,898 in release 1.0),
  382 hold buffers (5,539 in record-1), setup +17.1 ps at SS, hold +7.3 ps
  at FF, IR 0.69%, power 48.12 mW at TT.
- Front end: SIGNOFF PASS, 28 checks; 45,742 cells (47,110), setup
  +10.45 ps at SS (+0.67 ps), hold +7.07 ps at FF, IR 0.67%, power
  41.18 mW.
- Top: SIGNOFF PASS, 30 checks; 14,032 cells (14,250), setup +34.3 ps at
  SS, hold +6.7 ps at FF, IR 1.94%, engine power 239.31 mW at TT
  (240.8 mW), of which the 32 SRAM macros draw 180.8 mW.
- Engine: 158,702 cells (4 x 24,732, 45,742 and 14,032) against 180,952 in
  release 1.0.
- Own checks on the release databases all pass, each with its bad case
  failing: four-state reset, scan shift at every level (133 chains through
  the engine, longest 269), flat timing in three modes at SS and FF (setup
  +10.5 ps inside the front end, hold +6.7 ps), SRAM-pin slack (worst
  374.6 ps), layout figures, and `make bist-gate` (5,198 cycles, all 32
  macros good; with macro 17 made faulty, macro 17 alone bad).

Release 1.0 (commit 8b847d1, `runs/release-1.0.rst`) stays buildable from
its commit: bank setup +13.7 ps, front end +0.67 ps, top +33.0 ps, 180,952
cells, 240.8 mW.

Timing, power and IR figures rest on the kit's typical-only SRAM views and
are estimates. The figures of this section and of the table below are
release 1.1's, from the sign-off runs at commits a9ba433 (bank), ebedeeb
(front end) and fc28d58 (top), unless a line names another run.

The targets of the specification and the measured results are given in the
following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.0 tuple per cycle | 1.0000 | bench `+test=workload` |
| Probe latency, one-node hit | at most 20 cycles | 16 | bench `+test=latency` |
| Walk step | at most 3 cycles | 3.00 | bench `+test=latency` |
| BIST pass over 32 macros | under 40,000 cycles | 5,210 on the RTL, all 32 good; 5,198 on the final netlists (`make bist-gate`), all 32 good | bench `+test=bist`, release-1.1 |
| Bank setup and hold | 0 ps | setup +17.1 ps at SS, hold +7.3 ps at FF, every mode, in sign-off | release-1.1 |
| Bank static IR drop | at most 0.75% | 0.69% | release-1.1 |
| Front-end setup and hold | 0 ps | setup +10.45 ps at SS, hold +7.07 ps at FF, every mode, in sign-off | release-1.1 |
| Front-end static IR drop | at most 0.75% | 0.67% | release-1.1 |
| Top setup and hold | 0 ps | setup +34.3 ps at SS, hold +6.7 ps at FF, every mode, in sign-off on the partitions' views | release-1.1 |
| Flat timing of the engine | 0 ps | setup +10.5 ps at SS, hold +6.7 ps at FF, func, bist and shift | release-1.1 (`make flat-timing`) |
| Top static IR drop | at most 2.25% (the top's share of 3%) | 1.94% on the worse rail | release-1.1 |
| SLVT share | at most 28% | bank 1.46%, front end 12.43%, top 3.17% | release-1.1 (`make layout-figures`) |
| Starting utilisation | 56% | 56.0% at the floorplan of each partition | release-1.0, release-1.1 |
| Channels between partitions | at most 10 um | 9.708 um | release-1.1 |
| Die area | at most 110,100 um2 | 109,968 um2 (231.282 x 475.470 um) | release-1.1 |
| Scan chain length | at most 300 | bank 223, front end 269, top 169 (133 chains shifted through the engine) | release-1.1 |
| Line and branch coverage | at least 90% | bank 100% and 100%, front end 100% and 99.68%, top 99.84% and 99.61% | release-1.1 |
| Mutants caught | 85% and 70% | bank 30/30 and 19/20, front end 28/30 and 18/20, top 28/30 and 18/20 | release-1.1 |
| Cells | about 115,000 | 158,702 final (4 x 24,732, 45,742 and 14,032) | release-1.1 |

Closed:

- the specification and review table, both Murphi models, the RTL of every
  level at full size, and the testbench with its figures;
- the status of rows held at the result port: idle and the BIST start check
  wait for the result stage, and STATUS bit 4 and DROPPED follow the
  end-of-pass row as it is sent (bench run `held_rows`, which fails on the
  RTL before commit 338b7e0);
- the bounds that the interface and specification had left open:
  `crd_oldest`'s lag, the bank's port handshakes, reset entry, status read
  timing, the BIST check's stall and the row rate;
- constraints in three modes with port budgets, and the report of how much
  of each budget the routed design uses (`make budget-use` on release 1.1, every group met, worst +52.5 ps);
- the project's own checks, each seen to fail on its bad case: the
  floorplan and scan check, the four-state reset check, the scan shift
  simulation, SRAM-pin slack, flat timing, layout figures (with the rail
  feed of every level), the gate-level BIST pass and the budget report;
- the hand-off views (`make handoff`) and the scan chain and BIST macro
  maps (`make scan-docs`), on the release 1.1 databases;
- sign-off of every level under `--release` (release-1.1, and release-1.0
  before it);
- the top's IR drop (finding I-15), lvs (finding I-13) and slew (finding
  I-14), flat timing of the engine in every mode at both corners (finding
  I-11), and the front end's ECO in one session (RSZ-0074 retry);
- CI, which passed in 17 min 58 s on a clean clone of ebedeeb with an
  empty HOME, on a machine busy with the front end's layout.

Open:

- The release build was made level by level with the stages of `make
  signoff`, not by one `make signoff`, and it was not repeated. Its top was
  synthesised at one thread, where `make signoff` uses eight; whether the
  netlists are equal was not checked.
- The top's margin at `m_result_tready` (30 ps) is taken from top-15's
  readings. The flow cannot see flat timing's reference, so a later build
  can need a different margin; `make flat-timing` is the check.
- In `sts_idle` at the top, the term `!res_valid` is implied by the front
  end's own idle timing, and in the result stage's `empty` the FIFO term by
  the output register. Mutants that hold either at 1 could not be caught by
  any test.
- The front end's `sts_dropped` and `sts_drop_count` outputs stay in the
  laid-out partition, unconnected at the top.
- The front end's tuple inputs keep a hold budget of -12 ps, and
  `port_hold.tcl` adds 10 ps at the registers within 30 ps of hold from
  input ports; behind the input ports 273 of the front end's registers
  hold 842 hold buffers. Neither margin was changed.
- The front end's census lists 30 collar register inputs (`u_match0`
  `func_wdata_q`) with no hold check. They were not investigated.
- Power by group (clock network, registers, combinational, macros) stands
  for release 1.0 only on the bank (record-1), so only the totals of the
  front end and the top are compared.
- Surviving mutants above the bars: bank 1 of 20 control mutants, front
  end 2 of 30 and 2 of 20, top 2 of 30 and 2 of 20. Specification section
  13.4 gives the reason for each; two of them (front end 101, top 95) can
  change an output that no test within the interface reaches. The bench
  case that now catches top mutant 94 depends on a three-cycle window of
  the present pipeline.
- After `m_result_tready` has been low, the rows of a probe that was
  parked while every result credit was out leave at no fewer than three
  in five cycles, so up to two cycles without a row can follow the first
  rows (specification section 4.1, interface section 3.4). The figure was
  read from the RTL and seen in simulations outside the repository; no
  bench run checks it.
- The engine holds 158,702 cells against the 115,000 planned
  (specification section 10.1).
- `signoff/pending` is empty.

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
top, then the four-state reset simulation. On a clean clone of commit ebedeeb
with an empty HOME, `.ci/run` passed in 17 min 58 s, beside the front end's
layout on eight cores (on b4b5cc9, 13 min 49 s; on acd4c03, 11 min 25 s on
an otherwise idle machine). Later commits change the top flow's margin at
`m_result_tready`, which applies only where the top's flow stages set
`TOP_FLOW` and so not in CI's early check, and otherwise only documents
and records.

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

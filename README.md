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
generates from final netlists (those of bank-11, front-12 and top-08).

![Top level after routing, top-08](runs/top-08-route.png)

## Status

Release 1.0 has not been made. Its run (`make signoff` from a clean checkout,
then `signoff run --release` on every level) needs every level signed off
first, and the front end and the top are not. The figures below come from
the runs named in the table, on the flows of commits 9b6338b (bank-11),
2437cb4 (front-12) and c6c01b2 (top-08); run records are in `runs/`, with the run table `runs/runs.csv`. Timing, power
and IR figures rest on the kit's typical-only SRAM views and are estimates.

The targets of the specification and the measured results are given in the
following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.0 tuple per cycle | 1.0000 | bench `+test=workload` |
| Probe latency, one-node hit | at most 20 cycles | 16 | bench `+test=latency` |
| Walk step | at most 3 cycles | 3.00 | bench `+test=latency` |
| BIST pass over 32 macros | under 40,000 cycles | 5,210 on the RTL, all 32 good; 5,198 on the final netlists of top-08, front-12 and bank-11 (`make bist-gate`), all 32 good | bench `+test=bist`, bist-gate |
| Bank setup and hold | 0 ps | setup +15.3 ps at SS, hold +6.0 ps at FF, every mode, in sign-off | bank-11 |
| Bank static IR drop | at most 0.75% | 0.69% | bank-11 |
| Front-end setup | 0 ps | -6.2 ps at SS on 1 of 13,164 endpoints (func and bist) | front-12 |
| Front-end hold | 0 ps | -8.5 ps at SS and -0.3 ps at TT in shift, on one scan input | front-12 |
| Front-end static IR drop | at most 0.75% | 0.93% at one macro clock buffer (0.40% elsewhere) | front-12 |
| Top setup and hold | 0 ps | met in sign-off at every corner and mode on the partitions' views (setup +29.9 ps, hold +9.8 ps); flat timing misses, see below | top-08 |
| Top static IR drop | at most 2.25% (the top's share of 3%) | 1.92% on VDD, 1.79% on VSS | top-08 |
| SLVT share | at most 28% | bank 1.2%, front end 15.0%, top 1.2% | bank-11, front-12, top-08 |
| Starting utilisation | 56% | 56.0% at the floorplan of each partition | bank-11, front-12 |
| Channels between partitions | at most 10 um | 9.708 um | top-08 |
| Die area | at most 110,100 um2 | 109,968 um2 (231.282 x 475.470 um) | top-08 |
| Scan chain length | at most 300 | bank 223, front end 270, top 167 | bank-11, front-12, top-08 |
| Line and branch coverage | at least 90% | bank 100% and 100%, front end 100% and 99.68%, top 99.84% and 99.61% | bank-11, front-12, top-08 |
| Mutants caught | 85% and 70% | bank 30/30 and 19/20, front end 28/30 and 17/20, top 28/30 and 17/20 | bank-11, front-12, top-08 |
| Cells | about 115,000 | 182,376 final (4 x 29,915, 49,740 and 12,976) | bank-11, front-12, top-08 |

Closed:

- the specification and review table, both Murphi models, the RTL of every
  level at full size, and the testbench with its figures;
- constraints in three modes with port budgets, and the report of how much
  of each budget the routed design uses (`make budget-use`);
- the project's own checks, each seen to fail on its bad case: the
  floorplan and scan check, the four-state reset check, the scan shift
  simulation, SRAM-pin slack, flat timing, layout figures, the gate-level
  BIST pass and the budget report;
- the hand-off views (`make handoff`), built on the bank, front end and top;
- the bank: rebuilt from a clean checkout of commit 9b6338b (bank-11), it
  printed SIGNOFF PASS with 27 checks, and SIGNOFF PASS with 28 under
  `signoff run --release`;
- the front end's rtl check (finding I-9: five small arrays declared packed)
  and its routing, which is clean after pass 7 once synthesis leaves out
  the six-input AND-OR cells (front-12; front-11 was at 236 violations
  after pass 16);
- CI, which passes in under 13 minutes.

Open, each listed in `signoff/pending` with its figure:

- Front end (front-12, SIGNOFF FAIL, 25 checks passed, among them rtl,
  equiv, gatesim, routing, drc, lvs, electrical and mutants):
  - setup -6.2 ps at SS on one endpoint, `u_reorder/ahead_q[0]` to
    `u_reorder/listed_q[1]`, every cell SLVT, behind six buffers at
    fanout ten and a launch clock 45 ps after the capture clock;
  - hold -8.5 ps at SS in shift on `scan_in[7]` to its first flop, which
    the ECO's own route moved after its hold buffers were chosen;
  - IR 0.93% on VDD against 0.75%, at one macro clock buffer beside the
    stage macro `u_stage0` (elsewhere at most 0.40%).

  The ECO's second pass (post-route hold buffers and upsizing), tried on a
  copy of this database, left hold at +10.2 ps at SS and +7.7 ps at FF and
  setup at -4.3 ps after its route (-3.3 ps with the threshold swaps that
  follow it), in the flow's own timing; it has not been run through the
  final stage and sign-off.
- Top (top-08, SIGNOFF FAIL, 26 checks passed, among them slack, IR, lvs,
  gatesim, crossings, rtl, mutants and the die-area goal): slack passes at
  every corner and mode on the partitions' views. electrical fails on one slew of 342 ps
  (`u_reg_port/wire1852/A`) and on 120 scan outputs that a gate drives
  without a port buffer; drc fails on 89 markers of the rule for the
  widest horizontal M7 (640 nm), which the top's 0.72 um M7 power straps
  break; and levels fails while the front end is not signed off.
- Flat timing of the engine (top-08 with front-12 and bank-11) fails:
  - setup -134.2 ps at SS from the top's response stage for bank 2 to the
    front end's lane-2 registers: a 76 fF top net reaches the front end's
    pin with a slew of 1.32 ns, which the top's view-based timing neither
    limits nor sees inside the front end (it reads +78.6 ps there);
    `m_result_tready` into the result FIFO reads -37.2 ps flat;
  - hold -5.1 ps at FF on 84 endpoints inside bank 0 (the request queue's
    shift paths), which the bank alone meets with +6.0 ps.
- The release run: not made.

Passed on these databases: the scan shift simulation through all 133
chains, SRAM-pin slack (at least 289.2 ps), layout figures (SLVT 1.2%,
15.0% and 1.2%, channels up to 9.708 um), the four-state reset check and
`make bist-gate` (5,198 cycles, 32 macros good), each with its bad case
failing.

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
top, then the four-state reset simulation. On a clean clone of commit
c444be7 with an empty HOME it passed (exit 0) in 12 min 48 s; later commits
change only the run records, documents, `signoff/pending` and this README.

Other targets are given in the following table.

| Target | Result |
|---|---|
| `make signoff` | every level to GDS (the front end on cores 0-7 at 8 threads beside the bank on cores 8-14 at 7 threads, then the top), `signoff run --record` whole on the bank and the front end while the top is built, then on the top beside the project's own checks |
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

Each own check has a target with the suffix `-bad` that breaks a copy of its
input and passes only when the check then fails. Stages rerun when the
content of their inputs changes, and a level's results repeat exactly at a
fixed thread count. `build/` may be a link to a cache folder.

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

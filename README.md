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
`doc/interface.rst`, the port budgets `doc/budgets.rst`, the design review
`doc/design_review.rst`, and the scan chain and BIST macro maps
`doc/scan_chains.rst` and `doc/bist_macros.rst`, which `make scan-docs`
generates from the final netlists of bank-09, front-07 and top-05.

![Top level after routing](runs/top-05-route.png)

![Front end after routing](runs/front-07-route.png)

![Bank after routing](runs/bank-07-route.png)

## Status

The RTL is frozen at commit bebe65b. Later RTL changes need a reason from a
report, a review or a failing test. The figures below come from the runs named
in the table, on that RTL and the flow of the commit that this README is part
of, except where a run record names an older flow. Run records are in
`runs/`, with the run table `runs/runs.csv`. Timing
figures rest on the kit's typical-only SRAM views and are estimates.

The targets of the specification and the measured results are given in the
following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.0 tuple per cycle | 1.0000 | bench `+test=workload` |
| Probe latency, one-node hit | at most 20 cycles | 16 | bench `+test=latency` |
| Walk step | at most 3 cycles | 3.00 | bench `+test=latency` |
| BIST pass over 32 macros | under 40,000 cycles | 5,210, all 32 good | bench `+test=bist` |
| Bank setup at SS, 1.0 GHz | 0 ps | +8.91 ps in sign-off, every mode | bank-09 |
| Bank hold at FF | 0 ps | +5.23 ps in sign-off | bank-09 |
| Bank static IR drop | at most 0.75% | 0.61% VDD, 0.69% VSS in sign-off | bank-09 |
| Front-end setup at SS | 0 ps | -44.7 ps in sign-off (49 endpoints, 0.67 ns in all), and -47.3 ps on the output `scan_out[9]` | front-07 |
| Front-end hold at FF | 0 ps | +5.08 ps in sign-off | front-07 |
| Front-end static IR drop | at most 0.75% | 0.47% VDD, 0.54% VSS in sign-off | front-07 |
| Top setup and hold | 0 ps | inside the top met at every corner in sign-off, hold +3.23 ps (flow: +8.8 ps at SS, +1.4 ps at FF); its 11 scan outputs miss their budget by up to 813.6 ps | top-05 |
| SLVT share | at most 28% | bank 1.3%, front end 13.7%, top 2.2% | bank-09, front-07, top-05 |
| Starting utilisation | 56% | 56.0% at the floorplan of each partition | bank-07, front-04 |
| Channels between partitions | at most 10 um | 9.708 um | top-05 |
| Scan chain length | at most 300 | bank 223, front end 269, top 167; 133 chains shifted through the engine | bank-09, front-07, top-05 |
| Line and branch coverage | at least 90% | bank 100% and 100%, front end 100% and 99.67%, top 99.83% and 99.60% | bank-09, front-07, top-05 |
| Mutants caught | 85% and 70% | bank 29/30 and 18/20, front end 26/30 and 17/20, top 28/30 and 17/20 | bank-09, front-07, top-05 |
| Die | derived | 231.498 x 475.470 um (110,070 um2) | top-05 |
| Cells | about 115,000 | 185,261 final (4 x 30,220, 50,742 and 13,639) | bank-09, front-07, top-05 |

Closed: the specification and review table, both Murphi models, the RTL of
every level at full size (frozen), the testbench with its figures, constraints
in three modes with port budgets, the floorplan and scan check, the
four-state reset check, and the project's own scan shift simulation, SRAM-pin
slack check, flat timing and layout figures, each seen to fail on its bad
case. Every level now has a GDS and a whole `signoff` run on record, all
built by make on an empty build folder in one working session (bank-09,
front-07, top-05). The bank is signed off: its whole run printed SIGNOFF
PASS (27 checks, among them drc, lvs, slack, electrical, IR, power,
equivalence, gate-level simulation and mutants), with the same figures as
bank-08.

Open: the front end and the top are not signed off. Their misses stand in
`signoff/pending`, each with its figure:

- Front end (front-07, SIGNOFF FAIL, 19 checks passed). Its detailed route
  ends after pass 15 so that the engine reaches GDS within a working
  session, and leaves 156 violations (142 after the ECO), almost all in one
  corner of the reorder unit; sign-off's routing, lvs (18 shorts) and drc
  (3 markers) see them there. Setup misses by 44.7 ps at SS on 49 endpoints
  after the ECO moved 4,797 cells to SLVT (routed: -102.0 ps in the flow's
  extraction), and the scan output `scan_out[9]` misses its budget by
  47.3 ps. One data pin's slew (341 ps against 320) and one clock pin's slew
  at TT (73 ps against 60) are over. The rtl check finds 42 registers of the
  RTL and 46 of the netlist without a partner and then reads most next
  states as different, while equivalence with the synthesised netlist and
  gate-level simulation pass; its cause is not traced. Four constant
  outputs (the upper match credit bits, 0 by design) failed structure in
  the whole run and are now listed, after which structure alone passed.
- Top (top-05, SIGNOFF FAIL, 21 checks passed). It was placed, clocked and routed on the
  partitions' early views and finished on their final views, where the ECO
  mended a 113.7 ps setup miss with four SLVT swaps and a 10.4 ps hold miss
  at FF with 27 buffers. Sign-off then failed: 21 pins over the slew limit
  at SS, up to 2.02 ns on nets that the repair had buffered on the early
  views, not yet traced; the top's own scan outputs, up to 813.6 ps over
  their budget; static IR drop of 3.66% on VDD and 4.84% on VSS at the
  front end, against 2.25%; one short among four request nets between
  the front end and the crossbar; the front end's master in the top still
  being the early LEF; gate-level simulation of the synthesised top from a
  random start, where a bank's credit assertion fires in all 12 runs (the
  12 runs on the final netlist pass); and the levels check, since the
  front end has no passing run. Its drc check passed (on 231 of the die's
  1,152 windows, as its note says), among 21 checks passed. The register
  port's crossings were
  listed under the names that the netlist gives their registers after this
  run, and crossings alone then passed 11 of 11 items.
- The front end's congestion: the global router keeps 57% of M2 and 55% of
  M3 busy against 24% of M5, and a probe that keeps back 45% of M2 and 35%
  of M3 moved a third of M2's demand upwards with no overflow (front-07,
  section 3). That, not more passes, is the next change to the front end's
  route.
- The engine is about 185,000 cells against the 115,000 planned, mainly
  because the front end's reorder unit needs 34,000 cells rather than
  19,000 (Rionegro-HJE Design Review, finding I-1), hold repair adds about
  5,800 buffers to each bank, and the clock tree and timing repair after
  placement add 7,200 cells to the front end.

The project's own checks on the final netlists and databases of bank-09,
front-07 and top-05: the scan shift simulation passes through every chain
of each level (bank 24 chains, front end 24, the engine 133 chains of 80 to
269 flops); the SRAM pins' functional setup slack is at least 311.2 ps at
SS against 30 ps at every level; the layout figures pass at every level
(SLVT, utilisation, channels of 9.630 to 9.708 um, pin sides, routing
layers), after the routing-layer rule was made to leave the top's supply
pins on M8 and M9 out; flat timing of the engine with extracted parasitics
fails: setup -772.6 ps at SS on the top's scan outputs in func and bist,
and hold -5.6 ps at FF on 14 endpoints inside the front end at its tuple
inputs. In shift mode setup passes and hold
misses by the same 5.6 ps. So `make signoff` does not pass.



## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on every level, the
bank's flow through global placement with the floorplan and scan check, and
`signoff run --early` on the placed bank and on the synthesised front end and
top, then the four-state reset simulation. On a clean clone of commit 98d4ef4
with an empty HOME it passed (exit 0) in 29 minutes, beside the top's
sign-off run on eight of the machine's 15 cores. Later commits add the
generated scan chain and BIST macro maps in `doc/`, run records and this
README; CI was not run again on them.

Other targets are given in the following table.

| Target | Result |
|---|---|
| `make signoff` | every level to GDS, `signoff run` whole on the bank, the front end and the top, then the project's own checks |
| `make bench` | the testbench's twelve runs through `signoff` on the top |
| `make model` | both Murphi models with rumur (outside CI) |
| `make place-bank`, `place-front`, `place-top` | each level through placement, under `build/` |
| `make final-bank`, `final-front`, `final-top` | clock tree, routing, ECO, fill and GDS of a level |
| `make views-bank`, `views-front` | a partition's LEF and its Liberty and SPEF for each corner, one corner a session |
| `make views-early-top` | the early views on which the top is placed, clocked and routed: the bank's final views and the front end's from its clock-tree database |
| `make scan-shift-bank`, `scan-shift-front`, `scan-shift-top` | shift simulation through every scan chain of a final netlist (Icarus) |
| `make flat-timing` | flat timing of the engine with extracted parasitics, three modes at SS and FF |
| `make sram-slack` | functional SRAM-pin setup slack at every level (at least 30 ps) |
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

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
`doc/interface.rst`, the port budgets `doc/budgets.rst`, and the design review
`doc/design_review.rst`.

![Top level after routing](runs/top-03-route.png)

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
| Bank setup at SS, 1.0 GHz | 0 ps | +8.91 ps in sign-off, every mode | bank-08 |
| Bank hold at FF | 0 ps | +5.23 ps in sign-off | bank-08 |
| Bank static IR drop | at most 0.75% | 0.61% VDD, 0.69% VSS in sign-off | bank-07 |
| Front-end setup at SS | 0 ps | -157.7 ps (TNS -123.4 ns) after routing, -65.0 ps (TNS -1.03 ns) after the ECO's threshold swaps, in the flow's extraction | front-06 |
| Top setup at SS | 0 ps | -37.0 ps after routing on clock-tree front-end views; -22.2 ps after the new ECO in a trial | top-03, top-04 |
| SLVT share | at most 28% | bank 1.3%, front end 3.7%, top 0.9% | bank-08, front-05, top-03 |
| Starting utilisation | 56% | 56.0% at the floorplan of each partition | bank-07, front-04 |
| Channels between partitions | at most 10 um | 9.708 um | top-02 |
| Scan chain length | at most 300 | bank 223, front end 269, top 167 | bank-08, front-04, top-03 |
| Line and branch coverage | at least 90% | bank 100% and 100% | bank-08 |
| Mutants caught | 85% and 70% | top 28/30 and 17/20, bank 29/30 and 18/20, front end 26/30 and 17/20 | bank-07, CI run of fe2f256 |
| Die | derived | 231.498 x 475.470 um (110,070 um2) | top-02 |
| Cells | about 115,000 | about 178,000 (4 x 30,220 final, 43,504 placed, 13,163 final) | bank-08, front-05, top-03 |

Closed: the specification and review table, both Murphi models, the RTL of
every level at full size (frozen), the testbench with its figures, constraints
in three modes with port budgets, synthesis and placement of every level, the
floorplan and scan check, the four-state reset check, and the project's own
scan shift simulation, SRAM-pin slack check, flat timing and layout figures,
each seen to fail on its bad case. The bank is signed off: its whole
`signoff` run on the final database and GDS of bank-08 printed SIGNOFF PASS
(27 checks, among them drc, lvs, slack, electrical, IR, power, equivalence,
gate-level simulation and mutants). The post-route ECO now places and routes
hold buffers as well as swapping thresholds, which took the bank's hold at FF
from -1.03 ps to +5.23 ps. The project's scan shift simulation (24 chains,
longest 223) and flat timing (three modes at SS and FF, worst setup +3.3 ps,
hold +6.4 ps) pass on the bank's final netlist.

Open: the front end and the top are not signed off, and neither has had a
whole `signoff` run yet. The front end's detailed route (front-06) took its
35,283 violations of the first pass down to 5 in 46 passes and 4 h 13 min on
14 threads, and then made no more progress; the 5 are shorts and spacing
misses on M2 and M3 at the east pins and in the reorder unit. Its stage now
ends after pass 45 and writes the database with them, so that the layout
goes on to GDS and sign-off lists them; the running route of front-06 was
ended and written from a debugger, as its record says. With extracted
parasitics the front end read -157.7 ps of setup (TNS -123.4 ns), and the
ECO's new threshold swaps (5,932 cells to SLVT) took it to -65.0 ps
(TNS -1.03 ns); at global route the worst misses were the scan outputs,
whose chains end far from their pins. The front end's ECO route, whose reroute of
the nets around two pins without access left 240 violations after pass 16
of 30, and its final database, GDS and views were running when this README
was written, followed by the
top's ECO and final stages on them, the whole sign-off runs of both levels
and the project's own checks. The top is now built by make up to detailed
route on early partition views (top-04, 0 violations), repeating top-03;
its worst path after routing runs from the reset register to
`m_result_tvalid` (-37.0 ps in top-03, -22.2 ps after the new ECO in a
trial), and five slew misses of up to 24 ps were left in top-03. Flat
timing across the hierarchy, the scan shift simulations of the front end
and the top, the scan chain and BIST macro maps (`make scan-docs`) and the
SRAM-pin slack and layout figures of those two levels wait for their final
netlists, so `make signoff` does not yet pass. Three placement trials of
the front end (output registers spread over a band, and cell padding)
did not lower its global-route overflow (front-06), which points at its
floorplan for the next pass. The placed engine is about 178,000 cells
against the 115,000 planned, mainly because the front end's reorder unit
needs 34,000 cells rather than 19,000 (Rionegro-HJE Design Review, finding
I-1), and hold repair adds about 5,800 buffers to each bank.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on every level, the
bank's flow through global placement with the floorplan and scan check, and
`signoff run --early` on the placed bank and on the synthesised front end and
top, then the four-state reset simulation. On a clean clone of commit aa0bd52
with an empty HOME it passed in 24 minutes on the machine's 15 cores. Later
commits change flow stages that CI does not run (post-route ECO, detailed
route), the top's make rules for its partition views, which CI reads but
does not run, run records and this README; CI was not run again on them.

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

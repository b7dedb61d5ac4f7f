============================
Rionegro-HJE Specification
============================

1. Design
=========

Rionegro-HJE is the equi-join hash build-and-probe engine of the analytics
accelerator. The die carries sixteen engines beside its column-scan units.
Software partitions the build relation so that each pass fits one engine, and
streams the build tuples and then the probe tuples of the pass through it, as in
the partitioned hash join of "Accelerating Database Operators Using a Network
Processor" (sections 4.3 and 5.4). The engine is built in ASAP7 for 1.0 GHz,
with about 115,000 placed cells and 32 SRAM macros, memory BIST and scan.

The organisation follows "Meet the Walkers" (sections 3 and 4). Hashing is
decoupled ahead of many concurrent chain walkers, and an output stage returns
the results in order. A tuple enters the front end on the west edge, where its
key is packed and hashed with CRC-32C. Two hash bits select one of four banks,
and ten bits select a bucket. A build appends a node to the chain of its bucket.
A probe takes a sequence number, its payload waits in staging, and a walker
context in the bank walks the chain and returns one message per match. The
front end puts the rows back in probe order and sends them out on the east
edge.

The levels and instances are given in the following table.

=============  ==========================  ======  =============================
Level          Instances                   Cells   Contents
=============  ==========================  ======  =============================
``hje_top``    one                         12,000  crossbars, register port, BIST
                                                   controller, test control,
                                                   result stage
``hje_front``  ``u_front``                 19,000  ingest, hash, dispatch,
                                                   staging, reorder, output
``hje_bank``   ``u_bank0`` to ``u_bank3``  21,000  head table, node store,
                                                   walkers
=============  ==========================  ======  =============================

Cell counts are estimates, and the unique logic totals about 52,000 cells.

The cell counts of the first synthesis and of the current one are given in
the following table (ORFS synthesis at the slow corner, macros excluded,
before scan and placement buffers). Section 10.1 gives the final counts.

=============  ========  ======================  ============================
Level          Plan      First synthesis         Current (release-1.1)
=============  ========  ======================  ============================
``hje_bank``   21,000    25,913 (32 contexts)    22,618 (16 contexts)
``hje_front``  19,000    53,843                  43,326 (reorder by compare)
``hje_top``    12,000    10,063                  10,249
=============  ========  ======================  ============================

The bank at 32 walker contexts was 4,900 cells over its plan, and 16 contexts
came nearest 21,000, so ``WALKERS`` is 16. The bank then has the same
throughput, latency and walk step in the testbench, because a bank sees one
probe in eight tuples and a walk takes about ten cycles. The front end's
reorder unit is larger than planned because it tracks 128 sequence numbers
against 128 buffer entries, and its planned size is corrected in section 10.1
to about 39,000 cells without buffers and ties. The routed engine holds
158,702 cells rather than the 115,000 planned (section 10.1, release-1.1).
Everything seen at the ports and registers,
including the row formats, is specified in "Rionegro-HJE Interface".

2. Data formats
===============

2.1 Tuples and rows
-------------------

Key packing, the hash, the CONFIG fields and the row formats are given in
"Rionegro-HJE Interface" (sections 2 to 4). The configuration is one 32-bit
register, loaded as a unit when the first tuple of a pass is accepted, and
the join kind travels with every probe. Rows leave in probe order, and the
rows of one probe leave in chain order, newest build first (Interface,
section 3.3).

2.2 Head table
--------------

Each bank holds 1,024 buckets in a 256-word head table, four 16-bit bucket
heads to a word. A head is {5'b0, valid, node[9:0]}, and bucket k sits in word
k[9:2] at bits 16*k[1:0]+15 to 16*k[1:0]. A 256-bit word-valid register marks
the words written in the current pass. A word whose bit is clear reads as four
empty heads, so the table is emptied in one cycle by clearing the register.

2.3 Node store
--------------

Each bank holds 1,024 nodes in four node macros. Node n is word n[9:2] of node
macro n[1:0]. A node is {5'b0, next valid, next[9:0], build row id[47:0],
key[63:0]}. Nodes are written once per pass and never rewritten, so a chain
only grows at its head, and a walker that has started on a chain is not
affected by later builds.

2.4 Requests and messages
-------------------------

A request from the front end carries the key, the bucket and a 48-bit tag,
which is the build row id for a build and {39'b0, join[1:0], seq[6:0]} for a
probe. A request may also carry the end-of-pass marker. At the bank port,
``req_valid`` marks a tuple request and ``req_eop`` the marker, so ``req_eop``
alone is a marker-only entry and both together are a tuple followed by its
marker (section 6.2). The bank answers with the messages given in the following
table.

====  ==========  ===================================================================
Kind  Name        Meaning
====  ==========  ===================================================================
0     MATCH       build row id of one match, more messages of the probe follow
1     MATCH_DONE  build row id of the last match, last message of the probe
2     DONE        last message of the probe, with bit 0 set if any node matched
                  and bit 1 set on a chain error
3     EOP         dropped builds of this bank in the pass, answer to the marker
====  ==========  ===================================================================

Inner and left-outer probes send MATCH for every matching node, and end with
MATCH_DONE when the last node matched and with DONE otherwise. Semi and anti
probes stop at the first match and send only DONE. A probe of an empty bucket
is answered with DONE without a walker. Bit 0 of DONE is set for every join
kind when any node of the walk matched, and the front end uses it to choose the
unmatched row of a left-outer probe. DONE data is zero above bit 1. Messages
leave on ``rsp_valid`` and ``rsp_ready``, a valid/ready handshake in which the
message stays steady until it is taken.

3. Pass size
============

Builds reach the banks by the hash, so the builds of one bank are binomial with
p = 1/4, and a bank overflows when it gets more than its 1,024 nodes. The
following table gives the chance that some bank overflows, for a pass of N
builds under uniform hashing. The per-bank figure is the exact binomial tail,
and the pass figure treats the four banks as independent.

======  =====  ====  ==================  ===================
N       Mean   SD    One bank overflows  Some bank overflows
======  =====  ====  ==================  ===================
3,400   850    25.2  6.4e-12             2.5e-11
3,600   900    26.0  1.1e-6              4.6e-6
3,700   925    26.3  9.3e-5              3.7e-4
3,800   950    26.7  2.8e-3              1.1e-2
4,000   1,000  27.4  0.19                0.56
======  =====  ====  ==================  ===================

At 3,600 builds the limit of 1,024 lies 4.8 standard deviations above the mean,
and about 5 passes in a million overflow some bank. Software must keep a pass at
or below 3,600 builds. A build into a full bank is dropped and counted, the
count leaves in the end-of-pass row and STATUS bit 4 is set, so the rare
overflow is always visible. A skewed key set can overflow a bank at any pass
size.

4. Units
========

4.1 Front end
-------------

The units of ``hje_front`` are given in the following table.

================  ==============================================================
Unit              Function
================  ==============================================================
Ingest            input register with a skid, build and probe split, active
                  configuration loaded at the first tuple of a pass
Key packer        four field shifters and merge
Hasher            parallel CRC-32C over 64 bits
Dispatcher        128 sequence numbers in order, request credits per bank,
                  staging write, request register, end-of-pass marker
Staging           ``u_stage0`` and ``u_stage1`` (128x64), P0 and P1 by
                  sequence number
Response input    four lanes with back-pressure, banks 0 and 1 share the write
                  port of ``u_match0``, banks 2 and 3 that of ``u_match1``, by
                  round robin
Reorder           state per sequence number, buffered rows linked per probe,
                  match credits returned to the banks
Output producer   in-order retirement, row assembly, ``res_`` register with
                  result credits
================  ==============================================================

The output producer issues one row every cycle with no bubble between probes
while a result credit is free, and retires a probe without rows in the same
cycle as it issues another row. The payload of the oldest probes is read from
staging ahead of need, one sequence number a cycle, so the row rate holds only
while no more sequence numbers than rows are retired. A semi or anti join whose
hits and misses alternate, for example, releases held rows at one every two
cycles. A message whose sequence number is the oldest not yet retired, with
none of its rows buffered or in the read pipeline, goes straight to row
assembly (the direct path), and its match credit returns at once. Any other
match is written to the match buffer of its bank pair, and its match credit
returns when its row leaves.

A probe that still waits for a message when the scan reaches it, with nothing
queued, is parked: the rows of later probes pass into a five-row queue behind
it, each with its result credit, and its own rows go ahead of them as its
messages arrive. A result credit is free again three cycles after its row
leaves the result port, so with the port ready it serves one row in five
cycles. The queue holds at most five rows, which leaves at least three of the
eight result credits to the parked probe. When ``m_result_tready`` rises after
being low with every result credit out, the parked probe's rows are therefore
issued at no fewer than three in five cycles: up to two cycles without a row
can follow the first rows at the port, and again within that probe's rows.

4.2 Bank
--------

The units of ``hje_bank`` are given in the following table.

===============  ===============================================================
Unit             Function
===============  ===============================================================
Request queue    16 entries in order, one request per cycle, one credit per entry
Head unit        ``u_head`` (256x64), read-modify-write with forwarding,
                 word-valid register
Allocator        free pointer 0 to 1023, cleared by the marker, drop count
Node store       ``u_node0`` to ``u_node3`` (256x128)
Walker contexts  ``WALKERS`` contexts (16, legal 16 to 48), key, sequence number
                 and join kind in ``u_key0`` and ``u_key1`` (32x46), node
                 pointer and state in flip-flops, contexts 32 to 47 in
                 flip-flops only
Walk pipeline    one node read issued per cycle, collar, macro, compare
Response unit    response queue, match credit counter, ``rsp_`` register
===============  ===============================================================

4.3 Top
-------

The own units of ``hje_top`` are given in the following table.

====================  =========================================================
Unit                  Function
====================  =========================================================
Request crossbar      one register stage from the front end to the four banks,
                      marker broadcast, request credits back
Response crossbar     one stage per lane with a skid register and registered
                      ready
Credit stage          ``crd_match`` and ``crd_oldest`` to the banks
Result stage          7-entry FIFO and output register at the east edge, one
                      result credit back per row sent, STATUS bit 4 and
                      DROPPED from each end-of-pass row as it is sent
Register port         ``reg_clk`` port registers, four-phase handshake,
                      synchronisers, register file in the ``clk`` domain
BIST controller       March C- sequencer, BIST bus to every partition, result
                      register
Test control          ``test_mode``, ``scan_en``, scan pins to partition chains
Reset distribution    one synchroniser per clock domain, then equal-depth
                      register stages to every partition
====================  =========================================================

5. Pipeline and latency
=======================

5.1 Bank pipeline
-----------------

The head read takes three cycles. The request address enters the collar
register, the macro is read at the end of the next cycle, and the word is held
in the data register in the third. The head macro has one port. A build in the
data register writes the updated word through the collar in the following
cycle, so no read is issued in the cycle a build sits in the data register.
The word-valid bit of a word is set when its write is issued.

A read can reach the macro before the writes of up to two older builds to the
same word have landed. The data register therefore takes the word from the
newest of: the write issued by the build just ahead of it, the write in the
collar, and the macro data gated by word-valid. Both forwarding sources are
needed. A build followed by two probes of the same word on consecutive cycles
fails with only one.

A build allocates the next node, writes it with the old head as its next
pointer, and writes the head word with the new node. The node write lands one
cycle before the earliest read of that node can reach its macro, so the node
store needs no bypass. A node read to the macro being written in the same
cycle waits one cycle, because the write has priority.

A probe takes a free walker context when its head read is issued, and the queue
waits while no context is free. The context is released at the data register
when the bucket is empty, and the probe is answered with DONE.

A walk step takes three cycles: the collar register captures the node address,
the macro is read, and the compare and the next-address select finish in the
third cycle. One node read is issued per cycle, in this order of priority:

1. a parked context of the oldest probe in flight,
2. the walker leaving the compare stage,
3. the probe leaving the head data register,
4. other parked contexts, lowest number first.

A walker that cannot issue parks in its context with its next node. A node read
needs a match credit and room in the response queue for the message it may
cause. The first step of a probe compares against the key carried with the
request, because its key-store write and a key-store read in that cycle would
land on the same edge, and the 1R1W macro would return the previous occupant's
key. Every later step, and a first step that was parked, compares against the
key store, whose write has landed by then.

5.2 Latency budget
------------------

The cycle budget of a probe that hits a one-node chain without conflict, from
tuple transfer to row transfer, is given in the following table.

=============================================  ======
Step                                           Cycles
=============================================  ======
Ingest register                                1
Key packing and CRC-32C                        1
Dispatch and request register                  1
Top request stage                              1
Bank input register                            1
Head read (collar, macro, data register)       3
First walk step (collar, macro, compare)       3
Bank response register                         1
Top response stage                             1
Front end response register                    1
Reorder and row assembly on the direct path    1
Output register                                1
Total, against the specification's 20          16
=============================================  ======

A row that waits in a match buffer adds four cycles (write, read collar, macro
read, data register) and reaches 20, so the bound needs the direct path
whenever the probe is the oldest. The four spare cycles allow one more stage
each way in the crossbar, or a second stage for key packing and CRC-32C, if
timing needs them, as long as the direct path holds.

5.3 Throughput
--------------

The engine sustains one tuple per cycle with uniform hashing and chains
averaging under two nodes. A bank then receives a quarter of the tuples. A
build uses the head port twice, so builds alone fill at most half its slots,
and node reads stay under half a read per cycle. At about two walk steps of
three cycles per probe, a bank holds on average fewer than two busy contexts,
and the 16 contexts cover long chains and credit waits. Tuples of the next pass
follow the marker with no gap, because the word-valid register empties the
head table in one cycle. A 256-cycle sweep of the head table would instead give
7,200 / 7,472 = 0.964 tuples per cycle for a pass of 3,600 builds and 3,600
probes.

6. Ordering and flow control
============================

6.1 Rules
---------

These rules hold at every level. They were model-checked before the reorder and
bank RTL was written (section 13.1).

1. Requests reach a bank in dispatch order, and a bank serves them in arrival
   order. A probe sees every build that entered the engine before it in the
   same pass.
2. Every probe and every end-of-pass marker takes the next of 128 sequence
   numbers, in order. A number is freed when it retires, which is when its
   last row, or the end-of-pass row, leaves to the result stage, or when a
   probe without rows is done. Every number retires exactly once.
3. Every node read holds one match credit of its bank. Each bank has 32
   credits, and the last 4 may be taken only by the oldest probe in flight
   (``crd_oldest``). A read that gives no row returns its credit at once in the
   bank. A MATCH or MATCH_DONE carries its credit to the front end, which
   returns it when the row leaves the buffer or takes the direct path. A
   walker without a credit parks and keeps its context.
4. A bank issues a node read only when its response queue has room for the
   message that the read may cause.
5. Each probe ends with exactly one DONE or MATCH_DONE.
6. The direct path is open only to the oldest sequence number not yet retired,
   counting markers. No row of a later pass leaves before the end-of-pass row,
   whether by the direct path or from a buffer.
7. While ``m_result_tready`` is high, the oldest probe in flight always makes
   progress. Because bank queues are in order, every busy context belongs to a
   probe older than every queued probe, so the oldest probe always finds a
   context, and the reserved credits let it read.

Rule 7 replaces an earlier rule that a walker never holds a context while
waiting for a credit only a younger probe can free. That rule cannot be met,
since the place of a walker in its chain lives only in its context, and it is
not needed.

6.2 Credits
-----------

The credit pools are given in the following table.

=================  ===========  ============================================
Pool               Size         Returned
=================  ===========  ============================================
Request, per bank  16           when the bank frees the queue entry
Match, per bank    32, 4 held   in the bank on a miss, else by the front end
                   for the      when the row leaves
                   oldest
Result             8            when the result stage sends the row out
=================  ===========  ============================================

A tuple with ``s_tuple_tlast`` set and its marker leave the dispatcher in one
cycle, as one queue entry in the bank of the tuple and as a marker-only entry
in each of the other three. The marker therefore takes exactly one credit of
every bank, and the bank returns one credit per entry. A marker that took a
second credit from the bank of its tuple would lose one credit per pass. A
probe with ``s_tuple_tlast`` set takes two sequence numbers in that cycle.

The credit, clear and reset ports of ``hje_bank`` behave as the following
table gives.

==============  ===  ==========================================================
Port            Dir  Behaviour
==============  ===  ==========================================================
``crd_req``     out  one-cycle pulse for each queue entry freed. A request
                     frees its entry when it is served, so a probe frees it
                     when its head read is issued.
``crd_match``   in   number of match credits returned in the cycle
``crd_oldest``  in   oldest sequence number not yet retired, counting markers
                     and the probes of every bank
``cfg_clear``   in   one-cycle pulse at the end of BIST that clears the request
                     queue, head unit, walkers, match credits and response
                     queue as ``rst`` does, keeping the BIST fail bits
``rst``         in   synchronous, active high
==============  ===  ==========================================================

The dispatcher and ``crd_oldest`` are both taken from the front end's
retirement register. With all 128 numbers in flight, the number that the
oldest probe frees can be handed out again in the cycle in which it retires.
``crd_oldest`` passes one register stage at the top, so it reaches a bank port
one cycle after the dispatcher can reuse a retired number, and one cycle
before a request that carries the number can arrive. A bank needs
``crd_oldest`` to move past a number at most 3 cycles after a request that
reuses the number arrives, so it never takes a reused number for the oldest.
The margin is the bank's input register and the three-cycle head read, which
come before the probe's first node read. A later value would let a young probe
take the reserved credits. ``crd_oldest`` is zero after a core reset and after
the table clear of BIST, on both sides.

6.3 End of pass
---------------

The marker is sent to all four banks as an in-order request. A bank serves it
once every earlier request is served and all its walkers are idle, since the
next pass reuses node numbers from 0. It is served in a cycle with the head
pipeline empty, so no head write of the old pass is issued after the clear. It
clears the word-valid register and the allocator in that cycle and answers
EOP with its dropped-build count. Requests behind the marker belong to the next
pass and follow at once.

The front end keeps the four answers per marker. A bank answers markers in
order, so each EOP from lane b belongs to the oldest marker that lane b has not
yet answered. Answers can arrive before their marker is the oldest number, and
two markers can be in flight (a pass of one build followed by a pass of one
probe). The end-of-pass row leaves when the marker is the oldest number and all
four answers are in.

7. Clocks, resets and crossings
===============================

``clk`` is the only clock of both partitions. ``reg_clk`` clocks only the port
registers and synchronisers of the register port at the top. The clocks per
mode are given in the following table.

===========  ==========  ========  ========  ====================================
Clock        Function    BIST      Shift     Domain
===========  ==========  ========  ========  ====================================
``clk``      1.0 ns      1.0 ns    10.0 ns   partitions and the top's own logic
``reg_clk``  5.0 ns      5.0 ns    10.0 ns   register port at the top
===========  ==========  ========  ========  ====================================

Every register has a synchronous reset, because the kit's scan flip-flops have
no asynchronous reset. ``rst_n`` passes a two-stage synchroniser in ``clk`` and
two register stages to the ``rst`` port of every partition and to the top's own
logic, so all leave reset in the same cycle. ``reg_rst_n`` passes a synchroniser
in ``reg_clk`` and one register stage. No port accepts a transfer while the
logic behind it is in reset or clearing its tables.

A reset of one domain alone is specified as follows. A core reset drops all
tuples and rows in flight, clears the word-valid registers, allocators, walker
contexts, sequence state and credits, stops BIST and resets the register file,
CONFIG included, since it lives in the ``clk`` domain. An open register access
is answered by the ``clk`` side mirroring the request as acknowledge, with read
data zero, and a write is discarded. A register-port reset resets only the
``reg_clk`` flip-flops. The core keeps running with its configuration, and the
``reg_clk`` side starts a new access only after it sees the acknowledge of the
``clk`` side low. The observable results are in "Rionegro-HJE Interface",
sections 5 and 8.

Every crossing between the clocks is a level request and acknowledge, each
through a two-stage synchroniser (``hje_sync``), with address and data held
stable while the request is high. No other signal crosses. Configuration
enters the partitions through registered ``cfg_`` ports, and their status
leaves through registered ``sts_`` ports.
Clock gates are integrated clock-gating cells behind ``hje_clock_gate``, with
the test enable driven by ``test_mode``.

8. Memories
===========

Every macro is a kit fakeram or fakeregfile behind a project wrapper with a
BIST collar. The 32 macros and their outlines from the kit's LEF are given in
the following table.

====================  ===================  ========  =====  =============
Use                   Kit macro            Per       Count  Outline (um)
====================  ===================  ========  =====  =============
Node store            fakeram_256x128      4 a bank  16     16.72 x 84.00
Head table            fakeram_256x64       1 a bank  4      16.72 x 42.00
Key store             fakeregfile_32x46    2 a bank  8      6.08 x 16.80
Probe staging         fakeregfile_128x64   2         2      8.36 x 33.60
Match buffer          fakeregfile_64x64    2         2      8.36 x 28.00
====================  ===================  ========  =====  =============

Collar registers drive every address, data and enable pin. A request enters
the collar at the end of its cycle, the macro acts at the end of the next
cycle, and the user registers the read data one cycle later. A read of a word
written in the same cycle returns the old word, on both the 1RW and the 1R1W
macros. The kit's Liberty for these macros is typical only (218 ps read at
every corner), so every timing figure that rests on it is an estimate. The
simulation models of the macros are the project's own.

9. BIST and scan
================

9.1 BIST
--------

The BIST controller at the top tests all 32 macros in parallel with March C-
on two data backgrounds, solid and a checkerboard with bit i of word a equal
to i[0] xor a[0]. It sends one pipelined BIST bus to every partition.
``bist_sel`` is held for the whole run, and ``bist_clear`` is a pulse at its
start that clears the fail bits. The bus carries one operation a cycle over
addresses 0 to 255, a write (``bist_we``) or a read (``bist_re``) with its
address, background (``bist_bg``, 1 for the checkerboard) and polarity
(``bist_pol``). The polarity is the March value, so 1 selects the inverse of
the background. A collar ignores addresses at or above the depth of its macro,
compares its own read data and keeps a sticky fail bit. The fail bits return
through one stage to the result register, mapped as in "Rionegro-HJE
Interface", section 6.1.

March C- is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
which is 10 operations per address. A run takes 10 x 256 x 2 = 5,120 cycles
plus the bus pipeline and the clear, against the specification's 40,000.

BIST is accepted only when the engine is idle, which means no pass is open and
nothing is in flight. On a start, the top asks the front end to hold. The front
end lowers ``s_tuple_tready`` first, drains its input, and only then reports
whether it is idle. A paused pass is not idle. Without that order, a start with
the stream paused in mid-pass and the engine otherwise empty would pass the
idle test and erase the build table without an error. The top also requires
its result stage and the front end's ``res_`` register to be empty, because a
row not yet sent on the result port is still in flight. A refused start is
flagged and changes nothing else. BIST ends with the same table clear as a core
reset, because the March backgrounds leave valid-looking heads and next
pointers in every word, and a walker also stops after 1,024 nodes with a chain
error.

The BIST mux sits between the collar register and the macro pin, selected by
the registered copy ``bist_sel_q`` in every ``u_collar``. The cycle that
carries it holds only the collar register and the wire to the macro, about
700 ps of spare time, so the walk loop's compare cycle holds no BIST logic. The
functional address, write-data and read-data paths must keep 30 ps of setup
slack. The ``bist`` mode is timed with the collar selects held at 1 by case
analysis, and ``func`` with them at 0.

9.2 Scan
--------

Scan chains hold at most 300 flip-flops, each within one partition or the top,
and within one clock domain. The scan flip-flops are swapped in and the chains
are stitched by location by the project's scripts after global placement.
The chain counts, set after the first synthesis, are given in the following
table. N, the width of ``scan_in`` and ``scan_out`` at the top, is 133.

=========================  ======  ============  ===================
Chains                     Count   Flip-flops    Longest chain
=========================  ======  ============  ===================
``hje_front``              24      about 6,200   about 260
``hje_bank`` (each)        24      about 5,300   223
``hje_top``, ``clk``       12      about 2,000   167
``hje_top``, ``reg_clk``   1       80            80
=========================  ======  ============  ===================

A partition chain ends at its partition's ``scan_out`` port, which the top
ANDs with ``test_mode``, so functional timing never sees a chain output.

10. Floorplan
=============

10.1 Outlines
-------------

The plan estimated the cells of each level before any RTL existed, and its
outlines followed from an average cell area of 0.16 um2. The cell counts of
the final databases are given in the following table. Synthesised cells are
those of the ORFS netlist without macros, as the sign-off size check counts
them, once in all and once without buffers (``BUF*``) and tie cells
(``TIEHI``, ``TIELO``). The top's own cells exclude its five partitions.
Final cells are those of the routed database without fillers and taps
(``FLOW FINAL``). The release run release-1.1 synthesised every level again
from an empty build folder. Sign-off keeps the synthesised counts in
``runs/signoff.csv``, and ``runs/runs.csv`` holds the final cells of every
level.

=====================  ========  ===========  ==============  ========  ===========
Level                  Plan      Synthesised  Without         Final     Run
                                              buffers, ties
=====================  ========  ===========  ==============  ========  ===========
``hje_bank``           21,000    22,618       19,532          24,732    release-1.1
``hje_front``          19,000    43,326       38,993          45,742    release-1.1
``hje_top`` own        12,000    10,249       9,385           14,032    release-1.1
Engine, four banks     115,000   144,047      126,506         158,702   release-1.1
=====================  ========  ===========  ==============  ========  ===========

The bank first synthesised to 25,913 cells with 32 walker contexts
(bank-01). ``WALKERS`` was then set to 16, the lowest legal value and the one
nearest 21,000 cells. At 16 contexts the bank synthesises to 22,618 cells, and
to 19,532 without buffers and ties (release-1.1). That is within 8% of its plan
either way, so the planned size of 21,000 cells stands for the bank at
``WALKERS`` = 16. The throughput, latency and walk step are unchanged at 16
contexts (section 5.3). The final bank holds 2,114 cells more than its
netlist, 382 of them hold buffers (release-1.1).

The front end is twice its plan, and its planned size is corrected here to
about 39,000 cells. The reorder unit alone synthesises to 26,339 cells
(release-1.1), more than the whole planned front end. It keeps state for 128
sequence numbers, and each of its 128 match-buffer entries carries its
sequence number and link, so that the rows of a probe are found by compare
rather than through list heads read by four 128-way ports. That first form
synthesised to 53,775 cells, with a retirement loop about 1.6 ns deep
("Rionegro-HJE Design Review", finding I-1). The retirement logic is also
pipelined so that the issue decision reads only registers (front-03).
In release-1.1 placement removes 4,295 of the 4,326 synthesis buffers and keeps
the 31 that drive a port. Clock tree, hold and setup repair then add 4,190
cells between placement and the final database (41,552 to 45,742).

The top's own logic is under its plan. The engine therefore holds about
127,000 logic cells and 159,000 final cells, against 115,000 planned, and its
outlines below are derived from the measured cell area, not from the plan.

Each partition outline is computed by its floorplan script from the cell area
of its synthesised netlist, plus the growth of the scan flip-flops that replace
plain ones, and a utilisation of 56% with the macros counted. The core keeps a
margin of 1.08 um (four rows) inside the outline, and sizes round up to whole
rows (0.27 um) and sites (0.054 um). The planned and measured outlines are
given in the following table, with the cell area from the flow's
``FLOW OUTLINE`` line.

=============  ============  ==========  ===============  =================  ===========
Block          Cell area     Macro area  Planned outline  Measured outline   Run
=============  ============  ==========  ===============  =================  ===========
``hje_bank``   3,483.8 um2   6,524.4     about 98 x 180   105.786 x 174.690  release-1.0
``hje_front``  5,994.9 um2   1,030.0     about 100 x 72   134.946 x 96.660   release-1.0
``hje_top``    1,465.5 own   partitions  about 216 x 462  231.282 x 475.470  release-1.0
=============  ============  ==========  ===============  =================  ===========

The bank outline follows from its macros and its cell area (release-1.0).

* Two node macros (16.72 x 84.00 um) stand on each long side, so the core is
  two macros and their 2 um halos high: 2 x 84.00 + 2 x 2.0 + 0.27 = 172.27 um,
  which rounds up to 639 rows, 172.53 um.
* At 56% the core is (3,483.8 + 6,524.4) / (0.56 x 172.53) = 103.59 um wide,
  103.626 um on the site grid.
* With the margin the bank is 105.786 x 174.690 um. The logic column between
  the node macros and their halos is 105.786 - 2 x 1.08 - 2 x 16.72 - 2 x 2.0
  = 66.2 um wide.

The front end fills the west end of the middle strip, and its height is the
strip's, so it sets the die's height. Its core is held at 350 rows, 94.50 um,
and its width follows from 56% utilisation (release-1.0).

* The core is (5,994.9 + 1,030.0) / 0.56 = 12,544 um2. The width is
  12,544 / 94.50 = 132.75 um, 132.786 um on the site grid, and with the
  margin the front end is 134.946 x 96.660 um.
* The planned proportion of 100 to 72 would give a core height of the square
  root of 12,544 x 72 / 100, which is 95.04 um or 352 rows. With 0.5 um2 more
  cell area it would give 353 rows, and the die would be 0.81 um taller and
  110,155 um2, past the goal of 110,100 um2. The height is therefore held, and
  only the width moves with the cell area.

The measured cell area of the front end is nearly twice the planned 3,040 um2,
so its outline is 35 um wider and 25 um taller than planned. The bank's cell
area is 4% over its plan, and its height is set by the node macros, so it is
8 um wider and 5 um lower. After routing the bank stands at 58.1% utilisation
and the front end at 60.6% (release-1.1).

Inside a bank, two node macros stand on each long side with their pins facing
the logic column. The head table stands at the south end of the column and the
key stores at its north end, beside the walk pipeline.

10.2 Die
--------

The die is a rectangle. Two banks sit above a middle strip and two below it,
and the lower banks are mirrored copies of the upper ones. The strip holds the
front end at its west end and the top's own logic east of it. The BIST
controller, the register port and the result stage sit east of the front end.
The die size follows from the outlines with a 5 um edge on every side of the
die and channels drawn 9.7 um wide. The channels are drawn 0.3 um under the
specification's 10 um, because placing a partition on the track grid that it
shares with the top moves it by up to 0.24 um. The sizes below are those of
release-1.0.

* Width: 5 + 105.786 + 9.7 + 105.786 + 5 = 231.272 um, which is 231.282 um on
  the site grid.
* Strip: east of the front end and its 1 um halo the strip is
  231.282 - 2 x 5 - 134.946 - 1.0 = 85.3 um wide. The top's own 1,465.5 um2 at
  56% needs a strip of only 30.7 um there, so the strip takes the front end's
  height, 96.66 um, which its floorplan holds at 350 rows.
* Height: 5 + 174.690 + 9.7 + 96.66 + 9.7 + 174.690 + 5 = 475.44 um, which is
  475.470 um on the row grid.

The die is 109,968 um2 in release-1.0, 10% over the planned 216 x 462 um
(99,792 um2). The larger front end sets the strip 24.7 um taller than planned
and the wider banks add 15.6 um to the width, while the lower banks take back
10.6 um of height and the narrower channels 0.3 um of width and 0.6 um of
height. The locked limits hold the die to at most 110,100 um2.

The partitions are placed as given in the following table (release-1.0).

===========  ===========  ================  ================
Instance     Orientation  Lower left, um    Upper right, um
===========  ===========  ================  ================
``u_bank0``  R0           4.992, 295.680    110.778, 470.370
``u_bank1``  MY           120.414, 295.680  226.200, 470.370
``u_front``  R0           4.992, 189.312    139.938, 285.972
``u_bank2``  MX           4.992, 4.992      110.778, 179.682
``u_bank3``  R180         120.414, 4.992    226.200, 179.682
===========  ===========  ================  ================

The channels therefore measure 9.630 um below the front end, 9.636 um between
the banks and 9.708 um above the front end (``FLOW CHANNELS widest 9.708
um``). The partitions keep 4.992 um to the west and south edges, 5.082 um to
the east edge and 5.100 um to the north edge.

The front end reaches 24.3 um east of the die's centre line (x = 115.64 um),
so the four banks are not at the same distance from the crossbar. The pins of
the west banks lie at x = 57.9 to 83.6 um, over and under the front end, and
those of the east banks at x = 147.6 to 173.3 um. In release-1.0 the
crossbar's cells spread from x = 62 to 169 um through the channels above and
below the front end, and the top's sign-off timing closed with setup
+33.0 ps at SS and hold +11.3 ps at FF.

10.3 Pins
---------

The pins measured in the final views and database are given in the following
table. Pins of a horizontal edge use a vertical layer and pins of a vertical
edge a horizontal one (M4 and M5 on a 48 nm pitch, M6 and M7 on 64 nm).

=====================  ====  ====================  ============================  ===========
Edge                   Pins  Layers                Span                          Run
=====================  ====  ====================  ============================  ===========
Die west, tuples       260   M6 200, M4 60         y = 215.7 to 266.6 um         release-1.0
Die east, results      133   M4                    y = 231.4 to 244.0 um         release-1.0
Die south, register,   347   M7                    x = 79.1 to 156.3 um          release-1.0
test, clocks, scan
Bank, strip side       269   M5                    25.7 um from the column's     release-1.0
                                                   middle eastwards
Front end, east        654   M6 370, M4 284        whole edge, 94.5 um           release-1.0
Front end, west        260   M6 200, M4 60         y = 26.4 to 77.3 um           release-1.0
=====================  ====  ====================  ============================  ===========

Each tuple pin of the die faces the front end's own pin on the same layer and
track, so the tuple bus crosses the 5 um west edge in straight wires. The bank
gathers its pins on the south edge (north edge when flipped) between the
middle of its logic column and the column's east end, a region of 33.1 um. At
two M5 tracks apart (96 nm) the 269 pins take 25.7 um of it. The front end's
east pins stand four tracks apart, which fills M6 over the whole edge and
leaves about 200 of the 490 places on M4 free.

On the die's south edge the clock and reset pins stand within 6 um of the
centre line, where their trees start (release-1.0). The 75 register-port pins
and the 26 scan pins of the top's own chains (``scan_in`` and ``scan_out`` 120
to 132) stand under the lower east bank, at x = 125.6 to 144.0 um, so that
their nets can run straight north on M7 over that bank to the logic east of the
front end. The other 242 scan and test pins take x = 79.1 to 156.3 um. South
pins are kept out of line with the M7 power straps.

10.4 Routing layers and power grid
----------------------------------

Partitions route signals on M2 to M6 and clocks on M4 to M6, and carry their
power grid up to their supply pins on M6. The top routes signals on M2 to M7
and clocks on M4 to M7, and M8 and M9 carry its power mesh, with its supply
pins on M9. M6 and M8 both run horizontally, so the top puts M7 power straps
over every partition, sharing M7 with its signals, to join the M8 and M9 mesh
to the partition M6 straps.

The power grid is given in the following table. M1 and M2 carry one rail on
each row boundary, and the straps on M5 to M9 stand in VDD and VSS pairs, with
the pitch that of a pair.

=====  ==========  =========  ===========  =========  ==========================
Layer  Direction   Width, um  Spacing, um  Pitch, um  Where
=====  ==========  =========  ===========  =========  ==========================
M1     horizontal  0.018                   0.54       every level, on the rows
M2     horizontal  0.018                   0.54       every level, on the rows
M5     vertical    0.12       0.072        5.4        every level, logic rows
M5     vertical    0.12       0.072        1.2        partitions, register files
M5     vertical    0.12       0.072        5.4        partitions, SRAMs
M6     horizontal  0.288      0.096        5.4        every level
M7     vertical    0.64       2.06         5.4        top, over the whole die
M8     horizontal  2.0        4.25         12.5       top, over the whole die
M9     vertical    2.0        10.5         25.0       top, at the bump pitch
=====  ==========  =========  ===========  =========  ==========================

In the logic rows the rails are joined to the M5 straps, and M6 crosses those.
Over a macro the M5 straps are dropped onto its M4 supply bars and joined to M6
above. The register files are only 6.1 to 8.4 um wide, so they take M5 pairs at
1.2 um, five to seven over each, to avoid carrying the macro's current sideways
along its M4 bars. In the front end, the rows between the two macros of a pair
get an extra M5 pair near each end, so that they are fed from both sides. A
pair within 1 um of a regular one is left out, and the front end of release-1.0
has two, at x = 52.80 and 95.29 um. M7 is drawn at 0.64 um, the widest that
rule M7.W.2 of the deck allows. The via arrays use a cut pitch of 0.078 um
between M6 and M7 and 0.114 um between M8 and M9, so that neighbouring arrays
keep the deck's V6 and V8 spacing.

The top's own rows get the partition grid up to M6, and its M7 straps take
the partitions' M6 pins through vias only. The top's M5 straps stop at the
1 um halo of each partition. On the north side of the front end the halo is
0.5 um, so that the M5 VDD straps of the channel above reach the first row's
VDD rail at y = 287.010 um. With the full halo pdngen placed no via stack on
that rail, and it was fed only from its ends ("Rionegro-HJE Design Review",
finding I-15). In release-1.0 those straps end at y = 286.987 um. The top's
floorplan stops if any rail lies more than 10.8 um (two strap pitches) from
a strap via, and in release-1.0 every VDD rail is within 4.422 um and every VSS
rail within 4.614 um of one.

11. Power and IR drop
=====================

Static IR drop must stay within 3% per rail. The drops of the levels add, so the
limit is shared: 0.75% within each partition and 2.25% at the top. The top gets
the larger share because its mesh carries the current of the whole die from the
bump sites to the partition pins, while a partition only spreads its own
current over a grid of about 100 um. The top is fed at the bump sites of the
die's grid over the block, given as pad-sized source areas, since point sources
overstate the drop next to each source.

The macro power assumed for the analysis is given in the following table.

===================  ========  =====  ==============
Macro                Power     Count  Total
===================  ========  =====  ==============
fakeram_256x128      2.5 mW    16     40.0 mW
fakeram_256x64       1.5 mW    4      6.0 mW
fakeregfile (all)    1.0 mW    12     12.0 mW
Total                                 58.0 mW
===================  ========  =====  ==============

A bank carries 13.5 mW of macro power and the front end 4.0 mW. The logic power
comes from the activity of the sustained workload run of the testbench.

12. Timing
==========

12.1 Clocks and margins
-----------------------

Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode. On-chip
variation is 5% on cells and nets and 10% on the typical-only macros. The slow
corner is SS at 0.63 V and 100 C. After clock-to-output, setup, uncertainty and
variation, about 650 ps of a 1.0 ns cycle remain for logic and wire in one
stage, which is about 20 gates. Key packing with CRC-32C is the tightest stage
(0.75 to 0.86 ns estimated) and may be split in two within the latency budget.
The walk loop's compare cycle is estimated at about 690 of 1,000 ps with
variation and uncertainty. SLVT cells are at most 28% of the cells of each
level.

12.2 Ports
----------

The outside delays at the top are 400 ps on the tuple port (the scan unit is
adjacent), 500 ps on the result port (the network stop is across a channel) and
2.0 ns on the register port. In shift mode every port has 4.0 ns at 100 MHz.
Every partition port except clock, reset, scan and test control is registered at
the boundary on both sides, so a crossing path runs from a register in one level
through a top wire to a register in the other.

The port budgets of the partitions are written by the constraint files and
are not repeated here. Where they are held is given in the following table.

+-----------------+------------------------------------+----------------------------------------------+
| Level           | Budgets held in                    | Derived in                                   |
+=================+====================================+==============================================+
| ``hje_front``   | ``flow/sdc/hje_front.sdc``         | "Rionegro-HJE Partition Port Budgets",       |
|                 |                                    | section 3                                    |
+-----------------+------------------------------------+----------------------------------------------+
| ``hje_bank``    | ``flow/sdc/hje_bank.sdc``          | "Rionegro-HJE Partition Port Budgets",       |
|                 |                                    | section 4                                    |
+-----------------+------------------------------------+----------------------------------------------+
| ``hje_top``     | ``flow/sdc/hje_top.sdc``           | this section (outside delays)                |
+-----------------+------------------------------------+----------------------------------------------+

Flat timing across all levels with extracted parasitics is run in all three
modes.

13. Verification
================

13.1 Model checking
-------------------

The message protocol between the front end and the banks and the bank
pipeline were model-checked in Murphi with Rumur before their RTL was written.
``make model`` builds and runs both models (two threads, C compiled with
``-O2 -mcx16``) and fails if either takes more than five minutes. Each model
states at its top what it leaves out. The sizes and results are given in the
following table.

===========  ==================================================  =========  ==========  ===========
Model        Size                                                States     Rules       Run time
===========  ==================================================  =========  ==========  ===========
reorder.m    2 banks, 4 sequence numbers, 3 match credits with   2,898,501  15,044,289  about 1 min
             1 reserved, 2 walkers a bank, queue and lane of 2,
             chains up to 3 nodes, 2 passes of up to 2 tuples
bank.m       1 head word of 2 buckets, 2 keys, 3 nodes, 2        1,090,461  4,811,866   about 1 min
             contexts, queue of 2, 2 passes of up to 4
             requests, one cycle per step
===========  ==================================================  =========  ==========  ===========

The reorder model checks that every sequence number retires exactly once and
in order, that the rows of a probe leave in chain order and rows of different
probes in probe order, that no row of a later pass leaves before the
end-of-pass row, that match and request credits are conserved, and that no
state is stuck, so the oldest probe always progresses while the sink takes
rows. A message that a state does not expect is an error. The bank model
checks that a probe sees exactly the builds accepted before it in its pass,
newest first and none skipped, that no node of another pass is read, that no
head write lands after the clear, that the head port never reads and writes in
one cycle, and that every state can reach the end of both passes.

Each check was seen to fail once on a seeded fault. The faults, and the bench
test that each counterexample became, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Seeded fault
     - Counterexample
     - Bench test
   * - No credits held for the oldest probe
     - Deadlock. A younger probe of the same bank holds all credits in the
       buffer while the oldest probe waits to read its one node.
     - An oldest one-node probe followed in the same bank by a probe of 40
       matches, with the sink ready and then held low.
   * - Direct path open to the oldest probe behind an older marker
     - A pass ends with a probe to bank 0. The first probe of the next pass
       hits bank 0 and leaves before the end-of-pass row.
     - A pass ends while another bank is still busy, and the next pass
       starts with a one-node hit in an idle bank.
   * - Marker takes two credits from the bank of its tuple
     - Request credits are not conserved after one pass.
     - A hundred single-tuple passes back to back.
   * - Node read without response room
     - A response lane overflows.
     - A many-match probe with ``m_result_tready`` low.
   * - DONE bit 0 set for semi and anti only
     - A left-outer probe with a match and a non-matching last node gets an
       unmatched row.
     - That chain, in a left-outer pass.
   * - Stale ``crd_oldest`` equal to a reused number
     - Deadlock, as for the first fault.
     - Not reachable, because ``crd_oldest`` reaches a bank ahead of the
       request that reuses its number (section 6.2). A pass in the first
       cycle after a reset and after BIST covers the reset value.
   * - No head forwarding, or one source only
     - A build followed by two probes of one word on consecutive cycles
       misses the build.
     - Build, probe, probe to one bucket on consecutive cycles, and builds to
       two buckets of one word back to back.
   * - First compare from the key store
     - The first compare uses the key of the previous occupant.
     - Back-to-back probes with different keys reusing one context.
   * - Marker ignores a pending head write, or busy walkers
     - A head write lands after the clear, or a walker reads a node of the
       next pass.
     - A pass ending in a build, and a pass ending in a long walk, each
       followed at once by probes of that bucket.
   * - Word-valid not cleared
     - A probe of the next pass reads an old head.
     - Two passes with the same keys and different row ids.
   * - Next pointer from the unforwarded head
     - Two close builds of one bucket lose the older from the chain.
     - Two builds of one bucket on consecutive cycles, then a probe.

13.2 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the interface by someone other than the RTL's author, against its own
reference model. It runs the top level with the partitions where they stand,
and covers the cases of section 13.1, every case of "Rionegro-HJE Interface",
section 8, each reset alone in mid-traffic with an access in the first cycle
after it, a BIST pass at 1.0 GHz reporting all 32 macros good, and a BIST run
with one faulty macro. It prints the figures given in the following table,
which the locked limits bound.

=================================  ========================================================  ===============
Figure line                        Measured                                                  Bound
=================================  ========================================================  ===============
``FIGURE tuples_per_cycle``        accepted tuples over cycles, first to last acceptance,    at least 1.0
                                   two or more back-to-back passes, sink always ready
``FIGURE probe_latency_cycles``    worst tuple-to-row latency of one-node hits without       at most 20
                                   conflict, alone and back to back
``FIGURE walk_step_cycles``        cycles per further node on a long chain                   at most 3
``FIGURE bist_cycles``             cycles of one BIST run over all 32 macros                 under 40,000
=================================  ========================================================  ===============

The sustained workload run also gives the activity for power analysis. The
twelve runs are given in the following table.

========================  ==================================================================
Run                       Content
========================  ==================================================================
``workload``              three back-to-back passes of 1,000 builds and 1,000 probes
``latency``               one-node hits alone and back to back, a 64-node and a 1,024-node
                          chain walked by twelve probes at once
``joins``                 all four join kinds with zero, one and many matches, random
                          configurations, many-to-many with ten builds per key
``order``                 a 40-match oldest probe with the sink low for 1,000 cycles, shared
                          match buffers filled by both banks of a pair, more probes than
                          sequence numbers behind a stalled sink, walker context reuse,
                          rows joining a buffer that holds 47 and then 53 rows of banks 2
                          and 3, a scan that overtakes the payload read-ahead onto a hit
                          delayed by 0 to 31 cycles
``passes``                passes ending on a build, passes without probes, short passes
                          ending in builds to one bank, a CONFIG write in mid-pass
``hazards``               the cases of section 13.1, busy banks, an old node 0 behind a
                          partner bank's matches
``overflow``              two banks overflowed, a walking-bit key set into a full bank
``core_reset``            core resets in mid-traffic and accesses during and after them
``reg_reset``             register-port resets in mid-access
``bist``                  a BIST pass followed by a checked pass, refused starts
``held_rows``             a BIST start and the STATUS and DROPPED reads while one to ten rows
                          wait at a stalled result port, and a clear of bit 4 while the
                          end-of-pass row waits there
``bist_fault``            a stuck bit in one macro, then in another, then every macro faulty
                          with a stuck bit, a coupling fault that only the solid background
                          finds and a bridge that only the checkerboard finds, then walks
                          over a node store whose next-valid bit is stuck at 1, and a looped
                          walk in bank 1 held at its last step behind a full response queue
========================  ==================================================================

The rows of a probe whose walk meets corrupt tables are not specified
(Interface, section 4.4). The bench counts them by their payload P0 and
requires at most 1,024, since the walk stops after 1,024 nodes, and it
requires STATUS bit 5 afterwards.

13.3 Sign-off and project checks
--------------------------------

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in every mode at both
corners, electrical rules, physical checks, power grid and IR drop. The
project's own scripts cover the rest: scan shift through every chain, a short
four-state simulation in which no control output is unknown after reset, flat
timing across the levels, functional SRAM-pin setup slack, the SLVT share,
utilisation, channel widths, pin sides, macro orientation and routing layers.

13.4 Surviving mutants
----------------------

The sign-off mutants check draws its mutants with a fixed seed, so each run
meets the same ones, numbered as in its list. The whole runs bank-13,
front-14 and top-11 left 11 survivors. Two of them are now caught by cases
added to the bench: front-end mutant 106 by the scan that overtakes the
payload read-ahead at the end of ``order``, and top mutant 94 by the looped
walk held at its last step at the end of ``bist_fault``. The second case
meets its mutant only in a window of about three idle cycles that was found
by simulation of the current pipeline, and the gap is swept over seven
cycles around it. A change of the pipeline's timing can move the window
away, and the case then passes without catching the mutant. Seven mutants
cannot change any output of the engine under any sequence at its ports, and
the reasons are given in the following table. Line numbers are those of the
current RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, number
     - Mutant
     - Why no output can differ
   * - ``hje_bank`` 93
     - ``hje_bank.sv:82``, ``cfg_clear_q`` stuck at 0. The bank skips the
       table clear at the end of BIST.
     - BIST starts only on an idle engine (section 9.1). Every bank has then
       served the marker of the last pass, which cleared its word-valid
       register, allocator and drop count, its contexts are free, its
       pipelines and queues are empty and its match credits are home. BIST
       changes none of these, so the clear would write the values they
       already hold. Only queue pointers can differ, and they only name
       entries.
   * - ``hje_front`` 19
     - ``hje_front_reorder.sv:115``, bit 3 of the low select of
       ``marker_select`` stuck at 0. A marker whose number is 3 modulo 8
       leaves the done and matched bits of its number as they were.
     - Those bits are used only for a probe at the scan or just after it. A
       marker is recognised there by the marker slots and never taken for a
       probe, and a probe that takes the number later clears the bits when it
       is allocated.
   * - ``hje_front`` 28
     - ``hje_front_reorder.sv:867``, a flush sets ``linked_q`` of entry 26 in
       buffer 0 instead of clearing it.
     - A flush frees every entry. The linked bit of an entry is read only
       while the entry is taken or marked first, and a flush clears the first
       bit, while a take clears the linked bit. The wrong value therefore
       lasts only while the entry is free, where nothing reads it.
   * - ``hje_front`` 95
     - ``hje_front_reorder.sv:859``, ``take_select[63]`` of buffer 0 inverted
       as the enable of ``seq_q``. Entry 63 of match buffer 0 loads a number
       in every cycle except the one that takes it.
     - Every buffered match holds a credit of its bank until its row leaves.
       Probes other than the oldest take at most 28 credits of a bank, and
       only the oldest probe, which is in one bank, can take all 32, so a
       bank pair never holds more than 60 entries. Entries are taken lowest
       free first, so entries 60 to 63 are never taken, and the number of a
       free entry is never compared.
   * - ``hje_top`` 19
     - ``hje_front.sv:97``, ``rst`` stuck at 0 for ``bist_re_q``. The front
       end's registered BIST read enable is not reset.
     - It feeds only the read enables of the four front-end collars, which
       the same reset holds. The top's BIST stage that drives it leaves reset
       in the same cycle and gives 0 from the second reset cycle on.
   * - ``hje_top`` 25
     - ``hje_bist_stage.sv:33``, ``we_q`` of the front end's BIST stage stuck
       at 1. Every front-end macro is written in every BIST cycle.
     - In a March read cycle the extra write stores the value that the word
       already holds and that the read expects, and a word written and read
       in one cycle returns the old word. The writes outside the March put 0
       into address 0, before the March writes it and after its last read.
       After BIST every staging and match buffer word is written before it is
       read. The reads, the fail bits and the rows are therefore the same for
       any macro that keeps what is written, and for the read-data faults of
       the bench.
   * - ``hje_top`` 91
     - ``hje_front_dispatch.sv:144``, ``credits_full`` stuck at 1. The idle
       status ignores the request credits.
     - Idle also needs no open pass and no number in flight. The last number
       of a pass is its marker, which retires when its end-of-pass row
       leaves. A request credit is back in the dispatcher's count four cycles
       after the bank serves the request, while the last answer to the marker
       passes the bank's response queue, the crossbar, the response input, the
       marker slots and the row pipeline before that row can leave. Every
       credit is therefore home whenever the other conditions hold.

The other two survivors can change an output, but no test that keeps to
the interface reaches them. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, number
     - Mutant
     - Why no test catches it
   * - ``hje_front`` 101
     - ``hje_front_reorder.sv:527``, the turn of a buffer port goes to the
       upper bank on every contention.
     - From the third contention after a flush the upper bank of a pair
       always wins the buffer's write port. The port still takes one message
       a cycle, each probe's messages come from one bank in order, and lists
       are kept per sequence number, so rows and their order stay the same
       and nothing stalls for good. Only the cycle in which a row leaves can
       move, which the interface leaves free within its bounds (Interface,
       section 8), and a test would need a cycle-exact reference.
   * - ``hje_top`` 95
     - ``hje_reg_port.sv:76``, ``start`` stuck at 1 for ``addr_q``. The port
       takes ``reg_addr`` in every ``reg_clk`` cycle.
     - The ``clk`` side takes the address before it acknowledges, while
       ``reg_req`` is still high, and the host must hold ``reg_addr`` until
       then (Interface, section 4.1). Only a host that changes ``reg_addr``
       while ``reg_req`` is high sees a difference.

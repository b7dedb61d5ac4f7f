=========================
Rionegro-HJE Interface
=========================

1. Ports
========

Rionegro-HJE (``hje_top``) takes build and probe tuples on an AXI4-Stream
input at the west edge and returns join rows on an AXI4-Stream output at the
east edge. A 32-bit register port on its own clock, the clocks, the resets and
the test pins are on the south edge. The top-level ports are listed in the
following table.

=========================  ===  =====  =======  =====  ==========================================
Port                       Dir  Width  Clock    Edge   Function
=========================  ===  =====  =======  =====  ==========================================
``s_tuple_tvalid``         in   1      clk      west   tuple valid
``s_tuple_tready``         out  1      clk      west   tuple ready
``s_tuple_tdata``          in   256    clk      west   four 64-bit columns, column 0 in bits 63:0
``s_tuple_tuser``          in   1      clk      west   1 build, 0 probe
``s_tuple_tlast``          in   1      clk      west   last tuple of the pass
``m_result_tvalid``        out  1      clk      east   row valid
``m_result_tready``        in   1      clk      east   row ready
``m_result_tdata``         out  128    clk      east   row data
``m_result_tuser``         out  2      clk      east   row kind
``m_result_tlast``         out  1      clk      east   end-of-pass row
``reg_req``                in   1      reg_clk  south  access request, four-phase
``reg_write``              in   1      reg_clk  south  1 write, 0 read
``reg_addr``               in   8      reg_clk  south  word address
``reg_wdata``              in   32     reg_clk  south  write data
``reg_ack``                out  1      reg_clk  south  access acknowledge
``reg_rdata``              out  32     reg_clk  south  read data, valid while ``reg_ack`` is high
``clk``                    in   1               south  core clock, 1.0 GHz
``rst_n``                  in   1               south  core reset, active low
``reg_clk``                in   1               south  register port clock, 200 MHz
``reg_rst_n``              in   1               south  register port reset, active low
``test_mode``              in   1               south  1 in scan test, 0 in functional and BIST use
``scan_en``                in   1               south  scan shift enable
``scan_in``                in   N               south  scan chain inputs, section 7
``scan_out``               out  N               south  scan chain outputs, section 7
=========================  ===  =====  =======  =====  ==========================================

Column c of a tuple is ``s_tuple_tdata[64*c+63:64*c]``. Both streams follow
the AXI4-Stream handshake, and a transfer takes place on a rising edge of
``clk`` with valid and ready both high. The register port is asynchronous to
``clk``.

2. Tuples
=========

2.1 Passes
----------

Software sends one pass at a time. A pass is a run of build and probe tuples
in any mix, ending with the tuple that has ``s_tuple_tlast`` set, and a pass may
be a single tuple. The next pass may follow in the next cycle. The engine keeps
one join table per pass, so a probe finds only builds of its own pass, and the
table is empty at the start of every pass.

A pass must hold no more than 3,600 builds. Builds are spread over four banks
by the hash, each bank holds 1,024 builds per pass, and a build into a full
bank is dropped, counted and never gives a row. Rionegro-HJE Specification,
section 3, derives the pass size.

2.2 Configuration of a pass
---------------------------

The configuration of a pass is loaded from the CONFIG register (section 4.3)
when the first tuple of the pass enters the input register. That is normally
the cycle in which the tuple is accepted. A tuple accepted while the input is
stalled waits in a skid register with ``s_tuple_tready`` low, so the
configuration of its pass is fixed at the latest in the first cycle after the
acceptance in which ``s_tuple_tready`` is high.

A write to CONFIG that is acknowledged before the first tuple of a pass is
accepted applies to that pass. A write whose request rises after the
configuration of the open pass is fixed applies to the next pass. A write in
between applies to one of the two (section 8). All fields are written and
loaded as one 32-bit word, so a pass never mixes old and new fields.

2.3 Key, row id and payload
---------------------------

The key is packed from four fields. Field i takes the low W(i) bits of column
C(i). Field 0 starts at key bit 0, each further field starts directly above the
previous one, the unused bits are zero, and bits beyond 63 are dropped. Keys
are compared on all 64 bits. A build gives the key and the build row id, which
is bits 47:0 of column R. A probe gives the key and the payload, where P0 is
column P0 and P1 is column P1.

2.4 Hash
--------

The hash is CRC-32C over the eight key bytes, least significant byte first.
The reflected polynomial is 0x82F63B78, the initial value is 0xFFFFFFFF, and
the result is inverted. The CRC-32C of the ASCII string "123456789" is
0xE3069283. Hash bits 1:0 select the bank and bits 11:2 the bucket.

2.5 Flow control
----------------

The engine accepts one tuple per cycle in sustained traffic, including the
first tuple of a pass directly after the last tuple of the previous one.
``s_tuple_tready`` is low while the core is in reset, while BIST runs, while a
BIST start is checked (section 6.2), and whenever internal queues are full.

3. Rows
=======

3.1 Row formats
---------------

The four row kinds are given in the following table. Every row except the
end-of-pass row has ``m_result_tlast`` low.

====  ============  =====================  ========================  ==========================
Kind  Name          ``tdata[127:64]``      ``tdata[63:0]``           ``m_result_tlast``
====  ============  =====================  ========================  ==========================
0     match         build row id, zero     P0                        0
                    extended
1     unmatched     all ones               P0                        0
2     probe only    P1                     P0                        0
3     end of pass   zero                   bits 31:0 builds dropped  1
                                           in the pass, bits 63:32
                                           zero
====  ============  =====================  ========================  ==========================

The dropped count of the end-of-pass row is the sum over the four banks and
saturates at 0xFFFFFFFF.

3.2 Rows of one probe
---------------------

A probe matches every build of its pass that was accepted before it, has the
same key and was not dropped. The rows that a probe gives depend on the join
kind of its pass, as the following table shows.

=====  ==========  ======================================================
JOIN   Join kind   Rows of one probe
=====  ==========  ======================================================
0      inner       one kind-0 row per match, none without a match
1      left outer  one kind-0 row per match, one kind-1 row without a match
2      semi        one kind-2 row if it has a match, else none
3      anti        one kind-2 row if it has no match, else none
=====  ==========  ======================================================

3.3 Row order
-------------

Rows leave in probe order, so every row of a probe leaves before any row of a
later probe. The rows of one probe leave newest build first, which is the
reverse of the order in which its matching builds were accepted. The
end-of-pass row leaves after every row of its pass and before every row of the
next pass. It is sent for every pass, including a pass with no rows.

3.4 Latency and throughput
--------------------------

A probe that hits a one-node chain and meets no conflict gives its row at most
20 cycles after its tuple transfer, with ``m_result_tready`` held high. This
holds for a probe alone and for back-to-back probes spread over the four banks.
Rows can leave at one per cycle while the rows of the oldest probes are ready
and those probes give at least one row each, since the engine takes up at most
one probe a cycle for output (Rionegro-HJE Specification, section 4.1). When
``m_result_tready`` rises after being low, the rows of a probe that waited for
a result credit leave at no fewer than three in five cycles, so up to two
cycles without a row can follow the first rows, and again within that probe's
rows.
``m_result_tready`` may be low for any time, and the engine then stops
accepting tuples once its buffers fill.

4. Register port
================

4.1 Handshake
-------------

The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises
``reg_req``. The port raises ``reg_ack`` when the access is done in the ``clk``
domain, with ``reg_rdata`` valid for a read. Read data is the register's value
at one instant between ``reg_req`` rising and ``reg_ack`` rising. The host then
lowers ``reg_req``, and the port lowers ``reg_ack``. The host must hold
address, write select and data stable while ``reg_req`` is high, and must not
raise ``reg_req`` again before ``reg_ack`` is low. With the core out of reset,
``reg_ack`` rises at most 16 ``reg_clk`` cycles after ``reg_req``. Outside
delays on the register pins are 2.0 ns each way.

4.2 Register map
----------------

The registers are listed in the following table. Addresses are word
addresses. Unused addresses read as zero and ignore writes.

=======  =========  ======  ============  ==============================================
Address  Name       Access  Reset value   Content
=======  =========  ======  ============  ==============================================
0x00     ID         R       0x484A4501    engine identifier
0x01     CONFIG     RW      0x00000000    configuration of the next pass, section 4.3
0x02     CONTROL    W       reads 0       bit 0 written as 1 starts BIST
0x03     STATUS     R, W1C  0x00000000    section 4.4
0x04     BIST_FAIL  R       0x00000000    one fail bit per macro, section 6.1
0x05     DROPPED    R       0x00000000    dropped count of the last end-of-pass row
=======  =========  ======  ============  ==============================================

4.3 CONFIG
----------

The fields of CONFIG are given in the following table. C(i) and W(i) are the
column and width code of key field i.

=======  =====  =======================================================
Bits     Field  Meaning
=======  =====  =======================================================
1:0      C0     column of key field 0
3:2      C1     column of key field 1
5:4      C2     column of key field 2
7:6      C3     column of key field 3
10:8     W0     width code of key field 0
13:11    W1     width code of key field 1
16:14    W2     width code of key field 2
19:17    W3     width code of key field 3
21:20    R      column of the build row id
23:22    P0     column of payload P0
25:24    P1     column of payload P1
27:26    JOIN   0 inner, 1 left outer, 2 semi, 3 anti
31:28           reads zero
=======  =====  =======================================================

The width codes are given in the following table.

====  ==========
Code  Field width
====  ==========
0     0 bits
1     8 bits
2     16 bits
3     32 bits
4     64 bits
5-7   0 bits
====  ==========

4.4 STATUS
----------

The STATUS bits are given in the following table. Sticky bits stay set until
software writes 1 to them. An event in the same cycle as that write wins, so
no event is lost.

===  ==============  ======  ============================================================
Bit  Name            Kind    Set when
===  ==============  ======  ============================================================
0    idle            live    no pass is open and nothing is in flight
1    BIST busy       live    a BIST start is being checked, or BIST runs
2    BIST done       sticky  a BIST run has ended and its tables are cleared
3    BIST refused    sticky  a BIST start found the engine busy, section 6.2
4    builds dropped  sticky  an end-of-pass row with a nonzero count has left
5    chain error     sticky  a walk stopped after 1,024 nodes
===  ==============  ======  ============================================================

A read whose request rises after a STATUS or DROPPED event sees it. Bit 0
therefore reads 1 in a read whose request rises after the end-of-pass row of
the last pass is sent, unless a tuple has been accepted since. Bit 0 is free
while bit 1 is set.

A chain error can only come from corrupt tables. The rows of the probe
concerned are then not specified.

5. Resets
=========

5.1 Reset pins
--------------

Both reset pins are asynchronous at the pin and are synchronised inside. The
core reset ``rst_n`` must stay low for at least 8 ``clk`` cycles, and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clocks running. No
port accepts a transfer while the logic behind it is in reset.
``s_tuple_tready`` and ``m_result_tvalid`` are low from the fourth rising edge
of ``clk`` after ``rst_n`` falls, and tuples accepted up to that edge are
dropped with the rest. ``s_tuple_tready`` rises at most 16 ``clk`` cycles after
``rst_n`` rises.

5.2 Core reset alone
--------------------

A core reset drops every tuple and row in flight, clears the join tables and
all sequence state, stops BIST, and sets CONFIG, STATUS, BIST_FAIL and DROPPED to
their reset values. ``s_tuple_tready`` and ``m_result_tvalid`` are low while
the core is in reset. A tuple offered during reset stays offered and is
accepted after the reset as the first tuple of a new pass. The register port
keeps running. A register access that is open while the core is in reset is
answered with read data zero, and a write is discarded. An access whose
request rises in the first ``reg_clk`` cycle after ``rst_n`` rises, or later,
is served normally.

5.3 Register-port reset alone
-----------------------------

A register-port reset lowers ``reg_ack`` and abandons an open access. A write
that the ``clk`` side has already taken still takes effect. The core keeps
running with its configuration, passes in flight complete, and the register
contents are kept. The first access after the reset may start in the
first ``reg_clk`` cycle after ``reg_rst_n`` rises, and the port serves it once
its own acknowledge of the abandoned access has cleared. A request that is
still high when ``reg_rst_n`` rises is served once, as a new access.

6. BIST
=======

6.1 BIST macro map
------------------

One BIST run tests all 32 macros and leaves one fail bit per macro in
BIST_FAIL, mapped as the following table shows, with b the bank number 0 to 3.

=========  ==============  ============================================
Bit        Macro           Instance
=========  ==============  ============================================
7b+0       node macro 0    ``u_bank<b>/u_node0/u_macro``
7b+1       node macro 1    ``u_bank<b>/u_node1/u_macro``
7b+2       node macro 2    ``u_bank<b>/u_node2/u_macro``
7b+3       node macro 3    ``u_bank<b>/u_node3/u_macro``
7b+4       head table      ``u_bank<b>/u_head/u_macro``
7b+5       key store 0     ``u_bank<b>/u_key0/u_macro``
7b+6       key store 1     ``u_bank<b>/u_key1/u_macro``
28         staging P0      ``u_front/u_stage0/u_macro``
29         staging P1      ``u_front/u_stage1/u_macro``
30         match buffer 0  ``u_front/u_match0/u_macro``
31         match buffer 1  ``u_front/u_match1/u_macro``
=========  ==============  ============================================

6.2 BIST start
--------------

A write of 1 to CONTROL bit 0 asks for BIST. The engine first lowers
``s_tuple_tready`` and lets its input drain. BIST then runs only if no pass is
open and nothing is in flight. A pass whose input has merely paused counts as
open, so a start in mid-pass is refused even with the engine otherwise empty.
The check keeps ``s_tuple_tready`` low for at most 7 cycles when internal
queues have room for the tuples already accepted. Otherwise it lasts until they
have moved on, which can take as long as ``m_result_tready`` stays low or a
long walk keeps a bank busy, and the start is then refused.

STATUS bit 1 is set from the start until the check or the run ends. A refused
start then sets STATUS bit 3 as bit 1 falls, raises ``s_tuple_tready`` again
and changes nothing else. An accepted start clears BIST_FAIL, which reads zero
until the run ends. While BIST runs, ``s_tuple_tready`` stays low. At the end
the join tables are cleared as by a core reset, BIST_FAIL takes the result, and
STATUS bit 2 is set as bit 1 falls. CONFIG keeps its value. One run takes fewer
than 40,000 ``clk`` cycles. A start while a start is checked or BIST runs is
ignored.

7. Scan
=======

Each scan chain stays inside one partition or the top, and inside one clock
domain, and holds at most 300 flip-flops. The chains are assigned to the scan
pins as the following table shows, so N is 133. No chain needs a lockup latch.
The chains of the final netlists, flop by flop, are listed in "Rionegro-HJE Scan
Chain Map".

==============  ======  =================================
Bits            Chains  Chains of
==============  ======  =================================
23:0            24      ``u_front``
47:24           24      ``u_bank0``
71:48           24      ``u_bank1``
95:72           24      ``u_bank2``
119:96          24      ``u_bank3``
131:120         12      top, ``clk`` domain
132             1       top, ``reg_clk`` domain
==============  ======  =================================

8. Requests that meet
=====================

Requests meet on a bucket, a head word, a pass boundary, the configuration,
the BIST controller, a register or a reset. The outcome of every such meeting
is given in the following table, with the testbench run (``+test=NAME``) that
covers it. Where the order is free, each outcome listed is correct and a
testbench must accept any of them. Contention for a shared port inside the
engine (the one-port head macro, a node macro written and read in one cycle,
the match-buffer write port shared by a bank pair, a response lane) only
delays rows and never changes them or their order.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Requests that meet
     - Outcome
     - Test
   * - Build and probe of one bucket in flight together, at any spacing down
       to consecutive cycles, including a build followed by two probes
     - The probe sees the build exactly when the build was accepted before
       it in the same pass.
     - ``hazards``
   * - Two builds to one bucket in consecutive cycles
     - Both are kept. The chain holds them newest first, so a probe behind
       them returns the later build's row first.
     - ``hazards``
   * - Two builds to different buckets of one head word in consecutive
       cycles
     - Both are kept, and neither bucket loses a build.
     - ``hazards``
   * - A probe walking a chain while later builds of its pass extend it
     - The walk returns only the builds accepted before the probe.
     - ``hazards``, ``passes``
   * - Several probes walking one chain at once
     - Each returns the matches among the builds accepted before it. Rows
       leave in probe order.
     - ``latency``
   * - Builds to a bank whose 1,024 nodes are taken
     - Each is dropped, never gives a row, and is counted in the
       end-of-pass row and in DROPPED. STATUS bit 4 is set when that row
       leaves.
     - ``overflow``
   * - End of pass while builds of that pass are still queued in a bank
     - The builds complete in the old pass. The bank clears its table only
       after them and after every walk of the pass, so no probe of the next
       pass sees them. The end-of-pass row follows every row of the old
       pass. Tuples of the next pass are accepted behind the marker.
     - ``passes``, ``hazards``
   * - End of pass while a probe of that pass still walks a long chain, the
       next pass probing that bucket at once
     - The old probe returns all its rows. The new probe sees only builds of
       its own pass.
     - ``hazards``
   * - End of pass while the next pass has a probe that hits an idle bank
     - The rows of the new probe leave after the end-of-pass row.
     - ``passes``
   * - Two passes in flight (a pass of one build followed by a pass of one
       probe)
     - Each end-of-pass row leaves after every row of its own pass and
       before every row of the next.
     - ``hazards``
   * - CONFIG write while a pass is open, after its configuration is fixed
       (section 2.2)
     - The open pass keeps its configuration. The next pass uses the new
       value.
     - ``passes``
   * - CONFIG write whose access overlaps the acceptance of the first tuple
       of a pass, or the stall that follows it (section 2.2)
     - The order is free. The pass uses the old or the new value, never a
       mix of fields.
     - none
   * - CONFIG write while BIST runs
     - CONFIG takes the value, and the first pass after BIST uses it.
     - none
   * - BIST start while a pass is open, with tuples flowing or paused
     - Refused and flagged in STATUS bit 3. The pass continues unchanged,
       after ``s_tuple_tready`` was low for the check.
     - ``bist``
   * - BIST start after the last pass has closed, with rows of it still
       waiting at a stalled result port
     - Refused and flagged in STATUS bit 3. The rows leave intact once
       ``m_result_tready`` rises, and idle reads 1 after them.
     - ``held_rows``
   * - Write-1-to-clear of STATUS bit 4 while an end-of-pass row with a
       nonzero count waits at a stalled result port
     - Bit 4 stays clear and DROPPED keeps its value until the row is sent.
       Bit 4 is then set, and DROPPED holds the row's count.
     - ``held_rows``
   * - BIST start on an idle engine, with a tuple offered after the CONTROL
       write is acknowledged
     - BIST runs first. The tuple is accepted after BIST, as the first tuple
       of a new pass, with empty tables.
     - ``bist``
   * - BIST start on an idle engine, with a tuple offered while the CONTROL
       write is open
     - The order is free. Either the tuple is accepted first and the start
       is refused, or BIST runs first and the tuple is accepted after it.
     - none
   * - BIST start while a start is checked or BIST runs
     - Ignored.
     - ``bist``
   * - Read of BIST_FAIL while BIST runs
     - Reads zero. The result is in BIST_FAIL when STATUS bit 2 reads 1.
     - none
   * - Sticky STATUS event and a write-1-to-clear of that bit in one cycle
     - The bit stays set.
     - none
   * - Read of STATUS or DROPPED open while an event changes it
     - The order is free. The read returns the old or the new value.
     - none
   * - Core reset alone, in mid-traffic
     - As in section 5.2. Nothing accepted before the reset leaves after it.
     - ``core_reset``
   * - Register access made during a core reset
     - Answered with read data zero, and a write is discarded.
     - ``core_reset``
   * - Register access open when the core reset begins
     - As during the reset, unless it was acknowledged before the reset,
       in which case it keeps its read data and its write has taken effect.
     - none
   * - Register access whose request rises during a core reset and is still
       open when the reset ends
     - The order is free. It is answered as during the reset or served
       normally, and it is acknowledged exactly once.
     - none
   * - Register access whose request rises in the first ``reg_clk`` cycle
       after ``rst_n`` rises
     - Served normally. At the specified clock rates the request reaches
       the ``clk`` side after the synchronised reset has ended.
     - none
   * - Tuple offered during a core reset, or in the first cycle after it
     - Accepted once ``s_tuple_tready`` rises, as the first tuple of a pass,
       with CONFIG at its reset value.
     - ``core_reset``
   * - Register-port reset alone, in mid-traffic
     - As in section 5.3. Tuples and rows are not affected, and CONFIG keeps
       its value.
     - ``reg_reset``
   * - Read open when the register-port reset begins
     - Abandoned without an acknowledge. It changes nothing.
     - ``reg_reset``
   * - Write open when the register-port reset begins
     - The order is free. The write takes effect whole or not at all,
       depending on whether the ``clk`` side had taken it.
     - none
   * - Register access in the first ``reg_clk`` cycle after the
       register-port reset ends
     - Served normally, once the acknowledge of an abandoned access has
       cleared.
     - ``reg_reset``

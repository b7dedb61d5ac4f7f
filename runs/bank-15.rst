=====================================================================
bank-15: hold margin at the input ports' registers
=====================================================================

1. Run
======

bank-14's flow with ``flow/scripts/port_hold.tcl`` in the stages that
repair hold: the registers within 30 ps of hold from an input port get
10 ps more hold uncertainty at their clock pins, in the flow alone.
From placement, cores 8 to 14 at 7 threads, 2026-12-23, 19:41 to 20:12 UTC,
then ``signoff run signoff/hje_bank.toml -j 7`` (20:13 to 20:28 UTC).

::

   FLOW CONSTRAINTS hold uncertainty 20.0 ps at 176 registers within 30 ps of hold from input ports
   [INFO RSZ-0032] Inserted 90 hold buffers.                      (tree stage)
   [INFO RSZ-0032] Inserted 282 hold buffers.                     (global route)
   FLOW ECO 29 hold buffers and 0 resized cells placed and routed, 0 violations
   FLOW ECO 2 hold buffers and 0 resized cells placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS     11.1 ps  TNS        0.0 ps  hold WS    28.1 ps
   FLOW TIMING final    fast  setup WS     99.4 ps  TNS        0.0 ps  hold WS     7.1 ps
   FLOW FINAL cells 24758, cell area 3857.8 um2, utilisation 58.1%, SLVT 1.4%

   SIGNOFF FAIL hje_bank (not signed off): 27 passed; failed: record
   fail cell_area_um2: 3857.8, recorded as 4237.1 (within 84.7)
   fail wire_length_um: 2.3716e+05, recorded as 2.2466e+05 (within 4.49e+03)

403 hold buffers, 24,758 cells. Every check passes but the record, whose
figures are record-1's: the cell area is 9.0% lower and the wire 5.6%
longer. Setup +3.4 ps at SS, hold +7.1 ps at FF, IR drop 0.69%, power
48.1 mW at TT (record-1: 48.4 mW; clock 2.06, registers 5.29,
combinational 2.12, macros 38.65 mW).

2. Setup at the outputs
=======================

Sign-off's worst setup path is ``u_rsp/u_slice/out_data[1]`` to the output
``rsp_data[1]``: +3.4 ps, where the flow read +11.1 ps. Its output budget
counts from sign-off's reference register at SS,
``u_walk/node_q[113]``, whose early arrival stands 7.7 ps before the flow's
reference. The input hold margin of bank-15 has a twin on the outputs'
setup: ``port_hold.tcl`` now also grows every output's maximum delay by
10 ps in the flow (bank-16). The target of release 1.1 is +10 ps.

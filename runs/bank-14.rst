=====================================================================
bank-14: scan chains in clock-tree order, macros clocked early
=====================================================================

1. Run
======

The bank from record-1's global placement (unchanged stages: synthesis,
floorplan, scan swap, global placement) to GDS views, cores 8 to 14 at 7
threads, 2026-12-23, 18:40 to 19:10 UTC, with the changes that runs/hold-1.rst
points to:

- ``scan_restitch.tcl`` orders every partition's chains along the clock
  tree (the bank's chains had stayed as stitched at global placement);
- ``cts.tcl`` clocks each macro two tree levels above its nearest leaf;
- ``place.tcl`` repairs no hold before the tree; ``cts.tcl`` repairs hold
  to 0 ps (was 6); ``global_route.tcl`` to 12 ps (was 14) in partitions.

The first tree stage stopped after reading the scan outputs 39 ps short of
their budget in func: the chains ended on the flop nearest each pin, but
the repeaters that had taken the old last flop's signal to the pin were
still there, so the new last flop's signal went out to them and back.
``scan_restitch.tcl`` now removes them and joins the last flop to the port's
buffer. The run was started again from the tree stage.

::

   FLOW SCAN restitched 24 chains in clock-tree order: 5338 flops, at most 223 a chain,
     each ending beside its pin, 0 shift-path and 56 tail buffers removed
   [INFO RSZ-0046] Found 39 endpoints with hold violations.       (tree stage; record-1: 2208)
   [INFO RSZ-0032] Inserted 51 hold buffers.                      (record-1: 2382)
   FLOW TIMING cts      slow  setup WS      3.9 ps  TNS        0.0 ps  hold WS     7.4 ps
   [INFO RSZ-0046] Found 174 endpoints with hold violations.      (global route; record-1: 2249)
   [INFO RSZ-0032] Inserted 176 hold buffers.                     (record-1: 2196)
   FLOW ECO 4 hold buffers and 0 resized cells placed and routed, 0 violations
   FLOW TIMING final    slow  setup WS     17.7 ps  TNS        0.0 ps  hold WS    16.5 ps
   FLOW TIMING final    fast  setup WS    110.6 ps  TNS        0.0 ps  hold WS     6.5 ps
   FLOW CLOCK final  fast  flops   5338 pins  insertion min  155.4 mean  163.9 max  177.3 ps  skew  21.8 ps
   FLOW CLOCK final  fast  macros     7 pins  insertion min  131.5 mean  144.0 max  154.2 ps  skew  22.7 ps
   FLOW FINAL cells 24594, cell area 3845.6 um2, utilisation 58.0%, SLVT 1.7%

231 hold buffers in all (record-1: 5,539) and 24,594 cells (29,902). The
macros are clocked 20 ps before the flops' mean at FF (record-1: 4 ps
after).

2. Sign-off
===========

``signoff run signoff/hje_bank.toml -j 7`` (cores 8 to 14, 19:10 to 19:30
UTC), without ``--record``:

::

   SIGNOFF FAIL hje_bank (not signed off): 24 passed; failed: drc, lvs, slack, record
   fail hold/func/FF: -0.001102 ns (at least 0), req_tag[2] to req_tag_q[2]$_DFF_P_/D; 4 of 11353 endpoints miss
   fail cell_area_um2: 3845.6, recorded as 4237.1 (within 84.7)
   fail wire_length_um: 2.3685e+05, recorded as 2.2466e+05 (within 4.49e+03)

- drc and lvs read a GDS from record-1: ``make views-bank`` does not stream
  the GDS, and ``make final-bank`` was not run. Not a layout finding.
- record: the cell area (-9.2%) and the wire length (+5.4%) moved outside
  the recorded figures' bands, as a changed flow does; release 1.1 records
  new figures.
- slack: four input-port paths miss hold by up to 1.1 ps at FF where the
  flow's own final timing read +6.5 ps on the same path. The input
  budgets count from a reference register that the kit's ``sdc.tcl``
  picks as the one nearest the mean arrival. The flow's session picked
  ``u_key1/u_collar/func_wdata_q[0]`` (early arrival 158.4 ps) and
  sign-off ``u_req_queue/g_entry[12].entry_q[9]`` (150.8 ps), a register
  behind a clock gate whose early and late arrivals spread wider. The
  earlier flow's hold margins, 5 ps before the tree and 6 and 14 ps after,
  had hidden the 7.6 ps.

Setup +10.0 ps at SS in sign-off; power 48.1 mW (record-1: 48.4 mW).

3. What follows
===============

``flow/scripts/port_hold.tcl``: in the stages that repair hold, the
registers within 30 ps of hold from an input port get 10 ps more hold
uncertainty at their clock pins, in the flow alone (100 registers in the
bank). bank-15 runs from placement with it.

==================================================
top-03: the top routed on clock-tree front-end views
==================================================

1. Run
======

The top was taken from placement to its final database on the bank's final
views of bank-08 and on front-end views written from the front end's clock
tree database of front-05, one corner a session. The front end had no routed
database yet, so the top's tree is balanced to the front end's latency before
routing, which runs 20 to 40 ps longer than the routed block's. Every stage
ran on 4 threads (cores 11 to 14), in sessions started by hand from the
committed stage scripts rather than by make.

.. image:: top-03-route.png
   :width: 300

2. Output drivers at their pins
===============================

In top-02, the test-mode gate of each scan output sat beside the other gates
of its fanout group, up to 200 um from its pin at the south edge, and a
channel between two banks had no room for the buffers such a wire needs.

::

   output717/A                           320.00  514.91 -194.91 (VIOLATED)
   output713/A                           320.00  448.88 -128.88 (VIOLATED)

Each cell that feeds only an output pin is now moved next to that pin before
repair (266 of them). The repair at global route then left six misses up to
427 ps on wires from buffers that legalisation had moved out from over a
partition into the nearest channel, so the electrical repair now runs again
on the legal placement while misses are left. A second round left none.

3. Tool lines
=============

::

   FLOW PLACE 266 output drivers moved to their pins
   FLOW TIMING placed   slow  setup WS     -1.5 ps  TNS       -5.0 ps  hold WS    39.5 ps
   FLOW TIMING cts      slow  setup WS      5.1 ps  TNS        0.0 ps  hold WS    26.2 ps
   FLOW CLOCK cts    slow  flops   2074 pins  insertion min  189.5 mean  472.4 max  500.3 ps  skew 310.8 ps
   FLOW CLOCK cts    slow  blocks     5 pins  insertion min  207.0 mean  248.0 max  281.2 ps  skew  74.2 ps
   FLOW ROUTE repair round 1 leaves 2 slew and capacitance misses
   FLOW ROUTE repair round 2 leaves 0 slew and capacitance misses
   FLOW TIMING grt      slow  setup WS      3.2 ps  TNS        0.0 ps  hold WS    36.8 ps
   FLOW TIMING grt      fast  setup WS    133.3 ps  TNS        0.0 ps  hold WS    14.0 ps
   FLOW ROUTE detailed violations 0
   FLOW TIMING routed   slow  setup WS    -37.0 ps  TNS     -143.9 ps  hold WS    32.5 ps
   FLOW TIMING routed   fast  setup WS     87.8 ps  TNS        0.0 ps  hold WS     9.4 ps
   FLOW ECO slew misses 19, capacitance misses 0
   FLOW ECO 19 cells swapped on the routed database
   FLOW FINAL cells 13163, cell area 1921.5 um2, utilisation 81.8%, SLVT 0.9%

The detailed route took 24 minutes and cleared 4,164 violations of its first
pass in seven more. The flops' skew of 311 ps is by design: the top's own
flops are clocked near 490 ps, the partitions' clock pins near 250 ps, and a
partition's tree adds its own 250 to 310 ps behind the pin.

4. Misses
=========

The worst setup path after extraction runs from the reset register
``u_reset/rst_top`` through the reset tree, 143 ps of it on one buffered wire
to the result stage, to the output ``m_result_tvalid`` (-37.0 ps). The input
``m_result_tready`` misses by up to 7.6 ps into the result FIFO. Five slew
misses of up to 24 ps are left on wires from the repair's long-wire buffers,
where the threshold swap to SLVT was not enough. None of these were repaired
in this run.

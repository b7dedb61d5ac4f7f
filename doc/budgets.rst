====================================
Rionegro-HJE Partition Port Budgets
====================================

1. Budget split
===============

Every port of ``hje_front`` and ``hje_bank`` is registered at the partition
boundary, and every top-level net that it meets is registered in the top or in
the other partition. The ports ``clk``, ``rst``, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` are the exceptions. A path across a boundary
therefore starts at a register in one level, crosses a wire in the top and ends
at a register in the other level. Each level times its share against the mean
clock arrival at its own registers, so the two halves add up as long as the
top balances the two clock trees.

The clock period is shared out as given in the following table. Budgets are
stated as a share of the period, so they stretch with the 10 ns clock of the
shift mode.

==================  =====  =========  ===============================================
Part                Share  At 1.0 ns  Covers
==================  =====  =========  ===============================================
Launching register  25%    250 ps     clock to output, output buffer, wire to the pin
Wire in the top     40%    400 ps     top repeaters and wire, skew between the levels
Capturing register  32%    320 ps     input buffer, wire, hold buffers, setup
Setup uncertainty   3%     30 ps      the specification's uncertainty
==================  =====  =========  ===============================================

A partition input therefore has an input delay of 65% (launch and wire), and a
partition output an output delay of 72% (wire and capture). All minimum delays
are 0, which leaves the partition to hold its inputs against a launch at the
clock edge itself.

2. Derivation
=============

A flip-flop (``DFFHQNx1``) at the SS corner has a clock-to-output delay of
about 70 ps and a setup time of about 30 ps in the kit's Liberty. The kit's
wire model gives M5 19 ohm and 0.17 fF per um, so a connection of 200 um with
one repeater takes about 120 ps at SS. These are hand estimates and are to be
replaced by the figures of the first placed partitions.

Boundary registers sit within about 100 um of their pins, so the launch needs
about 150 ps of its 250 ps and the capture about 160 ps of its 320 ps, with hold
buffers on the inputs. In the top floorplan the longest wire between a
partition pin and a top register is about 150 um (bank pins to the crossbar at
the centre line, and the front end's row outputs to the result stage at the
east edge). That wire and the skew between the two clock trees fit well inside
400 ps.

The tuple port is the one place where a partition meets a top-level pin
directly. The outside keeps the specification's 400 ps, and the top's port
buffer and the 5 um wire across the west margin get 100 ps. The front end's
tuple pins therefore have 50% each way, which leaves the ingest register 470 ps.

The partition reset ``rst`` is driven by the last register of the top's reset
tree, one copy per partition placed beside it. That register and its wire get
30%, and the partition keeps the rest for its own reset fan-out tree.

3. Front end
============

The port budgets of ``hje_front`` are given in the following table.

==========================  =====================================================  =========  =====  =========
Group                       Ports                                                  Direction  Delay  At 1.0 ns
==========================  =====================================================  =========  =====  =========
Tuple input                 ``tup_valid``, ``tup_data``, ``tup_build``,            in         50%    500 ps
                            ``tup_last``
Tuple handshake             ``tup_ready``                                          out        50%    500 ps
Rows to the result stage    ``res_valid``, ``res_data``, ``res_kind``,             out        72%    720 ps
                            ``res_last``
Result credit               ``crd_res``                                            in         65%    650 ps
Requests                    ``req_valid``, ``req_bank``, ``req_build``,            out        72%    720 ps
                            ``req_eop``, ``req_key``, ``req_bucket``, ``req_tag``
Request credits             ``crd_req``                                            in         65%    650 ps
Responses                   ``rsp_valid``, ``rsp_kind``, ``rsp_seq``,              in         65%    650 ps
                            ``rsp_data``
Response ready and credits  ``rsp_ready``, ``crd_match``, ``crd_oldest``           out        72%    720 ps
Configuration               ``cfg_config``, ``cfg_hold``, ``cfg_clear``            in         65%    650 ps
Status                      ``sts_hold_ack``, ``sts_idle``, ``sts_dropped``,       out        72%    720 ps
                            ``sts_drop_count``
BIST bus                    ``bist_sel``, ``bist_clear``, ``bist_we``,             in         65%    650 ps
                            ``bist_re``, ``bist_addr``, ``bist_bg``, ``bist_pol``
BIST result                 ``bist_fail``                                          out        72%    720 ps
Scan and test               ``test_mode``, ``scan_en``, ``scan_in``                in         65%    650 ps
Scan output                 ``scan_out``                                           out        72%    720 ps
Reset                       ``rst``                                                in         30%    300 ps
==========================  =====================================================  =========  =====  =========

The top leaves ``sts_dropped`` and ``sts_drop_count`` unconnected, because it
takes STATUS bit 4 and DROPPED from the end-of-pass row as it is sent on the
result port. The front end still drives them within the Status budget.

4. Bank
=======

The port budgets of ``hje_bank`` are given in the following table. All four
copies share them, whatever their orientation in the top.

==========================  =====================================================  =========  =====  =========
Group                       Ports                                                  Direction  Delay  At 1.0 ns
==========================  =====================================================  =========  =====  =========
Requests                    ``req_valid``, ``req_build``, ``req_eop``,             in         65%    650 ps
                            ``req_key``, ``req_bucket``, ``req_tag``
Request credit              ``crd_req``                                            out        72%    720 ps
Responses                   ``rsp_valid``, ``rsp_kind``, ``rsp_seq``,              out        72%    720 ps
                            ``rsp_data``
Response ready and credits  ``rsp_ready``, ``crd_match``, ``crd_oldest``           in         65%    650 ps
Configuration               ``cfg_clear``                                          in         65%    650 ps
Status                      ``sts_chain_error``                                    out        72%    720 ps
BIST bus                    ``bist_sel``, ``bist_clear``, ``bist_we``,             in         65%    650 ps
                            ``bist_re``, ``bist_addr``, ``bist_bg``, ``bist_pol``
BIST result                 ``bist_fail``                                          out        72%    720 ps
Scan and test               ``test_mode``, ``scan_en``, ``scan_in``                in         65%    650 ps
Scan output                 ``scan_out``                                           out        72%    720 ps
Reset                       ``rst``                                                in         30%    300 ps
==========================  =====================================================  =========  =====  =========

5. Modes
========

The budgets hold in all three modes. The modes differ as given in the
following table.

=====  =======  ====================================================================
Mode   Period   Held by case analysis
=====  =======  ====================================================================
func   1.0 ns   ``scan_en``, ``test_mode`` and ``scan_in`` at 0, collar selects at 0
bist   1.0 ns   ``scan_en``, ``test_mode`` and ``scan_in`` at 0, collar selects at 1
shift  10.0 ns  ``scan_en`` at 1
=====  =======  ====================================================================

The collar select is the register ``bist_sel_q`` inside each memory collar,
found by name, because the collar mux at the macro pins follows it alone. The
scan inputs are timed in the shift mode only, since the tester holds them
still at speed. In the shift mode a scan input has 6.5 ns of its 10 ns period
outside the partition, which covers the tester's 4 ns and the top's wire from
the south edge.

Every boundary also carries a driver (``BUFx2_ASAP7_75t_R``, and
``BUFx4_ASAP7_75t_R`` on ``clk``) and a load of 5 fF on each output, for the
top's wire up to its first repeater.

6. Budgets used by the routed design
====================================

``make budget-use`` reads the flat timing of the whole engine (every
partition's final netlist and SPEF under the top's, at SS, in the func and
bist modes) and takes, for each partition instance and port group above, the
worst setup path through the group's pins. It splits that path where it
leaves the launching level and where it enters the capturing level
(``scripts/budget_paths.tcl`` and ``scripts/budget_use.py``):

* inside: the partition's own part, the capture from its pin to the
  register's input plus the setup time for an input, the launch from the
  register's clock to its pin for an output. Its budget is the share of the
  period that the group keeps inside: 100% less the group's delay and the
  3% of uncertainty.
* outside: the rest, the other level's launch or capture and the top's wire
  and repeaters, with the clock skew between the two registers. Its budget is
  the group's delay.

Each path's parts, the uncertainty and the clock pessimism removed are
checked to add up to the period less the slack. A path from or to a die pin
counts the pin's external delay from the capturing register's clock, so for
the tuple groups the outside figure also holds that register's clock
insertion, and the split there shows only where the slack lies. The scan
groups are timed in the shift mode by the flat timing check and are not
split here. The table is generated (``doc/budget_use.rst``, by
``scripts/budget_use.py``); the run that it comes from is named below it.

.. include:: budget_use.rst

The table above comes from release-1.1 (``make budget-use`` in the release
build folder, top at commit fc28d58). Every group meets timing, the worst with
52.5 ps of slack (bank 2's reset, 369 ps of 300 outside). Over their budgets
with slack left are the resets of banks 0, 2 and 3 (304, 369 and 352 ps of
300 outside) and the tuple input (643 ps of 500 outside, which holds the
capturing register's clock insertion, see above). In top-08 with
front-12 and bank-11 the front end's responses had missed by 134.2 ps,
behind 1.32 ns of slew at the front end's pin, which the limit on partition
inputs at the top's global route removed ("Rionegro-HJE Design Review",
finding I-11).

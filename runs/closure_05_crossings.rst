Crossings: the APB reset bypass and a lockup latch on a synchronizer
===================================================================

The release sign-off found ``presetn`` reaching 73 ``pclk`` registers in
func and bist. Each reset synchronizer (``ed_reset_sync``) passes the raw
reset straight through in test mode, ``rst_n_out = test_mode ? rst_n_in :
sync``. The crossing check holds ``test_mode`` at 0 in func and bist, so
the raw reset should stop at that multiplexer.

Cause
-----

We first kept each reset synchronizer as a cell group of its own in
synthesis (``set_keep_hierarchy`` with the module named beside
``-all -across``). The crossing check on the placed design of that netlist
(``-D build`` on a folder holding ``5_place.def``, ``--only crossings``)
still failed::

   OPEN  crossings    10 of 12 items passed, 1645 s
           fail unlisted/func: 77 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_regs.u_stat_ack_sync.q (pclk).

The border was kept, but inside it synthesis built the APB synchronizer's
bypass as one OA222 gate:

::

   rst_n_out = (!test_mode | rst_n_in) & (test_mode | sync) & (rst_n_in | sync)

The third term is the consensus of the other two. It is redundant, but it
reads the raw reset, and with ``test_mode`` at 0 it still reaches the
synchronous clears of the handshake synchronizers and the ``pclk``
registers. The same form came from a small synthesis of ``ed_reset_sync``
alone at every effort, with or without its border, under each setting for
unknown values, and with the 2-2-2 gates barred (then as two AO21 gates with
the same term). The core and TAP reset synchronizers were mapped as plain
multiplexers in this netlist, so only the APB one failed.

Keeping the two-flop synchronizers (``ed_sync``) as cell groups as well
did not change the bypass, but it cost 2,073 cells and 19 ps of placed
slack in one build (113,470 cells and -6.8 ps against 111,397 and
+12.4 ps), so the synthesis script keeps only the reset synchronizers.

Fix
---

The floorplan stage rebuilds any reset synchronizer's bypass gate that
carries this consensus term as the 2-2 gate of the other two terms (here
OA222x2 to OA22x2). The term is found by its form: the group that pairs
the raw reset with a net that another group also reads. The log of the
floorplan stage names each gate it rebuilds::

   Reset bypass u_apb_regs.u_reset_sync._08_: OA222x2_ASAP7_75t_R rebuilt as OA22x2_ASAP7_75t_R without its consensus term C

The equivalence of the placed and final netlists with the RTL covers the
edit. The ``other`` crossing entry that described the merged bypass is
removed from the configuration.

A second fault
--------------

The crossing check on the placed design with the fixed bypass then passed
the reset, and found a scan lockup latch on a synchronizer's first stage::

   OPEN  crossings    11 of 12 items passed, 1622 s
           fail synchroniser/u_mbist.tap_cmd_ack: u_mbist.tap_stat_ack to u_tap.u_stat_ack_sync.meta: stage 1 of 2 (u_tap.u_stat_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_13_8, u_tap.u_stat_ack_sync.q

The stitch already kept a first stage from ending a chain. Here it ended
the run of ``tck`` flops inside chain 13, where the lockup latch reads the
last flop of a clock. The stitch now applies the rule at the end of every
run of one clock in a chain. On the next placed design none of the 11
first-stage nets has a load other than its own second stage's logic and
the next scan input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ``presetn`` into ``pclk`` registers
     - Other faults
   * - release sign-off (d6e6b37)
     - 73 (76 crossings)
     - none
   * - reset synchronizers kept in synthesis, placed design
     - 77 crossings
     - none
   * - bypass rebuilt, placed design
     - 0
     - lockup latch on ``u_tap.u_stat_ack_sync.meta``
   * - release sign-off (29b67d2), stitch fixed
     - 0
     - none (12 of 12 items pass)

The crossing check runs 27 minutes on the placed design with two cores.
It was not run on a placed design with the stitch fixed; the release
sign-off judged the final layout::

   PASS  crossings    12 of 12 items passed, 498 s
           note: listed with a reason, and not verified: other/trst_n

The one ``other`` entry left, for ``trst_n`` into the TAP controller, is
true of the netlist: IEEE 1149.1 resets the controller, instruction
register and command request asynchronously from ``trst_n``.

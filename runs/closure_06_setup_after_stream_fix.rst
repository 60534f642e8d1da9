Setup at SS after the stream change
===================================

The stream change at 00e7b81 touches only the bit window and the tile state
of the sequencer, neither of which lies on the state loop. Synthesis of the
changed RTL still built the loop differently: 113,173 cells against 111,397
for release 1.0, and the placed design met setup with 1.3 ps in hand where
release 1.0 had 15.6 ps. The run record Setup at SS: the state loop through
the macros found the same spread between syntheses of one loop.

All figures below are at SS in func. The stage figures are the layout
tool's own, and its extraction reads setup about 7 ps worse than the
sign-off's on these builds. The ECO figures come from the repair's own
table, on the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (354a079)
     - 00e7b81
     - 11255ad
   * - placement (ideal clocks)
     - +15.6
     - +1.3
     - +1.3
   * - clock tree
     - -24.2
     - -67.4
     - -32.1
   * - global route
     - -7.3
     - -30.0
     - -35.7
   * - detailed route
     - +1.7
     - -14.9
     - -17.7
   * - ECO, sign-off parasitics before the repair
     - +8.6
     - -7.8
     - -9.8
   * - ECO, after the repair (predicted)
     - +10.2
     - -0.9
     - -6.1
   * - ECO, after rerouting (layout tool)
     - +3.2
     - -9.1
     - -12.1
   * - sign-off
     - +9.7
     - not run
     - see the record Release 1.1

Repair area
-----------

At 00e7b81 the repairs after the clock tree and at global route stopped
with the message that further steps gained less than they cost, with
12,900 um2 of the core still free. Commit 11255ad lets them spend more area
for each step of slack (area per period 20). The clock tree stage then ended
at -32.1 ps instead of -67.4 ps, but global and detailed routing ended 3 to
6 ps worse than before and the ECO started 2 ps lower. The setting did not
pay for itself by the end of the flow. It stays in the flow only because
the ECO below was tried on its layout.

Macro clocks
------------

On the routed design of 11255ad (layout tool's extraction, SS) the macro
clock pins and the stage-1 register arrive at:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival (ps)
     - Address half (ps)
     - Read-data half (ps)
   * - ``u_mode_0``
     - 309.7
     - +23.1
     - -10.0
   * - ``u_mode_1``
     - 312.3
     - +13.9
     - -13.3
   * - ``u_cdf_s1_0``
     - 312.4
     - +42.1
     - +15.9
   * - ``u_cdf_s1_1``
     - 204.7
     - -17.7
     - +71.1
   * - ``u_cdf_s2_0``
     - 315.5
     - +2.6
     - +406.1
   * - ``u_cdf_s2_1``
     - 315.7
     - -3.9
     - +374.7
   * - ``b_shift1[0]``
     - 291.8
     -
     -

Each macro's clock buffer is fed from the nearest leaf of the register
tree. For ``u_cdf_s1_1`` that leaf's input is about 108 ps earlier than
the others', so its address half misses while its read-data half has 71 ps
to spare. The mode banks miss on the read-data half with room on the
address half. Both can be balanced at the macro's own clock pin without
touching the register tree.

ECO trials, each one ECO round from the sign-off parasitics of the routed
design of 11255ad unless the row names 00e7b81:

.. list-table::
   :header-rows: 1

   * - Trial
     - Predicted
     - After rerouting (layout tool)
   * - repair only (the release run)
     - -6.1
     - -12.1
   * - setup margin 25 and area per period 20 in the ECO alone, on 00e7b81
     - -4.0
     - -12.3
   * - one buffer at ``u_cdf_s1_1`` and at ``u_cdf_s2_1``
     - -6.0
     - -12.0
   * - two buffers at ``u_cdf_s1_1``, one at ``u_cdf_s2_1``, SLVT clock
       buffers at both mode banks
     - +4.7
     - -4.7

The last trial is now the ECO stage (``eco_macro_clock_faster`` and
``eco_macro_clock_delay`` in the route settings).
The sign-off's extraction and slack check on that design (``signoff run
--only parasitics,slack``) pass all 66 items:

::

   PASS  parasitics   3 of 3 items passed, 2017 s
   PASS  slack        66 of 66 items passed, 2022 s
   figures: period_ns=1.25 setup_slack_ns=0.003198 hold_slack_ns=0.009175

Setup is +3.2 ps at SS in func and bist, +254.3 ps at TT and +384.1 ps at
FF, and shift +708.8 ps at SS. Hold is +19.2 ps at SS, +14.1 ps at TT and
+9.2 ps at FF. The margin at SS is a third of release 1.0's. This design
was built outside a release: its layout stages ran at 11255ad, and the ECO
round with this change was run on it by hand, with no other check of the
sign-off.

The cause is the feed that the clock tree stage picks for each macro. It
picks by distance alone, so a macro's arrival depends on which leaf lies
nearest. Choosing the feed by arrival, near the registers of the loop, would
remove the need for the ECO's skew. That change is open and needs a new
layout.

Macro clock arrival in the clock tree
=====================================

The clock tree stage hung each macro clock pin on a buffer of its own, fed
from the input of the leaf driver nearest to the pin. The nearest leaf
driver is not always at the depth of the others. On the routed design of
11255ad ``u_cdf_s1_1`` was clocked 108 ps before the other macros (record
Setup at SS after the stream change), and on the placed design of 013c721
``u_cdf_s1_0`` was fed from a level-2 net and clocked 120 ps early. An early
macro clock takes time from the address half of its loop and gives it to
the read-data half, so one macro decided the loop. Release 1.1 mended that
in the ECO, with buffers added or swapped at four macros named in the route
settings and judged on one layout.

Fix
---

The clock tree stage now sets each loop macro's arrival from the loop's own
timing, as the plan derives it (section Clock tree). After the tree is
built and every macro has its first feed, the stage times the placed design
at SS in func and, for each macro, reads the worst slack of the paths from
registers into the macro (address and write data) and from the macro into
registers (read data). Paths between macros are left out. Macros with more
than a tenth of the period on both halves (the four level-line macros) keep
their first feed. For the six others the stage tries the present feed and
the four points of the tree within 40 um whose arrival comes nearest the
balanced one, each with the buffer at the pin and beside the point, and
keeps the trial that leaves the loop's worst half best. Ties go to the
macro's own worse half, up to zero, and then to the arrival nearest the
first feed, which costs the fewest hold buffers. Two rounds are made over
the six macros. Nothing is named: macros are found as block instances and
the loop registers as the ends of their paths.

The ECO's lists of macros to speed up or delay, and their buffers, are
removed. The ECO repairs what is left by its own rules.

Results
-------

Placed design of 013c721, clock tree stage, layout tool's estimate at SS
before repair (figures in ps).

.. list-table::
   :header-rows: 1

   * - Macro
     - First arrival
     - Address half
     - Read half
     - Arrival kept
     - Address half
     - Read half
   * - ``u_cdf_s1_0``
     - 199.9
     - -119.9
     - +73.4
     - 314.8
     - -10.8
     - -31.8
   * - ``u_cdf_s1_1``
     - 309.8
     - -0.5
     - -36.0
     - 291.6
     - -15.9
     - -17.9
   * - ``u_mode_0``
     - 317.8
     - -5.4
     - -59.6
     - 295.7
     - -24.0
     - -37.5
   * - ``u_mode_1``
     - 313.0
     - +3.1
     - -51.8
     - 288.8
     - -17.5
     - -27.6
   * - ``u_cdf_s2_0``
     - 311.7
     - -21.7
     - +352.1
     - 415.8
     - +75.9
     - +229.6
   * - ``u_cdf_s2_1``
     - 310.9
     - -20.1
     - +349.8
     - 401.9
     - +58.2
     - +258.8

The loop's worst half before repair went from -119.9 to -37.5 ps. The
mode banks still read late by 10 to 14 ps more than their address half,
since no point of the tree within reach arrives earlier than about 289 ps
through the macro's own buffer.

Repair area
-----------

With the new tree the repair area setting was judged again on the same
placed design, at the clock tree stage and global route (layout tool's
figures, SS):

.. list-table::
   :header-rows: 1

   * - Area per period
     - Clock tree WNS (ps)
     - Global route WNS (ps)
     - Gcell edges over the adjusted capacity
     - Cell area (um2)
   * - 20
     - +3.3
     - +2.0
     - 4 edges
     - 30,851
   * - 1.2 (default)
     - -16.6
     - -11.3
     - 100 edges
     - 30,335

The setting pays 13 ps at global route for 1.7% of cell area, so it stays.

Routed design
-------------

The design of 013c721 with area per period 20 was routed, finished and
extracted by the sign-off (``--only parasitics``), taken through one ECO
round, and judged by the sign-off's extraction and slack check
(``--only parasitics,slack``, 66 of 66 items passed):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - detailed route (layout tool's extraction)
     - +5.0
     - +8.1
   * - ECO, sign-off parasitics before the repair
     - +13.0
     - +8.1
   * - ECO, after rerouting (layout tool's extraction)
     - +4.9
     - +10.0
   * - sign-off slack check after the ECO
     - +13.8
     - +9.7

The slack check's figures after the ECO, by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +13.8
     - +256.9
     - +375.6
     - +25.8
     - +16.1
     - +9.7
   * - shift
     - +678.4
     - +753.9
     - +798.1
     - +25.8
     - +16.1
     - +9.7

::

   PASS  slack        66 of 66 items passed, 1707 s
   figures: period_ns=1.25 setup_slack_ns=0.013827 hold_slack_ns=0.009657

For comparison, the release 1.1 flow on its own netlist reached -17.7 ps
after detailed routing and needed the named skew in the ECO to pass
(record Setup at SS after the stream change).

A rule tried and dropped
------------------------

Commit d83e248 made a macro prefer the arrival nearest its first feed
once its own halves were met, so that the stage-2 banks moved 57 ps from
the registers' depth instead of 104 ps and took about 570 fewer hold
buffers. On the same placed design the routed result had +7.2 ps of setup
at SS on the sign-off's parasitics before the ECO, against +13.0 ps, and
the ECO found no repair for its three endpoints under its 10 ps margin.
The sign-off's slack check after the ECO gave +7.2 ps setup and +9.4 ps
hold (66 of 66 items passed). The
rule was taken back (cff4461); the flow's rule is that of 6e78a39.

Not run
-------

* Only one placed design (013c721) was taken through these rules, so how
  much of the 6 ps between the two rules is the rule and how much the
  draw of the routed layout is not known.
* The thread count was eight in every run. Hold at the stage-2 banks'
  address and write data is repaired with buffers, and their number was
  not separated from the rest of the hold repair.

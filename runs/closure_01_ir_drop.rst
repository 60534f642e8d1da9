Static IR drop: bump array and power grid
=========================================

The release sign-off (d6e6b37) read 4.55% on VDD and 2.74% on VSS against
2.4%:

::

   fail drop/VDD: 4.5454 % (at most 2.4), 31.8 mV at u_line0_1.u_ram (278.812, 23.328)
   fail drop/VSS: 2.744 % (at most 2.4), 19.2 mV at u_line0_0.u_ram (11.6, 22.944)

Where the current enters
------------------------

The bumps were a 5 x 3 array with a bump at the die's centre, 42 to 48 um
from the die edges. All four corner bumps of that array were VSS, so no
VDD bump stood within 80 um of the level-line stacks in the lower corners.
The VDD current of a corner crossed the M8 and M9 mesh from the nearest VDD
bumps, with one M9 strap of each net under most pads (pairs every 12.5 um).
Over each level-line macro the current then came down one or two core M7
straps and 0.12 um M5 straps with two cuts to each M6 strap. The drop map
of that run (run record Stack gap and a denser power grid at the ends of the macro row) showed the lower
macro of each stack 6 mV worse than the upper one, and 10 mV worse than the
cells beside the stack.

Changes
-------

* Bump array: 6 x 4 bumps, the most that a 290.41 x 193.59 um die holds on
  a 50 um pitch with 16 um pads, centred on the die. The outer bumps stand
  20.2 um from the west and east edges and 21.8 um from the south and north
  edges. VDD is at the south-west bump, so each lower corner has a bump of
  each net beside its stack. The derivation and its one assumption are in
  the plan, section Power grid, and the placement rule for the SoC is in
  the integration notes, section Power. ``scripts/power_sources.py`` writes
  the feed points (``make bump-sources``), and CI checks the committed copy
  against the placed grid (``make check-bump-sources``).
* M8 and M9 straps in VDD and VSS pairs every 6.25 um, twice as dense, so
  every pad covers two or three straps of its own net.
* A macro grid of its own over the level-line macros: M5 straps of 0.216 um
  (four cuts to each M6 strap) and M7 straps every 5.4 um, joined to M8.

Supplies stay on M8 and M9, and signals on M1 to M7. The IR case is the
workload's power with all ten macros at 3 mW; ``make verify-bist-power``
stays in the release checks.

Results
-------

Before is the release sign-off at d6e6b37. After is the layout part of the
sign-off (``--only routing,antenna,grid,placement,parasitics,power,ir,
electrical,slack,clocks``) on a routed build of commit 8eebf4a, the first
build with the new grid (run clo-1)::

   PASS  grid         7 of 7 items passed, 199 s
   PASS  power        4 of 4 items passed, 2682 s
   FAIL  ir           2 of 3 items passed, 2944 s
           fail pending/*: nothing fails under the pending row skopelos_ed:ir: remove the row

Static drop, worst point of each rail and of each macro (``ir/NET.voltage.csv``):

.. list-table::
   :header-rows: 1

   * - Place
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - worst point
     - 4.55% (u_line0_1)
     - 1.27% (u_line0_1, 8.9 mV)
     - 2.74% (u_line0_0)
     - 1.29% (u_line0_0, 9.0 mV)
   * - u_line0_0 / u_line0_1
     - -
     - 0.33% / 1.27%
     - -
     - 1.29% / 0.35%
   * - u_line1_0 / u_line1_1
     - -
     - 0.75% / 0.49%
     - -
     - 0.50% / 0.77%
   * - u_mode_0 / u_mode_1
     - -
     - 0.67% / 0.76%
     - -
     - 0.76% / 0.68%
   * - CDF copies, worst of four
     - -
     - 0.43%
     - -
     - 0.45%

The per-macro figures of the release run were not kept, so the before
column gives only the worst point. The worst points are still the lower
level-line macros of the lower corners, on the rail whose nearest corner
bump is of the other net. The release build's own figures are in the
release record.

Not checked
-----------

* The macros have typical-only views, so their power and the drop are
  estimates.
* The drop is the block's own. The specification's 3% at 1.25 times the
  workload is shared with the level above, which must add nothing between
  its bumps and the block's M9 straps (integration notes, section Power).

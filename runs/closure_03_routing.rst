Routing: gap between the level-line macros of a stack
=====================================================

The release sign-off found two M4 spacing markers, one at each level-line
stack:

::

   fail rules/Metal_Spacing/M4: 2 in build/signoff/routing/violations.txt: _05401_ and inst:u_line0_1.u_ram at 270.464 44.184 um, _05593_ and inst:u_line0_0.u_ram at 19.948 44.184 um

Cause
-----

The two macros of a stack abutted. The level line's lowest signal pin
(``rd_out[0]``) lies 0.048 um above its foot, and the whole outline of the
macro is an M4 obstruction, which the layer's spacing table treats as wide
metal: a minimum-width wire must keep 0.072 um from it. The wire into the
upper macro's first pin therefore stood 0.024 um too close to the lower
macro's obstruction, at both stacks.

Fix
---

The macros of a stack now stand 0.192 um apart (``stack_gap`` in
``flow/settings.tcl``), four M4 tracks. One track would meet the spacing
table; four also keep the end-of-line keep-out (0.048 um) and the corner
spacing of the wire and via at that pin clear of the lower macro, and keep
the upper macro's pins on the M4 grid. The plan derives the gap in section
Macro row. The floorplan check (``scripts/check_floorplan.py``) reads the
gap from the settings and holds every stack to it:

::

   PASS  macros: 10 macros in 8 groups, west to east, R0 or MY as their pins face, stacked 0.192 um apart

The stacks stay flush with the west and east core edges and end 88.5 um
above the die edge with their halo, under the side pins' floor at 90 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Router's markers
     - Sign-off ``routing``
   * - release build, d6e6b37
     - 2 (Metal_Spacing, M4, at the stacks)
     - 2 markers
   * - clo-1, 8eebf4a
     - 0
     - pass (6 of 7 items; the seventh asks to remove the pending row)

The release record gives the figures of the final build.

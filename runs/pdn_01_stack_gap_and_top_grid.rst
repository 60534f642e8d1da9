Stack gap and a denser power grid at the ends of the macro row
==============================================================

The first sign-off of a routed design (route record 2) failed two layout
checks that the floorplan and the power grid decide:

* ``routing``: two Metal_Spacing markers on M4 at the level-line stacks,
  at (19.9, 44.16) and (277.3, 44.16) um. The two macros of a stack
  abutted, and the upper one's ``rd_out[0]`` pin lies 0.048 um above its
  foot, so the wire into it could not keep its spacing from the lower one's
  M4 obstruction.
* ``ir``: static drop 4.77% on VDD and 3.89% on VSS against 2.4%, worst at
  the lower level-line macros in the die's lower corners.

We changed the floorplan and the power grid, rebuilt the layout from the
floorplan on the release netlist (commit c3eabd8, the one of ``build/rel``)
and ran the layout part of the sign-off (``--only
routing,power,ir,grid,placement,slack``).

Where the current flows
-----------------------

The drop map of the first sign-off, in 25 um tiles, shows three parts:

* Cells and macros beside a bump are already at 1.6 to 2.0% (11 to 14 mV
  by the VSS corner bump at (48.6, 49.1) um). Each bump feeds only the one
  or two M9 straps of its net under its 16 um pad, and the current leaves
  them over 0.25 ohm/um of M9 (1.6 um at 0.4 ohm a square) to the next M8
  crossings 12.5 um away.
* The corners' four bumps are all VSS, so the VDD current of a corner
  travels 80 to 90 um over the M8 and M9 mesh from the nearest VDD bumps.
  The cells beside the east stack were at 22.7 mV (3.2%), already over the
  limit, and the central copies, near VDD bumps, at 10 to 12 mV.
* Over each level-line macro the current took a path of its own: 0.12 um
  M5 straps with two cuts to each M6 strap, eight M6 straps of a net, and
  only one or two core M7 straps of a net (at 10.8 um across a 16.7 um
  macro; one lies on its edge), so the far side's current crossed
  up to 6 um of 0.288 um M6 (1.3 ohm/um). Over the lower east macro there were
  one VDD M9 strap and four VDD M8 straps. The lower macro read 6 mV more
  than the upper one and 10 mV more than the cells beside the stack.

Changes
-------

Floorplan (``flow/floorplan.tcl``, ``stack_gap`` in ``flow/settings.tcl``):
the two macros of a stack stand 0.192 um apart, four M4 tracks, so the
upper macro's pins stay on the M4 grid and its lowest pin is 0.240 um clear
of the lower macro's obstruction. The stacks stay flush with the west and
east core edges, and the row keeps its order and orientations. The stack is
84.19 um high, under the side pins' floor at 90 um with the halo.

Power grid (``flow/pdn.tcl``, ``flow/settings.tcl``):

* M8 and M9 straps come in VDD and VSS pairs every eighth of the bump pitch
  (6.25 um) in place of every quarter. The width stays at 1.6 um, which the
  deck has passed (the layers' LEF allows 2.0 um); the pairs stand 1.525 um
  apart, over the 1.0 um that the LEF's spacing table asks of wide metal.
  This doubles the conductance of both layers everywhere, puts two or three
  straps of each net under a pad in place of one or two, and doubles the
  vias between M7, M8 and M9. M8 and M9 carry no signal, so routing keeps
  every track.
* The level-line macros (``fakeram_256x64``) have a macro grid of their
  own: M5 straps of 0.216 um (the next width of the layer's table, four
  cuts to each M6 strap in place of two) and M7 straps of 0.544 um at 5.4
  um, half the core's M7 pitch, so three straps of each net stand over each
  macro, joined to M6 with the spread cuts (0.078 um) and to M8. The core's
  M7 straps stop at the stacks' halo and carry on above them. The other
  macros keep the grid they had.

Over the lower east macro the VDD path is now six 0.216 um M5 straps with
48 four-cut vias to eight M6 straps, three M7 straps (24 arrays of 4 x 7
cuts from M6, 18 to M8), six M8 and two M9 straps, against 0.12 um M5 with
48 two-cut vias, two M7 straps with 16 arrays, four M8 and one M9 before.

Results
-------

Before is the release build (``build/rel``, same netlist and flow stages)
and, for the sign-off figures, the first sign-off of route record 2; after
is the rebuild in ``build/pnr3``. Stage figures are the stages' own
extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router's markers, detailed route
     - 2 (Metal_Spacing, M4, at the stacks)
     - 0
   * - Sign-off ``routing``
     - 2 markers (route record 2)
     - not reported yet (below)
   * - Static drop, VDD / VSS
     - 4.77% / 3.89% (route record 2)
     - not reported yet (below)
   * - Global route overflow
     - 49 edges over the adjusted capacity, all with free tracks
     - 9 edges, all with free tracks (6 after repair)
   * - M7 capacity at global route
     - 1,178,515
     - 1,170,407 (-0.7%)
   * - WNS / TNS, global route after repair
     - -34.6 ps / -1.71 ns
     - -32.7 ps / -0.49 ns
   * - WNS / TNS / hold, detailed route
     - -22.3 ps / -0.18 ns / +6.3 ps
     - -14.5 ps / -0.14 ns / +9.7 ps
   * - WNS / TNS / hold, finish
     - -22.4 ps / -0.19 ns / +6.3 ps
     - -14.6 ps / -0.15 ns / +9.7 ps
   * - Sign-off setup, func at SS
     - -18.7 ps
     - -6.6 ps (4 ends, mode bank 0 to the range decoder)
   * - Sign-off hold, func at FF / SS
     - - / +17.9 ps
     - +9.3 / +21.1 ps
   * - Design area, utilization (stage)
     - 30,110 um2, 56%
     - 30,324 um2, 56%
   * - ``placement`` and ``grid``
     - pass
     - pass
   * - Floorplan check
     - pass
     - fails ``macros`` only: the upper level-line macros stand at 44.352 um,
       not on the lower ones' top at 44.160 (the check wants a stack to
       abut)

The sign-off figures before are those of the release build's own run
(``build/rel/signoff``, func only at SS so far). The setup and hold
figures after come from the sign-off's reports for func at SS, TT and FF
and shift at SS; the other modes and corners had not reported. Timing
moved with the new placement, not with the grid: the worst paths are
still the mode banks' reads into the range decoder's first stage.

The feed points were regenerated from the new DEF into
``build/pnr3/bump_sources.toml``: 15 bumps, 189 VDD and 216 VSS points
(before 63 and 72), as a pad now covers two or three straps of its net.

Not checked
-----------

* The sign-off's ``power`` check first failed to read the final netlist:
  the scan_en tree's buffers and the scan_out gates carry the names of
  their output nets (802 and 16 names), and a netlist that gives an
  instance and a wire one name cannot be read back. The scan_out nets are
  renamed in the flow since d6e6b37, later than this build; the tree's are
  not. For this run only, the nets were renamed in the build's DEF
  (``scan_out_gated_N`` and ``scan_en_tree_L_N_net``; the DEF as built is
  kept beside it as ``final.made.def``), which changes no shape.
* ``routing``, ``power`` and ``ir`` had not reported at the time of this
  record; the run's report is ``build/pnr3/so/report.json``.
* ``drc`` was not run, so the denser M8 and M9 straps and the macro grid's
  M7 straps are not yet judged by the deck.

Status
------

The layout part of the sign-off on ``build/pnr3`` had reported only
placement and grid (both pass) when we stopped; routing, power, ir and
slack did not come back, and the deck's DRC was not run on the denser M8,
M9 and M7 straps. The floorplan check also fails on the stack gap, since it
expects the two macros of a stack to abut. So the changes above are not
committed, and the release build keeps the abutted stacks and the old grid.

Later
-----

The stack gap, the denser M8 and M9 pairs and the level-line macro grid were
rebuilt from committed files in the closure work, with the floorplan check
taught the gap and a 6 x 4 bump array. The run records Static IR drop: bump
array and power grid, and Routing: gap between the level-line macros of a
stack, give the results.

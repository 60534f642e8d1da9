Release build at 29b67d2
========================

We built the design from a clean worktree with ``make signoff
PNR_THREADS=8 ROUTE_THREADS=8``: synthesis at the slow corner, floorplan
(with the reset bypass rebuilt), scan swap, power grid, scan stitch,
placement, clock tree, global and detailed routing, finish and the GDS
merge, then the sign-off's extraction, one ECO round on it, the scan chain
definition and the project's own checks on the final design. The layout
stages ran at commit 809e678. The worktree then moved to 29b67d2 before the
sign-off command ran; the commits between change the pending list, the
sign-off configuration's crossing entries, run records and make recipes,
and no RTL, constraint, synthesis or layout file.

Two steps ran by hand with the same commands as the make recipe. The
extraction (``--only parasitics``) was stopped once it had written its
SPEF files, since the ECO reads only those and the check's timing runs
took another half hour. The make run was stopped as it started the
sign-off command without a core count, and the command was run as the
Makefile now gives it: ``signoff run signoff/skopelos_ed.toml -j 8
--record --out build/signoff``.

Layout stages
-------------

Stage figures are the flow's own, at SS for setup and FF for hold, on
placement estimates up to the clock tree, global routes after it, and its
own extraction from detailed routing on. The ECO row is after the ECO's
own routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - placement (ideal clocks)
     - +15.6
     - 0
     -
     -
     -
     - 29,670
   * - clock tree
     - -24.2
     - -0.36
     - +10.0
     -
     -
     - 29,976
   * - global route
     - -7.3
     - -0.03
     - +10.1
     - 17 edges, free tracks
     -
     - 30,280
   * - detailed route
     - +2.1
     - 0
     - +1.5
     -
     - 0
     - 30,280
   * - finish (extracted)
     - +1.7
     - 0
     - +1.5
     -
     - 0
     - 30,280
   * - ECO on the sign-off's parasitics
     - +3.2
     - 0
     - +9.5
     -
     - 0
     - 30,286

On the sign-off's parasitics the ECO read +8.6 ps of setup and +0.9 ps of
hold before its repairs. It resized 3 cells for setup, with 10 ps in hand,
and added 78 hold buffers.

Sign-off
--------

The whole sign-off ran in 93 minutes on eight cores, beside a CI run at
lower priority in its last half hour:

::

   PASS  crossings    12 of 12 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 1465 s
   PASS  electrical   19 of 19 items passed, 2567 s
   PASS  slack        66 of 66 items passed, 2603 s
   PASS  power        4 of 4 items passed, 3648 s
   PASS  gatesim      24 of 24 items passed, 4190 s
   PASS  ir           2 of 2 items passed, 4270 s
   PASS  routing      6 of 6 items passed, 5080 s
   PASS  drc          3 of 3 items passed, 5163 s
   PASS  rtl          7 of 7 items passed, 5436 s
   OPEN  mutants      1 of 2 items passed, 5545 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   figures: ... setup_slack_ns=0.009748 hold_slack_ns=0.009866 ... power_mw=75.202 ...
   SIGNOFF OPEN skopelos_ed (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passes but the mutant draw, which is on the pending list
(run record Mutant draw on the bench, second round). The lock check is not applicable in a worktree
outside the project's own folder, since it finds no locked copy to compare
with; the limits file is the locked one, unchanged. The sign-off wrote its
figures to ``runs/signoff.csv``.

Notes of the sign-off that qualify a pass:

* ``drc``: the deck ran on 120 of the die's 600 windows, drawn by the
  sign-off, and 114,784 markers in 17 rules that stock blocks also break
  are not judged.
* ``rtl``: 18 of 56,664 compare points (``left_dc_q`` bits of the context
  models) rest on 20,000 random cycles, not on a proof.
* ``lvs``: the kit has no LVS deck, so metal and vias were traced to the
  cells' pins and no device was extracted. The macros are black boxes.
* ``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0;
  scan is covered by the scan shift simulation.
* Power, IR drop and the timing of paths through the macros rest on the
  macros' typical-only views.

Slack by mode and corner (worst of each report in
``build/signoff/timing``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +9.7 ps
     - +256.5 ps
     - +387.4 ps
     - +21.4 ps
     - +14.6 ps
     - +9.9 ps
   * - shift
     - +663.0 ps
     - +777.4 ps
     - +815.2 ps
     - +21.4 ps
     - +14.6 ps
     - +9.9 ps
   * - bist
     - +9.7 ps
     - +256.5 ps
     - +387.4 ps
     - +21.4 ps
     - +14.6 ps
     - +9.9 ps

The worst setup paths run from the read data of mode bank ``u_mode_1`` into
the stage-1 shift register of the range decoder (``b_shift1[1]`` to
``[3]``), the same loop that missed at d6e6b37. The worst hold paths are
register to register inside the range decoder and a context model.

Static drop: VDD 1.27% (8.9 mV at ``u_line0_1``), VSS 1.29% (9.0 mV at
``u_line0_0``), against 2.4%, with the supply at the 24 bumps of the 6 x 4
array. Power at the workload 75.2 mW with every macro at 3 mW.

Own checks
----------

All passed on the final netlist and DEF (``make scan-chains``, ``make -k
verify check-floorplan-final``):

::

   verify-scan: SCAN SHIFT PASS: 16 chains, 2313 shift cycles, scan_out 0 with scan_en low
   verify-xcheck-final: XCHECK PASS: 9 outputs known after reset
   verify-bist: NETLIST BIST PASS: 11264 cycles, no fault
   verify-bist-fault: NETLIST BIST PASS: 11264 cycles, fault found in macro 9 at address 17
   SLVT share 18.6% of logic cells, limit 32%: pass
   scan wiring 2.6% of signal wire (routed length), limit 10%: pass
   BIST run at 0.80 times the workload's power (TT corner, placement parasitics): the IR case is the workload: pass
   PASS  utilization: 56.4% (cells and taps 18747 um2, macros 11539 um2, core 53740 um2), target 56% within 2 points
   PASS  scan chains: 16 chains of 1148 to 1149 flops (0.09% apart, limit 2%), 18376 flops, 5 lockup latches

Clock trees after the clock tree stage: ``clk`` 232.3 to 321.0 ps (the
latest being the level-line macros' clock pins), ``pclk`` 71.6 to 89.0 ps,
``tck`` 93.8 to 117.7 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d6e6b37
     - 29b67d2
   * - Cells after synthesis
     - 110,401
     - 111,397
   * - Setup WNS at SS
     - -18.7 ps
     - +9.7 ps
   * - Hold, worst
     - met
     - +9.9 ps at FF
   * - Static drop VDD / VSS
     - 4.55% / 2.74%
     - 1.27% / 1.29%
   * - Routing markers
     - 2
     - 0
   * - Crossings
     - 76 unlisted
     - pass
   * - Electrical
     - 28 slew misses, 17 ports without a buffer
     - pass
   * - Mutants
     - 24 of 30
     - 25 of 30
   * - Utilization, final DEF
     - 56.0%
     - 56.4%
   * - SLVT share
     - 16.2%
     - 18.6%

Hand-off views
--------------

``make handoff`` then ran on the same build (three threads, under two
minutes). It wrote eleven views. Openroad read back the abstract, both
Liberty views, the netlist and both SPEF files; the GDS, the netlist with
supply pins and the constraints were not read back.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - GDS
     - 214.5 MB
     - not read (a copy of the final GDS that the sign-off judged)
   * - abstract LEF
     - 59 kB
     - 290.412 x 193.590 um, 349 pins
   * - netlist, and with supply pins
     - 34.2 MB, 41.4 MB
     - the first linked under each SPEF; the second not read
   * - Liberty, slow and fast
     - 894 kB, 900 kB
     - 357 pins each
   * - SPEF, slow and fast
     - 207.8 MB each
     - every driver with a load annotated, 97 without a load
   * - constraints of func, shift and bist
     - 3 to 5 kB
     - not read (copies of the project's own)

The constraints are the project's, which source a helper of the sign-off
install and find the BIST select register by a search, and there is no
typical-corner Liberty or SPEF yet. Both are open for the hand-off.

Release 1.0
===========

We built release 1.0 from one clean checkout of the repository in the
project's folder (``git worktree``, with ``build`` a link to an empty
folder): first ``make place gds PNR_THREADS=8 ROUTE_THREADS=8`` at
4d74833, then ``make signoff PNR_THREADS=8 ROUTE_THREADS=8`` at 0e0ced1, then
``make handoff`` at a3cbe84. Each step moved the same checkout forward to the
next commit. The commits from 4d74833 to 0e0ced1 add the BIST runs over APB and
the typical corner of the hand-off views, and those from 0e0ced1 to a3cbe84 the
hand-off scripts and their make recipes. None of them changes an RTL,
constraint, synthesis or layout file, so ``make signoff`` found synthesis,
placement and routing up to date and ran the sign-off's extraction, the ECO
round, the project's checks and the sign-off command. Nothing was run by
hand.

The layout stages took 37 minutes at eight threads. ``make signoff`` took
2 hours 16 minutes: the sign-off's extraction 30 minutes, the ECO round
with its GDS 5, the project's checks 18, and the sign-off command 82 (eight
jobs, 14.9 GB at most in one process). ``make handoff`` took 39 minutes, five jobs at a time, 2.9 GB at most in one process.

Layout stages
-------------

Stage figures are the flow's own, at SS for setup and FF for hold. They
equal those of the previous release build at 29b67d2 to the last digit,
since the flow runs at pinned thread counts and its inputs did not change.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - DRC
     - Area (um2)
   * - placement (ideal clocks)
     - +15.6
     - 0
     -
     -
     - 29,670
   * - clock tree
     - -24.2
     - -0.36
     - +10.0
     -
     - 29,976
   * - global route
     - -7.3
     - -0.03
     - +10.1
     -
     - 30,280
   * - detailed route
     - +2.1
     - 0
     - +1.5
     - 0
     - 30,280
   * - finish (extracted)
     - +1.7
     - 0
     - +1.5
     - 0
     - 30,280
   * - ECO on the sign-off's parasitics
     - +3.2
     - 0
     - +9.5
     - 0
     - 30,286

Sign-off
--------

The sign-off command ran as the Makefile gives it (``signoff run
signoff/skopelos_ed.toml -j 8 --record --out build/signoff``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    12 of 12 items passed, 484 s
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  lvs          7 of 7 items passed, 1186 s
   PASS  electrical   19 of 19 items passed, 2456 s
   PASS  slack        66 of 66 items passed, 2466 s
   PASS  power        4 of 4 items passed, 2593 s
   PASS  gatesim      24 of 24 items passed, 3022 s
   PASS  ir           2 of 2 items passed, 3146 s
   PASS  routing      6 of 6 items passed, 3855 s
   PASS  drc          3 of 3 items passed, 4334 s
   OPEN  mutants      1 of 2 items passed, 4734 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 4839 s
   figures: ... power_mw=75.202 period_ns=1.25 setup_slack_ns=0.009748 hold_slack_ns=0.009866 ...
   SIGNOFF OPEN skopelos_ed (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but the mutant draw, which is on the pending list (run
record Mutant draw on the bench, second round). The lock check passes here,
since the checkout lies in the project's folder, where the sign-off finds
the locked limits to compare with. The sign-off wrote the same 17 figures
to ``runs/signoff.csv`` as the previous release build. As nothing is
signed off, the release form of the command (``--release``) was not run.

Notes of the sign-off that qualify a pass, unchanged from the previous
release build:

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

Worst slack by mode and corner, in ps:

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
     - +9.7
     - +256.5
     - +387.4
     - +21.4
     - +14.6
     - +9.9
   * - shift
     - +663.0
     - +777.4
     - +815.2
     - +21.4
     - +14.6
     - +9.9
   * - bist
     - +9.7
     - +256.5
     - +387.4
     - +21.4
     - +14.6
     - +9.9

Static drop: VDD 1.27% (8.87 mV at ``u_line0_1``), VSS 1.29% (9.02 mV at
``u_line0_0``), against 2.4%. Power at the workload 75.2 mW at TT. Mean
``clk`` arrival at the registers 258.6 ps at SS, 23.8 ps of skew.

Own checks
----------

All passed on the final netlist and DEF (``make scan-chains``, ``make -k
verify check-floorplan-final``). The BIST runs over APB are new in this
build:

::

   verify-scan: SCAN SHIFT PASS: 16 chains, 2313 shift cycles, scan_out 0 with scan_en low
   verify-xcheck-final: XCHECK PASS: 9 outputs known after reset
   verify-bist: NETLIST BIST PASS: 11264 cycles, no fault
   verify-bist-fault: NETLIST BIST PASS: 11264 cycles, fault found in macro 9 at address 17
   verify-bist-apb: NETLIST BIST PASS: 11264 cycles, no fault
   verify-bist-apb-fault: NETLIST BIST PASS: 11264 cycles, fault found in macro 9 at address 17
   SLVT share 18.6% of logic cells, limit 32%: pass
   scan wiring 2.6% of signal wire (routed length), limit 10%: pass
   BIST run at 0.80 times the workload's power (TT corner, placement parasitics): the IR case is the workload: pass
   PASSED: 0 of 8 checks failed

Both fault runs read status word 0x20011915 (element 1, macro 9, address
17), through the TAP and through APB, as the BIST programming note gives.

The final DEF and the chain definition are byte for byte those of the
previous release build; the GDS differs only in its time stamp.

Hand-off views
--------------

``make handoff`` then built the views from the final database into
``build/handoff`` and read each one back with another tool (five jobs).
Logs and reports are in ``build/handoff/checks``.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - GDS, ``skopelos_ed.gds``
     - 214.5 MB
     - KLayout: top cell, outline, 268,085 cell instances as in the DEF, labels on all 349 pins; equal to the final GDS
   * - abstract, ``skopelos_ed.abstract.lef``
     - 59 kB
     - KLayout: 290.412 x 193.590 um, 349 pins on the DEF's layers
   * - netlist, ``skopelos_ed.v``
     - 34.2 MB
     - Yosys: 268,085 cells of 289 types, 35 ports
   * - netlist with supply pins, ``skopelos_ed.pg.v``
     - 41.4 MB
     - Yosys: the same cells by type, every cell on VDD and VSS
   * - Liberty, slow, typical, fast
     - 894 kB, 906 kB, 900 kB
     - OpenSTA: 347 pins and 652 timing arc sets each; the pins are the abstract's signal pins
   * - SPEF, slow, typical, fast
     - 207.8 MB each
     - OpenSTA: every driver with a load annotated, 97 without a load
   * - constraints of func and bist, each corner
     - 19 kB each
     - OpenSTA: the project's worst paths within 0.001 ps
   * - constraints of shift, each corner
     - 1.1 MB each (the SE pin of every scan flop named)
     - OpenSTA: the project's worst paths within 0.001 ps
   * - scan chains, ``skopelos_ed.chains``
     - 1.9 MB
     - the simulator: 16 chains flushed through the hand-off netlist

Read-back lines:

::

   liberty slow: cell skopelos_ed, 347 pins in bits, 10 buses, 652 timing arc sets
   liberty typical: cell skopelos_ed, 347 pins in bits, 10 buses, 652 timing arc sets
   liberty fast: cell skopelos_ed, 347 pins in bits, 10 buses, 652 timing arc sets
   def: die 290.412 x 193.590 um, 349 pins, 268085 components
   gds: top skopelos_ed, outline 290.412 x 193.590 um, 268085 cell instances as in the DEF, labels for all 349 pins
   abstract: macro skopelos_ed 290.412 x 193.590 um, 349 pins as in the DEF, supplies on M9, obstructions on LVTN,LVTP,M1,M2,M3,M4,M5,M6,M7,M8,M9,RVTN,RVTP,SLVTN,SLVTP
   abstract: 68 signal pins on the east edge, M4, from 90.0 to 100.1 um along it
   abstract: 128 signal pins on the north edge, M5, from 120.6 to 169.7 um along it
   abstract: 151 signal pins on the west edge, M4, from 90.0 to 166.0 um along it
   liberty: the views' 347 pins are the abstract's signal pins
   netlist: top skopelos_ed, 268085 cells of 289 types, 35 ports
   netlist with supply pins: the same 268085 cells by type, 37 ports (with VDD and VSS), every cell on VDD and on VSS
   spef slow: every driver with a load annotated, 97 without a load
   spef typical: every driver with a load annotated, 97 without a load
   spef fast: every driver with a load annotated, 97 without a load
   verify-scan: SCAN SHIFT PASS: 16 chains, 2313 shift cycles, scan_out 0 with scan_en low
   handoff: 20 views in build/handoff, each read back

The standalone constraints were written and checked in each of the nine
modes and corners. For setup and hold, the worst paths of the block and of
each clock, and the worst path to every endpoint that an input reaches and
to every output, start and end at the same pins under the project's
constraints and under the plain file, and their slacks agree within
0.001 ps:

::

   standalone constraints func slow: same worst paths in 12 path sets, slacks within 0.001 ps; setup +3.520 ps, hold +21.404 ps
   standalone constraints func typical: same worst paths in 12 path sets, slacks within 0.001 ps; setup +252.357 ps, hold +14.695 ps
   standalone constraints func fast: same worst paths in 12 path sets, slacks within 0.001 ps; setup +383.475 ps, hold +10.148 ps
   standalone constraints shift slow: same worst paths in 12 path sets, slacks within 0.001 ps; setup +644.794 ps, hold +21.404 ps
   standalone constraints shift typical: same worst paths in 12 path sets, slacks within 0.001 ps; setup +776.779 ps, hold +14.695 ps
   standalone constraints shift fast: same worst paths in 12 path sets, slacks within 0.001 ps; setup +815.379 ps, hold +10.148 ps
   standalone constraints bist slow: same worst paths in 12 path sets, slacks within 0.001 ps; setup +3.520 ps, hold +21.404 ps
   standalone constraints bist typical: same worst paths in 12 path sets, slacks within 0.001 ps; setup +252.357 ps, hold +14.695 ps
   standalone constraints bist fast: same worst paths in 12 path sets, slacks within 0.001 ps; setup +383.475 ps, hold +10.148 ps

The check was seen to fail on a real fault. The first writer folded each
clock arrival into the port budgets and stopped there. Under a bound set
with ``-ignore_clock_latency`` (the resets and the crossings), OpenSTA drops
the reference register's arrival from an output budget but keeps it in an
input budget, so the plain file gave ``rst_n`` to ``dec_valid`` 279.6 ps
more than the project's constraints do. On the previous release build the
check reported::

   standalone constraints func slow: FAIL outputs max: the worst path to dec_valid starts at rst_n under the project's constraints, at u_output.out_valid$_SDFFE_PP0P_/QN under the standalone ones
   standalone constraints func slow: FAIL outputs max: slacks differ by up to 200.206 ps (tolerance 1.0 ps)

The writer now repeats each such bound for the budgeted outputs it reaches,
with the arrival taken back out (``rst_n`` to the stream and decoded
outputs, ``presetn`` to the APB outputs). A second attempt that did the
same for inputs was wrong in the other direction, and the check failed on
it too (``tck`` and input paths 279.6 ps apart), so only the outputs are
repeated.

The other read-back checks were each seen to fail once on a bad input:
the layout check on a pin list with ``clk`` left out (``FAIL the Liberty
views' pins differ from the abstract's signal pins``), the netlist check on
a copy of the netlist with supply pins in which one cell's VSS was
disconnected (``FAIL 1 cells are not on VSS``), and the Liberty check on a
view read under the wrong corner's library name (exit 1, ``no cell
skopelos_ed in library skopelos_ed_slow``).

What the read-back does not cover:

* The SPEF files come from the layout tool's extraction, not the
  sign-off's. At SS that extraction reads the worst setup path at +3.5 ps,
  against the sign-off's +9.7 ps, and hold alike (+21.4 ps at SS, +10.1 ps
  at FF against +9.9 ps).
* The Liberty views were read and their pins compared, but their arcs were
  not compared with flat timing of the netlist.
* The abstract gives the supply pins on M9 only. M8 is an obstruction,
  since it lies under the block's own M9, which the abstract blocks.
* The GDS was compared with the DEF by cells, outline and pin labels only;
  the sign-off's DRC and LVS judged the same file.

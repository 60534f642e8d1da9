Release 1.1 attempt
===================

We started release 1.1 from one clean checkout of 11255ad in the project's
folder (``git worktree``, with ``build`` a link to an empty folder) and ran
``make signoff PNR_THREADS=8 ROUTE_THREADS=8`` once. Nothing was run by
hand and the checkout did not move. The sign-off's verdict is SIGNOFF FAIL,
on two checks, so 11255ad is not released. ``make handoff`` and
``signoff run --release`` were not run, because a design that fails a check
cannot pass the release bars. Release 1.0 (354a079) stays the last release.

An earlier start of the same run at 0cd59d6 was stopped during the
sign-off's extraction, once an ECO trial on the same layout (run record Setup
at SS after the stream change) showed that its setup would miss. The run
recorded here is the second start.

Times
-----

The whole run took 3 hours 53 minutes (eight threads for
the layout tool, eight sign-off jobs), beside other work on the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - synthesis, floorplan, placement
     - 9
   * - clock tree, routing, finish, GDS
     - 42
   * - the sign-off's extraction
     - 34
   * - ECO round with its GDS
     - 9
   * - scan chains and the project's checks
     - 28
   * - the sign-off command
     - 110

The repairs after the clock tree and at global route took about four times
as long as in release 1.0, because they may now spend more area (area per
period 20).

Layout stages
-------------

Stage figures are the flow's own, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Area (um2)
   * - placement (ideal clocks)
     - +1.3
     - 0
     -
     - 29,679
   * - clock tree
     - -32.1
     - -0.65
     - +10.0
     - 30,177
   * - global route
     - -35.7
     - -0.26
     - +10.2
     - 30,468
   * - detailed route
     - -17.6
     - -0.08
     - +9.7
     - 30,468
   * - finish (extracted)
     - -17.7
     - -0.08
     - +9.7
     - 30,468
   * - ECO on the sign-off's parasitics
     - -12.1
     - -0.07
     - +9.7
     - 30,474

Sign-off
--------

The sign-off command ran as the Makefile gives it (``signoff run
signoff/skopelos_ed.toml -j 8 --record --out build/signoff``):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 109 s
   PASS  placement    4 of 4 items passed, 120 s
   FAIL  design       13 of 14 items passed, 124 s
           fail bench/runs: 20 runs (at most 12)
   PASS  structure    7 of 7 items passed, 150 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  bench        25 of 25 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  crossings    12 of 12 items passed, 601 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  lvs          7 of 7 items passed, 1577 s
   PASS  macros       15 of 15 items passed, 2390 s
   PASS  power        4 of 4 items passed, 3309 s
   PASS  electrical   19 of 19 items passed, 3364 s
   PASS  parasitics   3 of 3 items passed, 3368 s
   FAIL  slack        64 of 66 items passed, 3378 s
           fail setup/func/SS: -0.006784 ns (at least 0), u_mode_1.u_ram/rd_out[238] to u_range_decoder.b_shift1[2]$_DFF_P_/D; 5 of 38163 endpoints miss, by 0.01912 ns in all
           fail setup/bist/SS: -0.006784 ns (at least 0), u_mode_1.u_ram/rd_out[238] to u_range_decoder.b_shift1[2]$_DFF_P_/D; 4 of 38163 endpoints miss, by 0.0163 ns in all
   PASS  corners      14 of 14 items passed, 3381 s
   PASS  ir           2 of 2 items passed, 4100 s
   PASS  routing      6 of 6 items passed, 4301 s
   PASS  gatesim      40 of 40 items passed, 4696 s
   PASS  drc          3 of 3 items passed, 5228 s
   PASS  rtl          7 of 7 items passed, 5524 s
   PASS  mutants      2 of 2 items passed, 5745 s
   PASS  exceptions   3 of 3 items passed, 6614 s
   PASS  constrained  26 of 26 items passed, 6616 s
   PASS  clocks       33 of 33 items passed, 6616 s
   PASS  sdc          31 of 31 items passed, 6618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_symbols_per_cycle=1.512 bench_cycles=16546 bench_symbols_per_cycle_64=1.138 bench_symbols_per_cycle_4x4=1.226 synth_cells=1.1316e+05 die_area_um2=56221 core_area_um2=39787 cell_area_um2=18831 wire_length_um=1.2383e+06 power_mw=75.525 period_ns=1.25 setup_slack_ns=-0.006784 hold_slack_ns=0.009198 timed_endpoints=1.149e+05 exceptions=36 excepted_endpoints=720 max_delays_ns=26.25
   SIGNOFF FAIL skopelos_ed (not signed off): 26 passed; failed: design, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two checks fail:

* ``slack``: setup at SS misses by 6.8 ps in func and bist, from the read
  data of mode bank ``u_mode_1`` into the stage-1 register of the range
  decoder, on 5 of 38,163 endpoints (19 ps in all). Every other mode and
  corner, and hold everywhere, pass. The cause and the ECO that closes it
  on this layout are in the run record Setup at SS after the stream change.
* ``design``: the bench had 20 runs, and the sign-off allows twelve. The
  runs added for broken streams and status reads were separate runs at
  11255ad. Since 674e42e they are parts of four runs, and the design check
  passes (``make signoff-ci`` at 674e42e: lock, design, bench, coverage and
  mutants pass).

The mutant draw passes: 27 of 30 in the all-modules draw (26 needed) and
18 of 20 in the control draw (14 needed). Its survivors are in the run
record Mutant draw on the bench, third round, and at 674e42e the control
draw catches 19 of 20. The 17 figures that the sign-off wrote to
``runs/signoff.csv`` in the release checkout were not committed, so the
file still holds release 1.0's.

Notes of the sign-off that qualify a pass are those of release 1.0: the
deck ran on 120 of the die's 600 windows and 114,321 markers in 14 rules
that stock blocks also break are not judged; 18 of 56,664 compare points of
``rtl`` rest on 20,000 random cycles; the kit has no LVS deck; ``equiv``
and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0; power, IR drop
and the timing of paths through the macros rest on the macros'
typical-only views.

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
     - -6.8
     - +248.4
     - +380.6
     - +19.1
     - +14.0
     - +9.2
   * - bist
     - -6.8
     - +248.4
     - +380.6
     - +19.1
     - +14.0
     - +9.2
   * - shift
     - +708.7
     - +775.8
     - +814.7
     - +19.1
     - +14.0
     - +9.2

Other figures of the run: static IR drop 1.27% on VDD (at ``u_line0_1``)
and 1.29% on VSS (at ``u_line0_0``) against 2.4%; power 75.5 mW at the
workload; 112,345 cells in the size check (113,163 from synthesis);
clock insertion 268.5 ps at SS with 27.7 ps of skew; die 290.41 x 193.59
um (56,221 um2) and utilization 56.7% as the floorplan check counts it;
1.512 symbols a cycle on the workload, 1.226 on 4x4-only content and 1.138
on 64-point content.

The project's own checks all passed on the final design (``make verify
check-floorplan-final``): scan shift on 16 chains of 1,148 to 1,149 flops,
the four-state reset checks on the RTL and both netlists, BIST through the
TAP and APB with and without a planted fault (11,264 cycles each), SLVT
share, scan wiring, BIST power at 0.80 times the workload's, and the
floorplan check 8 of 8 (utilization 56.7%).

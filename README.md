# Skopelos-ED

Skopelos-ED is an AV1 multi-symbol entropy decode engine. It decodes the
arithmetic-coded coefficient syntax of two tiles at once: the tiles take
turns on one two-stage range decoder, each turn decodes one or two symbols,
and each tile's state loop is two cycles of the 800 MHz core clock. Coded
tiles arrive on a 128-bit AXI4-Stream port, decoded block headers and
coefficients leave on a 64-bit valid/ready stream, and an APB register file
and an IEEE 1149.1 TAP start the March-test BIST of its ten SRAM macros. The
block is hardened flat in ASAP7 with 16 scan chains.

![Routed layout of release 1.1 (1f06d82)](doc/layout.png)

**Release 1.1 is commit 1f06d82: SIGNOFF PASS, and the release bars
(`--release`) pass.** Releases are named by their commit, and a tag can stand
beside one.

One clean checkout of 1f06d82 in the project's folder, with `build` a link
to an empty folder, ran three steps (run record Release 1.1):

1. `make signoff PNR_THREADS=8 ROUTE_THREADS=8` in 3 hours 25 minutes:
   SIGNOFF PASS, 28 checks passed and 6 not applicable. The mutant draw
   caught 27 of 30 (26 needed) and 19 of 20 in the control draw.
2. `make handoff HANDOFF_JOBS=3` in 64 minutes: 20 views, each read back.
   It ran beside the project's checks and the sign-off command of step 1,
   on the final database that step 1 had written, to fit the day.
3. `signoff run signoff/skopelos_ed.toml --release -j 8` in 98 minutes,
   after both: SIGNOFF PASS, 29 checks passed and 5 not applicable.

Earlier releases: **release 1.0, 354a079**, SIGNOFF OPEN, with every check
passed but the mutant draw (25 of 30 against 26; run record Release 1.0).
Its RTL stops a tile slot for good on some broken streams, which release
1.1 no longer does. **The release 1.1 attempt at 11255ad** failed setup at
SS by 6.8 ps and the bench's run count, and was not released (run record
Release 1.1 attempt). Release 1.1 differs from it in the ECO stage's
useful skew at four macro clock pins, the bench's twelve runs, and
documents.

## Main after release 1.1

Main carries the changes for release 1.2, which has not been built as a
release yet:

* The clock tree stage feeds each loop macro from the point of the tree
  that balances the two halves of its state loop, found by timing queries
  (plan, section Clock tree; run record Macro clock arrival in the clock
  tree). The ECO names no instance and repairs by its own rules.
* Each reset synchronizer's test-mode bypass is an inverter and an AND-OR
  cell of the kit instantiated in the RTL (review row T2, run record The
  reset bypass from kit cells), and the floorplan stage edits no netlist.
* The hand-off SPEF of each corner is the sign-off's own extraction, the
  Liberty views are written from it, and `make handoff` times the views
  flat in every mode and corner and fails where a worst slack lies more
  than 0.5 ps from the sign-off's figure (run record Hand-off views on the
  sign-off's parasitics).
* Every layout stage pins eight threads, and the make defaults are eight,
  so `make signoff` with no arguments is the release build. Release 1.1's
  stages had pinned four threads whatever the make call asked.
* The state loop's move at 00e7b81 was traced to the spread between
  syntheses of the flat netlist; no synthesis setting that was tried kept
  the loop, so the synthesis script is unchanged (run record Synthesis and
  the state loop).

On the routed design of 013c721, whose netlist and flow main keeps, the
sign-off's extraction and slack check after the ECO gave setup +13.8 ps at
SS in func and bist and hold +9.7 ps at FF (run record Macro clock arrival
in the clock tree). The rest of the sign-off has not judged main's layout
yet.

The figures below come from the release run of 1f06d82 unless a row names
another run. The RTL changed after its freeze at d6e6b37 only at 00e7b81,
for the broken streams of review row T1 (run record Streams that break the
rules).

Timing, power and IR figures that involve the macros rest on their
typical-only views (timing derated by 10%), so they are estimates.

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns, 35 ps uncertainty, 5% OCV | WNS +3.2 ps in func and bist (mode bank ``u_mode_1`` into stage 1 of the range decoder); shift +708.8 ps | release 1.1 | met |
| Setup at TT and FF | | func and bist +254.3 ps at TT, +384.1 ps at FF; shift +776.3 and +815.3 ps | release 1.1 | met |
| Hold, every mode | 8 ps uncertainty | +19.2 ps at SS, +14.1 ps at TT, +9.2 ps at FF in func, shift and bist | release 1.1 | met |
| Scan shift at 100 MHz, BIST at 800 MHz | met in every mode | shift +708.8 ps; bist +3.2 ps, as func | release 1.1 | met |
| Throughput, dense coefficients in both tiles | at least 1.5 symbols a cycle | 1.512 (4x4 to 32x32); 1.226 with 4x4 blocks only; 1.138 with 64-point blocks | release 1.1, bench | met for the workload, open for the other two |
| Size | the size check allows 1.5 x the setting of 100,000 cells; planned at about 111,000 | 112,345 cells in the size check, 113,163 from synthesis | release 1.1 | met |
| Outline | 3:2, die at most 56,250 um2 | die 290.41 x 193.59 um (56,221 um2), core 283.93 x 189.27 um | floorplan check, final DEF | met |
| Utilization | 56% | 56.7% (cells, taps and macros over the core) | floorplan check, final DEF | met |
| Signal layers | M1 to M7, M8 and M9 power only | met | floorplan check, sign-off routing | met |
| SLVT share | at most 32% of cells | 20.0% | `make verify-vt`, final DEF | met |
| Static IR drop | 3% at 1.25 x the larger case, so 2.4% at the workload | VDD 1.27% at ``u_line0_1``, VSS 1.29% at ``u_line0_0`` (24 bumps, 6 x 4) | release 1.1 | met |
| Power at the workload | | 75.5 mW, all ten macros at 3 mW (typical corner, estimate) | release 1.1 | |
| BIST power against the workload | workload is the larger case | 0.80 x the workload (estimate) | `make verify-bist-power`, release 1.1 | met |
| Scan chains | 16, within 2% of each other | 1,148 to 1,149 flops (0.09%), 5 lockup latches | floorplan check, scan shift simulation | met |
| Scan wiring | under 10% of signal wire | 2.7% | `make verify-scan-wire`, final DEF | met |
| BIST on the final netlist through the TAP and APB | all ten macros, within 20,000 cycles, passing | 11,264 cycles through each, pass; a planted fault is found at its macro and address (macro 9, address 17, through both) | `make verify-bist`, `verify-bist-fault`, `verify-bist-apb`, `verify-bist-apb-fault`, release 1.1 | met |
| Testbench, coverage | every run passes, at most twelve runs; 90% of lines and branches | 12 of 12 runs and coverage pass | release 1.1 | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30); control 95% (19 of 20) | release 1.1 | met |
| DRC, LVS, routing | no marker beyond a stock block's | the kit's DRC deck passes on 120 of 600 windows that the sign-off drew; LVS and the router's check pass | release 1.1 | met |
| Crossings, electrical, equivalence, gate-level simulation | pass | pass | release 1.1 | met |
| Hand-off views | GDS, abstract, netlists, Liberty and SPEF at SS, TT and FF, standalone constraints of each mode, scan chains; each read back by another tool | 20 views, each read back; the standalone constraints give the project's worst paths within 0.001 ps in every mode and corner. On the hand-off SPEF, setup at SS reads -3.2 ps in func and -1.2 ps in bist | `make handoff`, release 1.1 | written; the SPEF's setup at SS is open |

## Closed and open

Closed: the specification, review and interface documents; the reference
model and its vectors; the full RTL at four candidates; the testbench with
twelve runs, coverage, the BIST and reset runs, the status reads after a
reset of one interface and the streams that break the rules; the
constraints of the three modes; synthesis, floorplan, power grid, scan
insertion and stitching, placement, clock trees, routing, GDS and the ECO
stage; the project's own checks, each seen to fail on a bad input; the
hand-off views with their read-back, the integration notes and the BIST
programming note. The interface specification bounds the status transfers
in ``clk`` and ``pclk`` (or ``tck``) cycles, says what the status registers
show after ``presetn`` or ``trst_n`` alone, and gives the outcome of each
broken stream. Release 1.1 (1f06d82) is signed off with SIGNOFF PASS, and
the pending list is empty. The closure work is recorded class by class in
`runs/` (IR drop, setup, routing, electrical, crossings, mutants,
streams), and the releases in the run records Release 1.0, Release 1.1
attempt and Release 1.1.

Open:

* Release 1.1 itself keeps the open points that main closes (section Main
  after release 1.1). Its hand-off SPEF is the layout tool's extraction,
  which reads the worst setup path 6.4 ps worse than the sign-off's, so
  the flat timing of its views misses setup at SS by 3.2 ps in func and
  1.2 ps in bist. Its setup margin of 3.2 ps rests on useful skew set by
  hand at four macro clock pins. Its netlist carries a floorplan-stage edit
  of the APB reset bypass. Its layout ran at four threads, since the stages
  set their own count, and not at the eight that its make call named.
* Main's figures come from development runs and the rehearsal named above,
  not from a release. Release 1.2 (`make signoff`, `make handoff` and
  `signoff run signoff/skopelos_ed.toml --release` from one clean checkout)
  is still to be run.
* The state loop's placed slack moves by up to 16 ps between syntheses of
  the flat netlist, with any change to the RTL text (run record Synthesis
  and the state loop). The clock tree stage balances each build's loop, but
  the margin left after routing follows the draw.
* Survivors 2, 17, 28 and, in the control draw, 108 change logic that no
  legal stream reaches (run records Mutant draw on the bench, second and
  third round). Survivor 28 is a compare in the context model (``dr ==
  2`` for chain position 1 in ``far_base_hit``) that looks redundant; the
  RTL keeps it.
* Throughput meets 1.5 symbols a cycle on the 4x4 to 32x32 workload (1.512),
  but content coded only in 4x4 blocks gives 1.226 and 64-point blocks
  1.138 (review rows R2 and R3).
* Hold closes with 9.2 ps at FF. Setup and hold rest on the macros'
  typical-only views.
* The status bound over APB holds only while two ``pclk`` cycles last
  longer than three ``clk`` cycles, and the TAP's status copy has no reset:
  the word from before ``trst_n`` stays in it until the first transfer,
  which always ends before BIST_STATUS can first be captured. BIST_STATUS
  and BIST_CYCLES are two APB reads and can come from two transfers.
* The broken-stream tests use fixed positions in one case, check a tile
  whose ``tkeep`` gaps hold other bytes only as undefined, and do not check
  that a slot waits while a tile without ``tlast`` gets no further beat
  (run record Streams that break the rules). The status run through the TAP
  meets every transfer and capture phase but not every pair of them.
* The static drop is the block's own. The level above must add nothing
  between its bumps and the block's M9 straps, and must place the block
  on its bump grid as the integration notes say (section Power).
* The abstract gives VDD and VSS on M9 only, where the bumps
  land, and not on M8 as well. An M8 pin would lie under the block's own
  M9 straps, which the abstract blocks, so the level above could not reach
  it; the supply enters only through the bumps on M9.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test; the sign-off command's lock,
design, bench, coverage and mutant checks; the four-state reset checks on
the RTL and the synthesized netlist; synthesis and the layout flow through
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply); the floorplan
and scan check; equivalence of the placed netlist with the RTL; the scan
shift, BIST, Vt share and scan wiring checks on the placed design; and the
early sign-off check on the placed DEF, and the check that the committed
bump feed points match the placed power grid. The model, RTL and sign-off
steps run beside synthesis and placement, and the checks of the placed
design run together once placement ends. It ends with a count of the steps
that passed and failed, and takes 20 to 25 minutes (24 minutes in a
clean-clone run of aadd271 with only PATH and an empty HOME set, beside a
layout run and a sign-off extraction; 20 minutes for d77867d alone).

| Target | What it does |
|---|---|
| `make model`, `make cases` | reference model self-test and throughput estimate; regenerate the test vectors |
| `make sim`, `make sim-NAME` | the testbench's twelve runs on the RTL (some of several parts) |
| `make synth`, `make counts` | synthesis at the slow corner, cells by unit |
| `make place` | floorplan, scan swap, power grid, scan stitch, placement |
| `make gds`, `make eco` | clock tree, routing, finish, GDS; one ECO round |
| `make verify` | scan shift, four-state, BIST and target checks on the final netlist |
| `make handoff` | the hand-off views of the routed design, each read back by another tool (integration notes, section Hand-off views) |
| `make bump-sources` | the bump feed points of the static IR check, from the placed grid |
| `make layout-picture` | the picture above, from the final DEF |
| `make signoff` | everything from the sources to GDS, the sign-off's extraction and the ECO, the project's checks on the final design, then the sign-off command |

`make signoff` takes about three and a half hours and up to 36 GB. The
layout stages pin eight threads, whatever the make call asks, and the
sign-off runs eight jobs. For release 1.1 it took 3 hours 25 minutes: layout
49 minutes, the sign-off's extraction 35, the ECO 8, the project's checks 24
and the sign-off command 88 (run record Release 1.1). `make handoff`
then takes about 40 minutes at five jobs alone (64 minutes at three jobs
beside a sign-off run for release 1.1, before it gained the flat timing
check) and writes every view into `build/handoff`; the
integration notes (section Hand-off views) list them and the tool that
reads each one back. `signoff run signoff/skopelos_ed.toml --release`
judges the release bars on the same build.

## Tools

The project needs the `signoff` command (the project's sign-off), a
synthesis tool, a place-and-route tool that takes OpenROAD's commands, a
four-state simulator and an equivalence checker. Their versions, make
includes and the step each one runs are in `tools/README.rst`. Open tools
do the rest: Verilator (the testbench, as sign-off runs it), OpenROAD
(pictures), KLayout (the GDS merge and the read-back of the GDS and the
abstract), OpenSTA (the standalone constraints and the read-back of the
timing views), Yosys (the read-back of the netlists) and Python 3 with the
klayout module (`PYTHON_EXE`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: decode pipeline, units, memories, clocks and resets, test, floorplan, clock tree, power grid, budgets (includes `doc/syntax.rst`) |
| `doc/interface.rst` | ports, stream formats, registers, BIST, TAP, resets and what happens when requests meet |
| `doc/design_review.rst` | review findings, their fixes and the runs that cover them |
| `doc/verification.rst` | the testbench and its runs |
| `doc/integration.rst` | hand-off views and integration notes |
| `doc/bist_programming.rst` | programming the BIST through the TAP and APB |
| `runs/README.rst` | the table of runs, with a record of each run that decided something |

# Skopelos-ED

Skopelos-ED is an AV1 multi-symbol entropy decode engine. It decodes the
arithmetic-coded coefficient syntax of two tiles at once: the tiles take
turns on one two-stage range decoder, each turn decodes one or two symbols,
and each tile's state loop is two cycles of the 800 MHz core clock. Coded
tiles arrive on a 128-bit AXI4-Stream port, decoded block headers and
coefficients leave on a 64-bit valid/ready stream, and an APB register file
and an IEEE 1149.1 TAP start the March-test BIST of its ten SRAM macros. The
block is hardened flat in ASAP7 with 16 scan chains.

![Routed layout of release 1.3 (d3df25b)](doc/layout.png)

**Release 1.3 is commit d3df25b: SIGNOFF PASS, and the release bars
(`--release`) pass.** Releases are named by their commit, and a tag can
stand beside one.

Release 1.3 mends the luma all_zero context, which took the last above
LEVEL of a level-line word that exceeded the running maximum in place of the
largest (review row T3, run record Release 1.3), and adds case above to
the bench, which fails on the RTL of release 1.2 and passes on this one.
Its layout was rebuilt from synthesis, with the constraints, flow and
checks of release 1.2; the ECO stage is the flow's scripted round, which
names no instance, so no ECO or metal patch of an earlier layout exists.
The steps of `make signoff` ran in two calls in the project's main
checkout, with `build` a link to an empty folder, and then two steps side
by side on that build (run record Release 1.3):

1. Layout at d670143, the RTL of the release: synthesis, placement, clock
   tree, routing, GDS, the sign-off's extraction, the ECO round and the
   scan chains, in 61 minutes. The commits after it change the bench, the
   vectors and documents only.
2. At d3df25b, the sign-off command with `--record` in 97 minutes: SIGNOFF
   PASS, 28 checks passed and 6 not applicable. The project's checks on
   the final design ran beside it and all passed. The mutant draw caught
   27 of 30 (26 needed) and 19 of 20 in the control draw (14 needed).
3. `make handoff HANDOFF_JOBS=3` in 70 minutes: 20 views, each read
   back, and the flat timing of the views within 0.001 ps of the sign-off's
   figures in every mode and corner.
4. `signoff run signoff/skopelos_ed.toml --release -j 8`, beside step 3, in
   80 minutes: SIGNOFF PASS, 29 checks passed and 5 not applicable.

Earlier releases, whose RTL has the all_zero context fault: **release 1.2,
d559e24**, SIGNOFF PASS with `--release` (run record Release 1.2);
**release 1.1, 1f06d82**, SIGNOFF PASS with `--release` (run record
Release 1.1); **release 1.0, 354a079**, SIGNOFF OPEN, with every check
passed but the mutant draw (25 of 30 against 26; run record Release 1.0).
Its RTL stops a tile slot for good on some broken streams, which later
releases no longer do. **The release 1.1 attempt at 11255ad** failed setup
at SS by 6.8 ps and the bench's run count, and was not released (run
record Release 1.1 attempt).

The figures below come from the run of release 1.3 unless a row names
another run. The RTL changed after its freeze at d6e6b37 at 00e7b81, for
the broken streams of review row T1 (run record Streams that break the
rules), at 47fa0d4, for the reset bypass of review row T2 (run record The
reset bypass from kit cells), and at d670143, for the all_zero context of
review row T3 (run record Release 1.3).

Timing, power and IR figures that involve the macros rest on their
typical-only views (timing derated by 10%), so they are estimates.

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns, 35 ps uncertainty, 5% OCV | WNS +14.6 ps in func (the state loop, ``u_range_decoder.b_shift1[0]`` to CDF bank ``u_cdf_s2_1``), +16.8 ps in bist; shift +494.3 ps | release 1.3 | met |
| Setup at TT and FF | | func and bist +262.3 ps at TT, +373.5 ps at FF; shift +762.9 and +803.8 ps | release 1.3 | met |
| Hold, every mode | 8 ps uncertainty | +24.9 ps at SS, +15.9 ps at TT, +9.2 ps at FF in func, shift and bist | release 1.3 | met |
| Scan shift at 100 MHz, BIST at 800 MHz | met in every mode | shift +494.3 ps; bist +16.8 ps | release 1.3 | met |
| Throughput, dense coefficients in both tiles | at least 1.5 symbols a cycle | 1.512 is the draw of case dense (4x4 to 32x32, 12,000 symbols a slot). Draws of its recipe at 12,000 symbols a slot decode at 1.46 to 1.54, 1.49 on average, because each tile's start, its image load above all, takes about 5% of such a case. With 48,000 symbols a slot they decode at 1.55 to 1.57. 1.226 is case dense4 (4x4 only; its draws 1.21 to 1.24). 1.138 is case dense64 (64x64, 32x64 and 64x32 with 16x64 and 64x16; size context 4 alone decodes at about one symbol a cycle); other draws of the dense64 recipe, with more of their symbols in blocks of size context 4, decode at 0.96 to 1.15 | release 1.3, bench; other draws: run record Throughput of other draws of the dense recipes, at 7e97043 | met in sustained decoding, on tiles of 48,000 symbols a slot; missed on tiles of 12,000 symbols a slot (1.49 on average, 20 of 30 draws below 1.5); open for dense4 and dense64 |
| Size | the size check allows 1.5 x the setting of 100,000 cells; planned at about 111,000 | about 117,520 cells in the size check (1.1752e+05), 118,484 from synthesis | release 1.3 | met |
| Outline | 3:2, die at most 56,250 um2 | die 290.41 x 193.59 um (56,221 um2), core 283.93 x 189.27 um | floorplan check, final DEF | met |
| Utilization | 56% | 56.9% (cells, taps and macros over the core) | floorplan check, final DEF | met |
| Signal layers | M1 to M7, M8 and M9 power only | met | floorplan check, sign-off routing | met |
| SLVT share | at most 32% of cells | 16.8% | `make verify-vt`, final DEF | met |
| Static IR drop | 3% at 1.25 x the larger case, so 2.4% at the workload | VDD 1.27% at ``u_line0_1``, VSS 1.28% at ``u_line0_0`` (24 bumps, 6 x 4) | release 1.3 | met |
| Power at the workload | | 75.4 mW, all ten macros at 3 mW (typical corner, estimate) | release 1.3 | |
| BIST power against the workload | workload is the larger case | 0.80 x the workload (estimate) | `make verify-bist-power`, release 1.3 | met |
| Scan chains | 16, within 2% of each other | 1,148 to 1,149 flops (0.09%), 5 lockup latches | floorplan check, scan shift simulation | met |
| Scan wiring | under 10% of signal wire | 3.1% | `make verify-scan-wire`, final DEF | met |
| BIST on the final netlist through the TAP and APB | all ten macros, within 20,000 cycles, passing | 11,264 cycles through each, pass; a planted fault is found at its macro and address (macro 9, address 17, through both) | `make verify-bist`, `verify-bist-fault`, `verify-bist-apb`, `verify-bist-apb-fault`, release 1.3 | met |
| Testbench, coverage | every run passes, at most twelve runs; 90% of lines and branches | 12 of 12 runs and coverage pass | release 1.3 | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30); control 95% (19 of 20) | release 1.3 | met |
| DRC, LVS, routing | no marker beyond a stock block's | the kit's DRC deck passes on 120 of 600 windows that the sign-off drew; LVS and the router's check pass | release 1.3 | met |
| Crossings, electrical, equivalence, gate-level simulation | pass | pass | release 1.3 | met |
| Hand-off views | GDS, abstract, netlists, Liberty and SPEF at SS, TT and FF, standalone constraints of each mode, scan chains; each read back by another tool | 20 views, each read back; the SPEF is the sign-off's extraction, and flat timing of the views in OpenSTA gives the sign-off's worst setup and hold slack in every mode and corner within 0.001 ps (setup +14.6 ps at SS in func, hold +9.2 ps at FF) | `make handoff`, release 1.3 | met |

## Closed and open

Closed: the specification, review and interface documents; the reference
model and its vectors; the full RTL at four candidates; the testbench with
twelve runs, coverage, the BIST and reset runs, the status reads after a
reset of one interface and the streams that break the rules; the
constraints of the three modes; synthesis, floorplan, power grid, scan
insertion and stitching, placement, clock trees, routing, GDS and the ECO
stage; the project's own checks, each seen to fail on a bad input; the
hand-off views with their read-back and flat timing, the integration notes
and the BIST programming note. The interface specification bounds the status transfers
in ``clk`` and ``pclk`` (or ``tck``) cycles, says what the status registers
show after ``presetn`` or ``trst_n`` alone, and gives the outcome of each
broken stream. Release 1.3 (d3df25b) is signed off with SIGNOFF PASS and
passes the release bars, and the pending list is empty. The closure work is
recorded class by class in `runs/` (IR drop, setup, routing, electrical,
crossings, mutants, streams, clock tree, hand-off, throughput), and the releases in the
run records Release 1.0, Release 1.1 attempt, Release 1.1, Release 1.2
and Release 1.3.

Open:

* The state loop's placed slack moves by up to 16 ps between syntheses of
  the flat netlist, with any change to the RTL text (run record Synthesis
  and the state loop; -13.2 ps at placement in release 1.3). The clock tree
  stage balances each build's loop, but the margin left after routing
  follows the draw: in release 1.3 the worst setup path at SS is the loop,
  at +14.6 ps.
* Survivors 2, 17, 29 and, in the control draw, 108 change logic that no
  legal stream reaches (run records Mutant draw on the bench, second and
  third round); the bench does not catch them. Survivor 29, numbered 28
  before the RTL change of release 1.3, is a compare in the context model
  (``dr == 2`` for chain position 1 in ``far_base_hit``) that looks
  redundant; the RTL keeps it.
* Throughput of 4x4 to 32x32 dense content meets 1.5 symbols a cycle in
  sustained decoding, on tiles of 48,000 symbols a slot (1.55 to 1.57 over
  ten draws), but misses it on tiles of 12,000 symbols a slot: draws of
  case dense's recipe at that length give 1.46 to 1.54, 1.49 on average,
  20 of 30 below 1.5, because each tile's start, its image load above all,
  takes about 5% of such a case. 1.512 is the draw of case dense, on which
  the bench's workload run passes (run record Throughput of other draws of
  the dense recipes).
* Content coded only in 4x4 blocks gives 1.226 (case dense4; its draws
  1.21 to 1.24) and case dense64 1.138, a mix of 64x64, 32x64 and 64x32
  blocks with 16x64 and 64x16; other draws of the dense64 recipe, with
  more of their symbols in blocks of size context 4, decode at 0.96 to
  1.15, and blocks of size context 4 alone at about one symbol a cycle
  (review rows R2 and R3).
* Hold closes with 9.2 ps at FF, on a path inside the context model of
  tile slot 0. Setup and hold rest on the macros' typical-only views.
* The sign-off's DRC deck runs on 120 of the die's 600 windows, which the
  sign-off draws; the other 480 are not checked in one run.
* ``rst_n`` and ``presetn`` must each be held low across two rising edges
  of their running clock, and ``presetn`` with ``psel`` low. The ready and
  valid outputs are gated by the raw pins, so a shorter pulse lets them
  rise while the registers behind them still hold their state (interface,
  section Resets).
* A status word that the core acknowledged just before ``rst_n`` can reach
  an interface's copy as the old word, the cleared word or a mix of the
  two (interface, section Status transfers).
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
that passed and failed, and takes 15 to 25 minutes in clean-clone runs
with only PATH and an empty HOME set: 18 minutes for e54d28d alone (10
passed, 0 failed), and 24 minutes for d559e24 beside the layout of release
1.2.

| Target | What it does |
|---|---|
| `make model`, `make cases` | reference model self-test and throughput estimate; regenerate the test vectors |
| `make sim`, `make sim-NAME` | the testbench's twelve runs on the RTL (some of several parts) |
| `make throughput-draws` | other draws of the dense recipes, and longer dense tiles, measured by the bench as the workload runs measure (not part of the test command; 1 to 2 minutes) |
| `make synth`, `make counts` | synthesis at the slow corner, cells by unit |
| `make place` | floorplan, scan swap, power grid, scan stitch, placement |
| `make gds`, `make eco` | clock tree, routing, finish, GDS; one ECO round |
| `make verify` | scan shift, four-state, BIST and target checks on the final netlist |
| `make handoff` | the hand-off views of the routed design, each read back by another tool (integration notes, section Hand-off views) |
| `make bump-sources` | the bump feed points of the static IR check, from the placed grid |
| `make layout-picture` | the picture above, from the final DEF |
| `make signoff` | everything from the sources to GDS, the sign-off's extraction and the ECO, the project's checks on the final design, then the sign-off command |

`make signoff` takes about two and a half to three and a half hours and up
to 36 GB. The layout stages pin eight threads, whatever the make call asks,
and the sign-off runs eight jobs. For release 1.3 its steps took 30
minutes of layout to the GDS, 26 for the sign-off's extraction, 5 for the
ECO and the scan chains, 20 for the project's checks and 97 for the
sign-off command, about three hours in one call (run record Release 1.3;
release 1.2 took 2 hours 36 minutes in one call). `make handoff` then took
70 minutes at three jobs beside the release run, and writes every
view into `build/handoff`; the integration notes (section Hand-off views)
list them and the tool that reads each one back. `signoff run
signoff/skopelos_ed.toml --release` judges the release bars on the same build.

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

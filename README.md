# Skopelos-ED

Skopelos-ED is an AV1 multi-symbol entropy decode engine. It decodes the
arithmetic-coded coefficient syntax of two tiles at once: the tiles take
turns on one two-stage range decoder, each turn decodes one or two symbols,
and each tile's state loop is two cycles of the 800 MHz core clock. Coded
tiles arrive on a 128-bit AXI4-Stream port, decoded block headers and
coefficients leave on a 64-bit valid/ready stream, and an APB register file
and an IEEE 1149.1 TAP start the March-test BIST of its ten SRAM macros. The
block is hardened flat in ASAP7 with 16 scan chains.

![Routed layout of release 1.0 (354a079)](doc/layout.png)

**No release of the current RTL is signed off yet.** Releases are named by
their commit, and a tag can stand beside one.

* **Release 1.0, 354a079**: SIGNOFF OPEN. Every
  check passed but the mutant draw (25 of 30 against 26), which stood on
  the pending list (run record Release 1.0). Its RTL stops a tile slot for
  good on some broken streams, which the current RTL no longer does.
* **Release 1.1 attempt, 11255ad**: SIGNOFF FAIL, not released. One clean
  checkout of 11255ad in the project's folder, with `build` a link to an
  empty folder, ran `make signoff PNR_THREADS=8 ROUTE_THREADS=8` in 3 hours
  53 minutes (run record Release 1.1 attempt). 26 checks passed, the mutant
  draw among them at 27 of 30. Two failed: setup at SS in func and bist by
  6.8 ps, and the bench's twenty runs against the sign-off's twelve. `make
  handoff` and `signoff run --release` were not run, since a failing design
  cannot pass the release bars.

Both failures are addressed on main but not yet through a release. The bench
is back to twelve runs at 674e42e, and `make signoff-ci` there passes the
lock, design, bench, coverage and mutant checks (27 of 30, control 19 of
20). The ECO stage gained useful skew at the macro clock pins at d0516b0.
On the routed design of 11255ad that ECO gave setup +3.2 ps and hold +9.2 ps
in the sign-off's extraction and slack check, and the project's own checks
passed, but the whole sign-off was not run on it (run record Setup at SS
after the stream change). A release from one clean checkout of main is the
next step.

The figures below come from the release 1.1 attempt at 11255ad unless a
row names another run. The RTL changed after its freeze at d6e6b37 only at
00e7b81, for the broken streams of review row T1 (run record Streams that
break the rules).

Timing, power and IR figures that involve the macros rest on their
typical-only views (timing derated by 10%), so they are estimates.

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns, 35 ps uncertainty, 5% OCV | WNS -6.8 ps in func and bist (mode bank ``u_mode_1`` into stage 1 of the range decoder), 5 endpoints; shift +708.7 ps. With the ECO of d0516b0 on the same layout: +3.2 ps | 1.1 attempt; ECO trial (slack check only) | open |
| Setup at TT and FF | | func and bist +248.4 ps at TT, +380.6 ps at FF | 1.1 attempt | met |
| Hold, every mode | 8 ps uncertainty | worst +9.2 ps at FF and +19.1 ps at SS in func, shift and bist | 1.1 attempt | met |
| Scan shift at 100 MHz, BIST at 800 MHz | met in every mode | shift met; bist shares func's -6.8 ps | 1.1 attempt | open |
| Throughput, dense coefficients in both tiles | at least 1.5 symbols a cycle | 1.512 (4x4 to 32x32); 1.226 with 4x4 blocks only; 1.138 with 64-point blocks | 1.1 attempt, bench | met for the workload, open for the other two |
| Size | the size check allows 1.5 x the setting of 100,000 cells; planned at about 111,000 | 112,345 cells in the size check, 113,163 from synthesis | 1.1 attempt | met |
| Outline | 3:2, die at most 56,250 um2 | die 290.41 x 193.59 um (56,221 um2), core 283.93 x 189.27 um | floorplan check, final DEF | met |
| Utilization | 56% | 56.7% (cells, taps and macros over the core) | floorplan check, final DEF | met |
| Signal layers | M1 to M7, M8 and M9 power only | met | floorplan check, sign-off routing | met |
| SLVT share | at most 32% of cells | 20.0% | `make verify-vt`, final DEF | met |
| Static IR drop | 3% at 1.25 x the larger case, so 2.4% at the workload | VDD 1.27% at ``u_line0_1``, VSS 1.29% at ``u_line0_0`` (24 bumps, 6 x 4) | 1.1 attempt | met |
| Power at the workload | | 75.5 mW, all ten macros at 3 mW (typical corner, estimate) | 1.1 attempt | |
| BIST power against the workload | workload is the larger case | 0.80 x the workload (estimate) | `make verify-bist-power` | met |
| Scan chains | 16, within 2% of each other | 1,148 to 1,149 flops (0.09%), 5 lockup latches | floorplan check, scan shift simulation | met |
| Scan wiring | under 10% of signal wire | 2.7% | `make verify-scan-wire`, final DEF | met |
| BIST on the final netlist through the TAP and APB | all ten macros, within 20,000 cycles, passing | 11,264 cycles through each, pass; a planted fault is found at its macro and address (status 0x20011915 through both) | `make verify-bist`, `verify-bist-fault`, `verify-bist-apb`, `verify-bist-apb-fault` | met |
| Testbench, coverage | every run passes, at most twelve runs; 90% of lines and branches | 12 of 12 runs and coverage pass at 674e42e; the 1.1 attempt had 20 runs, all passing, and failed the design check on their count | `make signoff-ci` at 674e42e; 1.1 attempt | met at 674e42e |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30); control draw 19 of 20 at 674e42e, 18 of 20 in the 1.1 attempt | `make signoff-ci` at 674e42e; 1.1 attempt | met |
| DRC, LVS, routing | no marker beyond a stock block's | the kit's DRC deck passes on 120 of 600 windows that the sign-off drew; LVS and the router's check pass | 1.1 attempt | met |
| Crossings, electrical, equivalence, gate-level simulation | pass | pass | 1.1 attempt | met |
| Hand-off views | GDS, abstract, netlists, Liberty and SPEF at SS, TT and FF, standalone constraints of each mode, scan chains; each read back by another tool | 20 views of release 1.0, each read back; the standalone constraints give the project's worst paths within 0.001 ps in every mode and corner. Not rebuilt for the current RTL | `make handoff` at release 1.0 | open for the current RTL |

## Closed and open

Closed: the specification, review and interface documents; the reference
model and its vectors; the full RTL at four candidates; the testbench with
twelve runs, coverage, the BIST and reset runs, the status reads after a
reset of one interface and the streams that break the rules; the
constraints of the three modes; synthesis, floorplan, power grid, scan
insertion and stitching, placement, clock trees, routing, GDS and the ECO
stage; the project's own checks, each seen to fail on a bad input; the
hand-off views of release 1.0 with their read-back, the integration notes
and the BIST programming note. The interface specification now bounds the
status transfers in ``clk`` and ``pclk`` (or ``tck``) cycles, says what the
status registers show after ``presetn`` or ``trst_n`` alone, and gives the
outcome of each broken stream. The mutant draw passes (27 of 30, control
19 of 20 at 674e42e) and the pending list is empty. The closure work is
recorded class by class in `runs/` (IR drop, setup, routing, electrical,
crossings, mutants, streams), and the releases in the run records Release
1.0 and Release 1.1 attempt.

Open:

* No release of the current RTL is signed off. The 1.1 attempt at 11255ad
  failed setup at SS by 6.8 ps and the bench's run count. The run count is
  fixed at 674e42e, and the ECO of d0516b0 closes setup at +3.2 ps on the
  same layout in the sign-off's slack check, but the whole sign-off,
  `make handoff` and `signoff run --release` from one clean checkout of
  main have not been run.
* The setup margin at SS after that ECO is 3.2 ps, a third of release
  1.0's, and it rests on useful skew set by hand for four macros from one
  layout (``eco_macro_clock_faster`` and ``eco_macro_clock_delay`` in the
  route settings). Any change that moves the layout needs them checked
  again. The cause is that the clock tree stage feeds each macro's clock
  from the nearest leaf, so ``u_cdf_s1_1`` is clocked 108 ps before the
  other macros. Choosing the feed by arrival is open (run record Setup at
  SS after the stream change).
* The repairs' area per period of 20 (11255ad) improved the clock tree
  stage but left routing 3 ps worse. It stays in the flow only because the
  ECO was tried on its layout.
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
* Synthesis builds the APB reset synchronizer's bypass with a redundant
  consensus term of the raw reset, which the floorplan stage removes
  (run record Crossings: the APB reset bypass and a lockup latch on a synchronizer). The equivalence check covers the
  edit, but the netlist that synthesis writes still carries the term.
* The static drop is the block's own. The level above must add nothing
  between its bumps and the block's M9 straps, and must place the block
  on its bump grid as the integration notes say (section Power).
* The abstract of release 1.0 gives VDD and VSS on M9 only, where the bumps
  land, and not on M8 as well. An M8 pin would lie under the block's own
  M9 straps, which the abstract blocks, so the level above could not reach
  it; the supply enters only through the bumps on M9.
* The hand-off SPEF and Liberty views of release 1.0 come from the layout
  tool's extraction, which read the worst setup path 6 ps worse than the
  sign-off's own. The standalone constraints hold for that netlist only.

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
that passed and failed, and takes about 25 minutes (24 minutes in a clean-clone run at c26059a with an empty environment; the commits after it change only documents).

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

`make signoff` takes about four hours and up to 36 GB. The 1.1 attempt
took 3 hours 53 minutes with `PNR_THREADS=8 ROUTE_THREADS=8` and the
default eight sign-off jobs, beside other work on the machine: layout 51
minutes, the sign-off's extraction 34, the ECO 9, the project's checks 28
and the sign-off command 110, with 16.7 GB at most in one process. At the
default of four layout threads the layout takes longer (55 minutes for
354a079, whose repairs spent less area). `make handoff` then
takes about 40 minutes at five jobs and writes every view into
`build/handoff`; the integration notes (section Hand-off views) list them
and the tool that reads each one back.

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

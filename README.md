# Skopelos-ED

Skopelos-ED is an AV1 multi-symbol entropy decode engine. It decodes the
arithmetic-coded coefficient syntax of two tiles at once: the tiles take
turns on one two-stage range decoder, each turn decodes one or two symbols,
and each tile's state loop is two cycles of the 800 MHz core clock. Coded
tiles arrive on a 128-bit AXI4-Stream port, decoded block headers and
coefficients leave on a 64-bit valid/ready stream, and an APB register file
and an IEEE 1149.1 TAP start the March-test BIST of its ten SRAM macros. The
block is hardened flat in ASAP7 with 16 scan chains.

![Routed layout of the release build](doc/layout.png)

**Release 1.0 (tag `v1.0`): not signed off.** The release was built from
one clean checkout in the project's folder (run record Release 1.0): the
layout stages at 4d74833, `make signoff` at 0e0ced1 and `make handoff` at
a3cbe84, the checkout moving forward between the steps. The commits from
4d74833 to the tag add the BIST runs over APB, the hand-off scripts and
documents, and change no RTL, constraint, synthesis or layout-stage file,
so the three steps describe one design. The verdict is SIGNOFF OPEN: 27 checks
of the sign-off command pass, and the mutant draw, which catches 25 of 30
mutants against the 26 needed, stays on the pending list, so the release is
not signed off. The figures below come from that build unless a row names
another run. The RTL has not changed since its freeze at d6e6b37.

Timing, power and IR figures that involve the macros rest on their
typical-only views (timing derated by 10%), so they are estimates.

## Targets and results

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns, 35 ps uncertainty, 5% OCV | WNS +9.7 ps in func and bist (mode bank ``u_mode_1`` into stage 1 of the range decoder); shift +663 ps | release sign-off | met |
| Setup at TT and FF | | func and bist +256.5 ps at TT, +387.4 ps at FF | release sign-off | met |
| Hold, every mode | 8 ps uncertainty | worst +9.9 ps at FF and +21.4 ps at SS in func, shift and bist | release sign-off | met |
| Scan shift at 100 MHz, BIST at 800 MHz | met in every mode | shift and bist met | release sign-off | met |
| Throughput, dense coefficients in both tiles | at least 1.5 symbols a cycle | 1.512 (4x4 to 32x32); 1.226 with 4x4 blocks only; 1.138 with 64-point blocks | release sign-off, bench | met for the workload, open for the other two |
| Size | the size check allows 1.5 x the setting of 100,000 cells; planned at about 111,000 | 111,397 cells | release build | met |
| Outline | 3:2, die at most 56,250 um2 | die 290.41 x 193.59 um (56,221 um2), core 283.93 x 189.27 um | floorplan check, final DEF | met |
| Utilization | 56% | 56.4% (cells, taps and macros over the core) | floorplan check, final DEF | met |
| Signal layers | M1 to M7, M8 and M9 power only | met | floorplan check, sign-off routing | met |
| SLVT share | at most 32% of cells | 18.6% | `make verify-vt`, final DEF | met |
| Static IR drop | 3% at 1.25 x the larger case, so 2.4% at the workload | VDD 1.27% at ``u_line0_1``, VSS 1.29% at ``u_line0_0`` (24 bumps, 6 x 4) | release sign-off | met |
| Power at the workload | | 75.2 mW, all ten macros at 3 mW (typical corner, estimate) | release sign-off | |
| BIST power against the workload | workload is the larger case | 0.80 x the workload (estimate) | `make verify-bist-power` | met |
| Scan chains | 16, within 2% of each other | 1,148 to 1,149 flops (0.09%), 5 lockup latches | floorplan check, scan shift simulation | met |
| Scan wiring | under 10% of signal wire | 2.6% | `make verify-scan-wire`, final DEF | met |
| BIST on the final netlist through the TAP and APB | all ten macros, within 20,000 cycles, passing | 11,264 cycles through each, pass; a planted fault is found at its macro and address (status 0x20011915 through both) | `make verify-bist`, `verify-bist-fault`, `verify-bist-apb`, `verify-bist-apb-fault` | met |
| Testbench, coverage | every run passes; 90% of lines and branches | 12 of 12 runs; coverage check passes | release sign-off | met |
| Mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30); control draw 19 of 20 | release sign-off | open |
| DRC, LVS, routing | no marker beyond a stock block's | the kit's DRC deck passes on 120 of 600 windows that the sign-off drew; LVS and the router's check pass | release sign-off | met |
| Crossings, electrical, equivalence | pass | pass | release sign-off | met |
| Hand-off views | GDS, abstract, netlists, Liberty and SPEF at SS, TT and FF, standalone constraints of each mode, scan chains; each read back by another tool | 20 views, each read back; the standalone constraints give the project's worst paths within 0.001 ps in every mode and corner | `make handoff` | met |

## Closed and open

Closed in release 1.0: the specification, review and interface documents;
the reference model and its vectors; the full RTL at four candidates; the
testbench with twelve runs, coverage and the BIST and reset runs; the
constraints of the three modes; synthesis, floorplan, power grid, scan
insertion and stitching, placement, clock trees, routing, GDS and the ECO
stage; the project's own checks, each seen to fail on a bad input; the
hand-off views with their read-back, the integration notes and the BIST
programming note. Every check of the sign-off command passes on the release
build but the mutant draw. The closure work is recorded class by class in
`runs/` (IR drop, setup, routing, electrical, crossings, mutants), and the
release in the run record Release 1.0.

Open (each is in `signoff/pending` or named below):

* The mutant draw catches 25 of 30 against 26 (pending row ``mutants``),
  so release 1.0 is not signed off. Survivors 2, 17 and 28 are reached by
  no stream that the interface allows, 8 needs a data beat after ``tlast``
  that the interface forbids, and 7 moves only the first status refresh
  after ``presetn``, whose timing the interface leaves open (run record
  Mutant draw on the bench, second round). The check for the sixth
  survivor rests on the specification's turn order after a core reset,
  which the plan now states.
* Survivor 28 is a compare in the context model (``dr == 2`` for chain
  position 1 in ``far_base_hit``) that, by the analysis in the mutant record,
  no scan order reaches, so that logic
  looks redundant. The frozen RTL keeps it.
* Throughput meets 1.5 symbols a cycle on the 4x4 to 32x32 workload (1.512),
  but content coded only in 4x4 blocks gives 1.226 and 64-point blocks
  1.138 (review rows R2 and R3).
* Setup at SS closes with 9.7 ps in hand, on the state loop through the
  mode banks, and hold with 9.9 ps at FF. Both rest on the macros'
  typical-only views.
* Synthesis builds the APB reset synchronizer's bypass with a redundant
  consensus term of the raw reset, which the floorplan stage removes
  (run record Crossings: the APB reset bypass and a lockup latch on a synchronizer). The equivalence check covers the
  edit, but the netlist that synthesis writes still carries the term.
* The static drop is the block's own. The level above must add nothing
  between its bumps and the block's M9 straps, and must place the block
  on its bump grid as the integration notes say (section Power).
* The abstract gives VDD and VSS on M9 only, where the bumps land, and not
  on M8 as well. An M8 pin would lie under the block's own M9 straps, which
  the abstract blocks, so the level above could not reach it; the supply
  enters only through the bumps on M9.
* The hand-off SPEF and Liberty views come from the layout tool's
  extraction, which reads the worst setup path 6 ps worse than the
  sign-off's own (+3.5 ps against +9.7 ps at SS). The standalone
  constraints hold for this netlist only, one file for each mode and
  corner, since they carry the measured clock arrivals as numbers.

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
that passed and failed, and takes about 20 minutes (21 minutes in a clean-clone run at a3cbe84 with an empty environment, beside the release hand-off).

| Target | What it does |
|---|---|
| `make model`, `make cases` | reference model self-test and throughput estimate; regenerate the test vectors |
| `make sim`, `make sim-NAME` | the testbench's twelve runs on the RTL |
| `make synth`, `make counts` | synthesis at the slow corner, cells by unit |
| `make place` | floorplan, scan swap, power grid, scan stitch, placement |
| `make gds`, `make eco` | clock tree, routing, finish, GDS; one ECO round |
| `make verify` | scan shift, four-state, BIST and target checks on the final netlist |
| `make handoff` | the hand-off views of the routed design, each read back by another tool (integration notes, section Hand-off views) |
| `make bump-sources` | the bump feed points of the static IR check, from the placed grid |
| `make layout-picture` | the picture above, from the final DEF |
| `make signoff` | everything from the sources to GDS, the sign-off's extraction and the ECO, the project's checks on the final design, then the sign-off command |

`make signoff` takes about three hours on 8 cores and up to 36 GB (2 hours
16 minutes after a 37-minute layout in release 1.0). `make handoff` then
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

Skopelos-ED plan
================

Skopelos-ED decodes the AV1 multi-symbol arithmetic code of two tiles at
once. One two-stage range decoder is shared by both tiles in alternate
cycles, so each tile owns the decoder every other cycle and keeps a state
loop of exactly two cycles. In its turn a tile decodes one symbol, or a pair
when the second symbol can be resolved in the same turn. The engine is
hardened flat in ASAP7 at 800 MHz with scan, memory BIST on its ten SRAM
macros and an IEEE 1149.1 TAP.

We harden one level because the critical loop runs from the CDF macros
through both decoder stages and back to the macro addresses. A partition
boundary on that loop would cost a port budget on the tightest path of the
design.

What is seen at the ports and registers is specified in the Skopelos-ED
interface. This plan covers how the engine meets it.

Scope
-----

The engine decodes AV1's coefficient syntax with AV1's contexts and CDF
adaptation, for all five transform-size contexts and both plane types.
Around it we made these decisions:

* The engine holds no AV1 default CDF tables. Every tile's CDFs come from
  the CDF image loaded ahead of it, or from what the slot's previous tile
  left.
* AV1 partition and prediction-mode syntax is not decoded. The engine's own
  block header takes its place and is decoded with CDFs in the mode bank.
* AV1 selects coeff_br CDFs with the size context clipped at 3. The 64-point
  range symbols therefore read and adapt the size-context-3 range records in
  the copies, and no size-context-4 range records exist.
* txb_skip and dc_sign take their above context from the level lines and
  their left context from per-tile registers. The block header gives the
  block's row and a flag that says the transform is smaller than its
  prediction block, so both contexts are formed as in AV1.

.. include:: syntax.rst

Decode pipeline
---------------

Tile 0 owns stage 1 in even cycles and tile 1 in odd ones, counted from the
first ``clk`` edge after each core reset is released, so the order of turns
starts again with tile 0 after every core reset. A turn is the two
cycles in which one tile's symbols pass through the decoder: cycle A in
stage 1 and cycle B in stage 2. While one tile is in cycle B the other is in
cycle A, so both stages are busy every cycle when both tiles have work.

Turn
~~~~

* Cycle A starts at the clock edge that reads the tile's CDF macros. The
  read data passes the tile multiplexer and the bypass. Stage 1 forms up to
  fifteen thresholds ``((rng >> 8) * (icdf >> 6) >> 1) + 4 * (N - k)`` in
  parallel, compares them with the top of ``dif`` and picks the symbol.
  Beside it, every first outcome that a candidate covers has its range and
  offset formed and normalized, with the refill bits from the byte window.
  At the end of cycle A the picked outcome's range, offset and candidate CDF
  are registered (late select).
* Cycle B runs stage 2 once, on the registered candidate (three thresholds
  for a four-symbol alphabet, one for a bit), renormalizes, refills ``dif``
  and writes the tile's ``rng`` and ``dif``. A turn of one symbol subtracts
  its bounds and normalizes here instead. The next turn's addresses for
  both copies and the mode bank are selected at the end of cycle B from
  contexts computed for every possible outcome, and pass the BIST
  multiplexer to the macro pins.

Candidates and late select
~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is the decode of the next symbol that follows from one first
outcome, with the range, offset and record that this outcome leaves. Only
the picked outcome's candidate reaches stage 2, so a candidate costs one
normalization in cycle A and a record, not a stage 2 of its own. The
package parameter ``CANDIDATES`` sets which first outcomes are covered,
outcomes 0 to ``CANDIDATES`` − 1. Five and six act as four, because a
four-symbol first symbol has no outcome left for them. We build four.

Candidates take their records from three places:

* A candidate whose record is the one stage 1 is using takes it from
  stage 1, adapted by its outcome (same-record rule, below).
* Any other coefficient record comes from the word read from the stage-2
  copy, when it is in that word (stage-2 read, below).
* A bit needs no record.

A candidate whose record is in none of these places is not valid, and when
stage 1 picks its outcome the turn ends after one symbol.

Pairs
~~~~~

A turn decodes a pair in two cases:

* The first symbol is a base or range symbol of size contexts 0 to 3, and
  the candidate of its outcome has its record. Outcomes 0 to 2 of a base
  symbol go on to the next position's base symbol and outcome 3 to the
  position's range symbol. A range symbol goes on to the next range symbol of
  the position on outcome 3 before the fourth, and otherwise to the next
  position's base symbol.
* Both symbols are equiprobable bits: signs, Golomb bits, eob extra bits
  and column literal bits. A bit that ends a coefficient pairs only with
  the sign of the next position, and only when that position's level is
  nonzero.

All other turns decode one symbol. Symbols read from the mode bank
(adaptive header symbols, all_zero, eob_pt, eob_extra, coeff_base_eob,
dc_sign) and the base and range symbols of a 64-point block are decoded by
stage 1 alone.

Each tile gets a turn every second cycle, so the engine's rate is the mean
number of symbols a turn over both tiles. With a fraction *s* of turns
skipped and a fraction *p* of the others decoding pairs, the rate is
(1 + *p*)(1 − *s*) symbols per cycle. The target of 1.5 needs *p* of at
least 0.5 without skips and 0.58 with 5% of turns skipped. Peak is two
symbols a cycle. The workload run measures 1.51 symbols per cycle on case
dense, one draw of the dense recipe at 12,000 symbols a slot (section Test
vectors). Draws of that recipe at 12,000 symbols a slot decode at 1.46 to
1.54, 1.49 on average, because each tile's start, its image load above all,
takes about 5% of such a case. With 48,000 symbols a slot they decode at
1.55 to 1.57. The target is judged on sustained decoding, on tiles of
48,000 symbols a slot, where it is met; on tiles of 12,000 symbols a slot
it is missed (run record Throughput of other draws of the dense recipes).
The model's turn-level estimate is in section Throughput estimate.

Stage-2 read
~~~~~~~~~~~~

The stage-2 copy gives the candidates one word a turn, addressed at the end
of the previous cycle B, before the outcome it serves is known. The copy
layout puts base contexts 1 with 2 and 3 with 4 in one word, so one word
often serves several outcomes.

* Before a base symbol the word is that of the position's range record when
  outcomes 0 to 2 all keep the base symbol's own record, or when the next
  base record is not known in time (the turn moved two positions), or when
  the base symbol is the last of the level pass. Otherwise it is the word of
  the base record that follows outcome 0.
* Before a range symbol it is the word of the next position's base record.

Outcome 3 of a base symbol therefore pairs only when its range record is in
that word. This choice replaces a register copy of the block's 21 range
records and saves about 6,700 cells a tile.

Same-record rule
~~~~~~~~~~~~~~~~

Two symbols of one turn can use one record, for example two range symbols
of one position or a base run on one context. AV1 decodes the second symbol
with the record already adapted by the first. The compare of each
candidate's record with stage 1's is made in cycle A from the tile's
registered decode state and level map, not from read data, so it stays off
the loop. On a match, candidate *j* takes stage 1's record adapted by
outcome *j*, which is formed in cycle A beside the thresholds. One chained
update (adapted by the first outcome, then by the second) is queued for
that record.

Level-map ports
~~~~~~~~~~~~~~~

Each tile's level map has one read port, used once in cycle A and once in
cycle B at positions after the one being decoded, and one write port. A
turn can settle two levels. The first is written at the end of cycle B and
the second one cycle later, and the context model forwards that level to
the read of that cycle.

Write-back queues and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Adapted records are not written in place. Each tile has a copy queue of
four words and a mode queue of one word, filled at the end of cycle B. A
turn pushes at most two copy words, one when both records share a word, and
an update to a queued word merges into its entry. Each queue drains one
word a turn at the edge that starts cycle B, a copy word into both copies,
so the two copies differ only while a word waits. One mode entry is enough,
because a turn adapts at most one mode-bank record and the entry drains
before the next push.

The queues and the bypass keep these ordering rules:

* Every read (both copies and the mode bank) returns the newest value of
  each record. Its address is compared at the end of cycle B with the queue
  as cycle A will see it, including the words pushed at that edge, and the
  matches are registered. Merging leaves at most one entry a word, so a
  matching entry replaces the read data through an AND-OR.
* Updates of one record are applied in the order in which they were made,
  and a merge keeps the later value.
* A write-back never passes a CDF image word of the next tile, and an image
  word is written only when both queues are empty.
* A SAVE reads the copies and the mode bank only after the queues have
  drained, so the saved image holds every update of the tile.

Skip rules
~~~~~~~~~~

A tile skips its turn, leaving its state unchanged, in these cases:

* Its byte window holds fewer than 64 bits, unless the tile's last beat has
  reached it or a data beat is appended in the same cycle and it holds at
  least 32. A turn reads at most 26 bits, and only the first 13 before the
  appended beat lands.
* Its output FIFO has fewer than four free words. A turn settles at most
  two, and two more may still wait in the tile's output register.
* Its copy queue holds four words. One drains at the end of cycle A, which
  leaves room for the turn's two.
* Its next symbol is still being set up: the all_zero context from the
  level lines, the search for the level pass's first position, or the sign
  pass passing a zero level.
* It is loading a CDF image or sending a saved one, or it has no tile.

After ``s_axis_tlast`` the window refills with zero bits, as AV1 reads past
the end of a tile. The window is emptied when the tile ends.

Tiles and CDF images
~~~~~~~~~~~~~~~~~~~~

Descriptor, image and data beats of one slot pass the slot's input FIFO in
stream order. A tile ends when its end-of-tile header is decoded, and its
data beats up to the one with ``s_axis_tlast`` are then discarded. The next
tile's image is written into both copies and the mode bank only after
three things, in this order: the tile has ended, its queues have drained and
its saved CDFs (when SAVE was set) have left on the decoded port. Decoding
of the new tile starts after the last image word is written. An image may
therefore follow the previous tile's last beat at once, and it waits in the
FIFO.

64-point blocks
~~~~~~~~~~~~~~~

The base records of size context 4 are in the mode bank, which stage 1
alone reads. A 64-point block therefore decodes its base and range symbols
one a turn, with the mode-bank address selected at the end of cycle B from
per-outcome contexts, as for the copies. Its bits pair as in other blocks.
Blocks of size context 4 alone therefore decode at about one symbol a
cycle. Dense content is coded with small transforms, so the target of 1.5
symbols per cycle applies to blocks of 4x4 to 32x32. The 64-point rate
(``symbols_per_cycle_64``) is reported beside it: 1.14 on case dense64,
whose mix holds 64x64, 32x64 and 64x32 blocks with 16x64 and 64x16 blocks
(section Test vectors). Only 8,581 of its 12,998 symbols are in blocks of
size context 4. The rest are in its 16x64 and 64x16 blocks, which pair as
usual, and in block headers. Other draws of the dense64 recipe, with more of
their symbols in blocks of size context 4, decode at 0.96 to 1.15.

Units
-----

There is one module a file. Units marked x2 are instantiated once a tile.
Each tile's sequencer holds its bit window, CDF store, context model and
level map.

============================  =================================================
Module                        Role
============================  =================================================
``skopelos_ed``               top level, wiring only
``ed_pkg``                    widths, ``CANDIDATES``, record formats, macro
                              numbers
``ed_stream_in``              AXI4-Stream slave, steers beats by
                              ``s_axis_tdest`` into the input FIFOs, drives
                              ``s_axis_room``
``ed_bit_window`` (x2)        byte window of up to 192 bits between the input
                              FIFO and the decoder, zero bits past
                              ``s_axis_tlast``
``ed_range_decoder``          stage 1, candidate ranges, late select, stage 2,
                              renormalization, state of both tiles
``ed_cdf_store`` (x2)         copies and mode bank, stage-2 read, candidate
                              records, adaptation, write-back queues, bypass
``ed_context_model`` (x2)     coefficient contexts from the level map, the
                              level lines and the left-context registers
``ed_level_map`` (x2)         32 x 32 levels of 4 bits (clipped at 15) in
                              flops, cleared for every transform block, one
                              read port and one write port
``ed_syntax_sequencer`` (x2)  block header and coefficient syntax, image load
                              and save, tile start and end
``ed_output``                 output FIFOs, slot arbitration, ``dec_*``
``ed_apb_regs``               APB register file and its side of the crossings
``ed_mbist``                  BIST controller, comparators, fail capture
``ed_tap``                    TAP controller, instruction and data registers
``ed_sram_256x128``           copy macro wrapper with the BIST multiplexer
``ed_sram_64x256``            mode bank macro wrapper, as above
``ed_sram_256x64``            level-line macro wrapper, as above
``ed_clock_gate``             ICG clock gate
``ed_sync``                   two-flop synchronizer with a synchronous clear
``ed_reset_sync``             reset synchronizer
============================  =================================================

Memories
--------

Each tile has five single-port macros. All their Liberty views are typical
only, so every timing figure that involves a macro is an estimate, and the
macros are derated by 10%. The view gives 218 ps from clock to read data
and 50 ps setup, so we budget 240 ps and 55 ps.

=================  ===================  ============  =======================
Instance (tile t)  Macro                Size (um)     Holds
=================  ===================  ============  =======================
``u_cdf_s1_t``     ``fakeram_256x128``  16.72 x 84.0  base and range records
                                                      of size contexts 0 to
                                                      3, read by stage 1
``u_cdf_s2_t``     ``fakeram_256x128``  16.72 x 84.0  the same, read for
                                                      the candidates
``u_mode_t``       ``fakeram7_64x256``  33.25 x 46.8  other coefficient CDFs,
                                                      block header CDFs
``u_line0_t``      ``fakeram_256x64``   16.72 x 42.0  luma above context, 16
                                                      bits a 4-sample column
``u_line1_t``      ``fakeram_256x64``   16.72 x 42.0  chroma above context
=================  ===================  ============  =======================

A coefficient word holds two 64-bit records. The record formats and the
allocation of every macro are given in section Syntax.

The copies and the mode bank have two slots a turn: a read at the edge that
starts the tile's cycle A, and a write at the edge that starts its cycle B.
The write slots serve the two queues, and the mode bank's read slot serves
stage 1. The image load and the save use the copies and the mode bank
outside these slots, while the tile does not decode. The level lines are
cleared when a tile starts, read when a block starts and written when it
ends, one word a cycle outside the turns.

Clocks, resets and crossings
----------------------------

========  =======  ===========  =========================================
Clock     Period   Reset        Serves
========  =======  ===========  =========================================
``clk``   1.25 ns  ``rst_n``    decoder, streams, macros, BIST controller
``pclk``  5 ns     ``presetn``  APB register file
``tck``   20 ns    ``trst_n``   TAP
========  =======  ===========  =========================================

Resets
~~~~~~

``rst_n`` and ``presetn`` assert at once and are released through
``ed_reset_sync`` after two edges of their own clock. With ``test_mode``
high the pins bypass the synchronizers, so the tester controls them.
Registers behind these resets use synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset. Every ready and valid output is
additionally gated by the asynchronously asserted reset of its domain. With
each reset held low across two rising edges of its running clock, and
``psel`` low for ``presetn``, as the interface requires, the registers
behind the gates are clear when the pin rises, so no port accepts or offers
a transfer while the logic behind it is in reset.

The TAP is the exception. IEEE 1149.1 expects the controller to follow
``tms`` from the first ``tck`` edge after ``trst_n`` rises, so the
controller, the instruction register and the command request flop reset
asynchronously on ``trst_n`` (``DFFASRHQNx1``, nine flops, off the chains).
A TAP that has not seen ``tck`` since ``trst_n`` thus holds no command
request. Its acknowledge synchronizers (``ed_sync`` with its synchronous
clear), the status request and the BIST configuration clear while the
controller is in Test-Logic-Reset, at a ``tck`` edge. The status request
and ``tdo``, which has no reset, are thus unknown from power-up until
``tck`` first runs, which touches only the TAP's own status transfer. In
``clk`` both TAP request synchronizers are also held clear while a
synchronized copy of ``trst_n`` is low.

A reset of one domain alone has these effects, which the interface states
at the ports:

* ``rst_n`` clears the FIFOs, both tiles, the output and the BIST controller.
  A run in progress is abandoned and the macros return to the decoder. APB
  and TAP registers keep their values. When the core leaves reset it
  acknowledges and drops any request that is already high, so a command
  pending from APB or from a TAP whose ``tck`` has stopped is not run.
* ``presetn`` returns the APB registers to their reset values. Decoding and
  a BIST run go on. A command that the core has already seen runs, and one
  it has not seen is lost.
* ``trst_n`` resets the TAP as above, and affects the core as ``presetn``
  does.

Starting BIST clears the engine as a core reset of the stream input, the
tiles and the output does. The CDFs and level lines are overwritten by the
March test, so every slot's next tile must load an image.

Crossings
~~~~~~~~~

Every crossing has ``clk`` on one side and uses ``ed_sync`` only. Each
interface has two four-phase handshakes with the core:

* A command handshake from APB or the TAP into ``clk`` carries a BIST
  start with its background and pause.
* A status handshake from ``clk`` into ``pclk`` and into ``tck`` carries
  the status word and the cycle count, and repeats continuously.

Handshake data is held stable from request to acknowledge, so the data
paths need no synchronizer. Data registers have no reset, and only request
and acknowledge do. A side raises a new request only when its synchronized
acknowledge is low, so a handshake that a reset cut short completes before
the next one starts. A word in flight when one side resets arrives as it
was sent, or not at all, except a status word that the core has
acknowledged when ``rst_n`` asserts: the reset drops the acknowledge, and
the core's data register may load the cleared word while the interface
takes it.

Test
----

Scan
~~~~

About 17,900 flops are scanned, 8,192 of them in the level maps. They form
16 chains of about 1,117 flops, which the 2% limit lets differ by at most 22
flops. We balance them to within one flop. A shift at 100 MHz then takes
about 11.2 us a pattern.

* Flops are swapped for scan flops after the floorplan. ``SDFHx1`` has only
  a QN output, so every stage inverts and the chain definition records the
  polarity of each chain.
* Chains are stitched after the first global placement, in placement
  order. Each chain takes its flops one clock domain at a time, so it
  crosses between domains at most twice.
* A lockup latch (``DLLx1``) is placed wherever a chain passes from one of
  ``clk``, ``pclk`` and ``tck`` to another, because their trees differ in
  insertion delay and the shift would otherwise race at FF.
* The falling-edge ``tdo`` flop is the first stage of its chain, fed from
  the scan input, and the other ``tck`` flops follow it. No rising-edge
  flop feeds it, so no bit moves two places in one shift cycle.
* The reset synchronizers and the asynchronously reset TAP flops stay off
  the chains. The two-flop synchronizers are scanned, and a first stage
  never ends a chain or a clock domain's run.
* ``scan_en`` reaches every scan flop through its own buffer tree, timed in
  ``shift``.

On the placed design the ordered chains take 47 mm of hops against about
1,100 mm of signal wire by half perimeter, 4.3% against the 10% limit.

Memory BIST
~~~~~~~~~~~

``ed_mbist`` runs one March test on logical addresses of all ten macros at
once through the wrapper multiplexers, each macro stopping at its own last
address. In March notation, with background a and its complement b:

  ⇑(w a); ⇑(r a, w b); ⇑(r b, w a); ⇓(r a, w b); ⇓(r b, w a); pause;
  ⇑(r a, w b); pause; ⇓(r b)

A single-port macro does one operation a cycle, so the run takes 12 cycles a
word, 12 x 256 = 3,072 cycles for the largest macros, plus two pauses. At the
default pause of 4,096 cycles a run takes 3,072 + 2 x 4,096 = 11,264 cycles
(14.1 us), against the limit of 20,000. A pause of up to 8,464 cycles
stays within it.

The multiplexer select is one register in ``ed_mbist``, set to 0 in
``func`` and 1 in ``bist`` by case analysis. The multiplexers sit on every
macro input, so they are part of cycle B of the loop. A comparator on each
macro's read data records the first failure with its macro, address and
element, and a fail bit for each macro. APB and the TAP both start runs and
read the same status, through the registers given in the interface.

Floorplan
---------

The outline is a 3:2 rectangle at 56% utilization, counting cells, taps and
macros over the core area. It is set from the synthesized area, the cell
area of the netlist after the scan swap:

  core area = (1.12 x cell area + tap area + macro area) / 0.56,
  width = √(1.5 x core area), height = width / 1.5

The 12% covers the growth of the cells in placement, the clock tree and hold
repair. The macros take 11,540 um2 (four copies of 1,404 um2, two mode banks
of 1,556 um2 and four level lines of 702 um2). The first estimate of 11,000
um2 of cells gave a core of about 246 x 164 um. The latest placed netlist
gives 290.8 x 193.9 um, and the outline is frozen from the netlist with the
RTL.

Macro row
~~~~~~~~~

All ten macros stand in one row along the south edge, which has no pins.
Every macro has its signal pins on its west edge in M4, so it is placed R0
or MY only. Pin edges face each other across channels kept free of cells,
and the two copies of a tile abut on their edges without pins.

::

   west                                                        east
   |Ls0|chA|  M0  |ch2|C2_0|C1_0|ch3|C1_1|C2_1|ch4|  M1  |chB|Ls1|
    MY        MY        R0   MY       R0   MY        R0       R0

``Ls`` is a tile's two level lines stacked (84.19 um), ``M`` its mode bank
and ``C1`` and ``C2`` its copies read for stage 1 and for the candidates.
The stacks stand flush with the west and east core edges.

The two macros of a stack stand 0.192 um apart, four M4 tracks. The level
line's lowest signal pin (``rd_out[0]``) lies 0.048 um above its foot, and
its whole outline is an M4 obstruction, which counts as wide metal. The
layer's spacing table asks 0.072 um between wide metal and a minimum-width
wire, so the upper macro's first pin would sit 0.024 um too close to the
lower macro if they abutted, and the router left a spacing fault at each
stack. One track (0.096 um clear) meets the table. We take four, so that
the end-of-line keep-out (0.048 um) and the corner spacing of the wire and
via at that pin also stay clear of the lower macro, and the gap keeps the
upper macro's pins on the M4 grid. The stack then ends 88.5 um above the die
edge with its halo, under the side pins' floor at 90 um.

The macros take 166.8 um of the width, and the five channels share the
rest, about 124 um on the latest outline, in proportion to the pins facing
each channel:

========  ============================  ===========  ====================
Channel   Pin edges                     Signal pins  Share of free width
========  ============================  ===========  ====================
chA, chB  one level-line stack          278          10.4% each
ch2, ch4  mode bank and a stage-2 copy  788          29.6% each
ch3       both stage-1 copies           534          20.0%
========  ============================  ===========  ====================

Above the row the units are placed along the data flow. Stage 1 is over
ch3 and stage 2 spans ch2 to ch4. Each tile's level map and context model lie over
its own macros, with its sequencer and bit window above them. The stream
input is in the west above the level-line stack, and the output FIFOs are
in the east. APB, TAP and the BIST controller are at the north centre.

Pins
~~~~

=================  ====================================================  ====
Edge               Ports                                                 Pins
=================  ====================================================  ====
west, above 90 um  ``s_axis_*``                                          151
east               ``dec_*``                                             68
north              ``clk``, ``rst_n``, APB, TAP, scan and ``test_mode``  128
south              none
=================  ====================================================  ====

Clock tree
----------

The ``clk`` root is placed at the centre of the standard-cell area above the
macro row, midway between the top of the row and the top of the core, and
fed from the ``clk`` pin at the north centre. The macros' clock pins hang on
the register tree, so the loop's launch at the macros and its capture at the
registers see the same tree. We bound the skew at 50 ps in the tree builder,
which the loop margin carries.

Each macro clock pin has a buffer of its own, and the point of the tree that
feeds it sets the macro's arrival. A loop macro takes part in both cycles of
the state loop. Its address and write data come from registers and end
cycle B at the macro, and its read data leave the macro and end cycle A at
the stage-1 registers. A macro clock that arrives d later than before gives
cycle B d more time and takes d from cycle A, so setup is best where the two
halves have the same slack::

   d = (slack of cycle A − slack of cycle B) / 2

By the budget of the state loop, cycle A has 140 ps more in hand than cycle
B, so the macros should be clocked about 70 ps after the registers. The
clock tree stage measures the two halves of each macro instead, on the
placed design with the tree built, and feeds the macro from the point of the
tree that comes nearest the balanced arrival. It finds the macros as block
instances and the loop registers as the registers that their paths start or
end at, and it tries a few points within 40 um of the pin, keeping the one
that leaves the worst half of the loop best. Macros with a tenth of the
period in hand on both halves (the level lines) keep a feed at the depth of
the registers.

On the placed design of 013c721 a feed at the registers' depth arrives at
about 311 to 318 ps at SS. The stage kept the mode banks at 289 and 296 ps
and the stage-1 copies at 292 and 315 ps, where the read-data half is the
worse one by 2 to 21 ps, because no point within reach arrives earlier. The
stage-2 banks went to 402 and 416 ps, which leaves their address half
+58 and +76 ps and their read-data half over 200 ps. The worst half of the loop before repair went from -119.9 ps
(a stage-1 copy fed 120 ps early) to -37.5 ps.

Clock gating uses ICG cells behind ``ed_clock_gate``:

* one for each group of four level-map rows, eight a tile (512 flops each)
* one for each entry of the input and output FIFOs, opened only by a push to
  that entry, 24 in all
* one for the BIST controller's run configuration, March sequencer and run
  length, open at a launch and in each step of a run

Every gate takes ``scan_en`` as its test enable. The tile state, the
write-back queues and the BIST controller's handshake and status flops hold
with enables on ``clk``.

``pclk`` and ``tck`` have small trees in the north.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only.

* Cell rails on M1 and M2 follow the rows.
* Straps on M5 and M6 join the rails, every 5.4 um.
* M7 straps every 10.8 um, and M8 and M9 straps of 1.6 um in VDD and VSS
  pairs every 6.25 um (an eighth of the bump pitch), form the mesh that
  reaches the bumps.
* Over each macro a macro grid joins its M4 supply pins to M5 straps every
  2.7 um, and these reach M6 and M7.
* The level-line macros have wider M5 straps (0.216 um) and M7 straps of
  their own every 5.4 um, joined to M8.

The bumps form a 50 um array centred on the die, VDD and VSS alternating as
a checkerboard, and each bump is fed over its pad footprint (16 um) from the
M9 straps.

The array's alignment to the die is chosen so that the die holds the most
bumps. With a pad of width p on a pitch P, a die of width W holds
floor((W − p) / P) + 1 columns whose pads lie wholly on it, and the same
holds for rows. On the frozen die of 290.41 x 193.59 um that is 6 columns
and 4 rows, 24 bumps, against 5 x 3 with a bump at the die's centre. The
array is centred, so the die's centre falls midway between four bumps. The
outer bumps then stand 20.2 um from the west and east edges and 21.8 um
from the south and north edges, at (20.206 + 50i, 21.795 + 50j) um for
i = 0 to 5 and j = 0 to 3. VDD is at the south-west bump, so each
lower corner, where the level-line stacks draw their current, has a bump of
each net within 50 um. Over a pad, 16 um wide, two or three M9 straps of the
pad's own net pass at any offset, because the pairs repeat every 6.25 um.

This rests on one assumption: the level above has a uniform 50 um bump grid
over the block's whole outline, whose VDD and VSS alternate as a
checkerboard, and it can place the block so that a VDD bump falls at
(20.206, 21.795) um in the block's coordinates. The rule for the SoC is in
the integration notes, section Power.

The limit is 3% per rail at 1.25 times the larger of the dense-decode
workload and a full BIST run, with 3 mW for each enabled macro. A BIST run
enables all ten macros but little logic, and the workload enables the
decoder and at most all ten macros, so the workload with all ten macros
counted bounds both. Static drop is linear in current, so we hold that
workload to 3% / 1.25 = 2.4%. The block is flat, so the whole budget is
its own.

Our estimate is 30 mW of logic and clock plus 30 mW of macros, 60 mW over
the 0.056 mm2 core (about 1.1 W/mm2). Both figures are estimates until the
workload run gives the activity.

Budgets
-------

State loop
~~~~~~~~~~

A loop cycle must meet 1,250 ps at SS, 0.63 V and 100 C, less 35 ps of
uncertainty, with 5% OCV on the path, so a path may take up to
(1,250 − 35) / 1.05 = 1,157 ps. The first split is below, with macro
figures derated by 10% and register figures from the kit's RVT flops at SS.

===================================  ============  ============
Step                                 Cycle A (ps)  Cycle B (ps)
===================================  ============  ============
macro clock to read data             240
register clock to output                           100
tile multiplexer and bypass          50
threshold products                   300           300
compare and pick                     150           120
late select                          60
renormalization and refill                         250
address select and BIST multiplexer                140
register or macro setup              25            55
total                                825           965
left for wire and skew               332           192
===================================  ============  ============

Candidate ranges and the same-record adaptation run beside stage 1 in cycle
A, and the late select closes it. Cycle B is still the tighter, so the RTL
moves work into cycle A until placed timing on both is within 5% of the
period. SLVT cells are used on the loop first, within the limit of 32% of
cells.

Cells
~~~~~

========  ========  ==================================================
Estimate  Measured  Unit
========  ========  ==================================================
14,000    8,400     range decoder with four candidates
27,000    46,400    context models and level maps (4,400 and 16,900 to
                    20,700 a tile, 4,096 level flops a tile)
10,000    25,900    CDF stores and queues (about 13,000 a tile)
3,000     15,400    sequencers (about 7,700 a tile)
3,500     7,800     stream input (2,100) and bit windows (about 2,800 a
                    tile)
2,000     2,200     output
4,000     4,600     APB, BIST controller and comparators, TAP
1,500     1,400     macro wrappers' BIST multiplexers
65,000    112,200   total
========  ========  ==================================================

The measured column is a build with the units kept apart, whose total is
0.7% above the flow's netlist of 111,397 cells. The plan sizes the block at
that netlist, about 111,000 cells, in place of the first estimate of 50,000.
The difference is state held in flops. Each tile's level map keeps 4,096
level bits in flops with their write enables, the context model reads them
through wide multiplexers, and each CDF store keeps its write-back queues
and the mode record in flops. Level maps, context models and CDF stores hold
72,000 cells, two thirds of the block. The size check allows 1.5 times the size setting of 100,000 cells, so
the netlist is within it.

``CANDIDATES`` stays at four, since three leave outcome 3 without a
candidate and five or six build the same logic. Nothing is added or removed
to reach a size.

Timing modes and constraints
----------------------------

=========  =========================  ===================================
Mode       Clocks                     Case analysis
=========  =========================  ===================================
``func``   ``clk`` 1.25 ns, ``pclk``  ``scan_en`` = 0, ``test_mode`` = 0,
           5 ns, ``tck`` 20 ns,       BIST select 0
           asynchronous
``shift``  every clock at 10 ns,      ``scan_en`` = 1, ``test_mode`` = 1
           timed together
``bist``   as ``func``                ``scan_en`` = 0, ``test_mode`` = 0,
                                      BIST select 1
=========  =========================  ===================================

Each mode is timed at SS and FF, with hold at both. The constraints are
arranged by clock and then by interface, on these principles:

* Port budgets are the specification's: 560 ps on the bitstream port, 500
  ps on the decoded port, 2.5 ns each way on APB, and 40% of the period on
  the TAP and scan ports. The bitstream port leaves about 620 ps between
  pin and register and the decoded port about 680 ps. ``s_axis_tvalid``
  and ``s_axis_tdest`` pass the next room and ready logic in that time, as
  the exact room rule needs with registered outputs, and ``dec_ready`` the
  output register's load enable. Every other input of the two ports is
  registered at the boundary.
* Clock uncertainty is 35 ps for setup and 8 ps for hold.
* OCV is 5%, and the macros' typical-only views get a further 10% derate.
* Every crossing between asynchronous clocks is bounded with
  ``set_max_delay -ignore_clock_latency`` at the period of the faster
  clock (1.25 ns) and released from hold with ``set_false_path -hold``. The
  handshake holds its data for at least two receiving cycles, so this
  bound is safe. Every other exception carries its reason beside it.
* In ``shift`` every clock comes from one source and no crossing is
  excepted. The lockup latches carry hold between the trees.

Verification
------------

The reference model (encoder and decoder of the same syntax) comes before
the RTL, and the self-checking testbench is written from this plan and the
interface, apart from the RTL. Its workload run (dense coefficients in both
slots) measures ``symbols_per_cycle`` and gives the activity for power. Each
finding of the Skopelos-ED design review names the run that covers it. The
scan shift, the BIST run through the TAP and a four-state reset simulation
also run on the final netlist.

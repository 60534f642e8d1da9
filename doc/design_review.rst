Skopelos-ED design review
=========================

The plan was reviewed before design work started, by readers who had no
part in it and saw only the targets and the plan. Each finding below was
shown with a concrete failing case and fixed in the plan. Rows O, L and B
come from that review (ordinary operation, limits and mode changes,
budgets). Rows S come from a second reading of the corrected plan against
AV1 and IEEE 1149.1. Rows R come from a review of the revised decode
pipeline (the stage-2 read aimed a turn ahead, candidates normalized in
cycle A, the new queue, level-map and FIFO sizes), held the same way. Rows T
are changes after the RTL freeze. T1 comes from bench runs on streams that
break the interface's rules, T2 from the crossing check of the sign-off,
and T3 from a comparison of the all_zero contexts with AV1's.

The last column names the testbench run (``test=NAME``) or flow step that
shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two range symbols of one position (a level-9 coefficient) read the
       same record in one turn. Stage 2 gets the record before the first
       symbol's update, where AV1 decodes the second symbol with the
       updated CDF, so a window value near a threshold decodes the wrong
       symbol. The queue merge then keeps only one of the two updates.
       Base runs on one context fail the same way.
     - high
     - Each candidate's record is compared with stage 1's in cycle A, from
       the tile's registered decode state and level map. A candidate whose
       record matches stage 1's takes stage 1's record adapted by its own
       first outcome, and one chained update is queued. The compare is off
       the loop.
     - ``test=tiles`` (case chains), ``test=mix``
   * - O2
     - The candidates of one turn need records from different places: the
       next position's base record after outcomes 0 to 2, this position's
       range record after outcome 3 (base context 23 at one position,
       base context 24 and range context 17 after it). One read of the
       stage-2 copy returns one word of two records, so a fixed pairing
       rarely covers both and four candidates act like three, about 1.35
       symbols per cycle.
     - high
     - The stage-2 read is aimed a turn ahead (Skopelos-ED plan, section
       Stage-2 read). Before a base symbol it reads the word of the
       position's range record in three cases: outcomes 0 to 2 all keep the
       base record, the next base record is not known in time, or the base
       symbol is the last of the level pass. Otherwise it reads the word of
       the base record after outcome 0. Before a range symbol it reads the
       word of the next position's base record.
     - ``test=workload`` (FIGURE symbols_per_cycle, 1.51)
   * - O3
     - The mode bank cannot hold what was given to it. The coefficient CDFs
       outside the copies need 18,720 bits in 16-bit fields against
       16,384, and AV1 partition and intra-mode CDFs would add about 12,000.
     - high
     - The mode bank packs 15-bit values with 6-bit counters, so every
       remaining coefficient CDF fits and the rest holds the block header
       CDFs. AV1 partition and prediction-mode syntax is not decoded, and
       the plan says so.
     - allocation table in the plan (section Syntax), ``test=mix`` over
       every size context and both plane types
   * - O4
     - The mode bank cannot be addressed a turn ahead. The eob_extra
       context follows from the eob_pt outcome, and a 64-point base symbol
       follows from the previous outcome, so the address does not exist
       when the read must start.
     - medium
     - The mode bank is addressed like the copies, from per-outcome
       contexts selected at the end of cycle B. 64-point transform blocks
       decode their base and range symbols one a turn, and their rate is
       reported as a figure of its own.
     - ``test=dense64`` (FIGURE symbols_per_cycle_64), ``test=mix``
   * - O5
     - One ``s_axis_tready`` lets a slow tile starve the other. With tile 0
       using 4 bits a turn and tile 1 using 24, and the source alternating
       beats, tile 0's FIFO fills, its waiting beat blocks the port and
       tile 1 skips five turns of six (0.875 symbols per cycle).
     - medium
     - ``s_axis_room`` gives each slot's room, and the source presents a
       beat only for a slot with room.
     - ``test=flow``
   * - L1
     - A CDF image that follows the previous tile's last beat at once is
       written into the macros while that tile still decodes from its
       window. The old tile reads the new records, its queue drains over
       the image and its saved CDFs are the new tile's.
     - high
     - Image beats pass the slot's input FIFO in stream order and are
       written only after the previous tile has ended, drained its queue
       and sent its saved CDFs.
     - ``test=tiles``
   * - L2
     - A TAP released through a synchronizer stays in Test-Logic-Reset for
       two ``tck`` edges after ``trst_n`` rises, so the tester's TMS
       sequence lands in the wrong state. With ``trst_n`` low and ``tck``
       stopped, synchronously reset TAP flops never reset and a stray BIST
       request can reach the core.
     - high
     - The TAP controller and instruction register reset asynchronously
       from ``trst_n`` and stay off the chains. In the core domain the TAP
       request synchronizers are held clear while a synchronized copy of
       ``trst_n`` is low.
     - ``test=reset_tap``, the four-state reset simulation with ``tck``
       stopped
   * - L3
     - A port accepts a transfer at the first edge after its reset
       asserts. ``s_axis_tready`` is a synchronously reset register and
       stays high to the next edge, so a beat is retired upstream and lost.
       ``pready`` does the same under ``presetn``.
     - high
     - Every ready and valid output is qualified by the asynchronously
       asserted reset of its domain.
     - ``test=reset_core``, ``test=reset_apb``
   * - L4
     - At the end of a tile the window holds fewer than 64 bits and the
       FIFO has no more of the tile, so the tile skips every turn, or it
       pulls the next tile's bytes into its window.
     - high
     - ``s_axis_tlast`` marks the tile end. After it the window refills
       with zero bits, as AV1 reads past the end, the skip rule for bits no
       longer applies, and the window is emptied when the tile ends.
     - ``test=tiles``
   * - L5
     - A reset of one domain while the other captures a BIST status word
       gives the old word, zeros or a mix, depending on sub-nanosecond
       phase.
     - medium
     - Handshake data registers have no reset, only request and
       acknowledge do, and the handshake tolerates a reset of either side.
       The interface specification states the outcome.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_tap``
   * - B1
     - The context model and level map were budgeted about 9,000 cells
       low. The 8,192 level flops need hold gates (the kit has no flop with
       an enable), 2,048 write enables and 8,448
       neighbour-read cells, about 27,000 cells. The BIST wrapper
       multiplexers and comparators were in no line.
     - medium
     - The budget was raised to about 65,000 cells at four candidates, and
       the outline is set from the trial synthesis.
     - cell count by unit in the trial synthesis
   * - B2
     - A clock root at the centre of a 240 x 160 um core with the macro row
       up to y = 84 um falls inside the cell-free channel between the
       stage-1 copies.
     - medium
     - The root is placed at the centre of the standard-cell area above the
       macro row and fed from the north-centre pin.
     - insertion delay and skew report of the clock tree run
   * - S1
     - AV1 selects coeff_br CDFs with the size context clipped at 3, so a
       64-point block must read and adapt the size-context-3 range records.
       The plan kept separate size-context-4 range records in the mode
       bank, which drift from the records that AV1 adapts.
     - high
     - No size-context-4 range records exist. 64-point range symbols read
       and adapt the size-context-3 records in the copies.
     - CDF selection in the model, ``test=dense64``
   * - S2
     - The txb_skip and dc_sign contexts need the left neighbour and
       whether the transform is smaller than its prediction block. The plan
       gave only the above context from the level lines.
     - high
     - The block header carries the block's row and a flag for a transform
       smaller than its prediction block. Per-tile registers hold the left
       context, and the contexts are formed as in AV1.
     - ``test=mix``, ``test=workload``
   * - S3
     - ``trst_n`` released with ``tck`` idle leaves the TAP's request flop
       unreset, so a 1 left there starts BIST.
     - high
     - The TAP's command request flop, controller and instruction register
       reset asynchronously from ``trst_n``. Its acknowledge synchronizers
       clear synchronously while the controller is in Test-Logic-Reset,
       which ``trst_n`` forces at once.
     - ``test=reset_tap``
   * - S4
     - A core reset after a TAP-started run, with ``tck`` stopped, leaves
       the TAP's request high. The reset core sees it as new and runs BIST
       again.
     - medium
     - After a core reset the core acknowledges a request that is already
       high and drops it.
     - ``test=reset_core``
   * - R1
     - The trial synthesis counts about 116,000 cells against the limit of
       100,000. The level maps take about 24,000 cells a tile, most of it
       the 1,024-way neighbour read, and dropping a candidate saves far
       less than the overrun.
     - high
     - Closed by resizing. The neighbour read was rebuilt as one-hot row
       and column decodes feeding AND-OR trees, which saved about 2,600
       cells, but it was not moved to registers and the read port keeps its
       width. The plan sizes the block at the measured netlist of about
       111,000 cells, which the size check allows (1.5 times its setting of
       100,000 cells).
     - synthesis cell count by unit, size check of the sign-off
   * - R2
     - Dense content coded only in 4x4 blocks carries the most setup turns
       per symbol, and the model's looser pair rules already give only
       1.51 there, so the RTL falls below 1.5.
     - high
     - Open. The rate is now measured and reported on its own. Recovering
       outcome-3 pairs and forming the all_zero context during the header
       are the candidate fixes.
     - ``test=dense64`` (FIGURE symbols_per_cycle_4x4, 1.23 on case
       dense4)
   * - R3
     - The throughput target names no block size, but blocks of size
       context 4 (64x64, 32x64, 64x32) decode their base and range symbols
       one a turn, so alone they decode at about one symbol a cycle. Case
       dense64, which adds 16x64 and 64x16 blocks (8,581 of its 12,998
       symbols in blocks of size context 4), measures 1.14. Other draws of
       the dense64 recipe, with more of their symbols in blocks of size
       context 4, decode at 0.96 to 1.15.
     - medium
     - None in this revision. The workload keeps the plan's 4x4 to 32x32
       content, and the 64-point rate is reported beside it as an open
       point against the target.
     - ``test=dense64`` (FIGURE symbols_per_cycle_64)
   * - R4
     - A tile without LOAD could read level-line words that the clear at
       tile start has not reached yet, giving a wrong all_zero context.
     - medium
     - The case was built and decodes right, so the lines are clear before
       the first read. No change.
     - ``test=tiles`` (case lines)
   * - R5
     - A merge into the write-back queue could land in an entry that
       drained at the edge between the match and the push, losing an
       adaptation.
     - medium
     - Base runs on one word and header symbols in one mode word exercise
       it every other turn, and decode right. No change.
     - ``test=tiles`` (case chains), every run's block headers
   * - R6
     - The loop budget left out the candidate normalization and the
       level-map read paths, so cycle A was understated.
     - medium
     - The budget is replaced by placed timing of the state loop, which
       the layout runs record.
     - placement timing at the slow corner
   * - R7
     - A beat can be taken at the edge where a BIST start reaches the core,
       since tready is registered.
     - low
     - The interface states that such a beat is discarded with the FIFO
       contents.
     - ``test=bist_apb``
   * - R8
     - Decoded-output pins spread along the east edge would face the
       level-line stack.
     - low
     - Already handled. East pins are kept above 90 um like the west ones.
     - floorplan check
   * - R9
     - The largest pause that keeps a run within 20,000 cycles was not
       stated, and BIST_CYCLES was not defined.
     - low
     - The interface gives both.
     - ``test=bist_apb``
   * - R10
     - The first outline estimate left out the growth allowance.
     - low
     - Superseded by the outline set from the synthesized area.
     - floorplan stage
   * - T1
     - A data beat where a descriptor is due, a tile whose last data beat
       lacks ``tlast``, or a LOAD tile with fewer than 384 image beats
       stopped the slot for good. The beat at the FIFO head was of a kind
       that the slot's state never takes, so only ``rst_n`` freed it.
     - high
     - Data beats where a descriptor is due are dropped, a data beat ends
       a short image, and a descriptor or image beat where data is due ends
       the data as ``tlast`` would. Each slot regains its order at the next
       descriptor, and the other slot is untouched.
     - ``test=streams``
   * - T2
     - Synthesis built the APB reset synchronizer's test-mode bypass with a
       redundant term of the raw and synchronized resets, so ``presetn``
       reached ``pclk`` registers in functional mode. The layout's
       floorplan stage removed the term from the netlist, so the netlist
       laid out was not the one synthesis wrote.
     - medium
     - The bypass of every reset synchronizer is an inverter and an AND-OR
       cell of the kit, instantiated inside the synchronizer and kept by
       synthesis. The floorplan stage no longer edits the netlist.
     - crossing check, equivalence, four-state reset checks
   * - T3
     - A luma all_zero context with ``tx_smaller`` = 1 took as ``top`` the
       last above LEVEL of a level-line word that exceeded the running
       maximum, not the largest one. Above units holding 17 and then 1 in
       one word gave context 2 in place of 3, and the tile decoded wrongly
       from that symbol on.
     - high
     - The largest in-block LEVEL of each read word is formed in
       combinational logic and compared with the running maximum before it
       is registered.
     - ``test=tiles`` (case above)

The first review also checked and found sound: the threshold formula, 504
records in 512, level clipping at 15, the read and write slots of each
macro, the BIST length, 16 chains of about 845 flops, the IR-drop
conversion to 2.4%, the loop split, channel pin loads, pin counts per edge
and hold at FF in shift.

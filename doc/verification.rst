Skopelos-ED verification
========================

The top-level testbench (``skopelos_ed_tb``) drives the engine only through
its ports, as the Skopelos-ED interface describes them, and checks every
decoded word against the reference model. It instantiates the design once,
as ``dut``, with its default parameters, and reads the model's vectors with
``$readmemh``. It was written from the interface and syntax specifications,
not from the RTL.

Bench
-----

The bench has a stream source, an output checker, an APB master and a TAP
master, and one task for each run.

* The source splits a case's beats by slot and keeps each slot's order. In
  every cycle it presents a beat only for a slot whose ``s_axis_room`` bit is
  high, alternating between slots when both have room. It can also leave
  random gaps and let slot 1 present only once in a number of cycles. For
  the runs with broken streams, one slot can present whatever its room, and
  a slot's beat can be held back for a number of cycles.
* The checker compares every word taken on the decoded port with the next
  expected word of its slot (``dec_tile``), data and ``dec_last`` together.
  It fails on a missing or extra word, and on a word that changes or is
  withdrawn before it is taken. ``dec_ready`` is always high or random.
  Where a broken stream leaves a tile's words undefined, the tile has one
  placeholder among the expected words, which takes any known word up to
  the tile's word with ``dec_last``.
* While ``rst_n`` is low, ``s_axis_tready``, ``s_axis_room`` and
  ``dec_valid`` must be low. After reset they must never be unknown.
* A source that keeps the room rule must never see ``s_axis_tready`` low
  outside reset and BIST. Every decoding run checks this, except the part
  ``bad_room``.
* The APB master expects exactly one wait state on every transfer, except the
  first one after ``presetn``. The TAP master changes ``tms`` and ``tdi``
  after the falling edge of ``tck`` and samples ``tdo`` at the rising edge.
  Every instruction scan checks that Capture-IR gives 0001.
* A BIST run is timed at the ports as well: ``s_axis_tready`` must be low
  for the run's length (3,072 cycles plus two pauses), within 4 cycles below
  and 32 cycles above, and ``dec_valid`` low throughout.

The bench judges no output before all three resets have been low together.
Every run has a watchdog in ``clk`` cycles. The runs with broken streams
also fail as a hang when no beat is taken and no word leaves for 5,000
cycles, and the message names the violation. A failing check prints the run,
what was expected and what was seen, then ``BENCH FAIL``, and ends the run.
A passing run ends on ``BENCH PASS``.

The clocks run at 1.25 ns (``clk``, from ``+period_ns``), 5 ns (``pclk``)
and 20 ns (``tck``). The ``pclk`` and ``tck`` edges coincide, and no
``clk`` edge falls on them. ``tck`` runs only while the TAP is used and stops
low, and it restarts on the same grid unless a run moves it.

Vectors
-------

Each case is a folder in ``tests/cases`` written by the reference model.

=================  ===========================================================
File               Contents, one value a line after a comment line
=================  ===========================================================
``stream.hex``     input beats ``{5'b0, tdest, tuser, tlast, tkeep, tdata}``
``expect0.hex``    words of slot 0 ``{3'b0, last, data}``
``expect1.hex``    words of slot 1
``meta.hex``       beats, words of slots 0 and 1, symbols of slots 0 and 1,
                   symbols in 64-point blocks
=================  ===========================================================

A missing file or a count that does not match its file fails the run.

Case shapes (``python3 model/gen_cases.py shapes``) holds, in both slots,
every transform size with every class it allows and every plane: a block
coded up to the last scan position (the 512- and 1024-position areas in one
plane), a block of eob 1, and a block whose eob lies at a coeff_base_eob
context edge, with dense and sparse, high and level-1 content. Its tiles
carry up to three data beats past the end of their syntax, random bytes
past the last bit that the decoder reads, and the next tile's descriptor
follows on the same slot, with or without an image. The last tile of each
slot puts, for every left row r, a block on row r and then a block of
height 4, 8 or 16 whose own rows miss r, so that its all_zero and dc_sign
contexts change if a block reads a left row outside its own.

Broken streams
--------------

The parts ``bad_order`` to ``bad_room`` of the run ``streams`` check the table of streams that
break the rules in the interface specification (Skopelos-ED interface,
section Streams that break the rules). Each pass loads case small, then
rebuilds the beats and expected words of one slot in the bench, tile by
tile, while the other slot decodes its legal stream at the same time. In
``bad_room`` the source breaks the room rule instead, on cases small and
mix. The other slot's words must match the case exactly and in order, and
so must every tile of the faulty slot that the specification defines,
including the legal tiles after a broken one. A tile whose words are
undefined must still end with ``dec_last``, and the tile after it loads its
own image.

Runs
----

Each run is selected with ``+test=NAME``. Throughput is counted from the
cycle in which the first beat is taken to the cycle in which the last word
is taken, with ``dec_ready`` high throughout and no gap in the source.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Run
     - What it does and checks
     - Findings
   * - ``workload``
     - Case dense, dense coefficients of 4x4 to 32x32 in both slots. Prints
       ``FIGURE symbols_per_cycle`` (symbols of both slots over the cycles)
       and ``FIGURE cycles``, and fails below the specification's 1.5.
       The case is one draw of its recipe, at 1.512 above the recipe's
       average of 1.49 at its length, so the run passes where most draws
       of that length would fail; ``make throughput-draws`` measures other
       draws (run record Throughput of other draws of the dense recipes).
     - O2, S2
   * - ``dense64``
     - Case dense64, 64x64, 32x64 and 64x32 blocks with 16x64 and 64x16
       in both slots (Skopelos-ED plan, section Test vectors). Prints
       ``FIGURE symbols_per_cycle_64``, which counts every symbol of the
       case, block headers included. Then case dense4, 4x4 blocks only,
       prints ``FIGURE symbols_per_cycle_4x4``.
     - O4, S1, R2, R3
   * - ``mix``
     - Case mix, a random syntax mix over every size context and both plane
       types, then case shapes, with ``dec_ready`` high 70% of the time.
     - O1, O3, O4, S2
   * - ``tiles``
     - Case tiles, back-to-back tiles on one slot with the next CDF image
       right after ``tlast``, every ``tkeep`` pattern at a tile end, and
       SAVE. Then case lines, tiles that start where the previous tile left
       high levels in the level lines.
     - L1, L4, R4
   * - ``tiles``, second part
     - Case chains, long runs of range symbols and base symbols on one
       context. Then case wrap, blocks whose rows run past the superblock
       row and columns past unit 1023. Then case above, all_zero contexts
       over a larger LEVEL followed by a smaller one within one level-line
       word, and over random above and left LEVELs, in every size and plane.
     - O1, R5, S2
   * - ``flow``
     - Cases mix and shapes with random gaps in the source (30%), slot 1
       limited to one beat in seven cycles, and ``dec_ready`` high 45% of
       the time. ``s_axis_tready`` must stay high throughout.
     - O5
   * - ``streams``, part ``bad_order``
     - Data beats where a descriptor is due, all bytes 0xFF: two before the
       first descriptor of slot 1 after reset, then in each slot in turn one
       to five after every tile's ``tlast`` beat, the slot's last tile
       included, one of them with ``tlast``. A tile that read them instead
       of zero bits past its last byte would decode differently. Every word
       of both slots must match the legal case.
     -
   * - ``streams``, part ``bad_last``
     - In each slot in turn, ``tlast`` on every descriptor beat, on image
       beats 0, 255, 256 and 383 of tiles 0 and 1, and on every image beat
       of tile 2. Every word must match.
     -
   * - ``streams``, part ``no_last``
     - Slot 0 drops ``tlast`` on every tile but its last, so the next
       descriptor ends each tile's data. Slot 1 drops it on tiles 1 and 3,
       and the descriptor after tile 1 is held back for 3,000 cycles. Then
       slot 1 sends one and three extra data beats without ``tlast`` after
       tiles 0 and 1, and slot 0 sends the same as legal data with ``tlast``
       on the last extra beat, in both cases eight zero bytes and then 0xA5
       before the next descriptor, which loads an image. Every word must
       match.
     -
   * - ``streams``, part ``short_image``
     - A tile that loads an image sends only 100 (slot 0, tile 1), 301
       (slot 1, tile 1), none (slot 0, tile 2) or 383 (slot 1, tile 2) of
       its 384 image beats, one pass each. Its words are a placeholder. The
       next tile loads a full image (tile 2, or tile 0 again after tile 2)
       and must match, as must the tiles before.
     -
   * - ``streams``, part ``bad_keep``
     - Slot 0: ``tkeep`` with gaps on data beats whose gaps hold the tile's
       own bytes, an empty ``tkeep`` on a one-byte last beat with 0xFF in
       bytes 1 to 15, an extra last beat with an empty ``tkeep`` and byte 0
       zero, and ``tkeep`` not all ones on descriptor and image beats.
       Every word must match. Slot 1: a data beat with an empty ``tkeep``
       (byte 0 0x5A) inserted in tile 0, and 0xFF bytes in the gaps of a
       ``tkeep`` of 0x8001 in tile 1. Both tiles are placeholders, and the
       tiles after them must match.
     -
   * - ``streams``, part ``bad_room``
     - Case small with slot 0, then case mix with slot 1, presenting beats
       whatever their room, with ``dec_ready`` high 50% and 60% of the
       time. Both slots must match. The source must have presented a beat
       against the room and seen one refused.
     -
   * - ``reset_core``
     - Case small. ``rst_n`` asserts in mid-traffic while a word waits, and
       ``s_axis_tready``, ``s_axis_room`` and ``dec_valid`` must fall at
       once. While the core is in reset, a BIST start is sent through the
       TAP and ``tck`` stops, and one through APB, which must stay pending
       (CMD_PENDING) so that a second APB start is refused with
       ``pslverr``. A beat and ``dec_ready`` are presented in the first
       cycle after release. The case must then decode from its start, no
       BIST run may start, and neither interface may show a pending
       command. Then a BIST run is abandoned by ``rst_n``. Its status must
       clear and the case must decode again. Last, the case decodes after
       two more core resets whose releases lie an odd number of cycles
       apart, with every beat and word taken as soon as the engine allows.
       Each release starts the turns again with tile 0 in the even cycles,
       so every word must be taken in the same cycle after either release.
     - L3, L5, S4
   * - ``reset_apb``
     - Case small. After a write of BIST_CTRL, ``presetn`` asserts while a
       second write shows ``pready``, which must fall at once. The first access after release (in its first
       cycle) must read the reset value of BIST_CTRL, and decoding must go
       on unchanged. A second ``presetn`` during a BIST run (pause 1,024)
       must leave the run to finish and pass. A third ``presetn`` comes
       while the finished run's status is in the core: a BIST_STATUS read
       in the first cycle after release must give 0 or that status, with
       CMD_PENDING clear, and the status must follow within 40 ``pclk``
       cycles, with BIST_CYCLES and the reset value of BIST_CTRL.
     - L3, L5
   * - ``reset_tap``
     - Case small. ``trst_n`` is released with ``tck`` stopped, and IDCODE is
       read from the first ``tck`` edge. ``trst_n`` then asserts in the
       middle of a status scan and is released with ``tck`` stopped. No
       BIST run may start, and decoding goes on. BYPASS is checked from the
       first edge after a further ``trst_n``, and for code 0000. Five
       ``tms`` ones from Shift-DR must select IDCODE again, which is then
       read through Pause-DR. Last, a passing BIST run with
       the default pause is started through the TAP and survives a
       ``trst_n`` pulse, and both interfaces report it.
     - L2, L5, S3
   * - ``reset_apb``, part ``status_apb``
     - BIST runs started through APB with short pauses. Six times
       ``presetn`` is asserted while a run is in progress and released
       after it has ended, and six times it is asserted and released within
       the run. After each release BIST_STATUS and BIST_CYCLES are read in
       turn back to back, the first read starting in the first cycle after
       release or one or two cycles later, so that together the reads load
       ``prdata`` at every ``pclk`` edge. Reads at the first six edges must
       return 0, a word must follow within 6 ``pclk`` plus 3 ``clk`` cycles,
       and no read may return a word from before the release. The run's
       old words may be read up to 9 ``pclk`` plus 6 ``clk`` cycles after
       its end and its new words from the fourth ``pclk`` edge after it. The
       end is timed one cycle before ``s_axis_tready`` rises.
     -
   * - ``reset_tap``, part ``status_tap``
     - The same through the TAP, with runs started through BIST_CFG.
       ``trst_n`` is held across the end of a run twice, once with ``tck``
       stopped and once with ``tck`` running in Test-Logic-Reset, and
       pulsed within a run 14 times, with ``tck`` restarting after release
       in steps of five cycles (taken modulo 42), so that the six-edge
       transfers and the seven-edge captures each meet the run's end at
       every phase, though not at every pair of phases. The old word was
       seen up to the eighth edge after the end in these passes, and up to
       the ninth when all 42 pairs were run. After each release BIST_STATUS is selected at once
       and captured from the twelfth edge after Test-Logic-Reset, in full
       first and last and as its three run bits every seventh edge between.
       No capture may return a word from before the release, the old word
       may be captured up to the ninth ``tck`` edge after the end, and the
       new one from the fourth.
     -
   * - ``bist_apb``
     - Register reset values, unlisted addresses, writes to read-only
       registers, byte strobes and address bits 1:0. Case
       small is interrupted by a BIST start through APB with the default
       pause. A second start with other fields, sent while the run is in
       progress, must be accepted and ignored. The run must pass within
       11,264 cycles, and the engine must then decode case small again.
     -
   * - ``bist_tap``
     - A stuck bit is planted in ``u_line1_1`` (address 17, bit 5, stuck at
       1). A run with background 0x3C and pause 256 is started through the
       TAP and must report FAIL, macro 9, address 17 and element 2 through
       the TAP and APB. BIST_CFG must then capture the run's fields, and
       ``rst_n`` must clear the result on both interfaces.
     -
   * - ``bist_both``
     - A stuck bit is planted in ``u_mode_0`` (address 63, bit 199, stuck at
       0). APB (background 0x55, pause 512) and the TAP (background 0xAA,
       pause 256) start so that both starts reach the core in the same
       cycle, as described below. Both interfaces must report the APB's
       run: macro 2, address 63, element 2 and 4,096 cycles. Bit 199 is
       bit 7 of its byte, which is 0 in background a, so a fault there
       shows only when b is read.
     -

The expected BIST result follows from the planted bit. A cell stuck at the
value that background a holds in that bit fails the first read of b
(element 2), and any other fails the first read of a (element 1).

The bench cannot see when a start reaches the core, so ``bist_both``
measures it at the ports first. Two short runs (pause 1) are started alone,
one through APB and one through the TAP, and each start's latency is counted
in ``clk`` cycles from the edge that sends it to the fall of
``s_axis_tready``. The sending edge is the ``pclk`` edge that ends the APB
write, or the falling ``tck`` edge in Update-DR. Every ``pclk`` and ``tck``
edge lies the same 0.225 ns ahead of a ``clk`` edge, so a latency does not
depend on which edge is used. The joint start then ends the APB write as
many cycles after the TAP's update as the TAP's latency exceeds the APB's,
moving ``tck`` by whole ``clk`` periods while it is stopped so that both
edges fall on their grids.

B1 and B2 are covered by the trial synthesis and the clock tree run, not by
the bench.

Running
-------

``make -f tb/tb.mk sim`` builds the bench with Verilator in ``build/tb`` and
runs every run, and ``make -f tb/tb.mk sim-NAME`` runs one. Each run's log is
``build/tb/NAME.log``. The plus arguments of each run are listed in
``tb/tb.mk``. The sign-off allows twelve runs, so ``tiles``, ``streams``,
``reset_apb`` and ``reset_tap`` run several parts, each from a fresh reset.
The twelve runs took 31.5 s together on the RTL at 674e42e, on a loaded
machine, 10 s of it in ``mix`` and ``flow``, 5 s in ``streams`` and 5 s in
``reset_tap``. The same file list also runs in the four-state
simulator.

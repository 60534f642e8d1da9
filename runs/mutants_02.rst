Mutant draw on the bench, second round
======================================

The draw of 30 mutants over all modules still needs 26 caught, and the
control draw of 20 needs 14. We ran the check at f9a4bbf, before any change
to the bench, on four jobs beside a layout run (1,052 s):

::

   OPEN  mutants      1 of 2 items passed, 1052 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw passed with 19 of 20. The survivors were those of the
first round: 2, 6, 7, 8, 17 and 28.

Turn order after a core reset
-----------------------------

Survivor 6 loses the core reset of ``turn_tile`` in the range decoder. The
register then keeps toggling through the reset, so tile 0 may own the odd
cycles after a release. The plan gives tile 0 the even cycles and tile 1 the
odd ones, and a core reset clears both tiles and the decoder, so we read
that assignment as counted from each release. The plan does not name the
origin of the count, so the new check rests on that reading.

The core reset run now decodes case small after two more core resets whose
releases lie an odd number of cycles apart. The source and ``dec_ready``
never hold back, so the stimulus is the same after both releases, and every
word must be taken in the same cycle after either release. A copy of the RTL
without the reset fails on the first word of slot 0, from zeros and from six
random starts:

::

   [reset_core] 38014375 ns: case small slot 0 word 0: taken 817 cycles after a core reset released 5407 cycles after the first, against 816 after the first
   BENCH FAIL

The same run on the sign-off command's mutated netlist fails with mutant 6
and passes with no mutant. On the correct RTL it passes in Verilator from
zeros, ones and six random starts. In the four-state simulator it passes on
the RTL, and on the synthesized netlist of the frozen RTL from unknown
values, ones and two random starts.

Survivors without a specified behaviour
---------------------------------------

Survivor 28 sits in the compare of chain position 1 with the map's read
position (the report names the signal ``far_base_hit``, and the mutated
netlist shows the compare on ``chain_q[1]``). It drops the (2, 0) neighbour
when position 1 lies two rows below the position read. We listed every
coded area of the two-dimensional class in its scan direction, and in the
level pass position 1 never lies two rows below position 2 or 3 in the same
column. Only position 0 does, at the last corner of a block coded to its
last position, and a copy with position 0's compare mutated fails the mix
run in case shapes. A copy with position 1's compare mutated passed all
twelve runs and five more two-dimensional cases of about 50,000 symbols
each, with the same cycle counts as the correct RTL. A probe on that copy
saw the two compares differ once in the mix run and once in the flow run,
at scan index 0 with no level to add. No stream reaches a changed result.

Survivor 7 resets the APB side's status request to 1. The core then answers
while ``presetn`` is low. In a copy of the RTL with this change the first
status transfer lands 5 ``pclk`` edges after the release, against 6, and
after a ``presetn`` of 1,200 cycles across the end of a BIST run it
carries RUNNING, the status of the reset's start, before DONE follows. The
interface promises the reset values, a change seen within about 20 ``pclk``
cycles, and that a word in flight at a reset arrives as it was sent or not
at all. The reset values are read in the first cycle either way. Neither
the earliest refresh nor the age of the first word after a long reset is
specified, and the bench cannot tell a word sent at the reset's start from
one in flight, so we added no check.

Survivor 8 needs a data beat after ``s_axis_tlast`` before the next
descriptor, which the interface does not allow. The behaviour for such a
stream is not specified.

Survivor 2 changes the diagonal in the sign pass's two-position step. That
step always starts at scan index 1, on diagonal 1 of every two-dimensional
area, where the bit is already 0, and one-dimensional classes do not use the
diagonal. Survivor 17 changes the second symbol's state only after a first
symbol that leaves the element at the row field. That symbol is either
col_step, which is decoded alone from the mode bank, or the last
col_literal bit, which the ten bits always decode as the second of a pair.
Neither survivor is reached by any stream.

The control draw's survivor 96 drops a descriptor or image beat while a slot
discards the data beats of a tile that ended early. A legal stream puts no
such beat ahead of the tile's last data beat.

Result
------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Now
   * - 2
     - ``ed_syntax_sequencer.sv:447``, bit 1 of ``row + col`` stuck at 0 in
       the sign pass's two-position step
     - survives, no stream reaches it
   * - 6
     - ``ed_range_decoder.sv:42``, the reset of ``turn_tile`` lost
     - caught by the core reset run
   * - 7
     - ``ed_apb_regs.sv:178``, the APB side's status request resets to 1
     - survives, the changed timing is not specified
   * - 8
     - ``ed_bit_window.sv:73``, ``ended_q`` stuck at 0 in ``take_data``
     - survives, needs a stream the interface does not allow
   * - 17
     - ``ed_syntax_sequencer.sv:900``, a state decode of EL_BASE_EOB in
       ``after_second``
     - survives, no stream reaches it
   * - 28
     - ``ed_context_model.sv:86``, ``dr == 2`` stuck at 0 in
       ``far_base_hit``, compare of chain position 1
     - survives, no stream reaches it

With the new check the draw catches 25 of 30 (16 min on four jobs, 972 s
for the check):

::

   OPEN  mutants      1 of 2 items passed, 972 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules
     - 24 of 30, 80%
     - 25 of 30, 83.3%
   * - control
     - 19 of 20, 95%
     - 19 of 20, 95%

Five survivors are left, and none of them changes a behaviour that the
specification states for a legal stream. The all-modules draw stays one
short of 26.

The check stays open on the pending list. The pending row and the README
still give the first round's 24 of 30. The mutated copies, probes and extra
cases were kept in the scratch folder and are not part of the project.

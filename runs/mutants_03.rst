Mutant draw on the bench, third round
=====================================

Release 1.0 left the all-modules draw one short: 25 of 30 caught against 26,
with survivors 2, 7, 8, 17 and 28, and the control draw at 19 of 20. Two of
the survivors sat in behaviour that the specification did not state. We
wrote both down first and then tested them from the text:

* Survivor 7 resets the APB side's status request to 1, so the core answers
  while ``presetn`` is low and the first word after a long reset is the
  status of the reset's start. The interface specification now bounds the
  status transfer and says that every word read after ``presetn`` was
  sampled in the core after the release (sections Status transfers and
  Status after an interface reset). The part ``status_apb`` of the run
  ``reset_apb`` reads
  BIST_STATUS and BIST_CYCLES in every ``pclk`` cycle after the release,
  with the reset held across the end of a run and within one.
* Survivor 8 needs a data beat after ``tlast``. The interface specification
  now gives the outcome of each broken stream (section Streams that break
  the rules), and the part ``bad_order`` of the run ``streams`` sends 0xFF
  data beats where a
  descriptor is due. The frozen RTL hung on that stream, which led to the
  RTL change recorded in the run record Streams that break the rules.

The draw is taken from each expression's own text, so the RTL change
only renumbered a few entries. The control draw's survivor 96 of release
1.0 (``!beat_user`` stuck at 1 in ``drop_data``) is now number 98. Number
108 was set aside in release 1.0, as a change that reaches no output, and
survived in the first run below.

Runs
----

The first check ran on 51336e1, with the RTL change and the six stream
runs but before the status runs (four jobs, 1,027 s):

::

   FAIL  mutants      2 of 3 items passed, 1027 s
           fail pending/*: nothing fails under the pending row skopelos_ed:mutants: remove the row
           note: survivor 2 (all): rtl/ed_syntax_sequencer.sv:448: bit 1 of '6'(row) + 6'(col)' stuck at 0 ...
           note: survivor 7 (all): rtl/ed_apb_regs.sv:178: the value after 'stat_req <= 1'b0;' inverted in 'stat_req <= 1'b1;' ...
           note: survivor 17 (all): rtl/ed_syntax_sequencer.sv:901: u_sequencer_0.after_first[118] stuck at 1 in 'EL_BASE_EOB: begin' ...
           note: survivor 28 (all): rtl/ed_context_model.sv:86: 'dr == 6'd2' stuck at 0 in 'dr == 6'd1 || dr == 6'd2' ...
           note: survivor 98 (control): rtl/ed_bit_window.sv:77: '!beat_user' stuck at 1, in the logic of u_sequencer_0.u_bit_window.drop_data
           note: survivor 108 (control): rtl/ed_syntax_sequencer.sv:482: bit 0 of the value after 'e = forward ? d + 6'd1 : d - 6'd1;' stuck at 1 ...

The only failing item was the pending row itself: with 26 of 30 the draw
passed, so the row had to go.

Survivor 98 drops a descriptor that reaches the FIFO head while the slot
discards the rest of a tile that ended early. The specification says that
such a beat ends the discard and starts the next tile. The part
``no_last`` now also sends junk data beats after a tile's coded bytes,
without ``tlast``, before the next descriptor. A copy of the RTL with this
mutation in both slots fails it:

::

   [no_last] 20025625 ns: case small, slot 1: one and three junk beats after tiles 0 and 1, no tlast, the next tile loads its image slot 1 word 90: expected last=0 data=10d206c067000000, got last=0 data=1000004000000000

Survivor 108 is in the step of the sign-pass scan that moves to the next
diagonal, in the logic that computes the position two steps after scan
index 1. Like survivor 2 it only acts when that step leaves diagonal 1.
Every two-dimensional area is at least 4 x 4, so diagonal 1 holds two
positions and the step from scan index 1 stays on it. No stream reaches a
changed result. This is a reading of the RTL, not a proof.

Result
------

The release attempt at 11255ad (run record Release 1.1 attempt) ran the
draw with all twenty runs of that commit, before the junk pass covered slot
0, and ``make signoff-ci`` at 674e42e ran it on the twelve runs that the
sign-off allows (six jobs, 770 s for the check):

::

   PASS  mutants      2 of 2 items passed, 770 s
           note: survivor 2 (all): rtl/ed_syntax_sequencer.sv:448: ...
           note: survivor 17 (all): rtl/ed_syntax_sequencer.sv:901: ...
           note: survivor 28 (all): rtl/ed_context_model.sv:86: ...
           note: survivor 108 (control): rtl/ed_syntax_sequencer.sv:482: ...

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control
     - Survivors
   * - release 1.0, 354a079
     - 25 of 30, 83.3%
     - 19 of 20
     - 2, 7, 8, 17, 28; control 96
   * - stream runs, 51336e1
     - 26 of 30, 86.7%
     - 18 of 20
     - 2, 7, 17, 28; control 98, 108
   * - release 1.1 attempt, 11255ad
     - 27 of 30, 90%
     - 18 of 20
     - 2, 17, 28; control 98, 108
   * - twelve runs, 674e42e
     - 27 of 30, 90%
     - 19 of 20
     - 2, 17, 28; control 108

Mutant 8 (``ended_q`` stuck at 0 in ``take_data``) takes the 0xFF beat
after ``tlast`` into the tile, and the part ``bad_order`` catches it. Mutant
7 is caught by the part ``status_apb``, which reads a word sampled before
the release.

Survivors 2, 17 and 28 stay on the README's list as logic that no legal
stream reaches, and 108 joins them. The draw was not changed and no seed
was given.

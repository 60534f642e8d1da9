Synthesis and the state loop
============================

The state loop runs from the mode banks and the stage-1 CDF copies
(``u_mode_*``, ``u_cdf_s1_*``) through the read-data multiplexers of the
CDF stores into stage 1 of the range decoder (``b_shift1`` and the other
``b_*`` registers), and from there back to the macro addresses. The stream
change at 00e7b81 touched only the bit window and the sequencer's tile
state, yet the loop's placed setup slack at SS fell from +15.6 ps (release
1.0, 354a079) to +1.3 ps. We rebuilt both RTL versions with the flow's
synthesis script, placed them, compared the loop's paths, and then tried
four changes to the synthesis script and one other draw of each RTL.

All slack figures are from the placement stage (``make place``, four
threads), at SS in func with ideal clocks, and are the layout tool's own.
The RTL before the change is that of 2c92a56, which has the synthesis
inputs of 354a079. The RTL after it is that of 00e7b81, whose synthesis
inputs main kept up to f88a6df, so the release 1.1 build of 1f06d82 served
for that side. The layout stages are those of f88a6df. Both baselines
reproduced the figures of the record Setup at SS after the stream change
exactly, since synthesis and placement repeat to the bit.

Cause
-----

The netlist build optimises the whole design flat, across the unit borders,
and the order in which synthesis meets the gates follows the whole text. A
change anywhere draws most of the netlist anew. At 00e7b81 the level maps,
whose text did not change, went from 12,116 and 12,247 cells to 13,613 and
13,692. The range decoder stayed at its size (6,370 against 6,298 cells),
but its stage-1 carry-save arithmetic and the read-data multiplexer in
front of it were mapped differently. No logic moved across the range
decoder's border in a new way: in both builds the first three to five
gates of the read path are multiplexer cells grouped under the top.

On the placed designs the worst read path of ``u_mode_0`` reads:

::

   2c92a56
   239.8  239.8 v u_mode_0.u_ram/rd_out[196] (fakeram7_64x256)
    21.9  261.7 ^ rebuffer22279/Y (INVx6_ASAP7_75t_SL)
    19.0  280.7 v rebuffer22280/Y (INVx6_ASAP7_75t_SL)
    48.6  329.2 v remap22928/Y (AO22x2_ASAP7_75t_SL)
    ...
         1168.6   data arrival time
           21.6   slack (MET)

   00e7b81
   239.8  239.8 ^ u_mode_0.u_ram/rd_out[104] (fakeram7_64x256)
    34.5  274.3 ^ rebuffer1438/Y (BUFx6f_ASAP7_75t_SL)
    62.7  337.0 ^ _33271_/Y (AO22x2_ASAP7_75t_SL)
    ...
         1188.8   data arrival time
            1.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - Read path of ``u_mode_0``, placed
     - 2c92a56
     - 00e7b81
   * - cells from the macro to ``b_shift1``
     - 32
     - 32
   * - arrival at the range decoder (ps)
     - 464.4
     - 427.8
   * - time inside the range decoder (ps)
     - 704.2
     - 761.0
   * - full-adder cells, and arcs through them
     - 6, 7
     - 6, 10
   * - time in the full adders (ps)
     - 261
     - 307
   * - Vt of the cells
     - all SLVT
     - all SLVT

The multiplexer in front came out 37 ps faster at 00e7b81, and the logic
inside the range decoder 57 ps slower, mostly because its carry-save adders
chain through more carry and sum arcs. Depth, fanout (at most 7) and Vt are
alike.

Synthesis cannot see this half of the loop as critical. Its own timing of
the netlists (static timing at SS, ideal clocks, no wire load) gave the read
half of ``u_mode_0`` +77.9 ps at 2c92a56 and +70.8 ps at 00e7b81, which
placement turns into +21.6 and +1.3 ps. The read data cross about 80 um
from the ends of the macro row to stage 1 (record Setup at SS: the state
loop through the macros), and synthesis places no macro.
Its layout estimate met the clock with 1 ps to spare at 2c92a56, on a path
from ``b_shift1[0]`` to an address pin of ``u_cdf_s2_1``, and missed it by
27 ps (2.2%) at 00e7b81, on a path from ``b_shift1[0]`` into the copy queue
of ``u_sequencer_1``'s CDF store. Neither build relaxed the clock, which
synthesis does only for a miss of over 15%.

Another draw of the gate order on the unchanged RTL of 2c92a56 placed the
loop at -0.5 ps, 16.1 ps below the release build (``b_shift1[0]`` to
``a_range[14]``). Another draw of 00e7b81 placed it at +10.9 ps, 9.6 ps
above the flow's build. The 14.3 ps that 00e7b81 lost lie within the spread
between draws of one RTL, so the RTL change moved the loop only by drawing
it anew.

What was tried
--------------

Each trial is one synthesis and placement of an RTL version, with a trial
script that was not committed. The trials and their reasons:

* Range decoder kept as its own hierarchy, so that its logic would follow
  its own text. The border cost timing on both versions, and the two builds
  of the range decoder still differed (4,366 against 5,304 SLVT cells).
* A 50 ps synthesis margin on all paths from the four loop macros, the
  time that placement adds to the read half over synthesis's own timing
  (49 ps at 2c92a56 and 53 ps at 00e7b81). On 00e7b81 synthesis then built
  the read half 32 ps faster by its own timing, yet it placed 8 ps slower,
  and 28 ps slower on 2c92a56.
* The floorplan (die, pins and the ten placed macros of the layout, with the
  kit's LEF) given to synthesis, so that it sees the long wires. Its
  estimate then missed the clock by 141 ps on the loop's address half, far
  more than placement shows, and the placed loop fell to -35.7 ps. Only the
  00e7b81 version was run.
* The operator choices of the release 1.0 synthesis imposed on 00e7b81
  (442 of 466 operators followed them). The rest of the netlist was still
  drawn anew (level maps 12,438 and 14,045 cells), and the loop placed at
  -2.3 ps. It was not run on 2c92a56, whose own choices they are.
* Another draw of the gate order, for each version, as a measurement and
  not as a fix.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis
     - Cells
     - SLVT, synthesis
     - Placed WNS (ps)
     - Loop WNS (ps)
     - Worst loop path
     - Read half of ``u_mode_0`` (ps)
     - SLVT, placed
   * - 2c92a56
     - flow's script
     - 111,397
     - 16.8%
     - +15.6
     - +15.6
     - ``b_shift1[0]`` to ``a_range[5]``
     - +21.6
     - 17.4%
   * - 00e7b81
     - flow's script
     - 113,173
     - 18.1%
     - +1.3
     - +1.3
     - ``u_mode_0`` to ``b_shift1[0]``
     - +1.3
     - 14.0%
   * - 2c92a56
     - another draw
     - 115,185
     - 15.9%
     - -0.5
     - -0.5
     - ``b_shift1[0]`` to ``a_range[14]``
     - +14.6
     - 15.7%
   * - 00e7b81
     - another draw
     - 113,102
     - 16.4%
     - +7.5
     - +10.9
     - ``b_shift1[0]`` to ``a_range[14]``
     - +14.9
     - 14.8%
   * - 2c92a56
     - range decoder border
     - 111,101
     - 15.6%
     - -13.1
     - -13.1
     - ``b_shift1[3]`` to ``u_cdf_s2_0`` address
     - -2.7
     - 16.5%
   * - 00e7b81
     - range decoder border
     - 114,144
     - 18.8%
     - -4.4
     - -4.4
     - ``b_shift1[0]`` to ``a_range[14]``
     - +2.0
     - 16.0%
   * - 2c92a56
     - 50 ps margin
     - 114,721
     - 17.1%
     - -13.4
     - -13.4
     - ``b_lower[0]`` to ``a_range[14]``
     - -6.5
     - 15.5%
   * - 00e7b81
     - 50 ps margin
     - 111,857
     - 16.4%
     - -6.8
     - -6.8
     - ``u_mode_0`` to ``b_shift1[0]``
     - -6.8
     - 16.1%
   * - 00e7b81
     - floorplan
     - 110,398
     - 13.7%
     - -35.7
     - -35.7
     - ``b_shift1`` to ``u_cdf_s2_0`` address
     - -23.3
     - 17.7%
   * - 00e7b81
     - release 1.0 choices
     - 112,912
     - 16.5%
     - -2.3
     - -2.3
     - ``u_mode_1`` to ``b_shift1[2]``
     - +0.1
     - 16.8%

The loop WNS is the worst of the paths into and out of the stage-1
registers. Only the second draw of 00e7b81 has a worse path elsewhere (in a
context model). Total negative slack stayed under 0.2 ns in every build
but the floorplan trial (0.82 ns), and the placed area between 29,551 and
29,688 um2. The SLVT share stays far below the limit of 32% in all of them.
Each synthesis took four to five minutes and each run of the layout stages
up to placement about eight, both at four threads.

Result
------

None of the four changes kept the loop at the release's +15.6 ps on either
version, and each made it worse than the flow's script on at least one, so
the synthesis script stays as it is. The loop's placed slack is set by
which netlist a draw gives, over a spread of at least 16 ps on one RTL,
and synthesis has no view of the loop by which it could rank the draws. The
15.6 ps of release 1.0 were a favourable draw, not a margin that the flow
keeps.

A margin that survives RTL changes has to come from the layout or the RTL,
for example the clocks of the loop macros (record Setup at SS after the
stream change) or a register on the read data of the loop's macros.

Not run
-------

* Clock tree, routing and sign-off of any trial netlist.
* Equivalence checks of the trial netlists, and the counts build.
* More than two draws per RTL version, so the spread is a lower bound.
* The floorplan and choices trials on 2c92a56.

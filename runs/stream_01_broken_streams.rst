Streams that break the rules
============================

The interface gave the legal stream but not what the ports show when a
source breaks it. We wrote the outcome of each violation into the interface
specification (section Bitstream input, Streams that break the rules) and
added six bench parts that test it, each with the other slot decoding a
legal stream at the same time and a legal LOAD tile after the faulty one.
They were six runs at first. The sign-off allows twelve runs, so since
674e42e they are the parts of one run, ``streams``, each from a fresh
reset.

What the frozen RTL did
-----------------------

Read from the RTL at 354a079 and seen in the new runs:

* A data beat where a descriptor is due stayed at the head of the slot's
  FIFO for good. The sequencer in its idle state pops only descriptor and
  image beats, and the bit window takes data beats only in an open tile and
  drops them only after a tile that ended early. The slot stopped, and only
  ``rst_n`` freed it.
* A tile whose last data beat lacks ``s_axis_tlast`` waited for more data
  once its window ran low. The next descriptor could not end the data, so
  the slot stopped in the same way.
* A LOAD tile with fewer than 384 image beats waited in the load for image
  beats, with a data beat at the FIFO head. The slot stopped.
* ``s_axis_tlast`` on descriptor and image beats was ignored, a ``tkeep``
  gap was decoded as sent, and a beat against the room was taken when
  ``s_axis_tready`` was high. These already matched the specification.

In every case the other slot went on decoding, since its source kept the
room rule and the stopped slot's FIFO never filled past it. The hang
messages of the three failing parts on the frozen RTL read:

::

   [bad_order] 11428125 ns: case small, slot 1: data beats before its first descriptor: hang, no beat taken and no word out after 5000 cycles, slot 0 900 of 900 words, slot 1 0 of 942, 0 undefined words, beats taken 1172 of 2342, s_axis_tready=1 s_axis_room=01
   [no_last] ... case small, slot 0: no tlast on the last data beat of every tile but the last: hang ... slot 0 9 of 900 words ... beats taken 1562 of 2340, s_axis_tready=1 s_axis_room=10
   [short_image] ... case small, slot 0: tile 1 with 100 of 384 image beats: hang ... slot 0 39 of 873 words ... beats taken 1663 of 2056

Fix
---

A hang is a failing test, so the RTL changed at 00e7b81 (review row T1):

* The bit window drops data beats while the sequencer is idle, that is where
  a descriptor is due.
* In the load, a data beat at the FIFO head ends the image. The words whose
  beats arrived are written and the tile decodes from the CDFs as they
  stand.
* A descriptor or image beat at the head of an open tile's data ends the
  data as ``s_axis_tlast`` would, and any beat of that kind ends a discard.

None of the three rules acts on a legal stream, where a descriptor reaches
the FIFO head only after its tile's last data beat has been taken or
dropped. Every earlier run passes unchanged, with the same words.

The part ``no_last`` also sends junk data beats behind a tile's coded bytes
without ``tlast`` (first in slot 1 only, in both slots since 674e42e), and
a control pass where the junk is legal data ended by ``tlast``. The junk
starts with eight zero bytes: the case generator writes no padding and
relies on zero bits past the last byte, so without ``tlast`` the bytes just
after the coded ones are read as the tile's data.

Result
------

.. list-table::
   :header-rows: 1

   * - Part
     - Violation
     - Frozen RTL
     - After the fix
   * - ``bad_order``
     - 0xFF data beats where a descriptor is due, before a slot's first
       descriptor and after a tile's last beat
     - hang
     - pass, words exact
   * - ``bad_last``
     - ``tlast`` on descriptor and image beats
     - pass
     - pass, words exact
   * - ``no_last``
     - no ``tlast`` on a tile's last data beat, the next descriptor also
       held back 3,000 cycles
     - hang
     - pass, words exact
   * - ``short_image``
     - 100, 301, 0 and 383 image beats
     - hang
     - pass, next LOAD tile exact
   * - ``bad_keep``
     - ``tkeep`` gaps, an empty ``tkeep``, odd ``tkeep`` on descriptor and
       image beats
     - pass
     - pass
   * - ``bad_room``
     - one slot's source ignores the room
     - pass
     - pass, both slots exact

The 0xFF stray bytes would change the words of 5 of the 10 tiles of case
small if they were read past a tile's end, so ``bad_order`` tells such a
read from the zeros that the specification asks for. A tile whose words the
specification leaves undefined (a short image) is checked only for its
last word and for no unknown bit.

Not covered: a missing ``tlast`` on a slot's last tile with no later
descriptor (the slot then waits, as for a slow source, and no run checks
the wait), a partial ``tkeep`` that is contiguous on a middle data beat, and
two violations in one tile. The positions of the violations are fixed, not
random. In ``bad_keep`` the tiles whose gaps hold other bytes are checked
only as undefined tiles, although the specification defines their words.
In ``bad_room`` on case small only 10 beats go against the room (115 on
case mix), the run checks that beats were refused but not that the faulty
slot's full FIFO refused them, and the check that a source keeping the
room rule never sees ``s_axis_tready`` low is off during the run.

The change needs a new layout and closure through the same flow, recorded
with release 1.1.

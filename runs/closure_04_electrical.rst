Electrical: the scan enable tree and port buffers
=================================================

The release sign-off failed ``electrical`` on two counts:

::

   fail slew/func/SS: 28 pins over; worst scan_out_gate_0/B 0.6022 ns (at most 0.32), scan_out_gate_3/B 0.6021 ns (at most 0.32)
   fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_en, scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more

Cause
-----

The stitch built the ``scan_en`` tree over the 18,376 SE pins and then hung
the 16 ``scan_out`` gates on the port net itself, past the tree, where the
port's driving cell and the wire to 16 gates spread over the die gave a
slew of 0.60 ns. The tree, the gates and their output nets were kept from
repair (dont-touch), so repair could not buffer them, and the clock tree
stage's port-buffer loop passed ``scan_en`` and every ``scan_out`` by.

Fix
---

* The ``scan_out`` gates join the SE pins as sinks of the tree, so each
  gate's B pin is driven by a leaf buffer near it.
* The tree is grouped until one buffer is left, which is the port's buffer
  (805 buffers in 4 levels, against 802 in 3 levels with 2 on the port).
* Nothing of the tree is dont-touch any more. Its nets carry at most the
  fanout limit of 24, so repair leaves the structure and may resize and
  buffer. The placement stage's timing repair did put inverter pairs on
  some branches, and the scan chain trace (``scripts/layout_def.py``) now
  follows the enable through pairs of inverters. It was seen to fail on
  the placed DEF before that change, and on a copy of it with one
  inverter of a pair made a buffer.
* The ``scan_out`` nets are no longer kept, so the port-buffer loop of the
  clock tree stage buffers them.

The scan shift simulation and the check that ``scan_out`` is low outside
shift run on the final netlist in the release checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slew at SS
     - Ports without a buffer
   * - release build, d6e6b37
     - 0.602 ns at ``scan_out_gate_0/B`` (limit 0.32)
     - 17
   * - clo-1, 8eebf4a
     - 0.257 ns at an SE pin of ``u_stream_in`` (limit 0.32)
     - 0

On clo-1 the check passed 19 of 20 items; the twentieth asks to remove the
pending row. The release record gives the figures of the final build.

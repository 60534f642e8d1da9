The reset bypass from kit cells
===============================

Each reset synchronizer (``ed_reset_sync``) passes the raw reset straight
through in test mode. Synthesis built the APB synchronizer's bypass as one
2-2-2 gate whose third term, the consensus of the other two, reads the raw
reset. With ``test_mode`` at 0 that term still let ``presetn`` reach the
``pclk`` registers, which the crossing check of the sign-off reported
(run record Crossings: the APB reset bypass and a lockup latch on a
synchronizer). The floorplan stage then rebuilt that gate without the term,
so the netlist that was laid out was not the one that synthesis wrote.

Fix
---

This is an RTL change after the freeze (review row T2). The bypass of every
reset synchronizer is now an inverter and an ``AO22x2`` of the kit,
instantiated inside the wrapper::

   rst_n_out = (test_mode & rst_n_in) | (!test_mode & sync)

The gate has no term that pairs the raw reset with the synchronized one, so
with ``test_mode`` at 0 the raw reset stops at it. Synthesis keeps every
kit cell that the RTL instantiates, as it already did for the clock gates.
The floorplan stage no longer edits the netlist, and the project's benches
get simulation models of the two cells beside that of the clock gate.

Checks
------

All on the netlist that synthesis wrote from 47fa0d4 (115,629 cells), and
the placed design made from it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bypass cells in the netlist
     - ``INVx1`` and ``AO22x2`` in each of the three synchronizers
       (``u_core_reset_sync``, ``u_apb_regs.u_reset_sync``,
       ``u_mbist.u_trst_sync``)
   * - equivalence with the RTL (``make equiv``)
     - equivalent
   * - four-state reset check, RTL and synthesized netlist
     - pass, 9 outputs known after reset
   * - reset runs of the bench (``reset_core``, ``reset_apb``,
       ``reset_tap``, ``bist_apb``)
     - pass
   * - crossing check of the sign-off on the placed design
     - pass, 12 of 12 items, no crossing from ``presetn`` into
       ``pclk`` registers

The crossing check ran with ``--only crossings`` on a folder holding the
placed DEF and the synthesized netlist, on two cores in 28 minutes::

   PASS  crossings    12 of 12 items passed, 1707 s
           note: listed with a reason, and not verified: other/trst_n

The same RTL synthesized 2,456 cells larger than release 1.1 (115,629
against 113,173) and its estimate missed the clock by 58 ps against 27 ps,
with the worst path in the sequencer. The change touches only the three
synchronizers, which synthesis keeps apart, so this is the spread between
syntheses that the run record on the state loop's synthesis takes up.

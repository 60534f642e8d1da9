Setup at SS: the state loop through the macros
==============================================

The release sign-off missed setup at SS in func and bist:

::

   fail setup/func/SS: -0.018694 ns (at least 0), u_mode_0.u_ram/rd_out[170] to u_range_decoder.b_shift1[0]$_DFF_P_/D; 6 of 38162 endpoints miss, by 0.05618 ns in all

The path
--------

The stage-1 shift register of the range decoder (``b_shift1``) closes the
state loop of both tiles. It launches the next read addresses of the mode
bank and the CDF copies, and it captures the stage-1 result from their read
data one cycle later. On the clock tree of a routed build (clo-1, after
the clock tree stage's repair, placement parasitics) the worst path read:

::

   312.1  312.1   clock network delay (propagated)
     0.0  312.1 ^ u_mode_1.u_ram/clk (fakeram7_64x256)
   239.8  551.9 v u_mode_1.u_ram/rd_out[139] (fakeram7_64x256)
   ...       (29 cells of stage 1, 7 of them full adders)
          1481.6   data arrival time
   243.9 1493.9   clock network delay (propagated)
   -35.0 1458.9   clock uncertainty
          1450.1   data required time
          -31.5   slack (VIOLATED)

* The macro's clock-to-output is 218 ps in its typical view, 240 ps with
  the 10% derate.
* The macro's clock pin is 68 ps later than the capturing register's,
  because it hangs on its own buffer at the pin, fed from the nearest leaf
  of the register tree above the macro row.
* The mode banks stand at the two ends of the row (pins at x = 65 and
  225 um) and stage 1 over the centre channel (x = 145 um), about 80 um of
  wire each way. The CDF copies are nearer, 12 to 45 um.
* The logic is about 930 ps, mostly the carry chains of the stage-1
  arithmetic.

The late macro clock does not cost the loop anything on balance. It helps
the half of the loop into the macro (address setup) as much as it hurts the
half out of it, and both halves were short:

.. list-table::
   :header-rows: 1

   * - Macro
     - Into (address), ps
     - Out of (read data), ps
   * - u_mode_0
     - +6.6
     - -31.4
   * - u_mode_1
     - -4.0
     - -31.5
   * - u_cdf_s1_0
     - -8.1
     - -8.0
   * - u_cdf_s1_1
     - +4.9
     - -5.5
   * - u_cdf_s2_1
     - -18.8
     - (not on the loop)

Moving either clock only shifts slack between the halves, so a clock skew
alone could not close this. The loops had to become shorter.

Attempts
--------

1. Floorplan (run record Stack gap and a denser power grid at the ends of the macro row):
   the new placement of the same netlist took the release's -18.7 ps to
   -6.6 ps at sign-off, on the same paths. The floorplan changes are in
   the release.
2. Synthesis with the reset synchronizers kept alone (8eebf4a), against
   keeping the two-flop synchronizers too (f9a4bbf): +12.4 ps against
   -6.8 ps at placement on the same floorplan, 111,397 cells against
   113,470. The paths are the same loops; the difference is in how the
   stage-1 carry chains were built.
3. Synthesis with every cell and wire derated 5% later than sign-off, to
   build margin into the loop (a trial script, not committed): 113,569
   cells, +7.1 ps at placement, and -47.1 ps after the clock tree stage's
   repair against -27.6 ps for 8eebf4a. It was dropped.
4. The ECO round now repairs setup with 10 ps in hand on the sign-off's own
   parasitics (``eco_setup_margin``), so the release closes with margin
   rather than at zero. The router and the clock tree stage leave the loop
   within a few picoseconds of zero, and the ECO's sizing and buffering on
   the extracted wires is what closes it.

The macro positions were not changed. Swapping a mode bank with its
stage-2 copy brings the mode bank 20 um nearer stage 1 but moves the copy
50 um away, and the stage-2 loop is as short of time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS at SS, func and bist
     - Endpoints missing
     - Hold, worst
   * - release, d6e6b37
     - -18.7 ps
     - 6
     - met
   * - clo-1, 8eebf4a, before an ECO
     - -3.5 ps
     - 2
     - met
   * - release, 29b67d2, after the ECO
     - +9.7 ps
     - 0
     - +9.9 ps at FF

::

   PASS  slack        66 of 66 items passed, 2603 s

At 29b67d2 the worst paths are still the mode bank's read data into
``b_shift1``, now from ``u_mode_1``. The margin of 9.7 ps rests on the
macros' typical-only views with their 10% derate. The release record gives
the slack in every mode and corner.

Skopelos-ED integration notes
=============================

Skopelos-ED decodes the AV1 multi-symbol arithmetic code of two tiles at
once. It takes coded tiles on a 128-bit AXI4-Stream port and delivers
decoded block headers and coefficients on a 64-bit valid/ready stream. An
APB register file and an IEEE 1149.1 TAP give access to the memory BIST of
its ten SRAM macros. The block is hardened flat in ASAP7 for 800 MHz, with
16 scan chains. It is 297.27 um by 198.18 um, and its macros stand in one
row along the south edge.

What is seen at the ports and registers is specified in the Skopelos-ED
interface. How the engine meets it, with the floorplan, clock tree and power
grid, is in the Skopelos-ED plan. BIST programming is described in the
Skopelos-ED BIST programming note.

Hand-off views
--------------

The views are built from the routed design, the final DEF and its GDS that
``make gds`` leaves in ``build/pnr``. The ECO target rewrites both, so the
views follow an ECO too. ``make handoff`` writes them into ``build/handoff``
and then reads each one back.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``skopelos_ed.gds``             layout, a copy of ``build/pnr/final.gds``
``skopelos_ed.abstract.lef``    abstract, class BLOCK, signal pins on M4 and
                                M5, VDD and VSS on M9, every used layer
                                blocked over the die
``skopelos_ed.slow.lib``        timing view at SS, 0.63 V, 100 C, mode
                                ``func``
``skopelos_ed.fast.lib``        timing view at FF, 0.77 V, 0 C, mode ``func``
``skopelos_ed.v``               final netlist without supply pins
``skopelos_ed.pg.v``            final netlist with VDD and VSS on every cell
``skopelos_ed.slow.spef``       parasitics for the slow corner
``skopelos_ed.fast.spef``       parasitics for the fast corner
``skopelos_ed.func.sdc``        constraints of mode ``func``
``skopelos_ed.shift.sdc``       constraints of mode ``shift``
``skopelos_ed.bist.sdc``        constraints of mode ``bist``
==============================  ==============================================

Both netlists keep the fill, decap and tap cells, so they match the DEF,
the GDS and the SPEF instance for instance.

Each timing view is written in a session of its own, with only its corner's
libraries loaded. With both corners loaded, the fast view would take the
slow corner's clock-to-output and hide hold misses at the level above. The
views come from a copy of the functional constraints without the
``set_driving_cell`` lines, because the model would otherwise count the
driving cell into every arc. Their clocks are propagated, so each arc
includes the block's own clock tree. The macros have typical views only, so
every arc that passes a macro is an estimate.

The platform's extraction rules hold one process model, so the two SPEF
files are extracted alike. Their corners differ only in the Liberty that
the timer reads with them.

The mode SDC files are copies of the block's constraints, as sign-off reads
them. They find the BIST select register and the scan flops by query and
take the port budgets' reference from the block's clock tree, so they must
be read with the final netlist and with ``::clock_tree_built`` set to 1.

After the views are written, ``make handoff`` checks that each is present
and not empty and that the GDS equals its source. openroad then reads the
abstract and both Liberty views, and links the netlist with each SPEF.
Every driver with a load must be annotated.
Drivers that have no load (unused adder outputs and unread input ports)
have no wire and are counted apart. The logs are in ``build/handoff``.

Pins
----

Signal pins lie on three edges. The south edge carries none, because the
macro row lies along it.

=====  =====  =======  ================  ==============================  =======
Edge   Layer  Pins     Span (um)         Ports                           Clock
=====  =====  =======  ================  ==============================  =======
west   M4     151      90.0 to 149.7     ``s_axis_*`` (bitstream input)  ``clk``
east   M4     68       97.2 to 146.7     ``dec_*`` (decoded output)      ``clk``
north  M5     128      124.1 to 161.5    ``clk``, ``rst_n``              ``clk``
                                         APB (``p*``)                    ``pclk``
                                         TAP (``tck``, ``trst_n``,       ``tck``
                                         ``tms``, ``tdi``, ``tdo``)
                                         ``scan_en``, ``test_mode``,     shift
                                         ``scan_in``, ``scan_out``
=====  =====  =======  ================  ==============================  =======

Spans are measured along the edge from the die's south-west corner. The
west and east pins start above 90 um, clear of the level-line stacks. The
protocols of the three interfaces are given in the Skopelos-ED interface
(sections Bitstream input, Decoded output, APB registers and TAP).

Clocks and resets
-----------------

=========  =======  ===========  ===============================================
Clock      Period   Reset        Serves
=========  =======  ===========  ===============================================
``clk``    1.25 ns  ``rst_n``    decoder, streams, macros, BIST controller
``pclk``   5 ns     ``presetn``  APB register file
``tck``    20 ns    ``trst_n``   TAP
=========  =======  ===========  ===============================================

The three clocks are asynchronous to one another. Every crossing has
``clk`` on one side and passes a four-phase handshake with two-flop
synchronizers, so the level above need not relate the clocks. Each domain
can be reset alone. ``rst_n`` and ``presetn`` assert at once and are released
through synchronizers in their own domains. ``trst_n`` resets the TAP
controller at once, as IEEE 1149.1 requires. What a reset of one domain does
to its own domain and to the others is given in the Skopelos-ED interface
(section Resets). With ``test_mode`` high the resets bypass their
synchronizers, so the tester controls them.

Timing modes
------------

The block is timed in three modes, each at the slow and the fast corner
with setup and hold.

=========  ===========================  ==================  =============================
Mode       File                         Clocks              Case analysis
=========  ===========================  ==================  =============================
``func``   ``skopelos_ed.func.sdc``     as in the table     ``scan_en`` = 0,
                                        above               ``test_mode`` = 0,
                                                            BIST select register gives
                                                            ``bist_sel`` = 0
``shift``  ``skopelos_ed.shift.sdc``    all three at 10 ns  SE of every scan flop = 1,
                                        from one source     ``test_mode`` = 1
``bist``   ``skopelos_ed.bist.sdc``     as ``func``         ``scan_en`` = 0,
                                                            ``test_mode`` = 0,
                                                            BIST select register gives
                                                            ``bist_sel`` = 1
=========  ===========================  ==================  =============================

In ``shift`` the enable is held at 1 on the scan flops' SE pins rather than
at the ``scan_en`` port. Held at the port, it would also hold the clock
gates' test enable at 1, and OpenSTA would then pass no clock through them
and leave the registers behind them untimed. The BIST select is a register
in the BIST controller, so ``func`` and ``bist`` set its output pin, with the
value that its QN output needs. Both modes bound every crossing by a
maximum delay of 1.25 ns without clock latency and release it from hold.
Each of these exceptions has its reason written beside it in the file.

Port budgets
------------

The outside of each port takes the share of its period below, measured from
the mean clock arrival at the block's own registers. The minimum delay is 0
on every port. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load
10 fF.

==============================================  ==============  ============
Ports                                           Clock           Budget
==============================================  ==============  ============
``s_axis_*``, in and out                        ``clk``         560 ps
``dec_*``, in and out                           ``clk``         500 ps
APB, in and out                                 ``pclk``        2.5 ns
``tms``, ``tdi``, ``tdo``                       ``tck``         8 ns (40%)
``scan_en``, ``test_mode``, ``scan_in``,        ``clk``         500 ps (40%)
``scan_out``
every port in ``shift``                         shift clock     4 ns (40%)
``rst_n``, ``presetn``, ``trst_n``              own clock       one period,
                                                                no hold
==============================================  ==============  ============

``s_axis_tvalid`` and ``s_axis_tdest`` pass the room and ready logic inside
the block, and ``dec_ready`` steers the output register's load. Every other
input is registered at the boundary, and every output is driven from a
register.

Power
-----

The block has one supply, VDD, and one ground, VSS. Signals route on M2 to
M7, and M8 and M9 carry power only. The abstract gives VDD and VSS as
vertical straps on M9, 1.6 um wide.

The plan places the bumps in a 50 um array of 6 columns and 4 rows centred
on the die, VDD and VSS alternating as a checkerboard, each fed over its
16 um pad footprint from the M9 straps. The level above must supply the
block at those bumps, so the block is placed by this rule:

* The SoC's 50 um bump grid runs over the whole outline, with a bump at
  (20.206 + 50i, 21.795 + 50j) um in the block's coordinates, i = 0 to 5
  and j = 0 to 3.
* The bump at (20.206, 21.795) um is VDD, and the nets alternate as a
  checkerboard from there.
* The block is placed R0. Mirrored in either direction the array lands on
  itself with VDD and VSS swapped, because it has an even count of columns
  and of rows.

The static drop that the sign-off reports is computed with the supply
entering at exactly those pads. A block placed off this grid has its bumps
elsewhere, and its drop is then not covered by the sign-off.

The specification limits static drop to 3% per rail at 1.25 times the
larger of the dense-decode workload and a full BIST run. Drops of
successive levels add, so that limit is shared out between the levels. The
plan gives the block the whole of it, because the block sits under its own
bumps. Its own drop is held to 2.4% at its own workload, which is 3% at
1.25 times. At the workload itself that leaves 0.6% for the level above,
and at 1.25 times it leaves none. A level above that adds drop between its
bumps and the block's M9 straps must take that drop out of the block's
share, and the block's limit must be lowered to match.

Scan
----

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, of
about 1,117 flops each, balanced to within one flop. ``scan_en`` selects shift and ``test_mode`` routes
the resets straight from their pins. Both must be 0 in functional use. In
shift, ``clk``, ``pclk`` and ``tck`` run from one tester source.

* The scan flops have only a QN output, so every flop inverts. The chain
  definition records the polarity of each chain.
* A lockup latch sits wherever a chain passes from one clock to another, so
  the trees' different insertion delays cannot race the shift.
* Each ``scan_out`` is the AND of its chain and ``scan_en``. It reads 0 in
  functional use, whatever the flops hold.
* Synchronizers, reset synchronizers and the TAP's asynchronously reset
  flops are not on the chains.

``make scan-chains`` traces the chains on the routed DEF and writes the
chain definition ``build/pnr/skopelos_ed.chains``. The file is text, with
comment lines starting with ``#``. Each chain opens with a header line,
followed by one line for each element from ``scan_in`` to ``scan_out``:

::

  chain <n> <scan_in> <scan_out> flops <count> lockups <count> inverting <0|1>
  <position> flop <instance> <cell> <clock> <rise|fall> <inversions>
  - lockup <instance> <cell> <clock> <low|high> <inversions>
  - gate <instance> <cell> scan_en <inversions>

Positions count flops from 0 at ``scan_in``. The last field counts the
inversions from ``scan_in`` up to and including the element, inverters of
the tree included. A lockup latch and the ``scan_out`` gate pass the bit
unchanged and add no shift cycle. ``inverting`` gives the polarity of the
whole chain.

A bit at position p reaches ``scan_out`` after (flops − 1 − p) further
rising edges, and a bit applied at ``scan_in`` reaches ``scan_out`` after as
many rising edges as the chain has flops. One chain differs. The
falling-edge ``tdo`` flop stands at its head, fed from ``scan_in``, and the
other ``tck`` flops follow it. That flop captures its bit at the falling
edge of the same period in which ``scan_in`` changed, so this chain moves a
bit from ``scan_in`` to ``scan_out`` in one rising edge fewer than its flop
count. It is the chain whose position 0 has the edge ``fall`` in the chain
definition (chain 15 on the current layout).

Open points
-----------

The open items and their latest figures are kept in the open list of the
README. Until the block passes sign-off, its views serve floorplanning and
early timing at the level above, not the level's own sign-off.

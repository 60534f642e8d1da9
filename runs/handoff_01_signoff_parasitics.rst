Hand-off views on the sign-off's parasitics
===========================================

Release 1.1 handed off a SPEF that the layout tool extracted itself, in the
session that writes each corner's Liberty view. On the final design of
release 1.1 that extraction reads the worst setup path 6.4 ps worse than the
sign-off's own extraction of the same layout. Timed flat with the hand-off
netlist, that SPEF and the standalone constraints, the block missed setup at
SS by 3.2 ps in ``func`` and 1.2 ps in ``bist``, where the sign-off passed
with +3.2 ps (run record Release 1.1, section Hand-off). Nothing in the
hand-off compared its views with the sign-off's figures, so the gap showed
only in the read-back logs. Both extractions use the kit's one set of rules;
the sign-off sets its own via resistances before it extracts. This run did
not separate how much of the 6.4 ps comes from which setting.

Fix
---

Commits 1602779 and d84da30:

* Each corner's hand-off SPEF (``skopelos_ed.slow.spef``, ``.typical``,
  ``.fast``) is a copy of the sign-off's extraction of the final design at
  SS, TT and FF, taken from ``HANDOFF_SPEF_DIR`` (default
  ``build/signoff/parasitics``, which ``make signoff`` writes). Make stops
  where that folder lacks a corner.
* The Liberty view of each corner is written from that SPEF (``read_spef``
  in place of the layout tool's extraction). The corner's session fails on
  any warning or error while the SPEF is read, on a missing end of the read,
  and on a net with a load that the SPEF leaves unannotated.
* ``make handoff`` ends with a new check, ``make handoff-timing``. OpenSTA
  times the hand-off netlist, the corner's SPEF and the standalone
  constraints of each mode and corner flat, and the check fails where the
  worst setup or hold slack of the block is more than 0.5 ps from the
  sign-off's recorded figure of that mode and corner (the ``figures`` of the
  sign-off's report). It fails too on a missing figure, a missing or
  unparsed line of the timing log, a warning while OpenSTA reads the SPEF
  or the constraints, a time unit other than ps, and where the sign-off's
  report does not list the hand-off DEF among the inputs it judged.

Runs
----

All runs used the release 1.1 build, 1f06d82 (its final DEF and GDS, the
sign-off's SPEF and report), read in place, with the code of d84da30 in a
worktree (the last step of run 3 at 9e69fe9, which widens a column of the
check's report). Nothing of the layout was rebuilt. At most three processes ran at
a time, each on one thread.

1. The new check on the views that release 1.1 handed off (the layout
   tool's SPEF and the standalone constraints written from it), linked into
   ``build/handoff_layout_spef``; ``-o`` keeps make from rebuilding them::

     make -j1 handoff-timing HANDOFF_DIR=build/handoff_layout_spef \
       HANDOFF_DEF=REL/pnr/final.def HANDOFF_SPEF_DIR=REL/signoff/parasitics \
       HANDOFF_SIGNOFF_REPORT=REL/signoff/report.json \
       -o build/handoff_layout_spef/skopelos_ed.v \
       -o build/handoff_layout_spef/skopelos_ed.slow.spef ... (every SPEF and SDC)

   with ``REL`` the release 1.1 build. It failed, as it should, on all 18
   figures (exit 2 from make). The first lines of its report:

   .. code-block:: text

      handoff timing: FAIL func slow: setup -3.231 ps flat, +3.198 ps at the sign-off's SS, -6.429 ps apart (tolerance 0.5 ps); worst path u_range_decoder.b_shift1[0]$_DFF_P_/QN -> u_cdf_s2_1.u_ram/addr_in[7]
      handoff timing: FAIL func slow: hold +20.099 ps flat, +19.184 ps at the sign-off's SS, +0.915 ps apart (tolerance 0.5 ps); worst path u_range_decoder.b_value1[6]$_DFF_P_/QN -> u_range_decoder.a_value[9]$_SDFF_PP0_/SI
      handoff timing: FAIL func typical: setup +252.053 ps flat, +254.300 ps at the sign-off's TT, -2.247 ps apart (tolerance 0.5 ps); worst path u_mode_0.u_ram/rd_out[153] -> u_range_decoder.b_shift1[0]$_DFF_P_/D
      ...
      handoff timing: FAIL bist slow: setup -1.230 ps flat, +3.198 ps at the sign-off's SS, -4.428 ps apart (tolerance 0.5 ps); worst path u_mode_1.u_ram/rd_out[238] -> u_range_decoder.b_shift1[0]$_DFF_P_/D

   Its flat figures equal those of the standalone-constraint check of
   release 1.1 to 0.001 ps, which timed the same files with the same tool.

2. One corner's Liberty view from a SPEF with a net name that the design
   lacks (``clk`` renamed in the name map of the sign-off's SS file), to see
   the corner session fail::

     make build/neg/skopelos_ed.slow.lib HANDOFF_DIR=build/neg \
       HANDOFF_DEF=REL/pnr/final.def HANDOFF_SPEF_DIR=build/neg_spef HANDOFF_THREADS=1

   The layout tool found the net by its pins and annotated it, so the
   annotation check passed, but it warned that one net of the SPEF,
   ``clk_foreign``, is named otherwise in the design, and the rule failed on
   that warning and removed the view. The rule's lines, with the layout
   tool's own message left out:

   .. code-block:: text

      handoff: while reading the SPEF: (the layout tool's warning on clk_foreign)
      make: *** [tools/handoff.mk:68: build/neg/skopelos_ed.slow.lib] Error 1

3. The hand-off with the sign-off's SPEF::

     make handoff-views HANDOFF_DEF=REL/pnr/final.def HANDOFF_GDS=REL/pnr/final.gds \
       HANDOFF_SPEF_DIR=REL/signoff/parasitics HANDOFF_SIGNOFF_REPORT=REL/signoff/report.json \
       HANDOFF_JOBS=2 HANDOFF_THREADS=1 -j 2
     make handoff (the same variables, HANDOFF_JOBS=3 HANDOFF_THREADS=1)

   The first step wrote the views. The second read each one back as
   before (Liberty pins against the abstract, GDS and abstract against the
   DEF, both netlists, SPEF annotation, the standalone constraints of the
   nine modes and corners, and the flush of all 16 scan chains, SCAN SHIFT
   PASS), and then ran the new check, which failed on one figure of 18:

   .. code-block:: text

      shift  fast FF    setup  +814.040    +815.306    -1.266  scan_in[15] -> u_tap.tdo$_SDFF_NP0_/SI
      handoff timing: FAIL shift fast: setup +814.040 ps flat, +815.306 ps at the sign-off's FF, -1.266 ps apart (tolerance 0.5 ps); worst path scan_in[15] -> u_tap.tdo$_SDFF_NP0_/SI
      make[1]: *** [Makefile:144: handoff-timing] Error 1
      make: *** [Makefile:166: handoff] Error 2

   The other 17 figures lie within 0.33 ps of the sign-off's, 15 of them
   within 0.001 ps; ``func`` and ``bist`` match at every corner. The
   standalone-constraint check passed in all nine modes and corners, and
   the corner sessions read the sign-off's SPEF without a warning, with
   every loaded net annotated (85 drivers without a load).

Times
-----

Wall-clock minutes, each process on one thread, beside other jobs on the
same machine (load 13 to 15 on 15 cores).

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - run 1, nine OpenSTA runs one after another
     - 32.6 (3.5 to 3.8 each)
   * - run 2, one corner's Liberty session
     - 1.3
   * - run 3, SPEF copies (three files of 275 MB)
     - under 0.1
   * - run 3, abstract and netlists
     - under 0.1
   * - run 3, Liberty sessions on the sign-off's SPEF, two at a time
     - 1.0 to 1.6 each
   * - run 3, standalone constraints (two OpenSTA runs each), two or three
       at a time
     - 20 to 23 each
   * - run 3, flat timing (one OpenSTA run each), beside the above
     - 3.6 to 4.5 each
   * - run 3, ``make handoff-views`` in all
     - 103
   * - run 3, ``make handoff`` after it (read-back, scan flush, flat
       timing of the one mode and corner left)
     - 6.0

``make handoff-views`` ran at two jobs, and a second make beside it built
the standalone constraints of ``bist`` at FF and then the flat timing of
the modes and corners already written, to keep three processes busy. The
first make had looked for the ``bist`` FF file before the second wrote it,
and built it again 23 minutes later, with the same result; its flat timing
was then run again by ``make handoff``. A run of ``make handoff`` from an
empty folder at three jobs would take about 75 minutes on this machine (an
estimate from the steps above, not run).

Setup in shift at FF
--------------------

The worst setup path in ``shift`` runs from ``scan_in[15]`` into the TAP's
``tdo`` flop, so its slack rests on the port budget. The project's
constraints count each clock's budgets from the clock arrival at one
register, the one nearest the mean arrival (the procedure of the sign-off
install that the constraints source), and take that register's late arrival
for the maximum delay. At FF in ``shift`` the hand-off's session picks
``u_sequencer_1.u_cdf_store.b_copy_word[9]$_DFFE_PP_`` for ``clk``; the
sign-off's effective constraints of that mode and corner name
``u_output.g_slot[0].g_entry[6].entry_q[31]$_DFF_P_``. In one more OpenSTA
session on the views of run 3 at FF (``report_arrival`` on both clock pins
under the standalone constraints of ``shift``), the late arrival at the
sign-off's register is 176.881 ps and at the hand-off's 178.147 ps: 1.266
ps apart, the whole gap.

The procedure ranks the registers by the midpoint of early and late arrival.
In that session the hand-off's register has its midpoint at 165.238 ps and
the sign-off's at 165.233 ps; the mean is 165.239 ps there and 165.234 ps
in the sign-off's figures. A shift of 0.005 ps in the mean thus picks
another register, and the spread between early and late arrival differs by
1.3 ps between the two. The sign-off also times with its own copies of the
sequential cell libraries, in which the clock gates' CLK-to-GCLK arcs carry
no ``when`` condition, where the hand-off reads the kit's files. That may
be what moves the arrivals by those thousandths; this run did not confirm
it.

The slack is 814 ps either way, so nothing at the level above is at stake,
but the check fails, as it should, until the hand-off and the sign-off
count the budgets from the same register.

Commit c0fd947 takes the register from the sign-off. The write step of the
standalone constraints reads the sign-off's effective constraints of the
same mode and corner (``build/signoff/timing/MODE/CORNER/effective.sdc``),
takes the reference register of each clock from its budgets, and counts the
project's budgets from that register. It fails where a clock has no
reference register there, has two, or names a pin that the netlist lacks.
The standalone constraints of ``shift`` at FF, written again on the views
of run 3, then give the sign-off's figure, and the check passes on them::

   reference clk: u_output.g_slot[0].g_entry[6].entry_q[31]$_DFF_P_/CLK (the sign-off's)
   standalone constraints shift fast: same worst paths in 12 path sets, slacks within 0.001 ps; setup +815.307 ps, hold +9.175 ps
   shift  fast FF    setup  +815.307    +815.306    +0.001  scan_in[15] -> u_tap.tdo$_SDFF_NP0_/SI
   handoff timing: PASS, 2 worst slacks of 1 modes and corners (pairs) within 0.5 ps of the sign-off's figures

Only ``shift`` at FF was written again. The other eight modes and corners
already matched, and whether their registers are the sign-off's was not
checked on the views of run 3. The other way out, the constraints counting
port budgets from the mean arrival itself, was not taken: the procedure that
gives the mean as a number needs one corner named, and the layout stages
read the constraints with several corners loaded.

Flat timing against the sign-off
--------------------------------

Worst slack in ps of the whole block, timed flat by OpenSTA on the hand-off
netlist and standalone constraints: before with the layout tool's SPEF (run
1), after with the sign-off's (run 3), beside the sign-off's recorded
figures of release 1.1.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off
     - Before
     - Before apart
     - After
     - After apart
   * - func
     - slow (SS)
     - setup
     - +3.198
     - -3.231
     - -6.429 (fails)
     - +3.198
     - 0
   * - func
     - slow (SS)
     - hold
     - +19.184
     - +20.099
     - +0.915 (fails)
     - +19.184
     - 0
   * - func
     - typical (TT)
     - setup
     - +254.300
     - +252.053
     - -2.247 (fails)
     - +254.300
     - 0
   * - func
     - typical (TT)
     - hold
     - +14.076
     - +14.705
     - +0.629 (fails)
     - +14.076
     - 0
   * - func
     - fast (FF)
     - setup
     - +384.111
     - +385.798
     - +1.687 (fails)
     - +384.111
     - 0
   * - func
     - fast (FF)
     - hold
     - +9.175
     - +9.733
     - +0.558 (fails)
     - +9.175
     - 0
   * - shift
     - slow (SS)
     - setup
     - +708.761
     - +707.040
     - -1.721 (fails)
     - +708.670
     - -0.091
   * - shift
     - slow (SS)
     - hold
     - +19.184
     - +20.099
     - +0.915 (fails)
     - +19.184
     - 0
   * - shift
     - typical (TT)
     - setup
     - +776.264
     - +774.818
     - -1.446 (fails)
     - +775.940
     - -0.324
   * - shift
     - typical (TT)
     - hold
     - +14.076
     - +14.705
     - +0.629 (fails)
     - +14.076
     - 0
   * - shift
     - fast (FF)
     - setup
     - +815.306
     - +814.599
     - -0.707 (fails)
     - +814.040
     - -1.266 (fails)
   * - shift
     - fast (FF)
     - hold
     - +9.175
     - +9.733
     - +0.558 (fails)
     - +9.175
     - 0
   * - bist
     - slow (SS)
     - setup
     - +3.198
     - -1.230
     - -4.428 (fails)
     - +3.198
     - 0
   * - bist
     - slow (SS)
     - hold
     - +19.184
     - +20.099
     - +0.915 (fails)
     - +19.184
     - 0
   * - bist
     - typical (TT)
     - setup
     - +254.300
     - +252.053
     - -2.247 (fails)
     - +254.300
     - 0
   * - bist
     - typical (TT)
     - hold
     - +14.076
     - +14.705
     - +0.629 (fails)
     - +14.076
     - 0
   * - bist
     - fast (FF)
     - setup
     - +384.111
     - +385.798
     - +1.687 (fails)
     - +384.111
     - 0
   * - bist
     - fast (FF)
     - hold
     - +9.192
     - +9.733
     - +0.541 (fails)
     - +9.192
     - 0

"Apart" is flat minus the sign-off's figure; the check fails beyond 0.5
ps either way. Before, the layout tool's SPEF read setup at SS 6.4 ps and
4.4 ps below the sign-off in ``func`` and ``bist``, up to 2.2 ps off at the
other corners, and hold 0.5 ps to 0.9 ps optimistic at every corner.

What went unchecked
-------------------

* The Liberty views are written from the sign-off's SPEF, but the new check
  times the netlist flat, not the views. Only the corner session's own
  worst slack, on the functional constraints without driving cells, tells
  how the views moved. In ps, before (release 1.1's views) and after:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup before
       - Setup after
       - Hold before
       - Hold after
     * - slow
       - -4.7
       - +3.1
       - +20.1
       - +19.2
     * - typical
       - +252.0
       - +254.3
       - +14.7
       - +14.1
     * - fast
       - +385.7
       - +384.0
       - +8.5
       - +9.1

  These are not flat figures of the block: the session drops the driving
  cells, which the model would count into every arc.
* The check compares the block's worst setup and hold slack only, not TNS,
  the worst path of each clock or group, or the paths themselves. The
  flat worst covers every path, including outputs, recovery and removal; it
  matches the sign-off's setup and hold figures because those are the
  block's worst in release 1.1. Were an output or recovery path ever the
  worst, the check would fail and need a closer look, not pass.
* The sign-off's report lists the DEF it judged by its SHA-256, and the
  check matches it with the hand-off DEF. The SPEF files carry no such
  mark: a SPEF folder from another sign-off run of the same DEF would pass,
  as long as its names match the design.
* The foreign net name was tried in the layout tool's session only. The
  OpenSTA run of the check fails on a warning while it reads the SPEF too,
  but no foreign name was fed to it.
* The sign-off's three SPEF files are identical (the same checksum), so the
  hand-off corners differ in their cell views only, as before.
* Nothing was run from a clean checkout, and ``make signoff`` was not run:
  the views were built from the release 1.1 build in place. The GDS, the
  abstract, the netlists and the scan chain definition do not depend on the
  SPEF and are the same as those of release 1.1 (byte for byte; the chain
  definition's first line names the DEF by another path).
* The views of release 1.1 are not rebuilt by this change. The next
  release's ``make handoff`` writes them with the sign-off's SPEF.
* Open: ``make handoff`` fails on the release 1.1 build, on setup in
  ``shift`` at FF (section Setup in shift at FF), until the standalone
  constraints count the port budgets from the sign-off's register.

Throughput of other draws of the dense recipes
==============================================

The bench measures throughput on three cases, each one draw of a recipe of
the model's generator: case dense (seed 101, 12,000 symbols a slot asked),
case dense64 (seed 102, 6,000) and case dense4 (seed 110, 6,000), as the
Skopelos-ED syntax, section Test vectors, defines them. Their figures on
the RTL of release 1.3 are 1.512, 1.138 and 1.226 symbols a cycle. This
record measures other draws of the same recipes, and longer draws of the
dense recipe, to see how far those figures stand for their recipes.

How it was run
--------------

At 7e97043, on the RTL of release 1.3 (no RTL file differs from d3df25b),
with the bench built by ``make -f tb/tb.mk tb-build``:

::

   make throughput-draws        # 8 jobs, 84 s on 15 cores

The target runs ``scripts/throughput_draws.py``. For each draw it writes
the case with ``model/gen_cases.py --seed S [--symbols N]`` into a folder
of its own under ``build/throughput`` and runs the bench binary there,
with ``+test=workload`` for a dense draw and ``+test=dense64`` for a
dense64 draw (which measures dense64 and then dense4 of the same seed),
at ``+period_ns=1.25`` as the bench's own runs. The figure is the bench's:
symbols of both slots over the cycles from the first beat taken to the last
word taken, ``dec_ready`` always high and no gaps in the source. The
script takes a draw only when the bench ends on BENCH PASS, or, for a dense
draw, on the bench's own failure below 1.5. With a bench binary that
prints nothing (``--bench /bin/true``) it stops with "expected 1 measured
spans and figures ['symbols_per_cycle'], found 0 spans and []".

The same script on case dense's own seed (``dense:101``) gives 25,025
symbols in 16,546 cycles, 1.512, the bench's figure for case dense, so the
measure is the bench's.

Results
-------

The script's summary (symbols counts both slots):

::

   case      asked draws         symbols    min    max   mean  <1.5   ctx4 share
   dense     24000    10   48280-50054    1.495  1.556  1.536     1 0.000-0.000
   dense     48000    10   96102-99293    1.551  1.571  1.559     0 0.000-0.000
   dense     96000    10  192292-194121   1.558  1.573  1.567     0 0.000-0.000
   dense       own    30   24061-26439    1.457  1.535  1.492    20 0.000-0.000
   dense4      own    30   12010-12079    1.213  1.237  1.225    30 0.000-0.000
   dense64     own    30   12880-15446    0.961  1.153  1.068    30 0.605-0.997
   dense, 60 draws: cycles = 0.63335 x symbols + 892, 1.579 symbols a cycle beyond a fixed 892 cycles
     fixed share at  24000 symbols a slot asked: 0.028 of 31917 cycles
     fixed share at  48000 symbols a slot asked: 0.014 of 62298 cycles
     fixed share at  96000 symbols a slot asked: 0.007 of 123193 cycles
     fixed share at    own symbols a slot asked: 0.053 of 16673 cycles

* Dense recipe at 12,000 symbols a slot (case dense's length): 1.457 to
  1.535, 1.492 on average, below 1.5 in 20 of 30 draws. Case dense's
  1.512 lies above the mean.
* The same recipe with longer tiles: 1.495 to 1.556 (1.536 on average, one
  draw of ten below 1.5) at 24,000 symbols a slot, 1.551 to 1.571 (1.559)
  at 48,000 and 1.558 to 1.573 (1.567) at 96,000.
* A straight line through the 60 dense draws gives 1.579 symbols a cycle
  beyond a fixed 892 cycles a case. The fixed part is 5.3% of a case of
  12,000 symbols a slot and 1.4% at 48,000. It is of the order of the 770
  descriptor and image beats that the two slots' loads send through the one
  input port, which takes at most one beat a cycle, before both tiles
  decode; how much of it is the load and how much the bit window's start and
  the output FIFO's end was not measured apart.
* Dense64 recipe: 0.961 to 1.153, 1.068 on average, with 60.5% to 99.7% of
  the symbols in blocks of size context 4 (case dense64 has 66.0%). Only 3
  of the 30 draws exceed case dense64's 1.138.
* Dense4 recipe: 1.213 to 1.237, 1.225 on average; case dense4's 1.226 is
  typical.

Judgement
---------

The requirements ask that the engine average at least 1.5 symbols a cycle
with dense coefficients in both tiles, measured by a sustained workload.
The target is judged on sustained decoding: tiles of 48,000 symbols a slot
of the dense recipe decode at 1.551 to 1.571 from the first beat, so it is
met there. At 12,000 symbols a slot, the length of case dense, the tile
start weighs 5% and the recipe averages 1.492: the target is missed for
tiles that short, and case dense's 1.512, on which the bench's workload
run passes, is a draw above that average. The dense64 and dense4 recipes
stay below 1.5 at any draw, as before (design review rows R2 and R3).

The bench's runs are unchanged: the workload run still measures case dense
and fails below 1.5 on it.

Draws
-----

Every draw, from ``build/throughput/draws.csv`` of the run above. "below
1.5" is the bench's own failure of the workload run, which the script
takes as a figure.

====================  ====  =======  =====  =======  ===============  =========
Symbols a slot asked  Seed  Symbols  Beats  Cycles   Symbols a cycle  Bench
====================  ====  =======  =====  =======  ===============  =========
12,000                1     24,370   1,094  16,383   1.488            below 1.5
12,000                2     26,030   1,115  17,541   1.484            below 1.5
12,000                3     24,204   1,089  16,333   1.482            below 1.5
12,000                4     25,897   1,112  17,169   1.508            pass
12,000                5     24,265   1,096  16,480   1.472            below 1.5
12,000                6     24,061   1,088  15,965   1.507            pass
12,000                7     24,292   1,091  16,119   1.507            pass
12,000                8     26,252   1,117  17,897   1.467            below 1.5
12,000                9     25,611   1,108  17,572   1.457            below 1.5
12,000                10    24,067   1,094  16,081   1.497            below 1.5
12,000                11    25,324   1,106  16,752   1.512            pass
12,000                12    24,785   1,095  16,469   1.505            pass
12,000                13    24,357   1,094  16,060   1.517            pass
12,000                14    24,342   1,097  16,552   1.471            below 1.5
12,000                15    25,624   1,112  17,487   1.465            below 1.5
12,000                16    24,646   1,101  16,330   1.509            pass
12,000                17    24,424   1,100  16,333   1.495            below 1.5
12,000                18    24,102   1,099  16,248   1.483            below 1.5
12,000                19    26,439   1,114  17,936   1.474            below 1.5
12,000                20    25,211   1,103  17,066   1.477            below 1.5
12,000                21    24,384   1,101  16,281   1.498            below 1.5
12,000                22    26,412   1,114  17,703   1.492            below 1.5
12,000                23    24,660   1,095  16,536   1.491            below 1.5
12,000                24    24,228   1,098  16,222   1.494            below 1.5
12,000                25    25,460   1,108  17,153   1.484            below 1.5
12,000                26    24,850   1,106  16,598   1.497            below 1.5
12,000                27    24,593   1,094  16,354   1.504            pass
12,000                28    24,659   1,108  16,398   1.504            pass
12,000                29    24,081   1,091  15,683   1.535            pass
12,000                30    24,634   1,098  16,479   1.495            below 1.5
24,000                1     48,476   1,394  31,432   1.542            pass
24,000                2     50,054   1,413  32,817   1.525            pass
24,000                3     49,302   1,402  32,147   1.534            pass
24,000                4     49,299   1,397  31,675   1.556            pass
24,000                5     49,057   1,405  32,532   1.508            pass
24,000                6     48,321   1,391  31,340   1.542            pass
24,000                7     49,192   1,402  31,721   1.551            pass
24,000                8     49,223   1,401  32,933   1.495            below 1.5
24,000                9     48,863   1,395  31,416   1.555            pass
24,000                10    48,280   1,393  31,160   1.549            pass
48,000                1     96,751   1,978  61,977   1.561            pass
48,000                2     96,534   1,971  61,888   1.560            pass
48,000                3     96,102   1,961  61,917   1.552            pass
48,000                4     96,174   1,967  61,321   1.568            pass
48,000                5     99,293   2,007  63,854   1.555            pass
48,000                6     96,495   1,971  62,050   1.555            pass
48,000                7     96,667   1,968  61,779   1.565            pass
48,000                8     98,014   1,982  62,380   1.571            pass
48,000                9     97,992   1,976  63,094   1.553            pass
48,000                10    97,300   1,983  62,715   1.551            pass
96,000                1     193,443  3,121  123,912  1.561            pass
96,000                2     194,121  3,111  124,626  1.558            pass
96,000                3     192,810  3,103  123,018  1.567            pass
96,000                4     192,832  3,108  122,591  1.573            pass
96,000                5     192,292  3,104  122,521  1.569            pass
96,000                6     192,312  3,102  122,808  1.566            pass
96,000                7     192,444  3,095  122,397  1.572            pass
96,000                8     192,904  3,113  123,285  1.565            pass
96,000                9     193,372  3,114  123,121  1.571            pass
96,000                10    193,751  3,122  123,649  1.567            pass
====================  ====  =======  =====  =======  ===============  =========

====  ===============  =================  ===============  ==============  ==============
Seed  dense64 symbols  In size context 4  dense64 a cycle  dense4 symbols  dense4 a cycle
====  ===============  =================  ===============  ==============  ==============
1     13,350           91.7%              1.087            12,051          1.234
2     13,771           87.2%              1.080            12,037          1.230
3     13,086           92.8%              1.057            12,057          1.218
4     15,446           99.6%              1.092            12,044          1.213
5     13,004           93.1%              1.034            12,064          1.225
6     13,636           84.7%              1.065            12,043          1.225
7     14,824           86.5%              1.117            12,079          1.224
8     14,694           77.5%              1.119            12,055          1.225
9     13,807           78.1%              1.103            12,043          1.214
10    14,515           76.3%              1.133            12,033          1.232
11    13,391           75.9%              1.153            12,028          1.227
12    14,695           91.1%              1.103            12,066          1.234
13    13,293           74.9%              1.143            12,010          1.237
14    14,007           76.5%              1.140            12,038          1.215
15    14,426           99.7%              0.966            12,043          1.224
16    13,392           99.6%              0.999            12,072          1.231
17    13,865           60.5%              1.062            12,041          1.221
18    13,259           92.9%              1.058            12,048          1.216
19    12,880           90.9%              1.043            12,015          1.226
20    13,616           90.6%              1.008            12,029          1.222
21    15,253           99.5%              1.085            12,046          1.216
22    13,449           91.6%              1.116            12,047          1.224
23    13,750           92.4%              0.996            12,019          1.228
24    14,869           99.6%              1.030            12,066          1.221
25    14,614           99.6%              0.987            12,043          1.234
26    13,040           85.4%              1.108            12,013          1.233
27    14,349           92.8%              0.961            12,047          1.232
28    14,841           94.1%              1.082            12,037          1.223
29    13,141           73.9%              1.060            12,040          1.225
30    13,863           91.1%              1.065            12,051          1.230
====  ===============  =================  ===============  ==============  ==============


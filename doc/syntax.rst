Syntax
------

A tile is a sequence of transform blocks coded with AV1's multi-symbol
arithmetic code. Each transform block starts with the engine's own block
header, decoded with CDFs in the mode bank, and continues with AV1's
coefficient syntax and contexts. Two more header values mark a superblock-row
advance and the end of the tile.

The header replaces AV1's partition, mode-info and transform-type syntax,
which the engine does not decode. The transform type itself never reaches the
engine. The header gives only its class (two-dimensional, horizontal or
vertical), which is all that the coefficient contexts and scans need, and the
inverse transform gets the type from elsewhere.

The engine holds no AV1 default CDF tables. Every tile's CDFs come from the
CDF image loaded ahead of it, or from what the slot's previous tile left
(Skopelos-ED interface, section Bitstream input). After a core reset or a BIST
run the first tile on a slot must load an image.

All references in this section are to the AV1 Bitstream and Decoding Process
Specification. Names of syntax elements, variables and tables are the
specification's where they exist.

Arithmetic decoder
------------------

The decoder is AV1's symbol decoder (section 8.2). Its state per tile is the
range ``rng`` (16 bits) and ``dif``, the top 16 bits of the bit window, which
is the specification's SymbolValue. ``dif`` is always below ``rng``, and
``rng`` is at least 0x8000 between symbols.

Decoding a symbol
~~~~~~~~~~~~~~~~~

A CDF of an alphabet of ``n`` symbols (2 to 16) is held as ``n - 1`` inverse
values ``icdf[0]`` to ``icdf[n-2]`` (each 32768 minus AV1's cumulative value)
and a counter. The last symbol has an implicit inverse value of 0. For each
``k`` from 0 to ``n - 2`` the threshold is

``v[k] = (((rng >> 8) * (icdf[k] >> 6)) >> 1) + 4 * (n - 1 - k)``

with ``v[-1] = rng`` and ``v[n-1] = 0``. The decoded symbol is the smallest
``k`` with ``dif >= v[k]``. Then ``rng`` becomes ``v[k-1] - v[k]`` and ``dif``
becomes ``dif - v[k]``. This is the loop of section 8.2.6. In section Turn
the same term is written ``4 * (N - k)``, with ``N`` the highest symbol
value.

A valid CDF has ``32767 >= icdf[0] >= icdf[1] >= ... >= icdf[n-2] >= 0`` and
a counter of 0 to 32. Adaptation keeps these bounds, so every value fits in
15 bits.

Renormalization
~~~~~~~~~~~~~~~

After every symbol, ``d = 15 - floor(log2(rng))`` (0 to 13). ``rng`` is
shifted left by ``d``. ``dif`` is shifted left by ``d`` and the next ``d``
bits of the tile's data, inverted, enter at the bottom:

``dif = (dif << d) | (~next_bits(d) & ((1 << d) - 1))``

Bits are taken from each byte most significant first, in byte order. Past the
tile's last byte every data bit is 0, so ones enter ``dif``. This is the
specification's renormalization with SymbolMaxBits (section 8.2.6).

Tile start and end
~~~~~~~~~~~~~~~~~~

A tile's decoder starts as init_symbol does (section 8.2.2): ``rng =
0x8000`` and ``dif`` is the first 15 data bits inverted. For a one-byte tile
the bits past its end are 0, as everywhere.

The tile ends when its header decodes the end-of-tile value. The engine does
not run exit_symbol (section 8.2.4): it neither checks the padding nor the
trailing bits, and the rest of the tile's bytes are discarded.

Equiprobable bits
~~~~~~~~~~~~~~~~~

A literal bit (AV1's L(1), read with read_bool, sections 8.2.3 and 8.2.5) is
a two-symbol decode with the fixed ``icdf[0] = 16384`` and no adaptation.
Symbol 0 is bit value 0. A literal of ``m`` bits is read most significant bit
first.

CDF adaptation
~~~~~~~~~~~~~~

Every adaptive symbol updates its CDF after decoding, as in section 8.2.6
(the engine has no disable_cdf_update). With ``cnt`` the counter and ``s``
the decoded symbol:

``rate = 3 + (cnt > 15) + (cnt > 31) + min(floor(log2(n)), 2)``

For ``k < s``: ``icdf[k] += (32768 - icdf[k]) >> rate``.
For ``k >= s``: ``icdf[k] -= icdf[k] >> rate``.

Then ``cnt`` is incremented unless it is already 32.

Block header
------------

The header comes before every transform block. Its first symbol also carries
the superblock-row advance and the end of the tile.

.. list-table:: Header symbols, in decode order
   :header-rows: 1

   * - Element
     - Alphabet
     - Present
     - Meaning
   * - block_kind
     - 5
     - always
     - 0 luma block, 1 U block, 2 V block, 3 superblock-row advance, 4 end
       of tile
   * - tx_size
     - 15
     - blocks
     - 0 to 13: the AV1 transform sizes without a 64-sample side, in AV1's
       TxSize order (4x4, 8x8, 16x16, 32x32, 4x8, 8x4, 8x16, 16x8, 16x32,
       32x16, 4x16, 16x4, 8x32, 32x8); 14: a size with a 64-sample side
   * - tx_size_64
     - 5
     - tx_size = 14
     - 64x64, 32x64, 64x32, 16x64, 64x16
   * - tx_class
     - 3
     - width and height at most 16
     - 0 two-dimensional, 1 horizontal, 2 vertical; otherwise the class is
       two-dimensional
   * - col_step
     - 16
     - blocks
     - 0 to 14: step of the column; 15: escape
   * - col_literal
     - L(10)
     - col_step = 15
     - the column itself
   * - row
     - 16
     - blocks
     - row within the superblock row
   * - tx_smaller
     - 2
     - blocks
     - 1 when the transform is smaller than its prediction block

Sizes are width x height in samples, as in AV1. The 19 sizes are AV1's, with
an aspect ratio of at most 4:1. Horizontal and vertical classes are AV1's
TX_CLASS_HORIZ and TX_CLASS_VERT, allowed only for one-dimensional
transforms of at most 16 points.

Position
~~~~~~~~

Columns and rows count 4-sample units of the block's own plane. The column
runs from 0 to 1023 across the tile (4,096 samples), and the row from 0 to 15
within a 64-sample superblock row. Each plane keeps the column of its previous
block:

* ``col_step`` below 15 gives ``column = (previous column + col_step) mod
  1024``.
* ``col_step`` = 15 is followed by ``col_literal``, which gives the column
  directly. The escape covers both larger and backward steps.
* ``row`` is coded directly.

The previous column of every plane is 0 at the start of the tile and after a
superblock-row advance. The block covers units ``column`` to ``column + w4 -
1`` and rows ``row`` to ``row + h4 - 1``, where ``w4`` and ``h4`` are the
transform's width and height in 4-sample units. A stream should keep blocks
inside the tile and the superblock row. Unit indices are taken modulo 1024 and
16, so a block that does not is still decoded, with its context wrapped.

A superblock-row advance clears the left context of all three planes and
adds one to the superblock-row count that the block word carries (modulo
1024). It has no decoded word. The engine assumes 64 x 64 superblocks.

tx_smaller is the fact that AV1's txb_skip context is formed from. For luma,
0 means that the plane's block size equals the transform size. For chroma, 1
means that the plane's block is larger than the transform.

Header CDFs
~~~~~~~~~~~

block_kind has one CDF. Every other header element has one CDF for each plane
type (ptype = 0 for luma, 1 for chroma), chosen by the plane that block_kind
gave. col_literal is equiprobable.

Coefficient syntax
------------------

After the header, the engine decodes coeffs() of section 5.11.39 for the
transform, with AV1's constants NUM_BASE_LEVELS = 2, COEFF_BASE_RANGE = 12
and BR_CDF_SIZE = 4.

.. list-table:: Coefficient symbols
   :header-rows: 1

   * - Element
     - Alphabet
     - Present
   * - all_zero (txb_skip)
     - 2
     - always
   * - eob_pt_16 to eob_pt_1024
     - 5 to 11
     - all_zero = 0, one of them by eobMultisize
   * - eob_extra
     - 2
     - eobPt >= 3
   * - eob_extra_bit
     - L(1) each
     - eobPt - 3 bits
   * - coeff_base_eob
     - 3
     - scan index eob - 1
   * - coeff_base
     - 4
     - scan indices eob - 2 down to 0
   * - coeff_br
     - 4
     - level 3 so far; up to 4, stopping after a value below 3
   * - dc_sign
     - 2
     - scan index 0 with a nonzero level
   * - sign_bit
     - L(1)
     - other nonzero levels
   * - golomb_length_bit, golomb_data_bit
     - L(1) each
     - level 15

The level pass runs from scan index ``eob - 1`` down to 0 and gives levels of
0 to 15. The sign pass then runs from scan index 0 up to ``eob - 1``. For each
nonzero level it decodes the sign, then, for level 15, the Golomb remainder.
A coefficient's magnitude is ``x + 14``, where ``x`` is the Golomb value (1 or
more), masked to 20 bits (``& 0xFFFFF``) as in section 5.11.39.

The Golomb prefix is at most 20 bits, which is AV1's conformance limit. The
engine stops after the twentieth golomb_length_bit whatever its value, and
then reads 19 data bits.

Sizes and scans
~~~~~~~~~~~~~~~

The coded area is the transform, except that a 64-sample side codes only its
first 32 (AV1's Adjusted_Tx_Size): 64x64, 32x64 and 64x32 code 32x32, 16x64
codes 16x32 and 64x16 codes 32x16. Positions in the coded area are ``pos =
row * width + column``.

The size context is ``txSzCtx = (log2(min(w, h)) + log2(max(w, h)) - 3) >>
1`` of the transform size (0 for 4x4 to 4 for 64x64, 32x64 and 64x32). The
plane type is ``ptype``. The eob_pt alphabet is chosen by ``eobMultisize =
min(log2 w, 5) + min(log2 h, 5) - 4``, 0 for eob_pt_16 to 6 for eob_pt_1024.

.. list-table:: Scans (get_scan of the specification)
   :header-rows: 1

   * - Class
     - Scan
   * - two-dimensional, square coded area
     - AV1's Default_Scan: zig-zag along anti-diagonals, the first diagonal
       from position 1 towards the left column
   * - two-dimensional, taller than wide
     - AV1's Default_Scan: anti-diagonals, each from the top row down
   * - two-dimensional, wider than tall
     - AV1's Default_Scan: anti-diagonals, each from the bottom row up
   * - vertical
     - Mrow_Scan, row by row
   * - horizontal
     - Mcol_Scan, column by column

Level map
~~~~~~~~~

The level map holds the level of every position of the coded area (4 bits,
0 to 15) and is cleared at the start of every transform block. A neighbour
outside the coded area counts as 0. The Golomb remainder never enters the
map.

.. list-table:: Neighbours (row, column offsets from the position)
   :header-rows: 1

   * - Class
     - coeff_base (each clipped at 3)
     - coeff_br (each clipped at 15)
   * - two-dimensional
     - (0,1) (1,0) (1,1) (0,2) (2,0)
     - (0,1) (1,0) (1,1)
   * - horizontal
     - (0,1) (1,0) (0,2) (0,3) (0,4)
     - (0,1) (1,0) (0,2)
   * - vertical
     - (0,1) (1,0) (2,0) (3,0) (4,0)
     - (0,1) (1,0) (2,0)

Contexts
~~~~~~~~

The CDF of every coefficient symbol is chosen as in section 8.3.2.

.. list-table::
   :header-rows: 1

   * - Element
     - CDF index
     - Context
   * - all_zero
     - [txSzCtx][ctx], 13 contexts
     - from above and left context and tx_smaller, below
   * - eob_pt_16 to eob_pt_256
     - [ptype][ctx]
     - 0 for the two-dimensional class, 1 otherwise
   * - eob_pt_512, eob_pt_1024
     - [ptype]
     -
   * - eob_extra
     - [txSzCtx][ptype][eobPt - 3], 9 contexts
     -
   * - coeff_base_eob
     - [txSzCtx][ptype][ctx], 4 contexts
     - scan index ``c = eob - 1`` against the coded area ``a``: 0 for
       ``c = 0``, 1 for ``c <= a / 8``, 2 for ``c <= a / 4``, else 3
   * - coeff_base
     - [txSzCtx][ptype][ctx], 42 contexts
     - ``m = min((sum + 1) >> 1, 4)`` of the five neighbours, below
   * - coeff_br
     - [min(txSzCtx, 3)][ptype][ctx], 21 contexts
     - ``m = min((sum + 1) >> 1, 6)`` of the three neighbours, below
   * - dc_sign
     - [ptype][ctx], 3 contexts
     - from above and left context, below

coeff_base context, for position ``(row, col)``:

* two-dimensional class: 0 at position 0, otherwise ``m + offset``. The
  offset is taken at ``(min(row, 4), min(col, 4))`` from the table below,
  chosen by the shape of the transform size (not of the coded area).
* horizontal class: ``m + 26``, ``+ 31`` or ``+ 36`` for ``col`` = 0, 1, 2
  or more.
* vertical class: the same with ``row``.

Context 41 is never used by coeff_base, but its record exists.

.. list-table:: coeff_base offsets (Coeff_Base_Ctx_Offset), columns 0 to 4 in each cell
   :header-rows: 1

   * - Shape
     - Row 0
     - Row 1
     - Row 2
     - Row 3
     - Row 4
   * - square
     - 0 1 6 6 21
     - 1 6 6 21 21
     - 6 6 21 21 21
     - 6 21 21 21 21
     - 21 21 21 21 21
   * - taller than wide
     - 0 11 11 11 11
     - 11 11 11 11 11
     - 6 6 21 21 21
     - 6 21 21 21 21
     - 21 21 21 21 21
   * - wider than tall
     - 0 16 6 6 21
     - 16 16 6 21 21
     - 16 16 21 21 21
     - 16 16 21 21 21
     - 16 16 21 21 21

coeff_br context: ``m`` at position 0. Otherwise ``m + 7`` near the origin
and ``m + 14`` elsewhere, where near the origin means row and column both
below 2 for the two-dimensional class, ``col = 0`` for the horizontal class
and ``row = 0`` for the vertical class.

Size context 4 takes its coeff_br CDFs from size context 3, as AV1 does with
``min(txSzCtx, 3)``. A 64-point block therefore reads and adapts the
size-context-3 range records in the copies. There are no size-context-4
range records.

Above and left context
~~~~~~~~~~~~~~~~~~~~~~

Each plane has one context byte for every 4-sample unit: above for columns 0
to 1023, left for rows 0 to 15. After each transform block, the block's
byte is written to every unit that it covers, above (``w4`` units) and left
(``h4`` units).

.. list-table:: Context byte
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 5:0
     - LEVEL
     - sum of the block's coefficient magnitudes (after the 20-bit mask),
       at most 63
   * - 7:6
     - DC
     - 0 when the level at position 0 is zero, otherwise 1 for a negative
       and 2 for a positive sign

A block with all_zero = 1 writes 0. The above bytes are kept in the level
lines, and the left bytes in registers of the tile. The above context of
every plane is 0 at the start of a tile, and the left context at the start
of a tile and after every superblock-row advance.

.. list-table:: Level line layout
   :header-rows: 1

   * - Line
     - Word
     - Bits of the column's 16-bit field (bits ``16 * (column mod 4)`` up)
   * - ``u_line0`` (luma)
     - column / 4
     - 7:0 luma byte, 15:8 zero
   * - ``u_line1`` (chroma)
     - column / 4
     - 7:0 U byte, 15:8 V byte

The all_zero and dc_sign contexts read the ``w4`` above and ``h4`` left bytes
of the transform's own plane, over the whole transform including a 64-sample
side. AV1 leaves out units past the frame edge. The engine has no frame size
and reads them all, so an encoder for this engine must not rely on that
exclusion.

all_zero context, luma. ``top`` is the largest LEVEL of the above bytes and
``left`` that of the left bytes:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Context
   * - tx_smaller = 0
     - 0
   * - top = 0 and left = 0
     - 1
   * - top = 0 or left = 0
     - 2, or 3 when max(top, left) > 3
   * - max(top, left) <= 3
     - 4
   * - min(top, left) <= 3
     - 5
   * - otherwise
     - 6

all_zero context, chroma: ``7 + (any above byte nonzero) + (any left byte
nonzero)``, plus 3 when tx_smaller = 1.

dc_sign context: every above and left byte with DC = 1 counts -1 and with DC
= 2 counts +1. A negative total gives 1, a positive total 2, zero 0.

CDF records
-----------

Coefficient copies
~~~~~~~~~~~~~~~~~~

Each copy word (128 bits) holds two records of 64 bits, half 0 in bits 63:0
and half 1 in bits 127:64. A record holds one CDF of four symbols.

.. list-table:: Record
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - icdf[0]
   * - 31:16
     - icdf[1]
   * - 47:32
     - icdf[2]
   * - 63:48
     - counter, 0 to 32, upper bits written as 0

The copies hold coeff_base (42 contexts) and coeff_br (21 contexts) for size
contexts 0 to 3 and both plane types, 504 records in words 0 to 251. Words
252 to 255 are not used. The record class is ``k = 2 * txSzCtx + ptype`` (0 to
7).

.. list-table:: Copy word allocation
   :header-rows: 1

   * - Records
     - Word
     - Half
   * - coeff_br context ``x``
     - ``168 + ((21 * k + x) >> 1)``
     - ``(21 * k + x) & 1``
   * - coeff_base context 0
     - ``21 * k``
     - 0
   * - coeff_base context 41
     - ``21 * k``
     - 1
   * - coeff_base context ``x = 1 + 5 * g + j``, ``j`` = 1 to 4
     - ``21 * k + 1 + 2 * g + ((j - 1) >> 1)``
     - ``(j - 1) & 1``
   * - coeff_base context ``x = 1 + 5 * g``
     - ``21 * k + 17 + (g >> 1)``
     - ``g & 1``

Here ``g`` (0 to 7) is the offset group: the five two-dimensional offsets 1,
6, 11, 16, 21 and the three one-dimensional offsets 26, 31, 36. The
candidates of a pair decode for outcomes 0 to 2 need the next position's
base context for ``m`` and ``m + 1``. This layout puts ``m`` = 1 with 2 and 3
with 4 in one word. Dense content needs 3 with 4 most, because its
neighbour sums are large.

Mode bank
~~~~~~~~~

The mode bank has 64 words of 256 bits. A CDF of ``n`` symbols takes ``(n -
1) * 15 + 6`` bits at a bit offset ``o`` of its word: ``icdf[k]`` in bits
``o + 15 * k`` up, then the 6-bit counter. A CDF is never split across
words, and unused bits are 0.

.. list-table:: Mode bank allocation
   :header-rows: 1

   * - CDFs
     - Count x bits
     - Index ``i``
     - Word
     - Bit offset
   * - coeff_base, size context 4
     - 84 x 51
     - ``42 * ptype + ctx``
     - ``i / 5``
     - ``51 * (i mod 5)``
   * - coeff_base_eob
     - 40 x 36
     - ``4 * (2 * txSzCtx + ptype) + ctx``
     - ``17 + i / 7``
     - ``36 * (i mod 7)``
   * - all_zero
     - 65 x 21
     - ``13 * txSzCtx + ctx``
     - ``23 + i / 12``
     - ``21 * (i mod 12)``
   * - eob_extra
     - 90 x 21
     - ``9 * (2 * txSzCtx + ptype) + eobPt - 3``
     - ``29 + i / 12``
     - ``21 * (i mod 12)``
   * - dc_sign
     - 6 x 21
     - ``3 * ptype + ctx``
     - 36
     - ``126 + 21 * i``
   * - eob_pt_16
     - 4 x 66
     - ``2 * ptype + ctx``
     - ``37 + i``
     - 0
   * - eob_pt_32
     - 4 x 81
     - ``2 * ptype + ctx``
     - ``37 + i``
     - 66
   * - eob_pt_64
     - 4 x 96
     - ``2 * ptype + ctx``
     - ``37 + i``
     - 147
   * - eob_pt_128
     - 4 x 111
     - ``2 * ptype + ctx``
     - ``41 + i``
     - 0
   * - eob_pt_256
     - 4 x 126
     - ``2 * ptype + ctx``
     - ``41 + i``
     - 111
   * - eob_pt_512
     - 2 x 141
     - ``ptype``
     - ``45 + i``
     - 0
   * - eob_pt_1024
     - 2 x 156
     - ``ptype``
     - ``47 + i``
     - 0
   * - tx_size
     - 2 x 216
     - ``ptype``
     - ``49 + i``
     - 0
   * - tx_class
     - 2 x 36
     - ``ptype``
     - ``49 + i``
     - 216
   * - col_step
     - 2 x 231
     - ``ptype``
     - ``51 + i``
     - 0
   * - tx_smaller
     - 2 x 21
     - ``ptype``
     - ``51 + i``
     - 231
   * - row
     - 2 x 231
     - ``ptype``
     - ``53 + i``
     - 0
   * - block_kind
     - 1 x 66
     - 0
     - 55
     - 0
   * - tx_size_64
     - 2 x 66
     - ``ptype``
     - 55
     - ``66 + 66 * i``

The coefficient CDFs take 11,619 bits in words 0 to 48, and the header CDFs
1,668 bits in words 49 to 55, 13,287 of the 16,384 bits. Words 56 to 63 are
not used.

A valid CDF image holds valid CDFs and 0 in every bit that no CDF uses,
including the unused copy and mode words and the upper bits of the copy
counters. A saved image then holds 0 there as well.

Decoded words
-------------

Every decoded word has its kind in bits 63:60. Within a slot the words leave
in decode order:

* the block word as soon as the block's eob is known, which is right after
  all_zero for a block with all_zero = 1;
* one coefficient word for every position with a nonzero level, in forward
  scan order during the sign pass, once its sign and Golomb remainder are
  decoded;
* the tile end word when block_kind gives the end of the tile.

Positions with level 0 send no word. A superblock-row advance sends no word.

.. list-table:: Block word (kind 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - KIND
     - 1
   * - 59:58
     - PLANE
     - 0 luma, 1 U, 2 V
   * - 57:53
     - TX_SIZE
     - AV1 TxSize, 0 to 18 (0 TX_4X4 to 18 TX_64X16)
   * - 52:51
     - CLASS
     - 0 two-dimensional, 1 horizontal, 2 vertical
   * - 50
     - SKIP
     - all_zero
   * - 49
     - SMALLER
     - tx_smaller
   * - 48:38
     - EOB
     - 0 to 1024
   * - 37:28
     - COLUMN
     - 4-sample units in the tile
   * - 27:24
     - ROW
     - 4-sample units in the superblock row
   * - 23:14
     - SB_ROW
     - superblock-row advances since the tile start, modulo 1024
   * - 13:0
     -
     - 0

.. list-table:: Coefficient word (kind 2)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - KIND
     - 2
   * - 59:42
     -
     - 0
   * - 41:37
     - ROW
     - row of the position in the coded area, 0 to 31
   * - 36:32
     - COLUMN
     - column of the position in the coded area, 0 to 31
   * - 31:0
     - VALUE
     - signed coefficient, two's complement

.. list-table:: Tile end word (kind 3)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - KIND
     - 3
   * - 59:40
     -
     - 0
   * - 39:32
     - TAG
     - the descriptor's TAG
   * - 31:0
     - BLOCKS
     - block words of the tile

VALUE is the masked magnitude with its sign. In the one case where the mask
gives 0 (``x + 14 = 2^20``), the word is still sent, with VALUE 0.

Symbol count
------------

The throughput figure counts symbols. A symbol is one decode of the range
decoder, adaptive or equiprobable: every header element, every coefficient
element and every literal bit counts one. The tile start (init_symbol) counts
none.

Symbols of a transform block of size context 4 (64x64, 32x64 and 64x32) are
counted apart as well, from its all_zero to its last coefficient symbol.
The 16x64 and 64x16 blocks have size context 3 and count with the others.
The 64-point rate is that of case dense64 as a whole, its 16x64 and 64x16
blocks and block headers included (section Test vectors).

Pair decoding
-------------

A tile decodes one symbol a turn, or two when the rules below allow it. They
state the rules of section Pairs in full, as the RTL applies them. The
model's throughput estimate applies rules that differ in a few places,
listed in section Throughput estimate.

Two equiprobable bits are a pair, in blocks of every size context, with one
exception. A bit that ends a coefficient pairs only with the sign of the next
position, and only when that position's level is nonzero. When that level is
zero, the sign pass passes it and the next sign decodes in a later turn.

Otherwise the first symbol must be a coeff_base or coeff_br symbol of a block
of size context 0 to 3, and the second is decoded by the candidate of the
first symbol's outcome:

.. list-table::
   :header-rows: 1

   * - First symbol
     - Outcome
     - Second symbol
     - Record of the candidate
   * - coeff_base
     - 0, 1 or 2
     - coeff_base of the next position in the level pass
     - stage 1's own record adapted by the outcome, when the context is the
       same, otherwise a record in the stage-2 word
   * - coeff_base
     - 3
     - first coeff_br of the same position
     - a record in the stage-2 word
   * - coeff_br, first to third of the position
     - 3
     - next coeff_br of the same position
     - stage 1's own record adapted by the outcome
   * - coeff_br
     - 0, 1 or 2, and 3 of the fourth
     - coeff_base of the next position in the level pass
     - a record in the stage-2 word

The stage-2 word is the one word that the stage-2 copy reads in the turn. Its
address is chosen at the end of the previous turn, before the first symbol is
decoded (section Stage-2 read):

* Before a coeff_base symbol it is the word of the position's coeff_br
  record in three cases: outcomes 0 to 2 all keep the symbol's own record,
  the previous turn moved two positions so the next base record is not
  known in time, or the symbol is at scan index 0. Otherwise it is the word
  of the next position's base record after outcome 0.
* Before a coeff_br symbol it is the word of the next position's base
  record.

A candidate whose record is neither stage 1's own nor in the stage-2 word is
not valid, and when stage 1 picks its outcome the turn decodes one symbol.
Base and range records never share a word. Outcome 3 of a coeff_base symbol
therefore pairs only in the three cases above, and outcomes 0 to 2 then pair
only when they keep the symbol's own record. The word of outcome 0 often serves outcomes 1 and 2 as well, through
the copy layout of section Coefficient copies.

Everything else is decoded alone. That covers every symbol from the mode bank
(header, all_zero, eob_pt, eob_extra, coeff_base_eob, dc_sign and
size-context-4 coeff_base), the coeff_base and coeff_br symbols of a
size-context-4 block, and the change from the level pass to the sign pass.
With three candidates, one outcome has none.

Throughput estimate
~~~~~~~~~~~~~~~~~~~

The estimate walks the model's symbol trace turn by turn. With both tiles
busy, symbols per cycle are the symbols of both tiles over twice the larger
number of turns. The queue column adds the rule that a tile skips its turn
while its copy write-back queue (4 words) has no room for two words or its
mode queue (2 words) no room for one, each queue writing one word a turn.
The bit window, the output FIFO and the image load are not modelled.

.. list-table:: Dense case, both tiles busy (``make model``)
   :header-rows: 1

   * - CANDIDATES
     - Outcomes with a candidate
     - Pair coverage
     - Symbols per cycle
     - With queues
     - With queues, 4x4 only
   * - 3
     - 0, 1, 2
     - 0.70
     - 1.74
     - 1.73
     - 1.46
   * - 3
     - 1, 2, 3
     - 0.81
     - 1.80
     - 1.79
     - 1.48
   * - 4, 5, 6
     - 0 to 3
     - 0.96
     - 1.88
     - 1.87
     - 1.51

Pair coverage is the share of turns starting on a coeff_base or coeff_br
symbol that decode a pair. The last column is dense content coded with 4x4
transforms only, where the header weighs most. The dense case itself holds
25,025 symbols in 67 blocks of 4x4 to 32x32.

The model's rules differ from the RTL's in these places:

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - RTL
   * - outcome 3 of a coeff_base symbol
     - always pairs, as from a register copy of the block's range records
     - pairs when the range record is in the stage-2 word
   * - outcomes 0 to 2 of a coeff_base symbol, on another record
     - pair when the record is in the word of outcome 0's record
     - the same, but in three cases the stage-2 word is the range record's
   * - outcome 3 of a fourth coeff_br
     - decoded alone
     - pairs when the next base record is in the stage-2 word
   * - two equiprobable bits
     - always a pair
     - a bit that ends a coefficient pairs only with the next position's
       sign, when that level is nonzero
   * - size-context-4 blocks
     - every symbol alone
     - coeff_base and coeff_br alone, bits pair
   * - mode queue
     - 2 words
     - 1 word
   * - setup turns of section Skip rules
     - not modelled
     - skipped

The mode queue never holds more than one word in either, so its size leaves
the figures unchanged. The bench measures the RTL from the first beat taken
to the last word taken, so its figures also carry the bit window, the output
FIFO and the image load:

.. list-table:: Estimate at four candidates beside the bench runs
   :header-rows: 1

   * - Case
     - Model, with queues
     - Bench run
     - Measured
   * - dense
     - 1.87
     - ``workload``
     - 1.51
   * - dense64
     - 1.10
     - ``dense64``
     - 1.14

We build CANDIDATES = 4. It gives each of the four outcomes a candidate, and
a fifth or sixth candidate has no outcome left to cover. In the model three
candidates meet 1.5 on the dense case but not on 4x4 content.

The requirements quote 1.35 symbols per cycle at three candidates. The
estimate is higher because in AV1's diagonal scans the next position is
rarely a neighbour of the current one, so most base symbols need the same
candidate record whatever their outcome. One-dimensional classes and the
ends of the diagonals are the exceptions.

In the model, blocks of size context 4 decode one symbol a turn, so their
rate is 1.0 symbol per cycle with both tiles busy. The dense64 case gives
1.10 as a whole, because its 16x64 and 64x16 blocks pair as usual. The RTL
also pairs the bits of size-context-4 blocks, and the dense64 run measures
1.14 for the case as a whole, with 8,581 of its 12,998 symbols in blocks of
size context 4. Blocks of size context 4 alone decode at about one symbol a
cycle, as the rule of one symbol a turn for their base and range symbols
predicts.

Test vectors
------------

``make cases`` writes each case to ``tests/cases/<case>`` from fixed seeds,
and fails when the result differs from the committed files. Other draws of
the dense recipes, with ``--seed`` and ``--symbols`` of
``model/gen_cases.py``, are written outside ``tests/cases`` by ``make
throughput-draws``. Every file is
read with ``$readmemh`` and starts with a comment line naming the command.

.. list-table::
   :header-rows: 1

   * - File
     - One line each
   * - ``stream.hex``
     - input beat ``{5'b0, tdest, tuser, tlast, tkeep[15:0], tdata[127:0]}``,
       38 digits, in the order the source presents them
   * - ``expect0.hex``, ``expect1.hex``
     - expected word of slot 0 or 1, ``{3'b0, last, data[63:0]}``, 17 digits
   * - ``meta.hex``
     - six 32-bit values: beats, words of slot 0, words of slot 1, symbols
       of slot 0, symbols of slot 1, symbols in size-context-4 blocks

The order of beats of different slots is the source's choice, and a
testbench may change it. Within a slot it must not.

Dense content, in cases dense, dense64 and dense4, is drawn by the model's
generator as follows. Each block takes a plane (luma, U or V) and a class
that its size allows at random, and its eob at a uniform 60% to 100% of its
coded area. Below eob each level is nonzero with probability 0.9, and the
last is always nonzero. A nonzero level is a Golomb value with probability
0.02, 15 plus an exponential draw of mean 20. Otherwise it is k with
probability 2^-k (at most 40), so half the levels are 1 and a quarter 2.
Both slots carry the same work: each slot's tile is drawn to the same
symbol count and ends with the block that reaches it.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - dense
     - both slots, one tile each with LOAD, dense content drawn to 12,000
       symbols a slot (12,840 and 12,185). Sizes with weights of 30: 4x4
       and 8x8 4 each; 16x16, 4x8 and 8x4 3 each; 8x16, 16x8, 4x16 and
       16x4 2 each; 32x32, 16x32, 32x16, 8x32 and 32x8 1 each. Each block
       is skipped (all_zero) and each item a superblock-row advance with
       probability 0.02.
   * - dense64
     - both slots, one tile each with LOAD, dense content drawn to 6,000
       symbols a slot (6,682 and 6,316). Sizes with weights of 10: 64x64 4;
       32x64 and 64x32 2 each; 16x64 and 64x16 1 each. No skipped blocks
       or advances. 8,581 of the 12,998 symbols are in blocks of size
       context 4.
   * - dense4
     - both slots, one tile each with LOAD, dense content in 4x4 blocks
       only, drawn to 6,000 symbols a slot (6,023 and 6,014). Skips and
       advances as in dense.
   * - mix
     - four tiles a slot of every size, class and density, skipped blocks,
       column escapes, superblock-row advances, Golomb values up to the
       20-bit mask, tiles without LOAD and with SAVE
   * - tiles
     - 16 tiles back to back on slot 0, each image right after the previous
       tile's last beat, last beats with 1 to 16 bytes, three with SAVE
   * - chains
     - long coeff_br chains and base runs on one record, to exercise the
       same-record rule, and a tile with SAVE
   * - small
     - five short tiles a slot, among them a tile with no blocks and tiles
       without LOAD
   * - shapes
     - every transform size with each class it allows in every plane, coded
       to the last scan position, with eob 1 and at coeff_base_eob context
       edges, data beats after the end of a tile's syntax, and left rows
       checked block by block
   * - wrap
     - blocks whose rows run past the superblock row, and columns past unit
       1023, each after a block that leaves context in the rows or columns
       it wraps to
   * - lines
     - four tiles a slot, alternately with and without LOAD, each leaving
       high levels in the level lines at far columns where the next tile's
       first blocks start
   * - above
     - one tile a slot of readers in every size and plane, most with
       ``tx_smaller`` = 1, after a superblock-row advance: over above units
       that hold a LEVEL above 3 followed by a smaller nonzero LEVEL within
       one level-line word (left LEVEL 0 to 3), and over random above and
       left LEVELs. Slot 0 opens with readers of 17 and 1 in units 1 and 2.

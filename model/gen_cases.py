#!/usr/bin/env python3
# Each case directory holds files for $readmemh, each opening with a comment
# line that names this command:
#   stream.hex   one input beat a line, {5'b0, tdest, tuser, tlast,
#                tkeep[15:0], tdata[127:0]}, in the source's order
#   expect0.hex  expected words of slot 0, {3'b0, last, data[63:0]}
#   expect1.hex  the same for slot 1
#   meta.hex     32-bit values, one a line:
#                  0 number of beats
#                  1 words of slot 0
#                  2 words of slot 1
#                  3 symbols of slot 0
#                  4 symbols of slot 1
#                  5 symbols in blocks of size context 4, both slots
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ed_model as model  # noqa: E402

COMMAND = "// python3 model/gen_cases.py"

# 4x4 to 32x32, weighted towards the small sizes of dense content
DENSE_SIZES = [0] * 4 + [1] * 4 + [2] * 3 + [3] + [5] * 3 + [6] * 3 + [7] * 2 + [8] * 2 \
    + [9, 10] + [13] * 2 + [14] * 2 + [15, 16]
SIZE_64 = [4] * 4 + [11] * 2 + [12] * 2 + [17, 18]


def make_tile(rng, options, symbols, load=True, save=False, cdfs=None):
    cdfs = cdfs if cdfs is not None else model.random_cdfs(rng)
    items = model.random_items(rng, options, symbols, cdfs if load else None)
    image = model.cdfs_to_image(cdfs) if load else None
    return model.Tile(items, load, save, rng.randrange(256), image)


# CASES
# The dense recipes take the symbols a slot as an argument, so that other
# draws of the same content (--seed, --symbols) can be measured.
def case_dense(rng, symbols=12000):
    options = model.ContentOptions(density=0.9, sizes=DENSE_SIZES, level_spread=0.5,
                                   golomb_rate=0.02, skip_rate=0.02, advance_rate=0.02)
    return [[make_tile(rng, options, symbols)], [make_tile(rng, options, symbols)]], {}


def case_dense64(rng, symbols=6000):
    options = model.ContentOptions(density=0.9, sizes=SIZE_64, level_spread=0.5,
                                   golomb_rate=0.02, skip_rate=0.0, advance_rate=0.0)
    return [[make_tile(rng, options, symbols)], [make_tile(rng, options, symbols)]], {}


def case_dense4(rng, symbols=6000):
    options = model.ContentOptions(density=0.9, sizes=[0], level_spread=0.5,
                                   golomb_rate=0.02, skip_rate=0.02, advance_rate=0.02)
    return [[make_tile(rng, options, symbols)], [make_tile(rng, options, symbols)]], {}


def case_mix(rng):
    slots = []
    for _ in range(2):
        tiles = []
        for index in range(4):
            options = model.ContentOptions(
                density=rng.choice([0.05, 0.3, 0.7, 1.0]),
                sizes=list(range(len(model.TX_SIZES))),
                golomb_rate=0.1, huge_rate=0.02, skip_rate=0.2, advance_rate=0.1,
                escape_rate=0.4, eob_fill=(0.0, 1.0))
            load = index == 0 or rng.random() < 0.5
            tiles.append(make_tile(rng, options, rng.randrange(500, 2500), load=load,
                                   save=rng.random() < 0.4))
        slots.append(tiles)
    return slots, {}


def case_tiles(rng):
    options = model.ContentOptions(density=0.5, advance_rate=0.1)
    tiles = []
    keeps = list(range(1, 17))
    rng.shuffle(keeps)
    for index in range(16):
        load = index == 0 or index % 3 != 1
        tiles.append(make_tile(rng, options, rng.randrange(40, 400), load=load,
                               save=index in (4, 9, 15)))
    return [tiles, []], {0: keeps}


def case_chains(rng):
    # Range chains on one record: high levels in every position of 1D and 2D
    # blocks. Base runs on one record: level 3 everywhere, and long zero runs.
    high = model.ContentOptions(density=1.0, sizes=[0, 1, 2, 7, 8, 13, 14], level_spread=0.97,
                                golomb_rate=0.5, skip_rate=0.0, advance_rate=0.0,
                                eob_fill=(1.0, 1.0))
    flat = model.ContentOptions(density=1.0, sizes=[2, 3, 9, 10], level_spread=0.0,
                                skip_rate=0.0, advance_rate=0.0, eob_fill=(1.0, 1.0))
    sparse = model.ContentOptions(density=0.0, sizes=[3, 9, 10, 15, 16], skip_rate=0.0,
                                  advance_rate=0.0, eob_fill=(0.9, 1.0))
    tiles = [make_tile(rng, high, 3000, save=True), make_tile(rng, sparse, 1500)]
    flat_tile = make_tile(rng, flat, 2500)
    for item in flat_tile.items:
        if isinstance(item, model.Block):
            item.coefficients = {pos: (3, sign, False)
                                 for pos, (_, sign, _) in item.coefficients.items()}
    return [tiles, [flat_tile]], {}


def case_small(rng):
    options = model.ContentOptions(density=0.4, sizes=[0, 1, 5, 6], advance_rate=0.1)
    slots = []
    for _ in range(2):
        tiles = [make_tile(rng, options, rng.randrange(30, 200)) for _ in range(3)]
        tiles.append(model.Tile([], False, False, rng.randrange(256)))
        tiles.append(make_tile(rng, options, 60, load=False, save=True))
        slots.append(tiles)
    return slots, {}


def shaped_block(rng, options, tx, tx_class, plane, eob, density, column=None, row=None, smaller=None):
    # eob is met exactly: the position at scan index eob - 1 is nonzero
    tx_width, tx_height = model.TX_SIZES[tx]
    scan = model.get_scan(tx, tx_class)
    coefficients = {}
    for c in range(eob):
        if c == eob - 1 or rng.random() < density:
            coefficients[scan[c]] = (model.random_magnitude(rng, options), rng.randrange(2), False)
    if column is None:
        column = rng.randrange(0, model.COLUMNS - tx_width // 4 + 1)
    if row is None:
        row = rng.randrange(0, model.ROWS - tx_height // 4 + 1)
    if smaller is None:
        smaller = rng.randrange(2)
    return model.Block(plane, tx, tx_class, column, row, smaller, coefficients)


def left_rows_items(rng):
    # For every row r: a block on row r with a large level and a DC sign,
    # then a block of height 4, 8 or 16 whose own rows miss r by 1 to 15
    # rows (offsets 2 and 3 always), on a column with no above context. Its
    # all_zero and dc_sign contexts see r only if the left rows are wrong.
    loud = model.ContentOptions(level_spread=0.0)
    heights = {1: [0], 2: [1, 5], 4: [2, 7, 13]}   # sizes 4, 8 and 16 high, w4 at most 4
    items = []
    for plane in range(3):
        column = 0
        for r in range(model.ROWS):
            cases = [(1, 2), (2, 2), (2, 3)]
            for _ in range(2):
                h4 = rng.choice([1, 2, 4])
                cases.append((h4, rng.randrange(h4, model.ROWS)))
            for h4, offset in cases:
                row = (r - offset) % model.ROWS
                if row + h4 > model.ROWS:
                    continue
                items.append(model.ADVANCE)
                marker = model.Block(plane, 0, 0, column, r, 1, {0: (rng.randrange(8, 40), rng.randrange(2), False)})
                items.append(marker)
                tx = rng.choice(heights[h4])
                items.append(shaped_block(rng, loud, tx, 0, plane, 1, 0.0, column + 1, row, 1))
                column += 1 + model.TX_SIZES[tx][0] // 4
    return items


def case_shapes(rng):
    # Every size, class and plane: coefficients up to the last scan position
    # (dense and sparse, high and low levels; for areas of 512 and 1024 in one
    # plane), a block of eob 1, and one of eob at a coeff_base_eob context
    # edge. More two-dimensional blocks up to the last position with low
    # levels. Tiles end with data beats past their syntax, some with the next
    # tile's descriptor and image right behind. The last tile of each slot
    # checks which left rows a block reads.
    fills = [(1.0, 0.6), (1.0, 0.0), (1.0, 0.25), (0.6, 0.0), (0.3, 0.6)]
    single = model.ContentOptions(level_spread=0.75, golomb_rate=0.15)
    blocks = []
    for tx in range(len(model.TX_SIZES)):
        classes = (0, 1, 2) if model.class_allowed(tx) else (0,)
        width, height = model.coded_area(tx)
        area = width * height
        full_plane = tx % 3
        for tx_class in classes:
            for plane in range(3):
                density, spread = rng.choice(fills)
                options = model.ContentOptions(level_spread=spread, golomb_rate=0.05 if spread else 0.0)
                # up to the last position in one plane only for the largest areas
                eob = area if area < 512 or plane == full_plane else area // 4 + 1
                blocks.append(shaped_block(rng, options, tx, tx_class, plane, eob, density))
                blocks.append(shaped_block(rng, single, tx, tx_class, plane, 1, 0.0))
                eob = rng.choice([2, area // 8 + 1, area // 4 + 1, area - 1] if area < 512
                                 else [2, area // 8 + 1])
                blocks.append(shaped_block(rng, options, tx, tx_class, plane, eob, 0.3))
    # two-dimensional blocks up to the last corner with low, sparse levels,
    # whose base contexts change with a single neighbour
    sparse = model.ContentOptions(level_spread=0.3, golomb_rate=0.0)
    for tx in range(len(model.TX_SIZES)):
        width, height = model.coded_area(tx)
        for _ in range(0 if width * height >= 512 else 4):
            blocks.append(shaped_block(rng, sparse, tx, 0, rng.randrange(3), width * height, 0.5))
    rng.shuffle(blocks)
    slots = [[], []]
    tiles_per_slot = 4
    per_tile = -(-len(blocks) // (2 * tiles_per_slot))
    for index in range(2 * tiles_per_slot + 2):
        slot = index % 2
        if index < 2 * tiles_per_slot:
            items = []
            for block in blocks[index * per_tile:(index + 1) * per_tile]:
                if items and rng.random() < 0.05:
                    items.append(model.ADVANCE)
                items.append(block)
        else:
            items = left_rows_items(rng)
        position = len(slots[slot])
        load = position != 2
        cdfs = model.random_cdfs(rng)
        tile = model.Tile(items, load, position == 3, rng.randrange(256),
                          model.cdfs_to_image(cdfs) if load else None)
        # data beats after the beat that ends the syntax
        tile.tail_beats = [1, 3, 2, 0, 1][position]
        slots[slot].append(tile)
    return slots, {}


def case_wrap(rng):
    # Blocks whose rows run past the superblock row, and columns past unit
    # 1023, each after a block that leaves left or above context in the
    # rows or columns it wraps to.
    slots = [[], []]
    loud = model.ContentOptions(level_spread=0.0)
    for slot in range(2):
        items = []
        for plane in range(3):
            column = 0
            for last_row in range(16):
                for tx in (0, 1, 2, 5, 7, 13):
                    width4 = model.TX_SIZES[tx][0] // 4
                    height4 = model.TX_SIZES[tx][1] // 4
                    row = (last_row - rng.randrange(0, height4)) % 16
                    items.append(model.ADVANCE)
                    items.append(model.Block(plane, 0, 0, column, last_row, 1,
                                             {0: (rng.randrange(8, 40), rng.randrange(2), False)}))
                    items.append(shaped_block(rng, loud, tx, 0, plane, 1, 0.0, column + 1, row, 1))
                    column += 1 + width4
            for tx in (1, 2, 3):
                width4 = model.TX_SIZES[tx][0] // 4
                items.append(model.Block(plane, 0, 0, 1, 0, 1, {0: (20, 1, False)}))
                items.append(shaped_block(rng, loud, tx, 0, plane, 1, 0.0, 1024 - width4 + 1, 4, 1))
        cdfs = model.random_cdfs(rng)
        slots[slot].append(model.Tile(items, True, False, 7, model.cdfs_to_image(cdfs)))
    return slots, {}


def case_lines(rng):
    # A tile leaves high levels in the level lines at the far columns, and the
    # next tile on the slot, with and without an image, starts at those
    # columns: its first all_zero and dc_sign contexts must see cleared lines.
    slots = [[], []]
    for slot in range(2):
        cdfs = model.random_cdfs(rng)
        for number in range(4):
            items = []
            for plane in range(3):
                for column in (1020, 1000, 768, 255):
                    items.append(model.Block(plane, 0, 0, column, 0, 1,
                                             {0: (rng.randrange(20, 60), rng.randrange(2), False),
                                              1: (rng.randrange(3, 9), rng.randrange(2), False)}))
            load = number % 2 == 0
            image = model.cdfs_to_image(cdfs) if load else None
            slots[slot].append(model.Tile(items, load, False, number, image))
    return slots, {}


def level_writer(rng, plane, column, row, level):
    # A 4x4 block whose LEVEL byte is level: one DC coefficient, or none for 0
    coefficients = {0: (level, rng.randrange(2), False)} if level else {}
    return model.Block(plane, 0, 0, column, row, rng.randrange(2), coefficients)


def above_pattern(rng, plane, tx, column, row):
    # Above units of a reader: zero except a LEVEL above 3 followed, in the
    # same level-line word, by a smaller nonzero LEVEL. The superblock row
    # then advances, and the left rows get a LEVEL of 0 to 3 at most, so the
    # reader's all_zero context turns on the above maximum.
    w4 = model.TX_SIZES[tx][0] // 4
    h4 = model.TX_SIZES[tx][1] // 4
    levels = [0] * w4
    pairs = [(a, b) for a in range(w4) for b in range(a + 1, w4)
             if (column + a) // 4 == (column + b) // 4]
    if pairs:
        first, second = rng.choice(pairs)
        levels[first] = rng.randrange(4, 41)
        levels[second] = rng.randrange(1, 4)
    items = [level_writer(rng, plane, column + i, rng.randrange(model.ROWS), level)
             for i, level in enumerate(levels)]
    items.append(model.ADVANCE)
    left = rng.choice([0, 1, 2, 3])
    if left:
        items.append(level_writer(rng, plane, column + w4, row + rng.randrange(h4), left))
    return items


def random_pattern(rng, plane, tx, column, row):
    # Random LEVELs of 0 to 40 above and left of a reader, small ones likely
    w4 = model.TX_SIZES[tx][0] // 4
    h4 = model.TX_SIZES[tx][1] // 4
    pick = [0, 0, 1, 2, 3, 3, 4, 9, 17, 40]
    items = []
    for i in range(w4):
        if rng.random() < 0.7:
            items.append(level_writer(rng, plane, column + i, rng.randrange(model.ROWS), rng.choice(pick)))
    items.append(model.ADVANCE)
    for _ in range(rng.randrange(3)):
        items.append(level_writer(rng, plane, column + w4, row + rng.randrange(h4), rng.choice(pick)))
    return items


def case_above(rng):
    # The above maximum of all_zero contexts over one and several level-line
    # words. First a reader over units 1 and 2 holding 17 and 1, then for
    # every size and plane readers over a larger LEVEL followed by a smaller
    # one within one word, and over random LEVELs above and left.
    first = [level_writer(rng, 0, 1, 0, 17), level_writer(rng, 0, 2, 0, 1),
             model.Block(0, 1, 0, 1, 4, 1, {0: (3, 0, False)})]
    slots = [[], []]
    for slot in range(2):
        items = list(first) if slot == 0 else []
        for tx in range(len(model.TX_SIZES)):
            w4 = model.TX_SIZES[tx][0] // 4
            h4 = model.TX_SIZES[tx][1] // 4
            for plane in range(3):
                for pattern in (above_pattern, random_pattern):
                    column = rng.randrange(0, model.COLUMNS - w4)
                    row = rng.randrange(0, model.ROWS - h4 + 1)
                    items += pattern(rng, plane, tx, column, row)
                    magnitude = rng.choice([1, 2, 3, 5])
                    items.append(model.Block(plane, tx, 0, column, row, 1 if rng.random() < 0.85 else 0,
                                             {0: (magnitude, rng.randrange(2), False)}))
        cdfs = model.random_cdfs(rng)
        slots[slot].append(model.Tile(items, True, False, rng.randrange(256), model.cdfs_to_image(cdfs)))
    return slots, {}


CASES = {
    "dense": (case_dense, 101),
    "dense64": (case_dense64, 102),
    "mix": (case_mix, 103),
    "tiles": (case_tiles, 104),
    "chains": (case_chains, 105),
    "small": (case_small, 106),
    "shapes": (case_shapes, 107),
    "wrap": (case_wrap, 108),
    "lines": (case_lines, 109),
    "dense4": (case_dense4, 110),
    "above": (case_above, 111),
}


# OUTPUT
# Bytes past the end of a tile's syntax: zeros up to the last bit that the
# decoder reads, then random bytes in tail_beats more beats, the last of them
# with 1 to 16 bytes.
def add_tails(rng, tiles):
    cdfs = None
    for tile in tiles:
        if tile.load:
            cdfs = model.image_to_cdfs(tile.image)
        coder = model.SymbolCoder(cdfs, tile.data)
        state = model.TileState(tile.tag)
        while model.code_item(coder, state, None):
            pass
        tail = getattr(tile, "tail_beats", 0)
        if tail == 0:
            continue
        used = -(-coder.engine.position // 8)
        data = tile.data + bytes(max(0, used - len(tile.data)))
        length = 16 * (-(-len(data) // 16) + tail - 1) + rng.randrange(1, 17)
        tile.data = data + bytes(rng.randrange(256) for _ in range(length - len(data)))


def interleave(rng, slot_beats):
    beats = []
    queues = [list(beats_of_slot) for beats_of_slot in slot_beats]
    positions = [0, 0]
    while positions[0] < len(queues[0]) or positions[1] < len(queues[1]):
        open_slots = [s for s in range(2) if positions[s] < len(queues[s])]
        slot = rng.choice(open_slots)
        run = rng.randrange(1, 5)
        beats += queues[slot][positions[slot]:positions[slot] + run]
        positions[slot] += run
    return beats


DRAWN = ("dense", "dense64", "dense4")


def build(name, seed=None, symbols=None):
    function, case_seed = CASES[name]
    rng = random.Random(case_seed if seed is None else seed)
    slots, keeps = function(rng) if symbols is None else function(rng, symbols)
    slot_beats = []
    for slot, tiles in enumerate(slots):
        model.encode_slot(tiles)
        if any(hasattr(tile, "tail_beats") for tile in tiles):
            add_tails(rng, tiles)
        beats = []
        for index, tile in enumerate(tiles):
            keep = keeps[slot][index] if slot in keeps else None
            beats += model.slot_beats(tile, slot, keep)
        slot_beats.append(beats)
    beats = interleave(rng, slot_beats)
    expected = [model.expected_words(tiles) for tiles in slots]
    symbols = [sum(len(tile.trace) for tile in tiles) for tiles in slots]
    big = sum(1 for tiles in slots for tile in tiles for entry in tile.trace if entry[3])

    # the model's own decode of the stream must agree
    decoded = model.decode_stream(beats)
    for slot in range(2):
        if decoded[slot][0] != expected[slot]:
            raise SystemExit(f"{name}: slot {slot} decodes differently from its encoding")
    meta = [len(beats), len(expected[0]), len(expected[1]), symbols[0], symbols[1], big]
    return beats, expected, meta


def write_lines(path, lines):
    path.write_text("\n".join([COMMAND] + lines) + "\n")


def write_case(out, name, seed=None, symbols=None):
    beats, expected, meta = build(name, seed, symbols)
    directory = out / name
    directory.mkdir(parents=True, exist_ok=True)
    lines = []
    for slot, user, last, keep, data in beats:
        value = slot << 146 | user << 145 | last << 144 | keep << 128 | data
        lines.append(f"{value:038x}")
    write_lines(directory / "stream.hex", lines)
    for slot in range(2):
        write_lines(directory / f"expect{slot}.hex",
                    [f"{last << 64 | word:017x}" for last, word in expected[slot]])
    write_lines(directory / "meta.hex", [f"{value:08x}" for value in meta])
    print(f"{name}: {meta[0]} beats, words {meta[1]} and {meta[2]}, "
          f"symbols {meta[3]} and {meta[4]}, size-context-4 symbols {meta[5]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int,
                        help="draw the dense cases with this seed instead of their own")
    parser.add_argument("--symbols", type=int,
                        help="symbols a slot for the dense cases instead of their own")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    if args.seed is not None or args.symbols is not None:
        other = [name for name in args.cases if name not in DRAWN]
        if other:
            parser.error(f"--seed and --symbols apply to {', '.join(DRAWN)} only, not {', '.join(other)}")
    for name in args.cases:
        write_case(Path(args.out), name, args.seed, args.symbols)


if __name__ == "__main__":
    main()

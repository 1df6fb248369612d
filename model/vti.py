import argparse
import sys
from dataclasses import dataclass, field

NUM_PIXELS = 4
NUM_BANKS = 8
NUM_WAYS = 2
NUM_SETS = 128
NUM_TABLES = 8
ADDRESS_MASK = (1 << 40) - 1
HIT_LATENCY = 8
ID_VALUE = 0x56544902
REG_ID = 0x000
REG_FEEDBACK_ENABLE = 0x004
REG_FEEDBACK_WORKING = 0x005
ENABLE_MASK = (1 << NUM_TABLES) - 1


def requested_mip(lod, last_mip):
    return min(lod >> 4, last_mip)


def page_coordinate(coordinate, mip):
    return (coordinate >> (14 + mip)) & 0x3FF


def page_key(pt_sel, mip, page_y, page_x):
    return (pt_sel << 24) | (mip << 20) | (page_y << 10) | page_x


def key_fields(key):
    return (key >> 24) & 0x7, (key >> 20) & 0xF, (key >> 10) & 0x3FF, key & 0x3FF


def key_bank(key):
    return (((key >> 10) & 1) << 2) | (key & 0x3)


def key_line(key):
    pt_sel, mip, page_y, page_x = key_fields(key)
    return (pt_sel << 21) | (mip << 17) | ((page_y >> 1) << 8) | (page_x >> 2)


def line_index(line_key):
    return line_key & ((1 << 21) - 1)


def line_set(line_key):
    return (line_key & 0x7F) ^ ((line_key >> 7) & 0x7F) ^ ((line_key >> 14) & 0x7F) ^ ((line_key >> 21) & 0x7)


def line_page_key(line_key, bank):
    pt_sel = line_key >> 21
    mip = (line_key >> 17) & 0xF
    page_y = (((line_key >> 8) & 0x1FF) << 1) | (bank >> 2)
    page_x = ((line_key & 0xFF) << 2) | (bank & 0x3)
    return page_key(pt_sel, mip, page_y, page_x)


def line_address(base, line_key):
    return ((base & ~0x1F) + (line_index(line_key) << 5)) & ADDRESS_MASK


@dataclass(frozen=True)
class Entry:
    px_phys: int = 0
    py_phys: int = 0
    mip: int = 0
    flags: int = 0

    @classmethod
    def decode(cls, word):
        return cls(word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0xF, (word >> 24) & 0xFF)

    def encode(self):
        return self.px_phys | (self.py_phys << 10) | (self.mip << 20) | (self.flags << 24)

    @property
    def mapped(self):
        return self.flags & 1


@dataclass(frozen=True)
class Quad:
    u: tuple
    v: tuple
    lod: int
    pt_sel: int


def quad_keys(quad, last_mip):
    mip = requested_mip(quad.lod, last_mip[quad.pt_sel])
    keys = []
    for pixel in range(NUM_PIXELS):
        page_x = page_coordinate(quad.u[pixel], mip)
        page_y = page_coordinate(quad.v[pixel], mip)
        keys.append(page_key(quad.pt_sel, mip, page_y, page_x))
    return mip, keys


def merge_lookups(keys):
    # lane order is the order of each key's first pixel
    lanes = []
    pixel_lane = []
    for key in keys:
        if key not in lanes:
            lanes.append(key)
        pixel_lane.append(lanes.index(key))
    return lanes, pixel_lane


def collision_count(lanes):
    per_bank = [0] * NUM_BANKS
    for key in lanes:
        per_bank[key_bank(key)] += 1
    return max(per_bank) - 1


def output_pixel(u, v, mip, entry):
    fallback = 1 if entry.mip > mip else 0
    status = (entry.flags & 0xFC) | (fallback << 1) | entry.mapped
    physical_u = 0
    physical_v = 0
    if entry.mapped:
        physical_u = (entry.px_phys << 14) | ((u >> entry.mip) & 0x3FFF)
        physical_v = (entry.py_phys << 14) | ((v >> entry.mip) & 0x3FFF)
    return physical_u | (physical_v << 24) | (entry.mip << 48) | (status << 52)


def output_quad(quad, mip, pixel_lane, lane_entries):
    data = 0
    for pixel in range(NUM_PIXELS):
        entry = lane_entries[pixel_lane[pixel]]
        data |= output_pixel(quad.u[pixel], quad.v[pixel], mip, entry) << (60 * pixel)
    return data


def is_candidate(mip, entry):
    return not entry.mapped or entry.mip > mip


def feedback_word(key, resident_mip, frame_number):
    return key | (resident_mip << 27) | ((frame_number & 0x7) << 31)


class PageTables:
    def __init__(self):
        self.base = [0] * NUM_TABLES
        self.last_mip = [0] * NUM_TABLES
        self.lines = {}

    def set_entry(self, key, entry):
        pt_sel = key >> 24
        address = line_address(self.base[pt_sel], key_line(key))
        bank = key_bank(key)
        line = self.lines.get(address, 0) & ~(0xFFFFFFFF << (32 * bank))
        self.lines[address] = line | (entry.encode() << (32 * bank))

    def read(self, address):
        return self.lines.get(address, 0)


@dataclass
class Way:
    valid: bool = False
    key: int = 0
    entry: Entry = field(default_factory=Entry)


class IndirectionCache:
    def __init__(self):
        self.clear()

    def clear(self):
        self.ways = [[[Way(), Way()] for _ in range(NUM_SETS)] for _ in range(NUM_BANKS)]
        self.pointer = [[0] * NUM_SETS for _ in range(NUM_BANKS)]

    def lookup(self, key):
        for way in self.ways[key_bank(key)][line_set(key_line(key))]:
            if way.valid and way.key == key:
                return way.entry
        return None

    def fill(self, line_key, line):
        index = line_set(line_key)
        for bank in range(NUM_BANKS):
            key = line_page_key(line_key, bank)
            ways = self.ways[bank][index]
            entry = Entry.decode((line >> (32 * bank)) & 0xFFFFFFFF)

            # a way holding the key keeps its place and the pointer
            matching = [w for w in range(NUM_WAYS) if ways[w].valid and ways[w].key == key]
            if matching:
                ways[matching[0]].entry = entry
                continue

            invalid = [w for w in range(NUM_WAYS) if not ways[w].valid]
            victim = invalid[0] if invalid else self.pointer[bank][index]
            ways[victim] = Way(True, key, entry)
            self.pointer[bank][index] = 1 - victim

    def tag_word(self, bank, index):
        word = self.pointer[bank][index] << 56
        for way_number, way in enumerate(self.ways[bank][index]):
            word |= ((int(way.valid) << 27) | way.key) << (28 * way_number)
        return word

    def entry_word(self, bank, index):
        ways = self.ways[bank][index]
        return ways[0].entry.encode() | (ways[1].entry.encode() << 32)


@dataclass
class QuadResult:
    mip: int
    lanes: list
    pixel_lane: list
    collisions: int
    hits: list
    entries: list
    reads: list
    merges: int
    fo_data: int
    candidates: list
    latency: int


class Vti:
    """Cache and translation with every fill applied before the next quad.

    The lookups of one quad all see the cache as it was when the quad issued,
    so two missing lookups on one line make one read and one merge.
    """

    def __init__(self, tables=None):
        self.tables = tables or PageTables()
        self.cache = IndirectionCache()
        self.core_reset()

    def core_reset(self):
        self.cache.clear()
        self.frame_number = 0
        self.counters = dict(quads=0, lookups=0, hits=0, reads=0, merges=0)
        self.staged_feedback_enable = ENABLE_MASK
        self.feedback_enable = ENABLE_MASK

    def frame_clear(self):
        self.cache.clear()
        self.feedback_enable = self.staged_feedback_enable
        self.frame_number = (self.frame_number + 1) % 8

    # only the registers that this model holds
    def write_register(self, number, value):
        if number == REG_FEEDBACK_ENABLE:
            self.staged_feedback_enable = value & ENABLE_MASK

    def read_register(self, number):
        values = {REG_ID: ID_VALUE, REG_FEEDBACK_ENABLE: self.staged_feedback_enable,
                  REG_FEEDBACK_WORKING: self.feedback_enable}
        if number not in values:
            raise ValueError(f"register {number:03x} is not held by the model")
        return values[number]

    def feedback_enabled(self, key):
        return (self.feedback_enable >> (key >> 24)) & 1 == 1

    def translate(self, quad):
        mip, keys = quad_keys(quad, self.tables.last_mip)
        lanes, pixel_lane = merge_lookups(keys)
        collisions = collision_count(lanes)

        # lookups
        hits = []
        entries = []
        missing_lines = []
        merges = 0
        for key in lanes:
            entry = self.cache.lookup(key)
            hits.append(entry is not None)
            entries.append(entry)
            if entry is None:
                if key_line(key) in missing_lines:
                    merges += 1
                else:
                    missing_lines.append(key_line(key))

        # reads and fills
        reads = []
        lines = {}
        for line_key in missing_lines:
            address = line_address(self.tables.base[line_key >> 21], line_key)
            lines[line_key] = self.tables.read(address)
            reads.append(address)
            self.cache.fill(line_key, lines[line_key])

        # a missed lookup takes its entry from the returned line, not the cache
        for lane, key in enumerate(lanes):
            if entries[lane] is None:
                entries[lane] = Entry.decode((lines[key_line(key)] >> (32 * key_bank(key))) & 0xFFFFFFFF)

        candidates = []
        for key, entry in zip(lanes, entries):
            if is_candidate(mip, entry) and self.feedback_enabled(key):
                candidates.append(feedback_word(key, entry.mip, self.frame_number))

        self.counters["quads"] += 1
        self.counters["lookups"] += len(lanes)
        self.counters["hits"] += sum(hits)
        self.counters["reads"] += len(reads)
        self.counters["merges"] += merges

        latency = HIT_LATENCY + collisions if all(hits) else None
        fo_data = output_quad(quad, mip, pixel_lane, entries)
        return QuadResult(mip, lanes, pixel_lane, collisions, hits, entries, reads, merges, fo_data, candidates, latency)


def pack_coordinates(values):
    word = 0
    for pixel, value in enumerate(values):
        word |= (value & 0xFFFFFF) << (24 * pixel)
    return word


def unpack_coordinates(word):
    return tuple((word >> (24 * pixel)) & 0xFFFFFF for pixel in range(NUM_PIXELS))


def write_vectors(path, tables, quads):
    """Write descriptors, lines and quads with their expected results.

    Lines are 'table S BASE LAST_MIP', 'line ADDRESS DATA' and
    'quad U V LOD PT_SEL FO_DATA K HIT_MASK READS', all hexadecimal, U and V
    packed as on qi_u and qi_v. The quads run in order from a cleared cache.
    """
    model = Vti(tables)
    with open(path, "w") as out:
        for table in range(NUM_TABLES):
            out.write(f"table {table} {tables.base[table]:010x} {tables.last_mip[table]:x}\n")
        for address in sorted(tables.lines):
            out.write(f"line {address:010x} {tables.lines[address]:064x}\n")
        for quad in quads:
            result = model.translate(quad)
            hit_mask = sum(1 << lane for lane, hit in enumerate(result.hits) if hit)
            out.write(
                f"quad {pack_coordinates(quad.u):024x} {pack_coordinates(quad.v):024x} {quad.lod:02x} {quad.pt_sel:x} "
                f"{result.fo_data:060x} {result.collisions:x} {hit_mask:x} {len(result.reads):x}\n"
            )


def check_vectors(path):
    tables = PageTables()
    expected = []
    with open(path) as vectors:
        for number, text in enumerate(vectors, 1):
            words = text.split()
            if not words:
                continue
            if words[0] == "table":
                tables.base[int(words[1])] = int(words[2], 16)
                tables.last_mip[int(words[1])] = int(words[3], 16)
            elif words[0] == "line":
                tables.lines[int(words[1], 16)] = int(words[2], 16)
            elif words[0] == "quad":
                quad = Quad(unpack_coordinates(int(words[1], 16)), unpack_coordinates(int(words[2], 16)), int(words[3], 16), int(words[4], 16))
                expected.append((number, quad, [int(word, 16) for word in words[5:9]]))
            else:
                raise ValueError(f"{path}:{number}: unknown record {words[0]}")

    model = Vti(tables)
    for number, quad, values in expected:
        result = model.translate(quad)
        hit_mask = sum(1 << lane for lane, hit in enumerate(result.hits) if hit)
        if [result.fo_data, result.collisions, hit_mask, len(result.reads)] != values:
            raise ValueError(f"{path}:{number}: model gives fo_data {result.fo_data:060x} k {result.collisions} hits {hit_mask:x} reads {len(result.reads)}")
    return len(expected)


def same_page_quad(u, v, lod, pt_sel=0):
    return Quad((u, u + 1, u + 0x100, u + 0x101), (v, v, v + 0x100, v + 0x100), lod, pt_sel)


def self_test():
    results = []

    def check(name, condition, detail):
        results.append(condition)
        print(f"{'pass' if condition else 'FAIL'} {name}: {detail}")

    # one page, miss then hit
    tables = PageTables()
    tables.base[0] = 0x12_0000_0000
    quad = same_page_quad(0x0A_4000, 0x05_8000, 0x00)
    mip, keys = quad_keys(quad, tables.last_mip)
    tables.set_entry(keys[0], Entry(0x155, 0x0AA, 0, 0x01))
    model = Vti(tables)
    first = model.translate(quad)
    second = model.translate(quad)
    check("one page", first.lanes == [keys[0]] and first.hits == [False] and second.hits == [True] and second.latency == 8,
          f"key {keys[0]:07x} bank {key_bank(keys[0])} set {line_set(key_line(keys[0]))} read {first.reads[0]:010x} fo_data {second.fo_data:060x}")

    # four pages in one bank
    collide = Quad((0x00_0000, 0x01_0000, 0x02_0000, 0x03_0000), (0, 0, 0, 0), 0x00, 0)
    model = Vti(PageTables())
    first = model.translate(collide)
    second = model.translate(collide)
    banks = [key_bank(key) for key in first.lanes]
    check("four-way collision", first.collisions == 3 and len(first.reads) == 4 and second.latency == 11 and banks == [0, 0, 0, 0],
          f"lanes {[f'{key:07x}' for key in first.lanes]} k {first.collisions} reads {len(first.reads)} latency {second.latency}")

    # mips 10 to 15
    for mip in range(10, 16):
        quad = Quad((0xFFFFFF,) * 4, (0xFFFFFF,) * 4, mip << 4, 1)
        tables = PageTables()
        tables.base[1] = 0x00_8000_0000
        tables.last_mip[1] = 15
        result = Vti(tables).translate(quad)
        key = result.lanes[0]
        check(f"mip {mip}", key == (1 << 24) | (mip << 20) and result.reads == [0x00_8000_0000 + (mip << 22)],
              f"key {key:07x} line index {line_index(key_line(key)):06x} read {result.reads[0]:010x}")

    # fallback to a coarser mip
    tables = PageTables()
    tables.last_mip[0] = 15
    quad = same_page_quad(0x12_3456, 0x06_5432, 0x10)
    mip, keys = quad_keys(quad, tables.last_mip)
    tables.set_entry(keys[0], Entry(0x3FF, 0x001, 3, 0x81))
    result = Vti(tables).translate(quad)
    pixel = result.fo_data & ((1 << 60) - 1)
    expected = ((0x3FF << 14) | ((0x12_3456 >> 3) & 0x3FFF)) | (((0x001 << 14) | ((0x06_5432 >> 3) & 0x3FFF)) << 24) | (3 << 48) | (0x83 << 52)
    check("fallback", pixel == expected and result.candidates == [keys[0] | (3 << 27)],
          f"pixel 0 {pixel:015x} candidate {result.candidates[0]:09x}")

    # unmapped page
    quad = same_page_quad(0x00_0000, 0x00_0000, 0x00, 2)
    result = Vti(PageTables()).translate(quad)
    check("unmapped", result.fo_data == 0 and result.candidates == [2 << 24],
          f"fo_data {result.fo_data:060x} candidates {[f'{word:09x}' for word in result.candidates]}")

    # feedback enable, staged until a frame clear
    tables = PageTables()
    quads = [same_page_quad(0x00_0000, 0x00_0000, 0x00, pt_sel) for pt_sel in range(NUM_TABLES)]
    model = Vti(tables)
    model.write_register(REG_FEEDBACK_ENABLE, 0xFFFF_FF5A)
    before = [len(model.translate(quad).candidates) for quad in quads]
    model.frame_clear()
    after = [len(model.translate(quad).candidates) for quad in quads]
    check("feedback enable", before == [1] * 8 and after == [0, 1, 0, 1, 1, 0, 1, 0] and model.read_register(REG_FEEDBACK_WORKING) == 0x5A,
          f"candidates before the frame clear {before}, after {after}")

    # three lines in one set of every bank
    cache = IndirectionCache()
    line_keys = [0x000000, 0x000080 | 0x80 << 7, 0x000100 | 0x02 << 14]
    sets = [line_set(line_key) for line_key in line_keys]
    for line_key in line_keys:
        cache.fill(line_key, 0)
    present = [cache.lookup(line_page_key(line_key, 5)) is not None for line_key in line_keys]
    check("replacement", sets == [0, 0, 0] and present == [False, True, True] and cache.tag_word(5, 0) >> 56 == 1,
          f"sets {sets} present {present} tag word {cache.tag_word(5, 0):016x}")

    passed = sum(results)
    print(f"self-test: {passed} passed, {len(results) - passed} failed")
    return passed == len(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", help="write a vector file of the self-test quads")
    parser.add_argument("--check", help="check a vector file against the model")
    arguments = parser.parse_args()

    if arguments.check:
        print(f"{arguments.check}: {check_vectors(arguments.check)} quads agree")
        return 0

    if arguments.vectors:
        tables = PageTables()
        tables.base[0] = 0x12_0000_0000
        tables.last_mip[0] = 15
        quads = [same_page_quad(0x0A_4000, 0x05_8000, 0x00), Quad((0, 0x4_0000, 0x8_0000, 0xC_0000), (0, 0, 0, 0), 0x00, 0)]
        for quad in quads:
            for key in quad_keys(quad, tables.last_mip)[1]:
                tables.set_entry(key, Entry(key & 0x3FF, (key >> 10) & 0x3FF, (key >> 20) & 0xF, 0x01))
        quads = quads + quads + [Quad((0xFFFFFF,) * 4, (0xFFFFFF,) * 4, mip << 4, 0) for mip in range(10, 16)]
        write_vectors(arguments.vectors, tables, quads)
        print(f"wrote {arguments.vectors}")
        return 0

    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
NODE_LIMIT = 2048
ADDRESS_MASK = 0x7FF
SIGNIFICANT_BITS = 12
ENTRIES_PER_FRAME = 10

# NODE FIELDS
NODE_X_LSB = 0
NODE_Y_LSB = 32
NODE_Z_LSB = 64
NODE_RADIUS_LSB = 96
NODE_SKIP_LSB = 112
NODE_LEAF_BIT = 123
NODE_COUNT_LSB = 124

# FRAME KINDS
KIND_BODY = 0
KIND_START = 1
KIND_END = 2
KIND_START_END = 3
KIND_STATUS = 4

# STATUS CODES
STATUS_REG_READ = 0x01
STATUS_NO_TREE = 0x02
STATUS_BAD_OPCODE = 0x03
STATUS_BAD_COMMIT = 0x04
STATUS_CORE_RESET = 0x05

# OPCODES
OP_NOP = 0x0
OP_NODE_WRITE = 0x1
OP_TREE_COMMIT = 0x2
OP_GROUP = 0x3
OP_REG_WRITE = 0x4
OP_REG_READ = 0x5
OP_CORE_RESET = 0x6
OP_LINK_RESET = 0x7


# RADIUS CODE
def decode_radius(code):
    exponent = (code >> 10) & 0x3F
    mantissa = code & 0x3FF
    return (1024 + mantissa) << exponent


def encode_radius(r2):
    """Smallest code whose decoded value is not below r2 (saturates at the largest code)."""
    r2 = int(r2)
    if r2 <= 1024:
        return 0
    exponent = max(0, r2.bit_length() - 11)
    mantissa = -(-r2 // (1 << exponent)) - 1024
    if mantissa == 1024:
        exponent += 1
        mantissa = 0
    if exponent > 63:
        return 0xFFFF
    return (exponent << 10) | mantissa


# NODE WORD
def node_word(x, y, z, radius_code, skip, leaf, count):
    return ((x & 0xFFFFFFFF) << NODE_X_LSB
            | (y & 0xFFFFFFFF) << NODE_Y_LSB
            | (z & 0xFFFFFFFF) << NODE_Z_LSB
            | (radius_code & 0xFFFF) << NODE_RADIUS_LSB
            | (skip & ADDRESS_MASK) << NODE_SKIP_LSB
            | (1 if leaf else 0) << NODE_LEAF_BIT
            | (count & 0xF) << NODE_COUNT_LSB)


def node_fields(word):
    return {
        "x": (word >> NODE_X_LSB) & 0xFFFFFFFF,
        "y": (word >> NODE_Y_LSB) & 0xFFFFFFFF,
        "z": (word >> NODE_Z_LSB) & 0xFFFFFFFF,
        "radius": (word >> NODE_RADIUS_LSB) & 0xFFFF,
        "skip": (word >> NODE_SKIP_LSB) & ADDRESS_MASK,
        "leaf": (word >> NODE_LEAF_BIT) & 1,
        "count": (word >> NODE_COUNT_LSB) & 0xF,
    }


# GROUP BOX
def box_word(box):
    value = 0
    for i, coordinate in enumerate(box):
        value |= (coordinate & 0xFFFFFFFF) << (32 * i)
    return value


def box_from_word(word):
    return tuple((word >> (32 * i)) & 0xFFFFFFFF for i in range(6))


# OPENING TEST
def open_test(word, box):
    """Returns (accepted, shift) for one node word against a box (min x, y, z, max x, y, z)."""
    centers = ((word >> NODE_X_LSB) & 0xFFFFFFFF,
               (word >> NODE_Y_LSB) & 0xFFFFFFFF,
               (word >> NODE_Z_LSB) & 0xFFFFFFFF)
    distances = [max(0, box[axis] - c, c - box[axis + 3]) for axis, c in enumerate(centers)]
    shift = max(0, max(distances).bit_length() - SIGNIFICANT_BITS)
    total = sum((d >> shift) ** 2 for d in distances)
    r2 = decode_radius((word >> NODE_RADIUS_LSB) & 0xFFFF)
    return (total << (2 * shift)) > r2, shift


def step(word, address, box):
    """One test: returns (entry or None, next address in 12 bits)."""
    accepted, _ = open_test(word, box)
    leaf = (word >> NODE_LEAF_BIT) & 1
    skip = (word >> NODE_SKIP_LSB) & ADDRESS_MASK
    if leaf:
        flag = 0 if accepted else 1
        return (flag << 11) | address, skip
    if accepted:
        return address, skip
    return None, (address + 1) & 0xFFF


def walk_ends(address, next_address, node_count):
    return next_address <= address or next_address >= node_count


# WALK
def walk(tree, node_count, box):
    """Returns (entries, tests) of one walk. Nodes beyond the list read as zero."""
    entries = []
    tests = 0
    address = 0
    while True:
        word = tree[address] if address < len(tree) else 0
        tests += 1
        entry, next_address = step(word, address, box)
        if entry is not None:
            entries.append(entry)
        if walk_ends(address, next_address, node_count):
            return entries, tests
        address = next_address


# LIST FRAMES
def pack_frame(kind, slot, fields):
    frame = (kind << 5) | (slot & 0x1F)
    for i, value in enumerate(fields):
        frame |= (value & 0xFFF) << (8 + 12 * i)
    return frame


def frames(tag, entries, slot=0):
    """List frames of one walk in the order the list writer emits them."""
    if len(entries) <= 8:
        return [pack_frame(KIND_START_END, slot, [tag, len(entries)] + list(entries))]
    result = [pack_frame(KIND_START, slot, [tag] + list(entries[:9]))]
    rest = list(entries[9:])
    while len(rest) >= ENTRIES_PER_FRAME:
        result.append(pack_frame(KIND_BODY, slot, rest[:ENTRIES_PER_FRAME]))
        rest = rest[ENTRIES_PER_FRAME:]
    result.append(pack_frame(KIND_END, slot, [len(rest)] + rest))
    return result


def frame_count(entry_count):
    if entry_count <= 8:
        return 1
    return 2 + (entry_count - 9) // ENTRIES_PER_FRAME


def frame_fields(frame):
    return (frame >> 5) & 0x7, frame & 0x1F, [(frame >> (8 + 12 * i)) & 0xFFF for i in range(10)]


def status_frame(code, address=0, data=0, tag=0):
    return ((KIND_STATUS << 5)
            | (code & 0xFF) << 8
            | (address & 0xFF) << 16
            | (data & 0xFFFFFFFF) << 24
            | (tag & 0xFFF) << 56)


def frame_words(frame):
    return [frame & 0xFFFFFFFFFFFFFFFF, frame >> 64]


# INPUT PACKETS
def header(opcode, field=0):
    return (opcode << 12) | (field & 0xFFF)


def node_write_beats(address, word):
    return [header(OP_NODE_WRITE, address & ADDRESS_MASK)] + [(word >> (16 * i)) & 0xFFFF for i in range(8)]


def commit_beats(node_count):
    return [header(OP_TREE_COMMIT, node_count)]


def group_beats(tag, box):
    beats = [header(OP_GROUP, tag)]
    for coordinate in box:
        beats += [coordinate & 0xFFFF, (coordinate >> 16) & 0xFFFF]
    return beats


def reg_write_beats(address, data):
    return [header(OP_REG_WRITE, address & 0xFF), data & 0xFFFF, (data >> 16) & 0xFFFF]


def reg_read_beats(address):
    return [header(OP_REG_READ, address & 0xFF)]


def core_reset_beats():
    return [header(OP_CORE_RESET)]


def link_reset_beats():
    return [header(OP_LINK_RESET)]


def input_stream(tree, node_count, groups, tags=None, load_tree=True):
    """Beats for a tree load, its commit and one GROUP packet per box."""
    beats = []
    if load_tree:
        for address, word in enumerate(tree[:node_count]):
            beats += node_write_beats(address, word)
        beats += commit_beats(node_count)
    for index, box in enumerate(groups):
        tag = tags[index] if tags is not None else index % 4096
        beats += group_beats(tag, box)
    return beats


# SELF-TEST
def _self_test():
    # radius code
    assert decode_radius(0) == 1024
    assert decode_radius((14 << 10) | 0) == 1 << 24
    assert decode_radius(0xFFFF) == 2047 << 63
    for r2 in (1, 1024, 1025, 2047, 2048, 2049, 123456789, (1 << 40) + 1, 3 << 70):
        code = encode_radius(r2)
        assert decode_radius(code) >= r2
        if code > 0:
            assert decode_radius(code - 1) < r2 or (code & 0x3FF) == 0
    assert encode_radius((2047 << 5) + 1) == (6 << 10) | 0

    # truncation: d = 4097 gives s = 1, t = 2048, truncated square 2**24 against exact 4097**2
    center = 1 << 31
    node = node_word(center, center, center, (14 << 10) | 0, 0, 1, 1)
    box = (center + 4097, center, center, center + 5000, center + 10, center + 10)
    accepted, shift = open_test(node, box)
    assert shift == 1
    assert 4097 ** 2 > decode_radius((14 << 10) | 0)
    assert not accepted
    lower = node_word(center, center, center, encode_radius((1 << 24) - 1), 0, 1, 1)
    assert decode_radius(encode_radius((1 << 24) - 1)) == 1 << 24
    assert not open_test(lower, box)[0]
    below = node_word(center, center, center, (13 << 10) | 1023, 0, 1, 1)
    assert decode_radius((13 << 10) | 1023) == (1 << 24) - (1 << 13)
    assert open_test(below, box)[0]

    # negative differences clamp to zero, box on the low side
    box_low = (center - 100, center - 10, center - 10, center - 64, center + 10, center + 10)
    accepted, shift = open_test(node, box_low)
    assert shift == 0 and not accepted
    far = (0, 0, 0, 1, 1, 1)
    accepted, shift = open_test(node, far)
    assert shift == 19 and accepted

    # walk over a root with two leaves
    r_small = encode_radius(100 ** 2)
    tree = [
        node_word(1000, 1000, 1000, encode_radius(1 << 30), 3, 0, 0),
        node_word(800, 1000, 1000, r_small, 2, 1, 3),
        node_word(1100, 1000, 1000, r_small, 3, 1, 5),
    ]
    entries, tests = walk(tree, 3, (1000, 1000, 1000, 1000, 1000, 1000))
    assert tests == 3 and entries == [1, (1 << 11) | 2]
    entries, tests = walk(tree, 3, (1 << 31,) * 6)
    assert tests == 1 and entries == [0]
    entries, tests = walk(tree, 2, (1000, 1000, 1000, 1000, 1000, 1000))
    assert tests == 2 and entries == [1]
    damaged = list(tree)
    damaged[1] = node_word(800, 1000, 1000, r_small, 1, 1, 3)
    entries, tests = walk(damaged, 3, (800, 1000, 1000, 800, 1000, 1000))
    assert tests == 2 and entries == [(1 << 11) | 1]

    # one-node tree and the last node reached by descent
    assert walk([node_word(5, 5, 5, 0, 0, 1, 1)], 1, (5, 5, 5, 5, 5, 5)) == ([1 << 11], 1)
    chain = [node_word(0, 0, 0, 0xFFFF, n + 1 if n < 2047 else 0, n == 2047, 0) for n in range(2048)]
    entries, tests = walk(chain, 2048, (0, 0, 0, 0, 0, 0))
    assert tests == 2048 and entries == [(1 << 11) | 2047]

    # frame boundaries
    for count, kinds in ((0, [3]), (8, [3]), (9, [1, 2]), (18, [1, 2]), (19, [1, 0, 2]),
                         (28, [1, 0, 2]), (29, [1, 0, 0, 2])):
        built = frames(0x5A5, list(range(count)), slot=17)
        assert [frame_fields(f)[0] for f in built] == kinds, count
        assert len(built) == frame_count(count)
        assert all(frame_fields(f)[1] == 17 for f in built)
        recovered = []
        for f in built:
            kind, _, fields = frame_fields(f)
            if kind == KIND_START_END:
                assert fields[0] == 0x5A5
                recovered += fields[2:2 + fields[1]]
            elif kind == KIND_START:
                assert fields[0] == 0x5A5
                recovered += fields[1:]
            elif kind == KIND_BODY:
                recovered += fields
            else:
                recovered += fields[1:1 + fields[0]]
        assert recovered == list(range(count))
    assert frames(1, [7]) == [(3 << 5) | (1 << 8) | (1 << 20) | (7 << 32)]
    assert frame_fields(frames(0, list(range(19)))[-1])[2][0] == 0

    # status frame
    frame = status_frame(STATUS_REG_READ, 0x14, 0xDEADBEEF, 0xABC)
    assert frame == 0xABC_DEADBEEF_14_01_80
    assert frame_words(frame) == [0xBCDEADBEEF140180, 0xA]

    # packets
    beats = input_stream(tree, 3, [(1, 2, 3, 4, 5, 0x12345678)], tags=[0x7FF])
    assert len(beats) == 3 * 9 + 1 + 13
    assert beats[0] == 0x1000 and beats[9] == 0x1001 and beats[27] == 0x2003
    assert beats[28] == 0x37FF and beats[29:31] == [1, 0] and beats[-2:] == [0x5678, 0x1234]
    assert node_write_beats(0x7FF, 1 << 127)[-1] == 0x8000
    assert commit_beats(2048) == [0x2800]
    assert reg_write_beats(0x03, 0x89ABCDEF) == [0x4003, 0xCDEF, 0x89AB]
    print("twe_ref self-test passed")


if __name__ == "__main__":
    _self_test()

import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import sfc_model as m

WINDOW = 2


class WindowDecoder:
    """Decodes a read stream while holding at most two beats of each array."""

    def __init__(self, beats):
        self.beats = iter(beats)
        config = next(self.beats)
        assert config[1] == m.CONFIG
        word = config[0]
        self.ndims = word & 3
        self.nnz = (word >> 8) & 0xFFF
        self.len0 = (word >> 20) & 0xFFFF
        self.len1 = (word >> 36) & 0xFFFF
        self.held = {kind: {} for kind in (m.PAYLOAD, m.PTR0, m.CRD1, m.PTR1)}
        self.arrived = {kind: 0 for kind in self.held}
        self.first_needed = {kind: 0 for kind in self.held}
        self.last_seen = config[2]

    def fetch(self, kind, index):
        per_beat = 4 if kind == m.PAYLOAD else 8
        beat = index // per_beat
        while beat not in self.held[kind]:
            if index < self.first_needed[kind]:
                return None
            assert not self.last_seen, "stream ended early"
            data, arrived_kind, last = next(self.beats)
            self.last_seen = last
            number = self.arrived[arrived_kind]
            self.arrived[arrived_kind] += 1
            per = 4 if arrived_kind == m.PAYLOAD else 8
            if (number + 1) * per <= self.first_needed[arrived_kind]:
                continue
            self.held[arrived_kind][number] = data
            # a beat is sent only once a value in it is needed, so its arrival
            # retires every beat that lies wholly below that value
            lowest = number * per - (1 if arrived_kind in (m.PTR0, m.PTR1) else 0)
            self.release(arrived_kind, lowest)
            assert len(self.held[arrived_kind]) <= WINDOW, f"window of kind {arrived_kind} overflows"
        width = 32 if kind == m.PAYLOAD else 16
        slot = index % per_beat
        return (self.held[kind][beat] >> (width * slot)) & ((1 << width) - 1)

    def release(self, kind, first_needed):
        per_beat = 4 if kind == m.PAYLOAD else 8
        self.first_needed[kind] = max(self.first_needed[kind], first_needed)
        for beat in [b for b in self.held[kind] if (b + 1) * per_beat <= first_needed]:
            del self.held[kind][beat]

    def walk(self, kind, position, target):
        # advance to the segment that holds target; beats that passed hold only empty segments
        while True:
            position = max(position, self.first_needed[kind])
            value = self.fetch(kind, position + 1)
            if value is None:
                continue
            if value > target:
                return position
            position += 1
            self.release(kind, position)

    def run(self):
        entries = []
        row = 0
        fibre = 0
        for e in range(self.nnz):
            if self.ndims == 2:
                row = self.walk(m.PTR0, row, e)
            if self.ndims == 3:
                fibre = self.walk(m.PTR1, fibre, e)
                self.release(m.CRD1, fibre)
                row = self.walk(m.PTR0, row, fibre)
                c1 = self.fetch(m.CRD1, fibre)
                assert c1 is not None, "crd1 value dropped"
            slot = self.fetch(m.PAYLOAD, e)
            assert slot is not None, "payload dropped"
            self.release(m.PAYLOAD, e)
            inner, value = slot >> 16, slot & 0xFFFF
            coords = {1: (inner,), 2: (row, inner), 3: (row, c1 if self.ndims == 3 else 0, inner)}
            entries.append((coords[self.ndims], value))
        final = {2: [(m.PTR0, self.len0)],
                 3: [(m.PTR0, self.len0), (m.CRD1, self.len1 - 1), (m.PTR1, self.len1)]}
        for kind, index in final.get(self.ndims, []):
            if index >= 0:
                self.release(kind, index)
                self.fetch(kind, index)
        assert self.last_seen, "tlast missing on the last beat"
        assert next(self.beats, None) is None, "beats after tlast"
        return entries


def hand_example():
    # 2 x 3 matrix, transposed: rows 0 {c1 2: a, c1 0: b}, row 1 {c1 2: c}
    tile = m.tile_2d({0: [(2, 0xA), (0, 0xB)], 1: [(2, 0xC)]}, (1, 0), 2)
    beats = m.read_stream(tile)
    assert [b[1] for b in beats] == [m.CONFIG, m.PTR0, m.PAYLOAD]
    assert beats[0][0] & 0xFF == 0b0000_0110
    assert (beats[0][0] >> 8) & 0xFFF == 3 and (beats[0][0] >> 20) & 0xFFFF == 2
    assert beats[1][0] & 0xFFFFFFFFFFFF == 0x0003_0002_0000
    result = m.convert(tile)
    assert result.crd0 == [0, 2] and result.ptr0 == [0, 1, 3]
    assert result.slots == [0x0000_000B, 0x0000_000A, 0x0001_000C]
    assert (result.n0, result.n1, result.entries, result.mask) == (2, 0, 3, 0)
    stream = m.expected_stream(result)
    assert [b[1] for b in stream] == [m.OUT_PAYLOAD, m.OUT_CRD0, m.OUT_PTR0, m.OUT_TRAILER]
    assert stream[0][0] == 0x0001_000C_0000_000A_0000_000B
    assert stream[-1][0] == 3 | (2 << 16)


def csr_gap_order():
    rng = random.Random(1)
    beats = m.read_stream(gen_cases.csr_gap_tile(rng))
    assert [b[1] for b in beats] == [m.CONFIG, m.PTR0, m.PAYLOAD] + [m.PTR0] * 5
    assert [b[2] for b in beats] == [0] * 7 + [1]


def empty_tiles():
    assert m.read_stream(m.tile_1d([])) == [(m.config_word(m.tile_1d([])), m.CONFIG, 1)]
    for ndims, kinds in ((2, [m.OUT_PTR0]), (3, [m.OUT_PTR0, m.OUT_PTR1])):
        tile = gen_cases.empty_tile(random.Random(2), ndims, tuple(range(ndims)), 9)
        stream = m.expected_stream(m.convert(tile))
        assert [b[1] for b in stream] == kinds + [m.OUT_TRAILER]
        assert all(b[0] == 0 for b in stream)


def flush_wait_shape():
    result = m.convert(gen_cases.flush_wait_tile(random.Random(6)))
    assert result.mask == 0 and result.entries == 21
    assert (result.n0, result.n1) == (9, 9) and result.ptr0 == list(range(10))
    # entry 19 ends payload beat 4 and opens the eighth segment of both levels, entry 20 the ninth
    assert result.ptr1[7:] == [19, 20, 21] and 19 % 4 == 3


def errors_by_rule():
    rng = random.Random(3)
    tile = gen_cases.random_tile(rng, 2, (1, 0), 50)
    assert m.convert(gen_cases.with_config(tile, perm=(1, 1, 0))).mask == m.ERROR_CONFIG
    assert m.convert(gen_cases.with_config(tile, perm=(1, 0, 3))).mask == 0
    assert m.convert(gen_cases.with_config(tile, nnz=2049)).mask == m.ERROR_CONFIG
    assert m.convert(gen_cases.with_config(tile, ndims=0)).trailer_alone
    bad = gen_cases.with_config(tile, ptr0=[1] + tile.ptr0[1:])
    assert m.convert(bad).mask == m.ERROR_POINTER
    for segments, mask in ((256, 0), (257, m.ERROR_SEGMENT)):
        cells = [((0, i % segments), 1) for i in range(2048)]
        result = m.convert(gen_cases.build(rng, 2, (1, 0), cells, 1))
        assert result.mask == mask and result.n0 == 256, (segments, result.mask)


def round_trip_and_windows():
    for cases in gen_cases.all_sets():
        for label, beats, expected in cases.tiles:
            if not expected.full or beats[0][1] != m.CONFIG:
                continue
            decoded = WindowDecoder(beats).run()
            keyed = []
            perm = [(beats[0][0] >> (2 + 2 * k)) & 3 for k in range(3)]
            for coords, value in decoded:
                key, target = m.target_key(coords, perm, len(coords))
                keyed.append((key, ((target[-1] << 16) | value)))
            keyed.sort()
            assert [slot for _, slot in keyed] == expected.slots, f"{cases.name} {label}"
            assert not m.check_stream(expected, m.expected_stream(expected)), label


def checker_rejects_mutations():
    rng = random.Random(4)
    tile = gen_cases.random_tile(rng, 3, (2, 0, 1), 300, [4, 8, 20], len0=8, unique=False)
    result = m.convert(tile)
    good = m.expected_stream(result)
    assert not m.check_stream(result, good)
    assert any(not start for start in result.group_start), "no equal keys in the sample"

    # free order inside a group of equal keys and between payload and coordinate beats
    slots = list(result.slots)
    for start in range(len(slots)):
        if result.group_start[start]:
            end = start + 1
            while end < len(slots) and not result.group_start[end]:
                end += 1
            slots[start:end] = reversed(slots[start:end])
    shuffled = m.Expected(**{**result.__dict__, "slots": slots})
    payload = [b for b in m.expected_stream(shuffled) if b[1] == m.OUT_PAYLOAD]
    others = [b for b in good if b[1] in (m.OUT_CRD0, m.OUT_CRD1)]
    tail = [b for b in good if b[1] in (m.OUT_PTR0, m.OUT_PTR1, m.OUT_TRAILER)]
    mixed = others[:1] + payload[:3] + others[1:] + payload[3:] + tail
    assert not m.check_stream(result, mixed), m.check_stream(result, mixed)

    def rejected(stream):
        return bool(m.check_stream(result, stream))

    def replace(index, beat):
        stream = list(good)
        stream[index] = beat
        return stream

    first_payload = next(i for i, b in enumerate(good) if b[1] == m.OUT_PAYLOAD)
    data, kind, last = good[first_payload]
    assert rejected(replace(first_payload, (data ^ 1, kind, last)))
    assert rejected(replace(first_payload, (data ^ (1 << 20), kind, last)))
    swapped = list(good)
    distinct = next(i for i in range(1, 8) if swapped[first_payload + i][0] != data)
    swapped[first_payload], swapped[first_payload + distinct] = \
        swapped[first_payload + distinct], swapped[first_payload]
    assert rejected(swapped)
    assert rejected(good[:-1])
    assert rejected(good[:first_payload] + good[first_payload + 1:])
    trailer = good[-1]
    assert rejected(good[:-1] + [(trailer[0], trailer[1], 0)])
    assert rejected(good[:-1] + [(trailer[0] ^ (1 << 48), trailer[1], 1)])
    assert rejected(good[:-1] + [(trailer[0] ^ (1 << 48), trailer[1] | 0x10, 1)])
    assert rejected(good[:-1] + [(trailer[0] + 1, trailer[1], 1)])
    ptr0 = [i for i, b in enumerate(good) if b[1] == m.OUT_PTR0]
    ptr1 = [i for i, b in enumerate(good) if b[1] == m.OUT_PTR1]
    reordered = list(good)
    reordered[ptr0[-1]], reordered[ptr1[0]] = reordered[ptr1[0]], reordered[ptr0[-1]]
    assert rejected(reordered)
    assert rejected(replace(ptr1[0], (good[ptr1[0]][0], good[ptr1[0]][1] | 8, 0)))
    padded = replace(first_payload + len(payload) - 1,
                     (good[first_payload + len(payload) - 1][0] | (1 << 127), m.OUT_PAYLOAD, 0))
    if len(result.slots) % 4:
        assert rejected(padded)

    # an error tile checks framing and mask only
    segment = m.malformed(2, m.ERROR_SEGMENT)
    segment.n0_limit = True
    frame = [(0, m.OUT_PAYLOAD, 0), (0, m.OUT_PTR0, 0),
             (m.trailer_word(2048, 256, 0, m.ERROR_SEGMENT), m.OUT_TRAILER | 0x80, 1)]
    assert not m.check_stream(segment, frame)
    assert m.check_stream(segment, [frame[1], frame[0], frame[2]])
    assert m.check_stream(segment, frame[:2] + [(m.trailer_word(2048, 0, 0, 8), 0x86, 1)])
    alone = m.malformed(2, m.ERROR_CONFIG, trailer_alone=True)
    trailer_only = [(m.trailer_word(0, 0, 0, 1), 0x16, 1)]
    assert not m.check_stream(alone, trailer_only)
    assert m.check_stream(alone, [(0, m.OUT_PTR0, 0)] + trailer_only)
    assert m.check_stream(alone, [(m.trailer_word(0, 0, 0, 2), 0x26, 1)])


def window_decoder_rejects_misorder():
    rng = random.Random(5)
    tile = gen_cases.random_tile(rng, 2, (1, 0), 100, [60, 4096], len0=300)
    beats = m.read_stream(tile)
    WindowDecoder(beats).run()
    pointers = [b for b in beats[1:] if b[1] == m.PTR0]
    rest = [b for b in beats[1:] if b[1] != m.PTR0]
    try:
        WindowDecoder([beats[0]] + pointers + rest).run()
    except AssertionError:
        return
    raise AssertionError("a stream with every ptr0 beat first fits the window")


def cases_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        for cases in gen_cases.all_sets():
            cases.write(scratch)
        for name in sorted(os.listdir(scratch)):
            with open(os.path.join(scratch, name)) as fresh, \
                    open(os.path.join(gen_cases.CASE_DIR, name)) as committed:
                assert fresh.read() == committed.read(), f"tests/cases/{name} is stale"


TESTS = [hand_example, csr_gap_order, empty_tiles, flush_wait_shape, errors_by_rule, round_trip_and_windows,
         checker_rejects_mutations, window_decoder_rejects_misorder, cases_up_to_date]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print("model tests failed" if failed else "model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

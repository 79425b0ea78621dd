KEY_MASK = (1 << 57) - 1
WORD_MASK = (1 << 64) - 1

KIND_INSTANCE = 0
KIND_CONFIG = 1
KIND_MARKER = 2
KIND_RESERVED = 3

REG_CTRL = 0x00
REG_INVALIDATE = 0x01
REG_MISS_LIMIT = 0x02
REG_SWATH = 0x03

SETS = 64
WAYS = 4
PIPE_COLUMNS = 256
LAST_ROW = 65535
RING_AHEAD = 3

# fills of a miss requested after an odd number of invalidates carry this in every byte
VARIANT_MASK = 0x3C


def instance(key, polarity, x, y):
    assert 0 <= key <= KEY_MASK and polarity in (0, 1)
    assert -256 <= x <= 255 and 0 <= y <= LAST_ROW
    return (KIND_INSTANCE << 126) | (y << 67) | ((x & 0x1FF) << 58) | (polarity << 57) | key


def config(address, data):
    assert 0 <= address <= 0xFF and 0 <= data < (1 << 32)
    return (KIND_CONFIG << 126) | (data << 8) | address


def marker(tile_row):
    assert 0 <= tile_row < 4096
    return (KIND_MARKER << 126) | tile_row


def reserved(payload=0):
    return (KIND_RESERVED << 126) | (payload & ((1 << 126) - 1))


def decode(packet):
    kind = packet >> 126
    fields = {"kind": kind}
    if kind == KIND_INSTANCE:
        x = (packet >> 58) & 0x1FF
        fields.update(key=packet & KEY_MASK, polarity=(packet >> 57) & 1,
                      x=x - 512 if x & 0x100 else x, y=(packet >> 67) & 0xFFFF)
    elif kind == KIND_CONFIG:
        fields.update(address=packet & 0xFF, data=(packet >> 8) & 0xFFFFFFFF)
    elif kind == KIND_MARKER:
        fields.update(tile_row=packet & 0xFFF)
    return fields


def tile_rows(y):
    return y >> 4, min(y + 15, LAST_ROW) >> 4


def set_index(key):
    folded = 0
    for shift in range(0, 54, 6):
        folded ^= (key >> shift) & 0x3F
    return folded ^ ((key >> 54) & 0x7)


_tiles = {}


def tile(key):
    """16 rows of 16 coverage bytes, from an xorshift64 seeded by the key."""
    if key not in _tiles:
        state = (key ^ 0x9E3779B97F4A7C15) & WORD_MASK
        data = bytearray()
        while len(data) < 256:
            state ^= (state << 13) & WORD_MASK
            state ^= state >> 7
            state ^= (state << 17) & WORD_MASK
            data += state.to_bytes(8, "little")
        _tiles[key] = [bytes(data[16 * row:16 * row + 16]) for row in range(16)]
    return _tiles[key]


def set_tile(key, rows):
    """Gives a key a tile of its own in place of the one drawn from it."""
    assert len(rows) == 16 and all(len(row) == 16 for row in rows)
    _tiles[key] = [bytes(row) for row in rows]


def variant_tile(key, variant):
    if not variant:
        return tile(key)
    return [bytes(value ^ VARIANT_MASK for value in row) for row in tile(key)]


def row_word(pixels):
    """128-bit word with pixel p in bits 8p+7:8p."""
    return int.from_bytes(bytes(pixels), "little")


class Miss:
    def __init__(self, key, set_number, way, way_exact, variant=0, beats_before=0):
        self.key = key
        self.set = set_number
        self.way = way
        self.way_exact = way_exact
        self.variant = variant
        self.beats_before = beats_before

    @property
    def slot(self):
        return (self.set << 2) | self.way


EMPTY_SET = (None,) * WAYS
MOST_STATES = 64


def touched(bits, way):
    """PLRU bits after a probe that hits, joins or allocates way: the path points away from it."""
    if way < 2:
        return (bits | 1) & ~2 | ((1 - way) << 1)
    return (bits & ~1) & ~4 | ((3 - way) << 2)


def tree_order(bits):
    """The tree's way, its sibling, the tree's choice in the other half, its sibling."""
    half = bits & 1
    order = []
    for side in (half, 1 - half):
        first = 2 * side + ((bits >> (1 + side)) & 1)
        order += [first, first ^ 1]
    return order


class RenderCache:
    """Function of the block between two core resets.

    Output beats are exact. The cache is kept as the set of states that each
    cache set can be in, because way locks and the lag of a PLRU update behind
    the next probe of its set depend on timing. The miss list is exact while
    every probe hits in all states or misses in all of them (misses_exact), and
    a miss's way is exact when all states choose the same one. A packet pushed
    with quiet=True follows an idle period, so no way is locked and no update lags.
    One pushed with settled=True follows a shorter pause, in which every hit has
    read its tile but no fill since the last quiet packet has completed. One
    pushed with held=True is a miss that is held at cycle 2 past the update of
    the probe ahead, so it reads fresh PLRU bits.

    INVALIDATE and SWATH are barriers: the packet behind either is quiet. With
    variants on, a fill carries its key's tile with VARIANT_MASK applied when an
    odd number of invalidates came before its miss, so a tile kept across an
    invalidate shows in the pixels.
    """

    def __init__(self, variants=False):
        self.enable = 1
        self.miss_limit = 16
        self.closed_below = 0
        self.swath_high = 0
        self.swath_beats = 0
        self.variants = variants
        self.invalidates = 0
        self.generation = {}
        self.barrier = False
        self.rows = {}
        self.beats = []
        self.misses = []
        self.misses_exact = True
        # (ways, plru bits, plru bits before the last probe); the reset value of the
        # bits does not matter, since a set is full only after all four ways were touched
        self.states = [{(EMPTY_SET, 0, 0)} for _ in range(SETS)]
        self.maybe_locked = set()
        self.allocated = set()
        self.pending = set()
        self.previous = None

    def tags(self, set_number):
        """The ways of a set, or None while its state is uncertain."""
        ways = {state[0] for state in self.states[set_number]}
        return list(next(iter(ways))) if len(ways) == 1 else None

    def push(self, packet, quiet=False, settled=False, held=False):
        if quiet or self.barrier:
            self.maybe_locked.clear()
            self.allocated.clear()
            self.pending.clear()
            self.previous = None
            self.barrier = False
        elif settled:
            self.maybe_locked = set(self.allocated)
            self.pending = set(self.allocated)
            self.previous = None
        elif held:
            self.previous = None
        fields = decode(packet)
        kind = fields["kind"]
        if kind == KIND_CONFIG:
            self._configure(fields["address"], fields["data"])
        elif kind == KIND_MARKER:
            self.previous = None
            self._close(fields["tile_row"])
        elif kind == KIND_INSTANCE:
            self._instance(fields)

    def _configure(self, address, data):
        if address == REG_CTRL:
            self.enable = data & 1
        elif address == REG_INVALIDATE:
            # every way and PLRU bit cleared once the work ahead is done
            self.states = [{(EMPTY_SET, 0, 0)} for _ in range(SETS)]
            self.invalidates += 1
            self.barrier = True
        elif address == REG_MISS_LIMIT:
            self.miss_limit = min(16, max(1, data & 0x1F))
        elif address == REG_SWATH:
            self._swath()

    def _swath(self):
        """Close every tile-row named or touched, then start again at tile-row 0 with the cache kept."""
        limit = max(self.closed_below, self.swath_high)
        if limit == 0:
            return
        self._close(limit - 1)
        assert not self.rows
        self.closed_below = 0
        self.swath_high = 0
        self.swath_beats = len(self.beats)
        self.barrier = True

    def _instance(self, fields):
        x, y = fields["x"], fields["y"]
        if x < -15 or not self.enable:
            return
        first, last = tile_rows(y)
        # late, or beyond the band ring: dropped with no effect at all
        if first < self.closed_below or last > self.closed_below + RING_AHEAD:
            return
        self.swath_high = max(self.swath_high, last + 1)
        self._probe(fields["key"])
        self._composite(fields["key"], fields["polarity"], x, y)

    def _probe(self, key):
        set_number = set_index(key)
        lag = self.previous is not None and self.previous[0] == set_number
        leader_way = self.previous[1] if lag else None
        outcomes, ways, states = set(), set(), set()
        for tags, bits, stale in self.states[set_number]:
            options = {bits, stale} if lag else {bits}
            if key in tags:
                outcomes.add("hit")
                chosen = {tags.index(key)}
            else:
                outcomes.add("miss")
                chosen = self._victims(set_number, tags, bits, stale if lag else None, leader_way)
                ways |= chosen
            for way in chosen:
                placed = tags[:way] + (key,) + tags[way + 1:]
                self.maybe_locked.add((set_number, way))
                if key not in tags:
                    self.allocated.add((set_number, way))
                states |= {(placed, touched(option, way), bits) for option in options}
        if len(outcomes) > 1 or len(states) > MOST_STATES:
            self.misses_exact = False
        if len(states) > MOST_STATES:
            states = {min(states, key=repr)}
        self.states[set_number] = states
        if "miss" in outcomes:
            variant = self.invalidates % 2 if self.variants else 0
            self.generation[key] = variant
            self.misses.append(Miss(key, set_number, min(ways), len(ways) == 1, variant, self.swath_beats))
        self.previous = (set_number, next(iter(ways)) if len(ways) == 1 and outcomes == {"miss"} else None)

    def _victims(self, set_number, tags, bits, stale, leader_way):
        """Every way that the victim choice can take, over the locks that may be held.

        With a stale read the probe ahead is two cycles away, so the way that it
        allocated is pending for certain.
        """
        found = set()
        for reading, certain in ((bits, None), (stale, leader_way)):
            if reading is None:
                continue
            order = [way for way in range(WAYS) if tags[way] is None] + tree_order(reading)
            for way in dict.fromkeys(order):
                if way == certain or (set_number, way) in self.pending:
                    continue
                found.add(way)
                # an invalid way is never locked, since the invalidate waits for every read
                if tags[way] is None or (set_number, way) not in self.maybe_locked:
                    break
            else:
                found |= {way for way in range(WAYS) if way != certain}
        return found

    def _composite(self, key, polarity, x, y):
        coverage = variant_tile(key, self.generation.get(key, 0))
        for tile_row in range(16):
            row = y + tile_row
            if row > LAST_ROW:
                break
            pixels = self.rows.setdefault(row >> 4, [bytearray(PIPE_COLUMNS) for _ in range(16)])[row & 15]
            for column in range(16):
                pipe_column = x + column
                if not 0 <= pipe_column < PIPE_COLUMNS:
                    continue
                value = coverage[tile_row][column]
                if polarity:
                    pixels[pipe_column] = min(255, pixels[pipe_column] + value)
                else:
                    pixels[pipe_column] = max(0, pixels[pipe_column] - value)

    def _close(self, tile_row):
        if tile_row < self.closed_below:
            return
        for closing in range(self.closed_below, tile_row + 1):
            band = self.rows.pop(closing, None) or [bytearray(PIPE_COLUMNS) for _ in range(16)]
            for band_row in range(16):
                for beat in range(16):
                    self.beats.append((row_word(band[band_row][16 * beat:16 * beat + 16]), band_row == 15 and beat == 15))
        self.closed_below = tile_row + 1

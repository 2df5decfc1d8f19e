import copy

import numpy as np

# CONSTANTS
MAC_COLUMNS = 8
BLOCK_PERIOD = 704000 // MAC_COLUMNS
CLK_NS = 1.0 / 1.35
RING_NS = 10.0
RING_CYCLE = RING_NS / CLK_NS  # in clk cycles

ID_VALUE = 0x4E4C4631
ADDR_ID = 0x0000
ADDR_STATUS = 0x0001
ADDR_CLEAR = 0x0002
ADDR_COMMIT = 0x0003
ADDR_CONTROL = 0x0004
ADDR_WADDR = 0x0010
ADDR_WDATA = 0x0020
ADDR_LAMBDA = 0x0100
ADDR_RATE = 0x0140

WORDS_USED = 39
CANDIDATES = 9

PARAMS_VALID = 0
ACTIVE_PAIR = 1
PAIR_BUSY = 2
CORE_IN_RESET = 3
TRANSFER_OPEN = 4
COMMIT_OPEN = 5
TABLES_LOCKED = 6
SET_COMPLETE = 7
CORE_RESET_SEEN = 8
LAUNCH_REFUSED = 9
TABLE_WRITE_REFUSED = 10
COMMIT_REFUSED = 11
COPY_BUSY = 12

# TIMING BOUNDS (clk cycles)
# Bounds from the documented rules only. An outcome that falls between them
# raises Uncertain, so no case can depend on the real timing.
COMPUTE_MIN = 40000          # 4920 layer pixels at nine cycles is 44,280
FLIGHT_MAX = 3 * BLOCK_PERIOD + 1024
HANDSHAKE_MAX = 16 * RING_CYCLE
STATUS_LAG = 3 * RING_CYCLE + 60
EPOCH_DELAY = 4 * RING_CYCLE + 8 + 20
WEST_DROP_MAX = 8
RING_DROP_MAX = 4 * RING_CYCLE + 2 * RING_CYCLE
CORE_SETTLE = 300
RING_WAIT_MAX = 5 * RING_CYCLE


class Uncertain(Exception):
    """The outcome depends on timing the documents leave open."""


# SIGNED FIELDS
def sat8(value):
    return np.clip(value, -128, 127)


def field(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def put(word, value, low, width):
    assert -(1 << width) <= value < (1 << width), (value, width)
    return word | ((value & ((1 << width) - 1)) << low)


# WEIGHT SET LAYOUT
def _layout():
    entries = []
    for layer in range(4):
        for tap in range(9):
            for column in range(8):
                for lane in range(8):
                    entries.append(("w", (layer, tap, column, lane), 9 * layer + tap,
                                    64 * column + 8 * lane, 8, True))
    for layer in range(4):
        for column in range(8):
            entries.append(("bias", (layer, column), 36, 16 * (8 * layer + column), 16, True))
            entries.append(("m", (layer, column), 37, 8 * (8 * layer + column), 8, False))
        entries.append(("sh", (layer,), 37, 256 + 8 * layer, 5, False))
    for head in range(2):
        for column in range(8):
            entries.append(("wh", (head, column), 37, 288 + 8 * (8 * head + column), 8, True))
        entries.append(("bh", (head,), 37, 416 + 16 * head, 16, True))
        entries.append(("mh", (head,), 37, 448 + 8 * head, 8, False))
        entries.append(("shh", (head,), 37, 464 + 8 * head, 5, False))
        for scale in range(4):
            entries.append(("scale", (head, scale), 38, 8 * (4 * head + scale), 8, True))
    for slice_type in range(4):
        entries.append(("g", (slice_type,), 38, 64 + 8 * slice_type, 8, True))
        entries.append(("o", (slice_type,), 38, 96 + 8 * slice_type, 8, True))
        for layer in range(4):
            entries.append(("k", (slice_type, layer), 38, 128 + 8 * (4 * slice_type + layer), 8, True))
    return entries


LAYOUT = _layout()
SHAPES = {"w": (4, 9, 8, 8), "bias": (4, 8), "m": (4, 8), "sh": (4,), "wh": (2, 8),
          "bh": (2,), "mh": (2,), "shh": (2,), "scale": (2, 4), "g": (4,), "o": (4,),
          "k": (4, 4)}


def _used_masks():
    masks = [0] * WORDS_USED
    for _, _, word, low, width, _ in LAYOUT:
        masks[word] |= ((1 << width) - 1) << low
    return masks


USED_MASKS = _used_masks()


class WeightSet:
    """Network parameters, indexed from 0 (layer 1 is index 0)."""

    def __init__(self, **fields):
        for name, shape in SHAPES.items():
            array = np.asarray(fields[name], dtype=np.int64)
            assert array.shape == shape, (name, array.shape)
            setattr(self, name, array)

    @classmethod
    def from_words(cls, words):
        fields = {name: np.zeros(shape, np.int64) for name, shape in SHAPES.items()}
        for name, index, word, low, width, signed in LAYOUT:
            fields[name][index] = field(words[word], low, width, signed)
        return cls(**fields)

    def to_words(self, rng=None):
        words = [0] * WORDS_USED
        for name, index, word, low, width, signed in LAYOUT:
            value = int(getattr(self, name)[index])
            if signed:
                assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (name, index, value)
            else:
                assert 0 <= value < (1 << width), (name, index, value)
            words[word] = put(words[word], value, low, width)
        # Unused bits carry noise when asked, since the design must ignore them.
        if rng is not None:
            for word in range(WORDS_USED):
                noise = int.from_bytes(rng.bytes(64), "little")
                words[word] |= noise & ~USED_MASKS[word] & ((1 << 512) - 1)
        return words


# NETWORK
def qp_condition(weights, qp, slice_type):
    plane = int(sat8(((qp * int(weights.g[slice_type])) >> 2) + int(weights.o[slice_type])))
    offsets = (qp - 32) * weights.k[slice_type]
    return plane, offsets


def layer_input(padded, plane):
    activations = np.zeros(padded.shape + (8,), np.int64)
    activations[..., 0] = (padded >> 2) - 128
    activations[..., 1] = plane
    return activations


def conv3x3(activations, taps):
    height = activations.shape[0] - 2
    width = activations.shape[1] - 2
    acc = np.zeros((height, width, 8), np.int64)
    for dy in range(3):
        for dx in range(3):
            acc += activations[dy:dy + height, dx:dx + width, :] @ taps[3 * dy + dx].T
    return acc


def requantize(v, multiplier, shift):
    return (v * multiplier) >> shift


def layer(activations, weights, index, offset):
    acc = conv3x3(activations, weights.w[index])
    v = acc + weights.bias[index] + offset
    assert np.all(np.abs(v) < (1 << 23))
    assert np.all(np.abs(v * weights.m[index]) < (1 << 31))
    r = requantize(v, weights.m[index], int(weights.sh[index]))
    return np.clip(r, 0, 127), r


def heads(a4, weights):
    t = a4 @ weights.wh.T + weights.bh
    r = (t * weights.mh) >> weights.shh
    return np.moveaxis(sat8(r), -1, 0), np.moveaxis(r, -1, 0)


def candidates(recon, residuals, weights):
    stack = [recon]
    for head in range(2):
        for scale in range(4):
            delta = (residuals[head] * int(weights.scale[head, scale])) >> 4
            stack.append(np.clip(recon + delta, 0, 1023))
    return np.stack(stack)


def quadrant_distortions(cands, source, picture_rows):
    inside = (np.arange(64) < picture_rows)[:, None]
    error = (cands - source[None]) ** 2 * inside[None]
    sums = np.zeros((4, CANDIDATES), np.int64)
    for quadrant in range(4):
        y0 = 32 * (quadrant // 2)
        x0 = 32 * (quadrant % 2)
        sums[quadrant] = error[:, y0:y0 + 32, x0:x0 + 32].sum(axis=(1, 2))
    assert np.all(sums < (1 << 30))
    return sums


def decide(total, lam, rates):
    costs = total + int(lam) * np.asarray(rates, np.int64)
    return int(np.argmin(costs)), costs


class BlockResult:
    """Everything the model knows about one filtered block."""

    @staticmethod
    def quadrants(array):
        """Split a full-block layer output into the four quadrant windows."""
        return [array[32 * (q // 2):32 * (q // 2) + array.shape[0] - 32,
                      32 * (q % 2):32 * (q % 2) + array.shape[1] - 32] for q in range(4)]


def filter_block(padded, source, picture_rows, qp, slice_type, weights, lam_table, rates):
    """Run one block; weights None means the block is forced to candidate 0."""
    result = BlockResult()
    result.padded = padded
    recon = padded[4:68, 4:68]
    result.forced = weights is None
    if weights is None:
        result.candidate = 0
        result.output = recon.copy()
        return result

    plane, offsets = qp_condition(weights, qp, slice_type)
    result.plane, result.offsets = plane, offsets
    activations = layer_input(padded, plane)
    result.layers = [activations]
    result.saturated = []
    for index in range(4):
        activations, raw = layer(activations, weights, index, int(offsets[index]))
        result.layers.append(activations)
        result.saturated.append(int(np.sum(raw > 127)))
    residuals, raw = heads(result.layers[4], weights)
    result.residuals = residuals
    result.saturated.append(int(np.sum((raw > 127) | (raw < -128))))
    result.candidates = candidates(recon, residuals, weights)
    unclipped = np.stack([recon + ((residuals[h] * int(weights.scale[h, j])) >> 4)
                          for h in range(2) for j in range(4)])
    result.clipped = int(np.sum((unclipped < 0) | (unclipped > 1023)))
    result.distortions = quadrant_distortions(result.candidates, source, picture_rows)
    result.total = result.distortions.sum(axis=0)
    assert np.all(result.total < (1 << 32))
    result.candidate, result.costs = decide(result.total, lam_table[qp], rates)
    result.output = result.candidates[result.candidate]
    return result


# WEST AND EAST BEATS
HEADER_NAMES = ("qp", "slice", "row0", "rowN", "ctu0", "rows")


class WestBlock:
    def __init__(self, recon, source, qp, slice_type, row0, row_last, ctu0, rows, off=False):
        self.recon = np.asarray(recon, np.int64)
        self.source = np.asarray(source, np.int64)
        self.qp, self.slice = qp, slice_type
        self.row0, self.row_last, self.ctu0 = bool(row0), bool(row_last), bool(ctu0)
        self.rows = rows  # field value, 0 means 64 rows
        self.off = bool(off)

    @property
    def picture_rows(self):
        return 8 * (self.rows or 8)

    def beats(self, rng=None):
        header = (self.qp | self.slice << 6 | 1 << 8 | self.row0 << 9 | self.row_last << 10
                  | self.ctu0 << 11 | self.rows << 12 | self.off << 15)
        recon = self.recon.reshape(1024, 4)
        source = self.source.reshape(1024, 4)
        words = []
        for beat in range(1024):
            word = 0
            for sample in range(4):
                word |= int(recon[beat, sample]) << (10 * sample)
                word |= int(source[beat, sample]) << (40 + 10 * sample)
            if beat == 0:
                top = header
            elif rng is not None:
                # Bits 95:80 are read on the sob beat only, so later beats carry noise.
                top = int(rng.integers(0, 1 << 16)) & ~(1 << 8)
            else:
                top = 0
            words.append(word | top << 80)
        return words

    def clone(self):
        return WestBlock(self.recon, self.source, self.qp, self.slice, self.row0,
                         self.row_last, self.ctu0, self.rows, self.off)

    @classmethod
    def from_beats(cls, beats):
        assert len(beats) == 1024 and (beats[0] >> 88) & 1
        samples = np.array([[(b >> (10 * j)) & 1023 for j in range(8)] for b in beats], np.int64)
        top = beats[0] >> 80
        return cls(samples[:, :4].reshape(64, 64), samples[:, 4:].reshape(64, 64),
                   top & 63, (top >> 6) & 3, (top >> 9) & 1, (top >> 10) & 1,
                   (top >> 11) & 1, (top >> 12) & 7, (top >> 15) & 1)


def switched_off(result):
    """The same block sent with off: candidate 0 and forced clear."""
    off = copy.copy(result)
    off.candidate = 0
    off.output = result.candidates[0]
    off.forced = False
    return off


def east_beats(result):
    samples = result.output.reshape(1024, 4)
    words = []
    for beat in range(1024):
        word = 0
        for sample in range(4):
            word |= int(samples[beat, sample]) << (10 * sample)
        word |= result.candidate << 40
        word |= (beat == 0) << 44 | (beat == 1023) << 45 | result.forced << 46
        words.append(word)
    return words


# FRAMING AND PADDING
class Framer:
    """Input distributor: picture framing, line store and halo."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.waiting = True
        self.previous_row = None
        self.row_blocks = []
        self.pending = None

    def push(self, block):
        """Take one framed block; return None if dropped, else the finished blocks."""
        if self.waiting and not (block.row0 and block.ctu0):
            return None
        self.waiting = False
        if block.row0:
            assert self.pending is None, "CTU row left open"
            self.row_blocks = []
            if block.ctu0:
                self.previous_row = None
        block.column = len(self.row_blocks)
        self.row_blocks.append(block)
        finished = []
        if self.pending is not None:
            finished.append((self.pending, self.pad(self.pending, block)))
            self.pending = None
        if block.row_last:
            finished.append((block, self.pad(block, None)))
            self.previous_row = np.concatenate([b.recon[60:64] for b in self.row_blocks], axis=1)
        else:
            self.pending = block
        return finished

    def pad(self, block, right):
        column = block.column
        left = self.row_blocks[column - 1] if column > 0 else None
        if left is not None:
            left_part = left.recon[:, 60:64]
        else:
            left_part = np.repeat(block.recon[:, :1], 4, axis=1)
        if right is not None:
            right_part = right.recon[:, 0:4]
        else:
            right_part = np.repeat(block.recon[:, 63:64], 4, axis=1)
        strip = np.concatenate([left_part, block.recon, right_part], axis=1)

        rows = block.picture_rows
        padded = np.zeros((72, 72), np.int64)
        padded[4:68] = strip[np.minimum(np.arange(64), rows - 1)]
        padded[68:72] = strip[rows - 1]
        if block.ctu0 or self.previous_row is None:
            padded[0:4] = strip[0]
        else:
            width = self.previous_row.shape[1]
            columns = np.clip(64 * column + np.arange(-4, 68), 0, width - 1)
            padded[0:4] = self.previous_row[:, columns]
        return padded


# TIMELINE
class Timeline:
    """Bounds on elapsed clk cycles between command boundaries."""

    def __init__(self):
        self.lo = [0.0]
        self.hi = [0.0]

    @property
    def now(self):
        return (len(self.lo) - 1,) * 2

    def advance(self, low, high):
        start = len(self.lo) - 1
        self.lo.append(self.lo[-1] + low)
        self.hi.append(self.hi[-1] + high)
        return (start, start + 1)

    def elapsed(self, first, second):
        return (self.lo[second[0]] - self.lo[first[1]], self.hi[second[1]] - self.hi[first[0]])


def tri_or(values):
    if any(v is True for v in values):
        return True
    if all(v is False for v in values):
        return False
    return None


# WHOLE BLOCK
class Nlf:
    """Izoard-NLF seen at its ports, driven by testbench commands.

    Each command method returns its outcome and raises Uncertain when the
    documented rules do not decide it.
    """

    def __init__(self):
        self.time = Timeline()
        self.framer = Framer()
        self.blocks = []
        self.results = []
        self.east = {}
        self.east_alt = {}         # the other outcome of a block that may see either off_enable
        self.east_count = 0
        self.chain_id = None
        self.chain_position = 0
        self.last_command = None
        self.last_start = None

        self.waddr = None
        self.wdata = [None] * 16
        self.lam = [None] * 64
        self.rates = [None] * CANDIDATES
        self.sticky = {bit: None for bit in (CORE_RESET_SEEN, LAUNCH_REFUSED,
                                             TABLE_WRITE_REFUSED, COMMIT_REFUSED)}
        self.transfer = None
        self.commit = None
        self.record_low = None     # words written, if a ring reset clears the record
        self.record_high = None    # words written, if it keeps it
        self.ring_ready = None
        self.ring_delay = 0        # release of a ring reset that returned at its first edge
        self.off_enable = None
        self.off_events = []       # (point, value) of every CONTROL write and ring reset
        self.event_end = None      # timeline end when a command returned at its CONTROL change

        self.core_ready = None
        self.active = None
        self.active_trusted = False
        self.params_valid = None
        self.params_changed = None
        self.next_words = {}
        self.pair = 0
        self.copy = 0
        self.copies = {0: None, 1: None}
        self.last_commit_point = None
        self.reset_end = None

    # BLOCKS IN FLIGHT
    def _flight(self, block):
        """Bounds on the time from a block's first west beat to its last east beat."""
        if block.row_last:
            ready = (1024.0, 1024.0)
        elif block.next_start is None:
            return None
        else:
            gap = self.time.elapsed(block.start, block.next_start)
            ready = (gap[0] + 1024, gap[1] + 1024)
        start = ready[0]
        previous = block.previous
        if previous is not None and not previous.cut:
            if self._flight(previous) is None:
                return None
            gap = self.time.elapsed(previous.start, block.start)
            start = max(start, previous.compute_end - gap[1])
        block.compute_end = start + COMPUTE_MIN
        return (block.compute_end + 1024, FLIGHT_MAX)

    def _in_flight(self, block, point):
        if block.done:
            return False
        bounds = self._flight(block)
        if bounds is None:
            return True
        elapsed = self.time.elapsed(block.start, point)
        if elapsed[1] + STATUS_LAG < bounds[0]:
            return True
        if elapsed[0] > bounds[1] + STATUS_LAG:
            return False
        return None

    def _busy(self, point, attribute, value):
        states = []
        for block in self.blocks:
            if block.done or getattr(block, attribute) != value:
                continue
            state = self._in_flight(block, point)
            # A forced block may or may not count as using its pair and copy.
            states.append(None if state and block.weights is None else state)
        return tri_or(states)

    def pair_busy(self, point):
        return self._busy(point, "pair", 1 - self.pair)

    def copy_busy(self, point):
        return self._busy(point, "copy", 1 - self.copy)

    # NODE WINDOWS
    def _open(self, window, point):
        if window is None:
            return False
        if window["chain"] is not None and window["chain"] == self.chain_id:
            distance = self.chain_position - window["position"]
            if distance == 1:
                return True
            if distance >= 16:
                return False
        elapsed = self.time.elapsed(window["point"], point)
        if elapsed[0] >= HANDSHAKE_MAX + 2 * RING_WAIT_MAX:
            return False
        return None

    def core_in_reset(self, point):
        if self.core_ready is None:
            return None
        if self.time.elapsed(self.core_ready, point)[0] >= CORE_SETTLE:
            return False
        return None

    def set_complete(self):
        if self.record_low is None:
            return None
        low = set(range(WORDS_USED)) <= self.record_low
        high = set(range(WORDS_USED)) <= self.record_high
        return low if low == high else None

    # RING
    def ring(self, write, address, data=0, queued=False):
        """One ring access; returns (outcome, value, mask) with outcome taken, refused or dropped."""
        if queued and self.last_command == "ringq":
            self.chain_position += 1
            point = self.time.advance(RING_CYCLE, RING_CYCLE)
        elif queued:
            self.chain_id = object()
            self.chain_position = 0
            point = self.time.advance(0, 2 * RING_CYCLE)
        else:
            self.chain_id = None
            point = self.time.advance(RING_CYCLE, RING_WAIT_MAX)
        follows_ring_reset = self.last_command == "reset ring"
        self.last_command = "ringq" if queued else "ring"

        if self.ring_ready is None:
            raise Uncertain("ring access before a ring reset")
        if follows_ring_reset and queued:
            return "dropped", 0, 0
        if self.time.elapsed(self.ring_ready, point)[0] < RING_DROP_MAX + self.ring_delay:
            raise Uncertain("ring access inside the drop window after a ring reset")
        # CONTROL lives in the node alone, so a core reset never holds it up.
        settling = self.core_ready is not None and self.time.elapsed(self.core_ready, point)[0] < CORE_SETTLE
        if settling and address != ADDR_CONTROL:
            raise Uncertain("ring access while the core reset settles")

        if write:
            outcome = self._write(address, data & 0xFFFFFFFF, point)
            if address == ADDR_CONTROL and queued:
                self.event_end = self.time.now
            return outcome, 0, 0
        value, mask = self._read(address, point)
        return "taken", value, mask

    def _write(self, address, data, point):
        if address == ADDR_CLEAR:
            for bit in range(8, 12):
                if data >> bit & 1:
                    self.sticky[bit] = False
        elif address == ADDR_COMMIT:
            if data & 1:
                return self._commit(point)
        elif address == ADDR_CONTROL:
            self._off_change(point, bool(data & 1))
        elif address == ADDR_WADDR:
            self.waddr = data & 63
        elif ADDR_WDATA <= address < ADDR_WDATA + 16:
            self.wdata[address - ADDR_WDATA] = data
            if address == ADDR_WDATA + 15:
                return self._launch(point)
        elif ADDR_LAMBDA <= address < ADDR_RATE + CANDIDATES:
            table, index = ((self.lam, address - ADDR_LAMBDA) if address < ADDR_RATE
                            else (self.rates, address - ADDR_RATE))
            locked = self._open(self.commit, point)
            if locked is True:
                self.sticky[TABLE_WRITE_REFUSED] = True
                return "refused"
            if locked is None:
                table[index] = None
                if self.sticky[TABLE_WRITE_REFUSED] is not True:
                    self.sticky[TABLE_WRITE_REFUSED] = None
                return "uncertain"
            table[index] = data & 0xFFFF
        return "taken"

    def _refusal(self, conditions, sticky):
        verdict = tri_or(conditions)
        if verdict is None:
            raise Uncertain("refusal not decided by the rules")
        if verdict:
            self.sticky[sticky] = True
            return "refused"
        return None

    def _launch(self, point):
        refused = self._refusal([self._open(self.transfer, point), self._open(self.commit, point),
                                 self.pair_busy(point), self.core_in_reset(point)], LAUNCH_REFUSED)
        if refused:
            return refused
        if self.waddr is None or None in self.wdata:
            raise Uncertain("launch of an unknown word")
        word = sum(value << (32 * index) for index, value in enumerate(self.wdata))
        self.next_words[self.waddr] = word
        self.record_low.add(self.waddr)
        self.record_high.add(self.waddr)
        self.transfer = {"point": point, "chain": self.chain_id,
                         "position": getattr(self, "chain_position", 0), "word": self.waddr}
        self.waddr = (self.waddr + 1) & 63
        return "taken"

    def _commit(self, point):
        refused = self._refusal([self._open(self.commit, point), self._open(self.transfer, point),
                                 self.pair_busy(point), self.copy_busy(point),
                                 self.core_in_reset(point)], COMMIT_REFUSED)
        if refused:
            return refused
        complete = self.set_complete()
        if complete is None:
            raise Uncertain("commit with an uncertain set_complete")
        if None in self.lam or None in self.rates:
            raise Uncertain("commit of uncertain tables")
        self.commit = {"point": point, "chain": self.chain_id,
                       "position": getattr(self, "chain_position", 0)}
        self.copy = 1 - self.copy
        self.copies[self.copy] = (list(self.lam), list(self.rates))
        if complete:
            words = [self.next_words.get(index) for index in range(WORDS_USED)]
            if None in words:
                raise Uncertain("swap to a pair with unknown words")
            old = self.active
            self.active = WeightSet.from_words(words)
            self.active.words = words
            self.next_words = dict(enumerate(old.words)) if old is not None else {}
            self.pair = 1 - self.pair
            self.active_trusted = True
            self.record_low, self.record_high = set(), set()
        valid = self.active_trusted
        if valid != self.params_valid:
            self.params_changed = point
        self.params_valid = valid
        self.last_commit_point = point
        return "taken"

    def _read(self, address, point):
        if address == ADDR_ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == ADDR_STATUS:
            return self.status(point)
        if address == ADDR_WADDR:
            return (0, 0) if self.waddr is None else (self.waddr, 0x3F)
        if ADDR_WDATA <= address < ADDR_WDATA + 16:
            value = self.wdata[address - ADDR_WDATA]
            return (0, 0) if value is None else (value, 0xFFFFFFFF)
        if ADDR_LAMBDA <= address < ADDR_RATE + CANDIDATES:
            value = (self.lam[address - ADDR_LAMBDA] if address < ADDR_RATE
                     else self.rates[address - ADDR_RATE])
            return (0, 0) if value is None else (value, 0xFFFFFFFF)
        if address == ADDR_CONTROL:
            if self.off_enable is None:
                return 0, 0xFFFFFFFE
            return int(self.off_enable), 0xFFFFFFFF
        if address in (ADDR_CLEAR, ADDR_COMMIT):
            return 0, 0
        return 0, 0xFFFFFFFF

    def status(self, point):
        bits = {}
        if self.core_ready is not None:
            settled = (self.params_changed is None
                       or self.time.elapsed(self.params_changed, point)[0] >= STATUS_LAG)
            bits[PARAMS_VALID] = self.params_valid if settled else None
            bits[PAIR_BUSY] = self.pair_busy(point)
            bits[CORE_IN_RESET] = self.core_in_reset(point)
            bits[COPY_BUSY] = self.copy_busy(point)
        bits[TRANSFER_OPEN] = self._open(self.transfer, point)
        bits[COMMIT_OPEN] = self._open(self.commit, point)
        bits[TABLES_LOCKED] = bits[COMMIT_OPEN]
        complete = self.set_complete()
        bits[SET_COMPLETE] = complete if bits[TRANSFER_OPEN] is False else None
        bits.update(self.sticky)
        value = mask = 0
        for bit, state in bits.items():
            if state is not None:
                mask |= 1 << bit
                value |= int(state) << bit
        return value, mask

    def ring_wait(self):
        self.time.advance(0, 2 * RING_WAIT_MAX)
        self.last_command = "ringwait"

    def wait(self, cycles):
        self.time.advance(cycles, cycles + 1)
        self.last_command = "wait"

    # WEST STREAM
    def block(self, west, gap=None, now=False, edge=None):
        """Send one block; returns its east index, or None if the design drops it.

        With edge K the sob beat is taken at the K-th clk edge after the
        CONTROL change that the previous command ended on.
        """
        live = [b for b in self.blocks if not b.cut]
        previous = live[-1] if live else None
        if edge is not None:
            assert edge >= 1 and self.event_end == self.time.now, "edge needs a CONTROL change just before"
            point = self.time.advance(edge - 1, edge)
        elif now:
            point = self.time.advance(1, 1)
        else:
            period = BLOCK_PERIOD if gap is None else gap
            if self.last_start is None:
                low = high = 0.0
            else:
                elapsed = self.time.elapsed(self.last_start, self.time.now)
                low, high = max(0.0, period - elapsed[1]), max(0.0, period - elapsed[0])
            point = self.time.advance(low, high)
        start = (point[1], point[1])
        self.last_start = start
        self.time.advance(0, 1024)
        self.last_command = "block"

        if self.reset_end is not None:
            elapsed = self.time.elapsed(self.reset_end, start)
            if elapsed[1] <= 1:
                self.framer.waiting = True
                return None
            if elapsed[0] <= WEST_DROP_MAX + 2:
                raise Uncertain("block starts inside the west drop window")
        if self.last_commit_point is not None:
            if self.time.elapsed(self.last_commit_point, start)[0] < EPOCH_DELAY:
                raise Uncertain("block starts inside a commit's epoch window")
        if self.params_valid is None:
            raise Uncertain("block tagged with an unknown params_valid")

        finished = self.framer.push(west)
        if finished is None:
            return None
        west.off_tag = west.off and self._off_enable_at(start, edge)
        if previous is not None and not previous.row_last and previous.next_start is None:
            previous.next_start = start
        west.start = start
        west.next_start = None
        west.previous = previous
        west.done = west.cut = False
        west.pair, west.copy = self.pair, self.copy
        if self.params_valid:
            west.weights = self.active
            west.tables = self.copies[self.copy]
        else:
            west.weights, west.tables = None, None
        west.east_index = self.east_count
        self.east_count += 1
        self.blocks.append(west)
        for block, padded in finished:
            self._finish(block, padded)
        return west.east_index

    def _finish(self, block, padded):
        lam, rates = block.tables if block.tables is not None else ([0] * 64, [0] * CANDIDATES)
        result = filter_block(padded, block.source, block.picture_rows, block.qp, block.slice,
                              block.weights, lam, rates)
        result.block = block
        result.decided = result.candidate
        sent_off = switched_off(result) if block.weights is not None else result
        if block.off_tag is None:
            self.east_alt[block.east_index] = east_beats(sent_off)
        elif block.off_tag:
            result = sent_off
        self.results.append(result)
        self.east[block.east_index] = east_beats(result)

    # OFF WINDOW
    def _off_change(self, point, value):
        self.off_events.append((point, value))
        self.off_enable = value

    def _off_enable_at(self, start, edge=None):
        """off_enable as the tag of a block starting at start sees it, None if either.

        A sob beat taken at the first clk edge after a change sees the old
        value, one taken at the third or later the new, one at the second
        either.
        """
        value = None
        for index, (point, new) in enumerate(self.off_events):
            if edge is not None and index == len(self.off_events) - 1:
                low = high = edge - 0.5     # the change lies edge - 1 to edge cycles before
            else:
                low, high = self.time.elapsed(point, start)
            if low > 2:
                value = new
            elif high > 1 and value != new:
                value = None
        return value

    def drain(self):
        low = high = 0.0
        for block in self.blocks:
            if block.done:
                continue
            bounds = self._flight(block)
            if bounds is None:
                raise Uncertain("drain with a block that can never be ready")
            elapsed = self.time.elapsed(block.start, self.time.now)
            low = max(low, bounds[0] - elapsed[1])
            high = max(high, bounds[1] - elapsed[0])
            block.done = True
        self.time.advance(max(low, 0.0), max(high, 0.0))
        self.last_command = "drain"

    # RESETS
    def reset_core(self, cycles, ring_seen=True):
        if self.framer.pending is not None:
            raise Uncertain("core reset with a block still waiting for its right halo")
        point = self.time.advance(cycles, cycles + 1)
        for block in self.blocks:
            if not block.done:
                block.done = block.cut = True
        self.framer.reset()
        self.reset_end = self.core_ready = (point[1], point[1])
        self.params_valid = False
        self.params_changed = self.reset_end
        self.active_trusted = False
        self.last_commit_point = None
        self.pair = self.copy = 0
        self.next_words = {}
        if self.transfer is not None:
            self.transfer = None
        self.commit = None
        self.record_low, self.record_high = set(), set()
        if self.ring_ready is not None:
            self.sticky[CORE_RESET_SEEN] = True if ring_seen else None
        self.last_command = "reset core"

    def reset_ring(self, cycles, early=False):
        if early:
            # The command returns at the first ring edge of the reset and the
            # release follows while later commands run.
            point = self.time.advance(0.5 * RING_CYCLE, 2 * RING_CYCLE)
            self._clear_node(point)
            self.ring_delay = (cycles + 1) * RING_CYCLE
            self.event_end = self.time.now
            self.last_command = "reset ring early"
            return
        point = self.time.advance(cycles * RING_CYCLE, (cycles + 1) * RING_CYCLE)
        self._clear_node(point)
        self.last_command = "reset ring"

    def _clear_node(self, point):
        self.ring_ready = (point[1], point[1])
        self.ring_delay = 0
        self._off_change(point, False)
        self.waddr = 0
        self.wdata = [0] * 16
        for bit in self.sticky:
            self.sticky[bit] = False
        if self.record_high is None:
            self.record_high = set()
        self.record_low = set()

    def reset_both(self, nanoseconds):
        clk = -(-nanoseconds // CLK_NS)
        ring = -(-nanoseconds // RING_NS) * RING_CYCLE
        start = self.time.now
        self.reset_core(max(clk, ring))
        self._clear_node((start[0], self.time.now[1]))
        self.sticky[CORE_RESET_SEEN] = None
        self.last_command = "reset both"

    def finish(self):
        missing = [b.east_index for b in self.blocks if b.east_index not in self.east]
        if missing:
            raise Uncertain("blocks never finished: %s" % missing)
        return [self.east[index] for index in range(self.east_count)]


def ring_flit(model, flit, queued=False):
    """Answer flit for one request flit addressed to this node (hops 0)."""
    data = flit & 0xFFFFFFFF
    address = (flit >> 40) & 0xFFFF
    write = (flit >> 62) & 1
    outcome, value, _ = model.ring(write, address, data, queued)
    if outcome == "dropped":
        return None
    if not write:
        flit = (flit & ~0xFFFFFFFF) | value
    return flit | 1 << 63

# Siljan-CAE reference model

from types import SimpleNamespace

import numpy as np

NOP, LOAD, PROJ, PROJK, POS, CONTENT, SMAX, WSUM, CONV, HCOPY, RFLOAD, RING, CLEAR = range(13)

TILES = 16
LANES = 16
ENTRIES = 8
WORDS = 256
SLOTS = 3

EXP_TABLE = np.array([32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
                      23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109])

# Command fields: word, low bit, width
FIELDS = {
    "op": (0, 0, 4),
    "index": (0, 4, 4),
    "count": (0, 8, 4),
    "head": (0, 12, 2),
    "dest": (0, 14, 2),
    "entry": (0, 16, 3),
    "transpose": (0, 19, 1),
    "shift": (0, 20, 6),
    "kblock": (0, 26, 2),
    "clear": (0, 28, 1),
    "scale": (1, 0, 16),
    "e0": (1, 16, 3),
    "e1": (1, 19, 3),
    "e2": (1, 22, 3),
    "qbase": (1, 25, 3),
    "depth": (2, 0, 4),
    "base": (2, 4, 4),
    "foff": (2, 8, 4),
}


def encode(op, **values):
    command = 0
    for name, value in dict(values, op=op).items():
        word, low, width = FIELDS[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"field {name} out of range: {value}")
        command |= value << (32 * word + low)
    return command


def decode(command):
    fields = {}
    for name, (word, low, width) in FIELDS.items():
        fields[name] = (command >> (32 * word + low)) & ((1 << width) - 1)
    return SimpleNamespace(**fields)


# Arithmetic

def wrap32(value):
    return (np.asarray(value, dtype=np.int64) + (1 << 31)) % (1 << 32) - (1 << 31)


def sat8(value):
    return np.clip(value, -128, 127)


def rne(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    up = (rest > half) | ((rest == half) & (floor % 2 == 1))
    return floor + up


def requantize(acc, scale, shift):
    return sat8(rne(wrap32(acc) * np.asarray(scale, dtype=np.int64), shift)).astype(np.int8)


def exponent(distance):
    distance = np.asarray(distance, dtype=np.int64)
    assert np.all((distance >= 0) & (distance <= 255))
    return EXP_TABLE[distance % 16] >> (distance // 16)


def signed(data):
    return np.asarray(data, dtype=np.int8).astype(np.int64)


def unsigned(data):
    return np.asarray(data, dtype=np.int8).view(np.uint8).astype(np.int64)


def to_byte(value):
    return np.asarray(value, dtype=np.int64).astype(np.uint8).view(np.int8)


# Online softmax, one state per tile

class Softmax:
    def __init__(self):
        self.maximum = np.zeros(TILES, dtype=np.int64)
        self.total = np.zeros(TILES, dtype=np.int64)
        self.empty = np.ones(TILES, dtype=bool)

    def clear(self):
        self.empty[:] = True

    def accumulate(self, scores):
        scores = signed(scores)
        for t in range(TILES):
            block_max = scores[t].max()
            if self.empty[t]:
                new_max = block_max
                carried = 0
            else:
                new_max = max(self.maximum[t], block_max)
                carried = (self.total[t] * exponent(new_max - self.maximum[t])) >> 15
            self.total[t] = carried + exponent(new_max - scores[t]).sum()
            self.maximum[t] = new_max
            self.empty[t] = False

    def probabilities(self, scores, reciprocal):
        scores = signed(scores)
        weight = exponent(self.maximum[:, None] - scores)
        return np.minimum(255, (weight * reciprocal[:, None] + (1 << 22)) >> 23)

    def reciprocal(self):
        if np.any(self.empty):
            raise ValueError("SMAX with an empty softmax state")
        return (255 << 23) // self.total


class Stream:
    def __init__(self, beats, name):
        self.beats = np.asarray(beats, dtype=np.int8).reshape(-1, 16)
        self.name = name
        self.position = 0

    def take(self, count):
        if self.position + count > len(self.beats):
            raise ValueError(f"{self.name} stream ran out at beat {self.position}")
        beats = self.beats[self.position:self.position + count]
        self.position += count
        return beats

    def scales(self):
        return self.take(2).view(np.uint8).reshape(-1).view("<u2").astype(np.int64)

    def finished(self):
        return self.position == len(self.beats)


# Engine state at the ports

class Engine:
    def __init__(self):
        self.chunk = np.zeros((WORDS, 16), dtype=np.int8)
        self.history = np.zeros((WORDS, 16), dtype=np.int8)
        self.key_ring = np.zeros((SLOTS, WORDS, 16), dtype=np.int8)
        self.value_ring = np.zeros((SLOTS, WORDS, 16), dtype=np.int8)
        self.rf = np.zeros((TILES, ENTRIES, 16), dtype=np.int8)
        self.output = np.zeros((TILES, LANES), dtype=np.int8)
        self.softmax = Softmax()
        self.reset()

    # Core reset keeps the SRAMs, register files and softmax sums
    # An RFLOAD cut short by the reset lands whole or not at all, so run it before reset()
    # when its operation reached the tiles, and drop it otherwise.
    def reset(self):
        self.softmax.clear()
        self.slot = 0
        self.ring_frames = 0
        self.history_frames = 0

    def key_valid(self, block):
        return block <= 2 and 48 - 16 * block <= self.ring_frames

    def key_slot(self, block):
        return (self.slot + block + 1) % SLOTS

    def query(self, qbase):
        return np.concatenate([signed(self.rf[:, (qbase + k) % ENTRIES]) for k in range(4)], axis=1)

    def write_output(self, vector, results):
        self.output[:] = vector
        if results is not None:
            results.append(self.output.copy())

    def run(self, commands, activation, weight):
        act = Stream(activation, "activation")
        wgt = Stream(weight, "weight")
        results = []
        for command in commands:
            self.execute(command, act, wgt, results)
        if not (act.finished() and wgt.finished()):
            raise ValueError("beats left over after the last command")
        return results

    def execute(self, command, act, wgt, results):
        c = decode(command)
        if c.op == LOAD:
            self.load(c, act)
        elif c.op in (PROJ, PROJK):
            self.project(c, act, wgt, results)
        elif c.op == POS:
            self.position(c, act, wgt)
        elif c.op == CONTENT:
            self.content(c, act)
        elif c.op == SMAX:
            self.smax(c)
        elif c.op == WSUM:
            self.wsum(c, results)
        elif c.op == CONV:
            self.conv(c, act, wgt, results)
        elif c.op == HCOPY:
            self.hcopy()
        elif c.op == RFLOAD:
            self.rf[:, c.entry] = wgt.take(1)[0]
        elif c.op == RING:
            self.slot = (self.slot + 1) % SLOTS
            self.ring_frames = min(self.ring_frames + 16, 48)
        elif c.op == CLEAR:
            self.slot = 0
            self.ring_frames = 0
            self.history_frames = 0

    def load(self, c, act):
        beats = act.take(WORDS)
        if c.transpose:
            for g in range(16):
                self.chunk[16 * g:16 * g + 16] = beats[16 * g:16 * g + 16].T
        else:
            self.chunk[:] = beats

    def project(self, c, act, wgt, results):
        depth = 16 * (c.depth + 1)
        x = signed(self.chunk[(16 * c.base + np.arange(depth)) % WORDS])
        for k in range(c.count + 1):
            g = (c.index + k) % 16
            w = signed(wgt.take(depth))
            scales = act.scales()
            words = 16 * g + np.arange(TILES)

            # Channel-major keys go back to the current key slot
            if c.op == PROJK:
                y = requantize(w.T @ x, scales[:, None], c.shift)
                self.write_output(y, None)
                self.key_ring[self.slot, words] = y
                continue

            y = requantize(x.T @ w, scales[None, :], c.shift)
            if c.dest == 1:
                self.rf[:, (c.entry + k) % ENTRIES] = y
            elif c.dest == 2:
                self.write_output(y, None)
                self.value_ring[self.slot, words] = y
            else:
                self.write_output(y, results)

    def position(self, c, act, wgt):
        if not self.key_valid(c.kblock):
            return
        p = signed(wgt.take(64))
        bias = signed(act.take(4)).reshape(64)
        acc = (self.query(c.qbase) + bias) @ p
        self.rf[:, c.entry] = requantize(acc, c.scale, c.shift)

    def content(self, c, act):
        if c.clear:
            self.softmax.clear()
        if not self.key_valid(c.index):
            return
        bias = signed(act.take(4)).reshape(64)

        # Align the position scores
        window = np.concatenate([signed(self.rf[:, c.e0]), signed(self.rf[:, c.e1])], axis=1)
        funnel = np.zeros((TILES, LANES), dtype=np.int64)
        for t in range(TILES):
            offset = (t + c.foff) % 16
            funnel[t] = window[t, offset + 15 - np.arange(LANES)]

        # Score the key block
        keys = signed(self.key_ring[self.key_slot(c.index), 64 * c.head + np.arange(64)])
        acc = (self.query(c.qbase) + bias) @ keys
        scores = sat8(signed(requantize(acc, c.scale, c.shift)) + funnel)
        self.rf[:, c.entry] = scores
        self.softmax.accumulate(scores)

    def smax(self, c):
        blocks = [jb for jb in range(3) if self.key_valid(jb)]
        if not blocks:
            return
        reciprocal = self.softmax.reciprocal()
        for jb in blocks:
            entry = (c.e0, c.e1, c.e2)[jb]
            self.rf[:, entry] = to_byte(self.softmax.probabilities(self.rf[:, entry], reciprocal))

    def wsum(self, c, results):
        blocks = [jb for jb in range(3) if self.key_valid(jb)]
        if not blocks:
            return
        acc = np.zeros((TILES, LANES), dtype=np.int64)
        for jb in blocks:
            p = unsigned(self.rf[:, (c.e0, c.e1, c.e2)[jb]])
            values = signed(self.value_ring[self.key_slot(jb), 16 * (4 * c.head + c.index % 4) + np.arange(16)])
            acc += p @ values
        self.write_output(requantize(acc, c.scale, c.shift), results)

    def conv(self, c, act, wgt, results):
        for k in range(c.count + 1):
            g = (c.index + k) % 16
            w = signed(wgt.take(15))
            scales = act.scales()

            # Rows x[-14] .. x[15], history rows past the valid count read zero
            rows = np.zeros((30, LANES), dtype=np.int64)
            for m in range(1, 15):
                if m <= self.history_frames:
                    rows[14 - m] = signed(self.history[16 * g + m - 1])
            rows[14:] = signed(self.chunk[16 * g:16 * g + 16])

            acc = np.zeros((TILES, LANES), dtype=np.int64)
            for tap in range(15):
                acc += w[tap] * rows[14 - tap:30 - tap]
            self.write_output(requantize(acc, scales[None, :], c.shift), results)

    def hcopy(self):
        for g in range(16):
            for f in range(2, 16):
                self.history[16 * g + 15 - f] = self.chunk[16 * g + f]
        self.history_frames = 14


# Direct formulas for the self-check

def direct_projection(x, w, scales, shift):
    return requantize(signed(x) @ signed(w), np.asarray(scales)[None, :], shift)


def direct_convolution(x, history, w, scales, shift):
    frames = np.concatenate([signed(history)[::-1], signed(x)])
    acc = sum(signed(w)[k] * frames[14 - k:30 - k] for k in range(15))
    return requantize(acc, np.asarray(scales)[None, :], shift)


def direct_attention(q, keys, values, valid, table, u, v, pos_rq, content_rq, sum_rq):
    q = signed(q)
    first = 48 - valid
    distance = 47 + np.arange(16)[:, None] - np.arange(48)[None, :]
    positions = signed(requantize((q + signed(v)) @ signed(table).T, *pos_rq))
    content = signed(requantize((q + signed(u)) @ signed(keys).T, *content_rq))
    scores = sat8(content + np.take_along_axis(positions, distance, axis=1))

    # Online softmax over valid key blocks
    maximum = scores[:, first:first + 16].max(axis=1)
    total = exponent(maximum[:, None] - scores[:, first:first + 16]).sum(axis=1)
    for start in range(first + 16, 48, 16):
        block = scores[:, start:start + 16]
        new_max = np.maximum(maximum, block.max(axis=1))
        total = ((total * exponent(new_max - maximum)) >> 15) + exponent(new_max[:, None] - block).sum(axis=1)
        maximum = new_max
    reciprocal = (255 << 23) // total
    p = np.minimum(255, (exponent(maximum[:, None] - scores[:, first:]) * reciprocal[:, None] + (1 << 22)) >> 23)

    output = requantize(p @ signed(values)[first:], *sum_rq)
    return output, p, scores[:, first:]

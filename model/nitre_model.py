import os
import statistics
from collections import deque, namedtuple

# pinned so that a decode takes one core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

try:
    from . import gen_code
except ImportError:
    import gen_code

Z = gen_code.Z
LAYERS = gen_code.LAYERS
COLUMNS = gen_code.COLUMNS
DATA_COLUMNS = gen_code.DATA_COLUMNS
LAYER_DEGREE = gen_code.LAYER_DEGREE

MASK64 = (1 << 64) - 1
APP_LIMIT = 127
MAGNITUDE_LIMIT = 15
LLR_LIMIT = 15

# table entries of each read level start here
LEVEL_BASE = (0, 2, 6)
TABLE_ENTRIES = 16
RESET_LIMIT = 20
RESET_HIGHEST_LEVEL = 2
RESET_REESTIMATE = True
RESET_CODE = 0

# normalized magnitude of each code for m = 0 to 15, as doc/interface.rst lists them
NORMALIZATION = (
    (0, 1, 2, 3, 3, 4, 5, 6, 6, 7, 8, 9, 9, 10, 11, 12),
    (0, 1, 2, 3, 4, 5, 6, 7, 7, 8, 9, 10, 11, 12, 13, 14),
    (0, 1, 2, 2, 3, 4, 4, 5, 5, 6, 7, 7, 8, 9, 9, 10),
    (0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8),
)

ADDRESS_LIMIT = 0x100
ADDRESS_POLICY = 0x110
ADDRESS_NORMALIZATION = 0x120

KIND_PLANE = 0x1
KIND_CONFIG = 0x2

EVENT_DECODED = 0
EVENT_ABORTED = 1
EVENT_DECODER_RESET = 2
EVENT_NO_SLOT_WAITS = 3
EVENT_NO_FREE_SLOT = 4
EVENT_MALFORMED = 5
EVENT_BEFORE_RESTART = 6

# status bits 59:28 hold cycle counts
STATUS_CYCLE_MASK = ((1 << 32) - 1) << 28

# schedule: one circulant read every two cycles with no stall, so a layer takes 68 cycles and an
# iteration 1,088; the first write-back of a layer follows its last read by the layer loop, and the
# others follow two cycles apart
INIT_CYCLES = (144, 144, 216)
LAYER_CYCLES = 2 * LAYER_DEGREE
ITERATION_CYCLES = LAYERS * LAYER_CYCLES
LAYER_LOOP_CYCLES = 9

CODE = gen_code.build_code()

# stop is the layer and write-order count of the last write-back applied
DecodeResult = namedtuple("DecodeResult", "decisions converged iterations level stop")
Codeword = namedtuple("Codeword", "seed data codeword planes")


# code tables

def _layer_tables():
    rows = np.arange(Z)
    tables = []
    for layer in range(LAYERS):
        columns = np.array([c for c, _ in CODE.read_order[layer]])
        shifts = np.array([s for _, s in CODE.read_order[layer]])
        index = (rows[None, :] + shifts[:, None]) % Z
        tables.append((columns, index, list(CODE.write_order[layer])))
    return tables


LAYER_TABLES = _layer_tables()
EDGE = np.arange(LAYER_DEGREE)[:, None]
BIT_WEIGHTS = np.array([1 << j for j in range(Z)], dtype=np.uint64)


def rotate_right(value, shift):
    if shift == 0:
        return value
    return ((value >> shift) | (value << (Z - shift))) & MASK64


def pack_columns(bits):
    return [int(v) for v in (bits.astype(np.uint64) * BIT_WEIGHTS).sum(axis=1, dtype=np.uint64)]


def unpack_columns(columns):
    words = np.array(columns, dtype=np.uint64)
    return ((words[:, None] >> np.arange(Z, dtype=np.uint64)[None, :]) & np.uint64(1)).astype(np.uint8)


def syndrome(columns):
    parities = [0] * LAYERS
    for column, value in enumerate(columns):
        for layer, shift in CODE.column_circulants[column]:
            parities[layer] ^= rotate_right(value, shift)
    return parities


def is_codeword(columns):
    return not any(syndrome(columns))


# arithmetic

def saturate(value, limit=APP_LIMIT):
    return max(-limit, min(limit, value))


NORMALIZATION_ARRAYS = [np.array(row, dtype=np.int16) for row in NORMALIZATION]


def normalize(magnitude, code=RESET_CODE):
    return NORMALIZATION[code][magnitude]


def track_minima(magnitudes):
    minimum1 = MAGNITUDE_LIMIT
    minimum2 = MAGNITUDE_LIMIT
    index = 0
    for edge, magnitude in enumerate(magnitudes):
        if magnitude < minimum1:
            minimum2 = minimum1
            minimum1 = magnitude
            index = edge
        elif magnitude < minimum2:
            minimum2 = magnitude
    return minimum1, minimum2, index


def check_messages(q_values, code=RESET_CODE):
    magnitudes = [min(abs(q), MAGNITUDE_LIMIT) for q in q_values]
    signs = [1 if q < 0 else 0 for q in q_values]
    minimum1, minimum2, index = track_minima(magnitudes)
    row_sign = 0
    for sign in signs:
        row_sign ^= sign
    messages = []
    for edge, sign in enumerate(signs):
        magnitude = normalize(minimum2 if edge == index else minimum1, code)
        messages.append(-magnitude if row_sign ^ sign else magnitude)
    return messages


def _layer_update(q, code=RESET_CODE):
    magnitudes = np.minimum(np.abs(q), MAGNITUDE_LIMIT)
    smallest = np.partition(magnitudes, 1, axis=0)
    minimum1 = smallest[0]
    minimum2 = smallest[1]
    index = np.argmin(magnitudes, axis=0)
    signs = q < 0
    row_sign = np.bitwise_xor.reduce(signs, axis=0)
    scaled = NORMALIZATION_ARRAYS[code]
    magnitude = np.where(EDGE == index[None, :], scaled[minimum2], scaled[minimum1])
    return np.where(signs ^ row_sign[None, :], -magnitude, magnitude)


def layer_step(values, old_messages, code=RESET_CODE):
    q = np.clip(values.astype(np.int16) - old_messages, -APP_LIMIT, APP_LIMIT)
    messages = _layer_update(q, code)
    return q, messages, np.clip(q + messages, -APP_LIMIT, APP_LIMIT)


# channel LLRs and decoding

def read_bins(planes, level):
    bins = np.zeros((COLUMNS, Z), dtype=np.int64)
    for plane in range(level + 1):
        bins |= unpack_columns(planes[plane]).astype(np.int64) << plane
    return bins


def channel_llrs(planes, level, table):
    entries = np.array([table[LEVEL_BASE[level] + b] for b in range(2 << level)], dtype=np.int16)
    return entries[read_bins(planes, level)]


# the old messages that a layer removes are the new messages of the iteration before, so one code
# serves both
def decode(planes, level, table, limit, trace=None, code=RESET_CODE):
    limit = max(1, limit)
    app = channel_llrs(planes, level, table).astype(np.int16)
    checks = [np.zeros((LAYER_DEGREE, Z), dtype=np.int16) for _ in range(LAYERS)]
    decisions = pack_columns(app < 0)
    parities = syndrome(decisions)
    nonzero = sum(1 for p in parities if p)

    for iteration in range(1, limit + 1):
        for layer in range(LAYERS):
            columns, index, write_order = LAYER_TABLES[layer]
            q, messages, updated = layer_step(app[columns[:, None], index], checks[layer], code)
            checks[layer] = messages
            app[columns[:, None], index] = updated
            values = app[columns]
            new_decisions = pack_columns(values < 0)
            last_layer = layer == LAYERS - 1

            for count, position in enumerate(write_order):
                column = int(columns[position])
                change = decisions[column] ^ new_decisions[position]
                if change:
                    decisions[column] = new_decisions[position]
                    for check_layer, shift in CODE.column_circulants[column]:
                        before = parities[check_layer]
                        after = before ^ rotate_right(change, shift)
                        parities[check_layer] = after
                        nonzero += (after != 0) - (before != 0)
                if trace is not None:
                    trace.append((iteration, layer, column, values[position].tolist()))
                # a decode never stops before the last write-back of its first iteration
                if nonzero == 0 and (iteration > 1 or (last_layer and count == LAYER_DEGREE - 1)):
                    return DecodeResult(list(decisions), True, iteration, level, (layer, count))
    return DecodeResult(list(decisions), False, limit, level, (LAYERS - 1, LAYER_DEGREE - 1))


# status cycle fields of an attempt; an iteration is counted from its first read, and the last one
# ends at the last write-back applied
def cycle_counts(result):
    layer, count = result.stop
    last = layer * LAYER_CYCLES + (LAYER_CYCLES - 2) + LAYER_LOOP_CYCLES + 2 * count + 1
    longest = max(last, ITERATION_CYCLES) if result.iterations > 1 else last
    return INIT_CYCLES[result.level], longest, LAYER_LOOP_CYCLES


# encoder

def encode(data):
    if len(data) != DATA_COLUMNS:
        raise ValueError("encode takes %d data columns" % DATA_COLUMNS)
    layer_sums = [0] * LAYERS
    for column, value in enumerate(data):
        for layer, shift in CODE.column_circulants[column]:
            layer_sums[layer] ^= rotate_right(value & MASK64, shift)

    first_shifts = dict(CODE.column_circulants[DATA_COLUMNS])
    first = 0
    for value in layer_sums:
        first ^= value
    parity = [first]
    previous = 0
    for layer in range(LAYERS - 1):
        value = layer_sums[layer] ^ previous
        if layer in first_shifts:
            value ^= rotate_right(first, first_shifts[layer])
        parity.append(value)
        previous = value
    columns = [v & MASK64 for v in data] + parity
    if not is_codeword(columns):
        raise RuntimeError("back substitution did not close")
    return columns


# table re-estimation

def log_eighths(x):
    if x <= 0:
        return 0
    exponent = x.bit_length() - 1
    fraction = ((x << 3) >> exponent) & 7
    return 8 * exponent + fraction


def bin_counts(planes, level, decisions):
    bins = read_bins(planes, level).ravel()
    bits = unpack_columns(decisions).ravel().astype(np.int64)
    counts = np.bincount(bins * 2 + bits, minlength=(2 << level) * 2)
    return [[int(counts[2 * b]), int(counts[2 * b + 1])] for b in range(2 << level)]


def reestimate(table, level, planes, decisions):
    counts = bin_counts(planes, level, decisions)
    zeros = sum(n[0] for n in counts)
    ones = sum(n[1] for n in counts)
    table = list(table)
    if zeros < 1024 or ones < 1024:
        return table
    for b, (n0, n1) in enumerate(counts):
        if n0 + n1 < 64:
            continue
        total = log_eighths(n0) - log_eighths(n1) - log_eighths(zeros) + log_eighths(ones) + 4
        table[LEVEL_BASE[level] + b] = max(-LLR_LIMIT, min(LLR_LIMIT, total // 8))
    return table


def reset_table():
    table = [0] * TABLE_ENTRIES
    for level, base in enumerate(LEVEL_BASE):
        for b in range(2 << level):
            table[base + b] = -7 if b & 1 else 7
    return table


# channel

THRESHOLDS = (0.15, 0.5)


def read_planes(codeword, seed, raw_ber, thresholds=THRESHOLDS):
    rng = np.random.default_rng(seed)
    sigma = 1.0 / statistics.NormalDist().inv_cdf(1.0 - raw_ber)
    bits = unpack_columns(codeword)
    voltage = np.where(bits == 1, -1.0, 1.0) + rng.normal(0.0, sigma, bits.shape)
    planes = [pack_columns(voltage < 0)]
    for threshold in thresholds:
        planes.append(pack_columns(np.abs(voltage) < threshold))
    return planes


def soft_table(raw_ber, thresholds=THRESHOLDS, hard_entry=7):
    normal = statistics.NormalDist()
    sigma = 1.0 / normal.inv_cdf(1.0 - raw_ber)

    def mass(intervals, mean):
        return sum(normal.cdf((high - mean) / sigma) - normal.cdf((low - mean) / sigma)
                   for low, high in intervals)

    def llr(intervals):
        return np.log(max(mass(intervals, 1.0), 1e-300) / max(mass(intervals, -1.0), 1e-300))

    def bin_intervals(b, level):
        intervals = [(-np.inf, 0.0)] if b & 1 else [(0.0, np.inf)]
        for plane in range(1, level + 1):
            threshold = thresholds[plane - 1]
            if (b >> plane) & 1:
                allowed = [(-threshold, threshold)]
            else:
                allowed = [(-np.inf, -threshold), (threshold, np.inf)]
            intervals = [(max(low, a), min(high, c)) for low, high in intervals for a, c in allowed
                         if max(low, a) < min(high, c)]
        return intervals

    # scaled so that a hard read maps to hard_entry, and bins that the nested
    # thresholds leave empty keep their reset entries
    scale = hard_entry / llr([(0.0, np.inf)])
    table = reset_table()
    for level, base in enumerate(LEVEL_BASE):
        for b in range(2 << level):
            intervals = bin_intervals(b, level)
            if intervals:
                value = int(round(scale * llr(intervals)))
                table[base + b] = max(-LLR_LIMIT, min(LLR_LIMIT, value))
    return table


def make_codeword(seed, raw_ber, thresholds=THRESHOLDS):
    rng = np.random.default_rng([seed, 1])
    data = [int(v) for v in rng.integers(0, 1 << 64, DATA_COLUMNS, dtype=np.uint64)]
    codeword = encode(data)
    return Codeword(seed, data, codeword, read_planes(codeword, [seed, 2], raw_ber, thresholds))


def attempts(planes, table, limits=(RESET_LIMIT,) * 3, highest_level=RESET_HIGHEST_LEVEL,
             codes=(RESET_CODE,) * 3):
    results = []
    for level in range(highest_level + 1):
        result = decode(planes, level, table, limits[level], code=codes[level])
        results.append(result)
        if result.converged:
            break
    return results


def search(wanted, raw_ber, table, count=1, limits=(RESET_LIMIT,) * 3,
           thresholds=THRESHOLDS, first_seed=0, seeds=2000, codes=(RESET_CODE,) * 3):
    found = []
    for seed in range(first_seed, first_seed + seeds):
        codeword = make_codeword(seed, raw_ber, thresholds)
        if wanted(attempts(codeword.planes, table, limits, codes=codes)):
            found.append(codeword)
            if len(found) == count:
                break
    return found


def converges_in(iterations, level=0):
    return lambda results: (len(results) == level + 1 and results[-1].converged
                            and results[-1].iterations == iterations)


def converges_at(level):
    return lambda results: len(results) == level + 1 and results[-1].converged


def fails_everywhere(results):
    return len(results) == 3 and not results[-1].converged


# block model

def plane_packet(tag, page, plane, columns):
    header = (KIND_PLANE << 60) | (plane << 16) | (page << 12) | tag
    beats = [(header, 1, 0)]
    beats += [(value, 0, 1 if k == len(columns) - 1 else 0) for k, value in enumerate(columns)]
    return beats


def config_packet(writes, restart=False):
    header = (KIND_CONFIG << 60) | (1 if restart else 0)
    beats = [(header, 1, 0 if writes else 1)]
    beats += [((address << 16) | (value & 0xFFFF), 0, 1 if k == len(writes) - 1 else 0)
              for k, (address, value) in enumerate(writes)]
    return beats


def table_writes(page, table):
    return [(16 * page + e, table[e] & 0x1F) for e in range(14)]


def code_writes(codes):
    return [(ADDRESS_NORMALIZATION + level, code) for level, code in enumerate(codes)]


def status_word(tag=0, page=0, level=0, iterations=0, converged=False,
                status_only=False, event=EVENT_DECODED, cycles=(0, 0, 0)):
    init_cycles, iteration_cycles, loop_cycles = cycles
    return (tag | (page << 12) | (level << 14) | (iterations << 16)
            | (int(converged) << 22) | (int(status_only) << 23) | (event << 24)
            | (min(init_cycles, 0xFFF) << 28) | (min(iteration_cycles, 0xFFF) << 40)
            | (min(loop_cycles, 0xFF) << 52))


def status_fields(word):
    return {
        "tag": word & 0xFFF,
        "page": (word >> 12) & 3,
        "level": (word >> 14) & 3,
        "iterations": (word >> 16) & 0x3F,
        "converged": bool((word >> 22) & 1),
        "status_only": bool((word >> 23) & 1),
        "event": (word >> 24) & 0xF,
        "init_cycles": (word >> 28) & 0xFFF,
        "iteration_cycles": (word >> 40) & 0xFFF,
        "layer_loop_cycles": (word >> 52) & 0xFF,
    }


def request_word(tag, page, level):
    return tag | (page << 12) | (level << 14)


def request_fields(word):
    return {"tag": word & 0xFFF, "page": (word >> 12) & 3, "level": (word >> 14) & 3}


class Slot:
    def __init__(self, tag, page, table, limits, highest_level, reestimate_enabled, codes):
        self.tag = tag
        self.page = page
        self.table = table
        self.limits = limits
        self.codes = codes
        self.highest_level = highest_level
        self.reestimate_enabled = reestimate_enabled
        self.planes = [None, None, None]
        self.waiting_level = None


class Block:
    def __init__(self):
        self.reset_fabric()

    def reset_registers(self):
        self.tables = [reset_table() for _ in range(4)]
        self.limits = [RESET_LIMIT] * 3
        self.codes = [RESET_CODE] * 3
        self.highest_level = RESET_HIGHEST_LEVEL
        self.reestimate_enabled = RESET_REESTIMATE

    def reset_fabric(self):
        self.reset_registers()
        self.slots = [None, None]
        self.restarted = False
        self.open_packet = None
        self.open_malformed = False
        self.skip_rest = False

    def reset_decoder(self):
        self.reset_registers()
        self.slots = [None, None]
        self.restarted = False
        self.skip_rest = self.open_packet is not None
        self.open_packet = None
        self.open_malformed = False
        return [("packet", [status_word(status_only=True, event=EVENT_DECODER_RESET)])]

    def send(self, beats):
        outputs = []
        for data, user, last in beats:
            if self.skip_rest:
                if user:
                    self.skip_rest = False
                else:
                    self.skip_rest = not last
                    continue
            if user:
                if self.open_packet is not None:
                    outputs += self.packet(self.open_packet, self.open_malformed, True)
                self.open_packet = [data]
                self.open_malformed = False
            elif self.open_packet is None:
                self.open_packet = [data]
                self.open_malformed = True
            else:
                self.open_packet.append(data)
            if last:
                packet = self.open_packet
                malformed = self.open_malformed
                self.open_packet = None
                self.open_malformed = False
                outputs += self.packet(packet, malformed, False)
        return outputs

    # the fate of a packet is decided at its header; only a packet that was
    # taken is then held to its length, and configuration writes apply beat
    # by beat, so a cut configuration packet keeps the writes before the cut
    def packet(self, beats, headless, cut):
        header = beats[0]
        kind = header >> 60
        plane_fields = {}
        if kind == KIND_PLANE and not headless:
            plane_fields = dict(tag=header & 0xFFF, page=(header >> 12) & 3, level=(header >> 16) & 3)

        if not self.restarted:
            if kind == KIND_CONFIG and not headless and header & 1:
                self.restarted = True
                self.configure(beats[1:])
                return [self.status_only(EVENT_MALFORMED)] if cut else []
            return [self.status_only(EVENT_BEFORE_RESTART, **plane_fields)]

        if headless or kind not in (KIND_PLANE, KIND_CONFIG):
            return [self.status_only(EVENT_MALFORMED)]
        if kind == KIND_CONFIG:
            self.configure(beats[1:])
            return [self.status_only(EVENT_MALFORMED)] if cut else []
        tag = plane_fields["tag"]
        page = plane_fields["page"]
        plane = plane_fields["level"]
        if plane == 3:
            return [self.status_only(EVENT_MALFORMED)]
        number = self.taking_slot(tag, page, plane)
        if number is None:
            event = EVENT_NO_FREE_SLOT if plane == 0 else EVENT_NO_SLOT_WAITS
            return [self.status_only(event, tag, page, plane)]
        if cut or len(beats) != 1 + COLUMNS:
            return [self.status_only(EVENT_MALFORMED)]
        return self.plane(number, tag, page, plane, beats[1:])

    def status_only(self, event, tag=0, page=0, level=0):
        return ("packet", [status_word(tag, page, level, status_only=True, event=event)])

    def configure(self, writes):
        for word in writes:
            address = (word >> 16) & 0xFFF
            value = word & 0xFFFF
            if address < 0x40 and address % 16 < 14:
                entry = value & 0x1F
                entry = entry - 32 if entry & 0x10 else entry
                self.tables[address // 16][address % 16] = max(-LLR_LIMIT, entry)
            elif ADDRESS_LIMIT <= address < ADDRESS_LIMIT + 3:
                self.limits[address - ADDRESS_LIMIT] = value & 0x3F
            elif address == ADDRESS_POLICY:
                self.highest_level = min(value & 3, 2)
                self.reestimate_enabled = bool((value >> 2) & 1)
            elif ADDRESS_NORMALIZATION <= address < ADDRESS_NORMALIZATION + 3:
                self.codes[address - ADDRESS_NORMALIZATION] = value & 3

    # a soft plane goes to the slot that waits for its tag, page type and plane
    def taking_slot(self, tag, page, plane):
        for number, slot in enumerate(self.slots):
            if plane == 0 and slot is None:
                return number
            if (plane != 0 and slot is not None and slot.waiting_level == plane and slot.tag == tag
                    and slot.page == page):
                return number
        return None

    def plane(self, number, tag, page, plane, columns):
        if plane == 0:
            slot = Slot(tag, page, list(self.tables[page]),
                        [max(1, limit) for limit in self.limits],
                        self.highest_level, self.reestimate_enabled, list(self.codes))
            slot.planes[0] = list(columns)
            self.slots[number] = slot
            return self.attempt(number, 0)
        slot = self.slots[number]
        slot.planes[plane] = list(columns)
        slot.waiting_level = None
        return self.attempt(number, plane)

    def attempt(self, number, level):
        slot = self.slots[number]
        result = decode(slot.planes, level, slot.table, slot.limits[level], code=slot.codes[level])
        if not result.converged and level < slot.highest_level:
            slot.waiting_level = level + 1
            return [("request", request_word(slot.tag, slot.page, level + 1))]
        if result.converged and slot.reestimate_enabled:
            self.tables[slot.page] = reestimate(self.tables[slot.page], level,
                                                slot.planes, result.decisions)
        self.slots[number] = None
        status = status_word(slot.tag, slot.page, level, result.iterations, result.converged,
                             cycles=cycle_counts(result))
        return [("packet", result.decisions[:DATA_COLUMNS] + [status])]


# the sender answers each request with the soft plane at once, ahead of the
# packets still queued
def run(packets, soft_planes, block=None):
    block = Block() if block is None else block
    queue = deque(packets)
    outputs = []
    while queue:
        for output in block.send(queue.popleft()):
            outputs.append(output)
            if output[0] == "request":
                fields = request_fields(output[1])
                columns = soft_planes[(fields["tag"], fields["level"])]
                queue.appendleft(plane_packet(fields["tag"], fields["page"], fields["level"], columns))
    return outputs

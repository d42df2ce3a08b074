"""Bit-exact reference model of sic_demod, stepped one pass at a time."""

import os
import sys

import numpy as np

FINGERS = 3
FINGER_COUNT = 2 * FINGERS
PARTITIONS = 4
USERS = 24
WINDOW_CHIPS = 1536
WINDOW_WORDS = 2 * WINDOW_CHIPS
MAX_DELAY = 351
MAX_OFFSET_CHIPS = 31

# lowest user chip that a despread or a regeneration can touch
K_MIN = -(MAX_DELAY + MAX_OFFSET_CHIPS + 1)
K_COUNT = WINDOW_CHIPS - K_MIN

LC_BITS = 42
LC_TAPS = 0x0A8E6F04EF
PN_BITS = 15
PNI_TAPS = 0x23A1
PNQ_TAPS = 0x1C79

REFRESH_CHIPS = (255, 511, 767, 1023, 1151)
PILOT_BLOCKS = ((0, 255, 4), (256, 511, 4), (512, 767, 4), (768, 1023, 4), (1024, 1151, 3))

FUND = 0
SUPP = 1
SYMBOL_CHIPS = (16, 4)
SYMBOLS_PER_WINDOW = (96, 384)
INDEX_MODULUS = (768, 3072)
SOFT_SHIFT = (13, 11)
PARTIAL_SLOTS = (3, 9)

ID_VALUE = 0x51C00001
REG_ID, REG_CTRL, REG_STATUS = 0x0000, 0x0001, 0x0002
REG_TIME_LC_LO, REG_TIME_LC_HI, REG_TIME_PN, REG_TIME_LOAD = 0x0003, 0x0004, 0x0005, 0x0006
REG_PASS_STATE, REG_PASS_CYCLES_MAX = 0x0007, 0x0008
CONTEXT_BASE = 0x1000

STATUS_STOPPED, STATUS_OVERRUN, STATUS_SHORT, STATUS_BIST_FAIL = 1, 2, 4, 8

# a burst fill plus 24 passes at their budget, with room for erasure pushes
SETTLE_CYCLES = 52000

MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lfsr_forward(state, taps, bits):
    top = (state >> (bits - 1)) & 1
    state = (state << 1) & ((1 << bits) - 1)
    return state ^ taps if top else state


def lfsr_back(state, taps, bits):
    if state & 1:
        return ((state ^ taps) >> 1) | (1 << (bits - 1))
    return state >> 1


def lfsr_advance(state, taps, bits, chips):
    step = lfsr_forward if chips >= 0 else lfsr_back
    for _ in range(abs(chips)):
        state = step(state, taps, bits)
    return state


def advance_time(time, chips):
    lc, pni, pnq = time
    return (lfsr_advance(lc, LC_TAPS, LC_BITS, chips),
            lfsr_advance(pni, PNI_TAPS, PN_BITS, chips),
            lfsr_advance(pnq, PNQ_TAPS, PN_BITS, chips))


class CodeTable:
    """LFSR states for chips first .. first+count-1 relative to a chip-0 time."""

    def __init__(self, time, first=K_MIN, count=K_COUNT):
        lc, pni, pnq = advance_time(time, first)
        lc_states = np.zeros(count, dtype=np.uint64)
        pni_bits = np.zeros(count, dtype=np.uint8)
        pnq_bits = np.zeros(count, dtype=np.uint8)
        for index in range(count):
            lc_states[index] = lc
            pni_bits[index] = pni >> 14
            pnq_bits[index] = pnq >> 14
            lc = lfsr_forward(lc, LC_TAPS, LC_BITS)
            pni = lfsr_forward(pni, PNI_TAPS, PN_BITS)
            pnq = lfsr_forward(pnq, PNQ_TAPS, PN_BITS)
        self.first = first
        self.lc_states = lc_states
        self.pni_bits = pni_bits
        self.pnq_bits = pnq_bits
        self.cache = {}

    def code(self, mask):
        """Return (cI, cQ) as int64 arrays of +1/-1, indexed by chip - first."""
        if mask not in self.cache:
            masked = self.lc_states & np.uint64(mask)
            lc_bit = (np.bitwise_count(masked) & 1).astype(np.uint8)
            code_i = 1 - 2 * (lc_bit ^ self.pni_bits).astype(np.int64)
            code_q = 1 - 2 * (lc_bit ^ self.pnq_bits).astype(np.int64)
            self.cache[mask] = (code_i, code_q)
        return self.cache[mask]


# Context words

def user_word(user, index):
    return 10 * user + index


class UserConfig:
    def __init__(self, words, known):
        w0, w1, w2 = words[0:3]
        if not (known[0] >> 42) & 1:
            raise ModelError("user enable read before it was written")
        self.enable = bool((w0 >> 42) & 1)
        if not self.enable:
            return
        if known[0] & ((1 << 45) - 1) != (1 << 45) - 1 or known[1] & 0xFFFF03FF01FF != 0xFFFF03FF01FF:
            raise ModelError("enabled user has unwritten software words")
        self.mask = w0 & ((1 << 42) - 1)
        self.channel_enable = [bool((w0 >> 43) & 1), bool((w0 >> 44) & 1)]
        self.delay = min(w1 & 0x1FF, MAX_DELAY)
        self.finger_enable = [bool((w1 >> (16 + f)) & 1) for f in range(FINGER_COUNT)]
        self.gain = [(w1 >> 32) & 0xFF, (w1 >> 40) & 0xFF]
        self.weight = min((w1 >> 48) & 0xF, 8)
        for f in range(FINGER_COUNT):
            if self.finger_enable[f] and (known[2] >> (6 * f)) & 0x3F != 0x3F:
                raise ModelError("enabled finger has an unwritten offset")
        self.offset = [(w2 >> (6 * f)) & 0x3F for f in range(FINGER_COUNT)]

    def position(self, f):
        return 2 * self.delay + self.offset[f]


def software_fields(words):
    """Fields that the flag-clear rules compare, from W0..W2."""
    w0, w1, w2 = words
    delay = min(w1 & 0x1FF, MAX_DELAY)
    return {
        "mask": w0 & ((1 << 42) - 1),
        "enable": (w0 >> 42) & 1,
        "channel": [(w0 >> 43) & 1, (w0 >> 44) & 1],
        "finger": [(w1 >> (16 + f)) & 1 for f in range(FINGER_COUNT)],
        "position": [2 * delay + ((w2 >> (6 * f)) & 0x3F) for f in range(FINGER_COUNT)],
    }


def estimate_field(f):
    word = 3 + f // 2
    shift = 26 * (f % 2)
    return word, shift


def partial_field(channel, slot):
    if channel == FUND:
        return 3 + slot, 52
    if slot < 2:
        return 6 + slot, 52
    if slot < 7:
        return 8, 12 * (slot - 2)
    return 9, 12 * (slot - 7)


# Despread pass

class PassResult:
    pass


def despread(residual, table, config, loaded, flags, window_count, refresh=True):
    """One user's despread pass over a residual window (section 8 arithmetic)."""
    words, known = loaded
    ev, pv, iv = flags
    result = PassResult()
    result.config = config
    chips = np.arange(WINDOW_CHIPS)
    code_i, code_q = table.code(config.mask)
    delay = config.delay
    fingers = [f for f in range(FINGER_COUNT) if config.finger_enable[f]]
    qmax = max((config.offset[f] >> 1 for f in fingers), default=0)
    refresh_array = np.array(REFRESH_CHIPS)

    zsum = [{}, {}]
    result.estimate = {}
    pc_sum = {"A": [0, 0], "B": [0, 0]}
    pc_parts = {}
    slot_range = [None, None]

    for f in fingers:
        q = config.offset[f] >> 1
        half = config.offset[f] & 1
        antenna = 0 if f < FINGERS else 1
        k = chips - delay - q
        r_i = residual[:, half, antenna, 0].astype(np.int64)
        r_q = residual[:, half, antenna, 1].astype(np.int64)
        c_i = code_i[k - table.first]
        c_q = code_q[k - table.first]
        d_i = r_i * c_i + r_q * c_q
        d_q = r_q * c_i - r_i * c_q

        # pilot blocks and estimates in force
        word, shift = estimate_field(f)
        stored_i = signed(words[word] >> shift, 13)
        stored_q = signed(words[word] >> (shift + 13), 13)
        h_table = [(stored_i, stored_q) if ev[f] else (0, 0)]
        for low, high, block_shift in PILOT_BLOCKS:
            select = slice(low + delay + q, high + delay + q + 1)
            h_i = int(d_i[select].sum()) >> block_shift
            h_q = int(d_q[select].sum()) >> block_shift
            if abs(h_i) > 4095 or abs(h_q) > 4095:
                raise ModelError("channel estimate outside 13 bits")
            h_table.append((h_i, h_q))
        valid_table = [ev[f]] + [True] * len(PILOT_BLOCKS)
        final = h_table[-1]
        result.estimate[f] = final

        # power-control quarter pilot
        early = k < 0
        late = k >= 1152
        pc_parts[f] = ((int(d_i[early].sum()), int(d_q[early].sum())),
                       (int(d_i[late].sum()), int(d_q[late].sum())))

        # Walsh accumulators and contributions
        k_first = int(k[0])
        k_last = int(k[-1])
        for channel in (FUND, SUPP):
            length = SYMBOL_CHIPS[channel]
            if channel == FUND:
                walsh = 1 - 2 * ((k >> 2) & 1)
            else:
                walsh = 1 - 2 * ((k >> 1) & 1)
            slots = k // length
            slot_low = k_first // length
            count = k_last // length - slot_low + 1
            y_i = np.bincount(slots - slot_low, weights=d_i * walsh, minlength=count).astype(np.int64)
            y_q = np.bincount(slots - slot_low, weights=d_q * walsh, minlength=count).astype(np.int64)
            slot_ids = np.arange(slot_low, slot_low + count)
            end_chip = slot_ids * length + length - 1
            in_force = np.searchsorted(refresh_array, end_chip, side="right") if refresh else np.zeros(count, dtype=np.int64)
            flushed = end_chip > k_last
            if refresh:
                in_force[flushed] = len(REFRESH_CHIPS)
            for index in range(count):
                slot = int(slot_ids[index])
                h_i, h_q = h_table[in_force[index]]
                if not valid_table[in_force[index]]:
                    contribution = 0
                elif channel == FUND:
                    contribution = h_i * int(y_q[index]) - h_q * int(y_i[index])
                else:
                    contribution = h_i * int(y_i[index]) + h_q * int(y_q[index])
                zsum[channel][slot] = zsum[channel].get(slot, 0) + contribution
            low_high = (slot_low, slot_low + count - 1)
            if slot_range[channel] is None:
                slot_range[channel] = low_high
            else:
                slot_range[channel] = (min(slot_range[channel][0], low_high[0]),
                                       max(slot_range[channel][1], low_high[1]))

    # validity of fingers over the window
    def finger_valid(f, chip):
        if ev[f]:
            return True
        return refresh and chip >= 255 + delay + (config.offset[f] >> 1)

    result.valid_end = {f: True for f in fingers}

    # pilot power and power-control signs
    power = sum(e[0] * e[0] + e[1] * e[1] for e in result.estimate.values()) >> 8
    result.power = min(65535, power)
    result.power_valid = bool(fingers)
    signs = []
    for part in (0, 1):
        total = 0
        for f in fingers:
            e_i, e_q = result.estimate[f]
            q_i, q_q = pc_parts[f][part]
            total += e_i * (q_i >> 4) + e_q * (q_q >> 4)
        signs.append(-1 if total < 0 else 1)
    result.sign_a, result.sign_b = signs

    # symbols, decisions and sending
    result.symbols = [[], []]
    result.decision = [{}, {}]
    result.next_index = [None, None]
    result.partials = [None, None]
    result.sent_any = [False, False]
    for channel in (FUND, SUPP):
        length = SYMBOL_CHIPS[channel]
        per_window = SYMBOLS_PER_WINDOW[channel]
        modulus = INDEX_MODULUS[channel]
        slots_stored = PARTIAL_SLOTS[channel]
        load_next = stored_next_index(words, channel)
        stored_partials = [signed(words[w] >> s, 12) for w, s in
                           (partial_field(channel, i) for i in range(slots_stored))]
        use_partials = pv and iv[channel]

        def index_of(slot):
            pcg = -1 if slot < 0 else 0
            m = slot % per_window
            return (((window_count + pcg) % 8) * per_window + m) % modulus

        if slot_range[channel] is None:
            # no finger: symbols complete by the qmax = 0 rule and are erased
            low = (-delay - length + 1) // length - 1
            high = (WINDOW_CHIPS - 1 - delay) // length
            candidates = range(low, high + 1)
        else:
            candidates = range(slot_range[channel][0], slot_range[channel][1] + 1)

        complete = []
        partial = {}
        for slot in candidates:
            completion = slot * length + length - 1 + delay + qmax
            if completion < 0:
                continue
            J = index_of(slot)
            if completion <= WINDOW_CHIPS - 1:
                erased = not any(finger_valid(f, completion) for f in fingers)
            else:
                if slot_range[channel] is None:
                    continue
                erased = not any(finger_valid(f, WINDOW_CHIPS - 1) for f in fingers)
            p_value = 0
            if use_partials:
                slot_offset = (J - load_next) % modulus
                if slot_offset < slots_stored:
                    p_value = stored_partials[slot_offset]
            value = p_value + (zsum[channel].get(slot, 0) >> SOFT_SHIFT[channel])
            if erased:
                soft = 0
                decision = 0
            else:
                soft = clamp(value, -127, 127)
                decision = -1 if value < 0 else 1
            result.decision[channel][slot] = decision
            if completion <= WINDOW_CHIPS - 1:
                complete.append((J, soft))
            else:
                partial[J] = 0 if erased else clamp(value, -2047, 2047)

        if not (config.channel_enable[channel]):
            result.decision[channel] = {}
            continue
        next_index = load_next if iv[channel] else ((window_count % 8) * per_window) % modulus
        stream = []
        for J, soft in complete:
            delta = (J - next_index) % modulus
            if delta >= modulus // 2:
                continue
            stream.extend([0] * delta)
            stream.append(soft)
            next_index = (J + 1) % modulus
        result.symbols[channel] = stream
        result.next_index[channel] = next_index
        result.partials[channel] = [partial.get((next_index + i) % modulus, 0) for i in range(slots_stored)]
    return result


def stored_next_index(words, channel):
    if channel == FUND:
        return (words[9] >> 24) & 0x3FF
    return (words[9] >> 34) & 0xFFF


def pack_words(symbols):
    words = []
    for start in range(0, len(symbols), 4):
        group = symbols[start:start + 4]
        group = group + [-128] * (4 - len(group))
        value = 0
        for position, symbol in enumerate(group):
            value |= (symbol & 0xFF) << (8 * position)
        words.append(value)
    return words


# Regeneration

def supp_gain(config, weight=False):
    """Supplemental gain of the regeneration. With the late change (weight=True) it is
    scaled by w/8 and truncated where the partition loads it."""
    gain = config.gain[SUPP]
    if weight:
        gain = (gain * config.weight) >> 3
    return gain


def regenerate(result, table, weight=False):
    """Eight 10-bit samples per chip for the user decided in the previous pass."""
    config = result.config
    samples = np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64)
    chips = np.arange(WINDOW_CHIPS)
    code_i, code_q = table.code(config.mask)
    gain_f = config.gain[FUND] if config.channel_enable[FUND] else 0
    gain_s = supp_gain(config, weight) if config.channel_enable[SUPP] else 0
    any_finger = False
    for f, (e_i, e_q) in result.estimate.items():
        if not result.valid_end.get(f):
            continue
        any_finger = True
        s_i, s_q = (e_i * gain_s) >> 7, (e_q * gain_s) >> 7
        f_i, f_q = (e_i * gain_f) >> 7, (e_q * gain_f) >> 7
        q = config.offset[f] >> 1
        h = config.offset[f] & 1
        antenna = 0 if f < FINGERS else 1
        for half in (0, 1):
            k = chips - config.delay - q - (1 if (half == 0 and h == 1) else 0)
            pc = np.where(k < 0, result.sign_a, np.where(k >= 1152, result.sign_b, 1))
            b_f = lookup(result.decision[FUND], k >> 4)
            b_s = lookup(result.decision[SUPP], k >> 2)
            w_f = 1 - 2 * ((k >> 2) & 1)
            w_s = 1 - 2 * ((k >> 1) & 1)
            u_i = pc * e_i + b_s * w_s * s_i - b_f * w_f * f_q
            u_q = pc * e_q + b_s * w_s * s_q + b_f * w_f * f_i
            c_i = code_i[k - table.first]
            c_q = code_q[k - table.first]
            v_i = u_i * c_i - u_q * c_q
            v_q = u_i * c_q + u_q * c_i
            samples[:, half, antenna, 0] += v_i >> 5
            samples[:, half, antenna, 1] += v_q >> 5
    if not any_finger:
        return None
    return np.clip(samples, -512, 511)


def lookup(decisions, slots):
    if not decisions:
        return np.zeros(len(slots), dtype=np.int64)
    low = min(decisions)
    high = max(decisions)
    table = np.zeros(high - low + 1, dtype=np.int64)
    for slot, value in decisions.items():
        table[slot - low] = value
    out = np.zeros(len(slots), dtype=np.int64)
    inside = (slots >= low) & (slots <= high)
    out[inside] = table[slots[inside] - low]
    return out


def rank_order(reports):
    return sorted(range(USERS), key=lambda u: (-reports.get(u, (0, 0))[0], -reports.get(u, (0, 0))[1], u))


# Front-end words

def read_window_file(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    if len(values) != WINDOW_WORDS:
        raise ModelError(f"{path}: {len(values)} words, expected {WINDOW_WORDS}")
    return words_to_window(np.array(values, dtype=np.uint32))


def words_to_window(words):
    raw = words.astype(np.uint32).reshape(WINDOW_CHIPS, 2)
    window = np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64)
    for antenna in (0, 1):
        for part in (0, 1):
            byte = (raw >> np.uint32(16 * antenna + 8 * part)) & np.uint32(0xFF)
            window[:, :, antenna, part] = byte.astype(np.int64) - ((byte.astype(np.int64) & 0x80) << 1)
    return window


def window_to_words(window):
    words = np.zeros((WINDOW_CHIPS, 2), dtype=np.uint32)
    for antenna in (0, 1):
        for part in (0, 1):
            byte = (window[:, :, antenna, part].astype(np.int64) & 0xFF).astype(np.uint32)
            words |= byte << np.uint32(16 * antenna + 8 * part)
    return words.reshape(WINDOW_WORDS)


# Block

class Window:
    def __init__(self, seq, count, time, data, row):
        self.seq = seq
        self.count = count
        self.time = time
        self.residual = data.copy()
        self.row = row
        self.short = False
        self.table = None
        self.next_pass = 0
        self.loaded = False
        self.order = None
        self.reports = [dict() for _ in range(PARTITIONS)]
        self.alternative = [dict() for _ in range(PARTITIONS)]


class Partition:
    def __init__(self):
        self.words = [0] * 256
        self.known = [0] * 256
        self.ev = [[False] * FINGER_COUNT for _ in range(USERS)]
        self.pv = [False] * USERS
        self.iv = [[False, False] for _ in range(USERS)]
        self.current = None
        self.loaded = None
        self.sticky = None
        self.regen = None

    def clear_flags(self):
        for u in range(USERS):
            self.ev[u] = [False] * FINGER_COUNT
            self.pv[u] = False
            self.iv[u] = [False, False]


class Block:
    def __init__(self, case_dir=".", refresh=True, cancel=True, weight=False):
        self.case_dir = case_dir
        self.refresh = refresh
        self.cancel = cancel
        self.weight = weight
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.output = []
        self.reads = []
        self.pass_log = []
        self.fill_count = 0
        self.stops = {}
        self.status = 0
        self.reg_reset_core()

    # core state

    def reg_reset_core(self):
        self.ctrl = 0
        self.status = 0
        self.time_regs = [0, 0, 0, 0]
        self.next_time = (1, 1, 1)
        self.next_w = 0
        self.next_row = 0
        self.fill = None
        self.short_open = False
        self.complete_open = False
        self.rows = [None, None]
        self.due = []
        self.completed = 0
        self.count_known = True
        self.rank = [dict() for _ in range(PARTITIONS)]
        self.rank_alternative = [dict() for _ in range(PARTITIONS)]
        self.pinned = False
        self.pinned_accesses = 0
        for partition in self.partitions:
            partition.clear_flags()
            partition.current = None
            partition.regen = None

    def settled(self):
        return self.pinned or not self.due

    # pass engine

    def begin_pass(self, window):
        k = window.next_pass
        if k == 0:
            if window.table is None:
                window.table = CodeTable(window.time)
            window.order = []
            for p in range(PARTITIONS):
                window.order.append(rank_order(self.rank[p]))
                # the power reported by an interrupted user is left open, so both orders must agree
                if self.rank_alternative[p]:
                    other = dict(self.rank[p])
                    other.update(self.rank_alternative[p])
                    if rank_order(other) != window.order[p]:
                        raise ModelError("rank order after a stop depends on the interrupted user's power")
            for partition in self.partitions:
                partition.regen = None
        total = np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64)
        for partition in self.partitions:
            if k > 0 and partition.regen is not None:
                samples = regenerate(partition.regen, window.table, self.weight)
                if samples is not None:
                    total += samples
            partition.regen = None
        if self.cancel:
            window.residual = np.clip(window.residual - total, -128, 127)
        for p, partition in enumerate(self.partitions):
            u = window.order[p][k]
            base = user_word(u, 0)
            partition.current = u
            partition.loaded = (partition.words[base:base + 10], partition.known[base:base + 10])
            partition.loaded_flags = (list(partition.ev[u]), partition.pv[u], list(partition.iv[u]))
            partition.sticky = set()
        window.loaded = True

    def end_pass(self, window, stopped=False):
        k = window.next_pass
        for p, partition in enumerate(self.partitions):
            u = partition.current
            words, known = partition.loaded
            config = UserConfig(words, known)
            tag_base = ((24 * p + u) << 1)
            if not config.enable:
                self.store_field(partition, u, 9, 48, 16, 0)
                window.reports[p][u] = (0, 0)
                partition.regen = None
                partition.current = None
                continue
            result = despread(window.residual, window.table, config, partition.loaded,
                              partition.loaded_flags, window.w, self.refresh)
            for channel in (FUND, SUPP):
                if not config.channel_enable[channel]:
                    continue
                for data in pack_words(result.symbols[channel]):
                    self.output.append((tag_base | channel, data, window.seq))
            self.store(partition, u, config, result, stopped)
            if stopped:
                window.reports[p][u] = (0, 0)
                window.alternative[p][u] = (0, result.power)
            else:
                window.reports[p][u] = (1 if result.power_valid else 0, result.power)
            self.pass_log.append((window.seq, k, p, u, result))
            partition.regen = result if (result.power_valid and not stopped) else None
            partition.current = None
        window.loaded = False
        window.next_pass += 1

    def store_field(self, partition, u, index, shift, bits, value, known=True):
        word = user_word(u, index)
        field = ((1 << bits) - 1) << shift
        partition.words[word] = (partition.words[word] & ~field) | ((value << shift) & field)
        if known:
            partition.known[word] |= field
        else:
            partition.known[word] &= ~field

    def store(self, partition, u, config, result, stopped):
        for f in range(FINGER_COUNT):
            word, shift = estimate_field(f)
            if f in result.estimate:
                e_i, e_q = result.estimate[f]
                self.store_field(partition, u, word, shift, 13, e_i)
                self.store_field(partition, u, word, shift + 13, 13, e_q)
        for f in range(FINGER_COUNT, 10):
            word, shift = estimate_field(f)
            self.store_field(partition, u, word, shift, 26, 0, known=False)
        for channel in (FUND, SUPP):
            enabled = config.channel_enable[channel]
            for i in range(PARTIAL_SLOTS[channel]):
                word, shift = partial_field(channel, i)
                value = result.partials[channel][i] if enabled else 0
                self.store_field(partition, u, word, shift, 12, value, known=enabled)
            if channel == FUND:
                self.store_field(partition, u, 9, 24, 10, result.next_index[FUND] or 0, known=enabled)
            else:
                self.store_field(partition, u, 9, 34, 12, result.next_index[SUPP] or 0, known=enabled)
        self.store_field(partition, u, 9, 48, 16, 0 if stopped else result.power)
        sticky = partition.sticky
        partition.ev[u] = [(f in result.estimate) and not stopped and ("ev", f) not in sticky
                           for f in range(FINGER_COUNT)]
        partition.pv[u] = not stopped and "pv" not in sticky
        partition.iv[u] = [config.channel_enable[ch] and ("iv", ch) not in sticky for ch in (FUND, SUPP)]

    def finish_window(self, window):
        self.rank = window.reports
        self.rank_alternative = window.alternative
        self.completed += 1
        self.due.remove(window)
        if self.rows[window.row] is window:
            self.rows[window.row] = None

    def run_pass(self, window):
        if not window.loaded:
            self.begin_pass(window)
        self.end_pass(window)
        if window.next_pass == USERS:
            self.finish_window(window)

    def settle_all(self):
        while self.due:
            self.run_pass(self.due[0])
        self.pinned = False

    def run_until(self, count, k):
        """Stop after the context load of pass k of the window with completed count `count`."""
        if not self.count_known:
            raise ModelError("window count unknown after BIST")
        while True:
            if not self.due:
                raise ModelError(f"wait_pass {count} {k}: no such pass is due")
            window = self.due[0]
            if window.count > count:
                raise ModelError(f"wait_pass {count} {k}: window already done")
            if window.count == count and window.next_pass == k and window.loaded:
                break
            if window.count == count and window.next_pass == k:
                self.begin_pass(window)
                break
            if window.count == count and window.next_pass > k:
                raise ModelError(f"wait_pass {count} {k}: pass already past")
            self.run_pass(window)
        self.pinned = True
        self.pinned_accesses = 0

    def stop_window(self, window, k, quiet=False):
        while window.next_pass < k:
            self.run_pass(window)
        if not window.loaded:
            self.begin_pass(window)
        if quiet:
            for p, partition in enumerate(self.partitions):
                for later in range(k, USERS):
                    if self.sends_symbols(partition, window.order[p][later]):
                        raise ModelError(f"quiet stop at pass {k} cuts user {later} of partition {p}, "
                                         "which sends symbols")
        self.end_pass(window, stopped=True)
        for p, partition in enumerate(self.partitions):
            for later in range(k + 1, USERS):
                u = window.order[p][later]
                partition.ev[u] = [False] * FINGER_COUNT
                partition.pv[u] = False
            partition.regen = None
        self.status |= STATUS_STOPPED
        self.finish_window(window)

    def sends_symbols(self, partition, u):
        base = user_word(u, 0)
        config = UserConfig(partition.words[base:base + 10], partition.known[base:base + 10])
        return config.enable and any(config.channel_enable)

    # front end

    def finish_fill(self):
        if self.fill is None:
            return
        window = self.fill
        self.fill = None
        if window is None:
            return
        # A short window stays open until the next strobe, which flags it and drops it.
        if window.short:
            self.rows[window.row] = None
            self.short_open = True
            return
        self.complete_open = True
        if self.ctrl & 1:
            window.count = self.completed + len(self.due)
            self.due.append(window)
        else:
            self.rows[window.row] = None

    def open_window(self, path, rate, words=WINDOW_WORDS):
        self.finish_fill()
        self.open_samples(read_window_file(os.path.join(self.case_dir, path)), rate, words)

    def open_samples(self, data, rate, words=WINDOW_WORDS):
        self.finish_fill()
        if self.short_open:
            self.status |= STATUS_SHORT
            self.short_open = False
        self.complete_open = False
        seq = self.fill_count
        self.fill_count += 1
        row = self.next_row
        self.next_row ^= 1
        occupant = self.rows[row]
        if occupant is not None and occupant in self.due:
            stop = self.stops.pop(occupant.count, None)
            if stop is not None:
                while self.due[0] is not occupant:
                    self.run_pass(self.due[0])
                self.stop_window(occupant, *stop)
            else:
                while occupant in self.due:
                    self.run_pass(self.due[0])
        if self.time_regs[3] & 1:
            time = (self.time_regs[0] | ((self.time_regs[1] & 0x3FF) << 32),
                    self.time_regs[2] & 0x7FFF, (self.time_regs[2] >> 16) & 0x7FFF)
            self.time_regs[3] = 0
        else:
            time = self.next_time
        self.next_time = advance_time(time, WINDOW_CHIPS)
        window = Window(seq, None, time, data, row)
        window.short = words < WINDOW_WORDS
        window.w = self.next_w
        self.next_w = (self.next_w + 1) % 8
        self.rows[row] = window
        self.fill = window
        self.fill_cycles = words * rate
        self.pinned = False

    # register port

    def check_settled(self, what):
        if not self.settled():
            raise ModelError(f"{what} while passes may be running at an unknown point")
        if self.pinned:
            self.pinned_accesses += 1
            if self.pinned_accesses > 8:
                raise ModelError("too many register accesses inside one pass")

    def reg_write(self, address, data):
        if CONTEXT_BASE <= address < CONTEXT_BASE + 4 * 1024:
            self.check_settled("context write")
            self.context_write(address, data)
        elif address == REG_CTRL:
            self.check_settled("CTRL write")
            self.ctrl = data & 1
        elif address == REG_STATUS:
            self.status &= ~data & 0xF
        elif REG_TIME_LC_LO <= address <= REG_TIME_LOAD:
            # the time registers act only at the next strobe, which the script orders
            width = (0xFFFFFFFF, 0x3FF, 0x7FFF7FFF, 1)[address - REG_TIME_LC_LO]
            self.time_regs[address - REG_TIME_LC_LO] = data & width

    def reg_read(self, address):
        """Return (value, mask) of the bits that the model can predict."""
        if address == REG_ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == REG_CTRL:
            return self.ctrl, 1
        if address == REG_STATUS:
            return self.status, 0xF
        if REG_TIME_LC_LO <= address <= REG_TIME_LOAD:
            width = (0xFFFFFFFF, 0x3FF, 0x7FFF7FFF, 1)[address - REG_TIME_LC_LO]
            return self.time_regs[address - REG_TIME_LC_LO], width
        if address == REG_PASS_STATE:
            if self.pinned:
                return (1 << 5) | (self.completed << 16), (1 << 5) | (0xFFFF << 16 if self.count_known else 0)
            if not self.due and self.fill is None:
                return self.completed << 16, (1 << 5) | (0xFFFF << 16 if self.count_known else 0)
            return 0, 0
        if address == REG_PASS_CYCLES_MAX:
            return 0, 0
        if CONTEXT_BASE <= address < CONTEXT_BASE + 4 * 1024:
            p = (address - CONTEXT_BASE) >> 10
            word = (address & 0x3FF) >> 1
            shift = 32 * (address & 1)
            partition = self.partitions[p]
            value = (partition.words[word] >> shift) & 0xFFFFFFFF
            mask = (partition.known[word] >> shift) & 0xFFFFFFFF
            hardware = word < 240 and word % 10 >= 3
            if hardware and not self.settled():
                mask = 0
            return value & mask, mask
        return 0, 0xFFFFFFFF

    def context_write(self, address, data):
        p = (address - CONTEXT_BASE) >> 10
        word = (address & 0x3FF) >> 1
        half = address & 1
        partition = self.partitions[p]
        if word < 240 and word % 10 >= 3:
            return
        field = 0xFFFFFFFF << (32 * half)
        old = partition.words[word]
        new = (old & ~field) | ((data << (32 * half)) & field)
        if word < 240:
            u = word // 10
            base = user_word(u, 0)
            before = [partition.words[base + i] for i in range(3)]
            after = list(before)
            after[word % 10] = new
            self.apply_clear_rules(partition, u, software_fields(before), software_fields(after))
        partition.words[word] = new
        partition.known[word] |= field

    def apply_clear_rules(self, partition, u, before, after):
        cleared = set()
        for f in range(FINGER_COUNT):
            if before["finger"][f] != after["finger"][f] or abs(before["position"][f] - after["position"][f]) > 2:
                cleared.add(("ev", f))
        if before["mask"] != after["mask"]:
            cleared.update(("ev", f) for f in range(FINGER_COUNT))
            cleared.add("pv")
        if before["enable"] and not after["enable"]:
            cleared.update(("ev", f) for f in range(FINGER_COUNT))
            cleared.update({"pv", ("iv", 0), ("iv", 1)})
        for ch in (FUND, SUPP):
            if before["channel"][ch] and not after["channel"][ch]:
                cleared.update(("ev", f) for f in range(FINGER_COUNT))
                cleared.update({"pv", ("iv", ch)})
        for item in cleared:
            if item == "pv":
                partition.pv[u] = False
            elif item[0] == "ev":
                partition.ev[u][item[1]] = False
            else:
                partition.iv[u][item[1]] = False
        if partition.current == u and partition.sticky is not None:
            partition.sticky |= cleared

    # resets and test

    def core_reset(self):
        if self.due and not self.pinned:
            raise ModelError("core reset while passes run at an unknown point")
        if self.pinned:
            window = self.due[0]
            for p, partition in enumerate(self.partitions):
                u = partition.current
                if u is not None and UserConfig(*partition.loaded).enable:
                    config = UserConfig(*partition.loaded)
                    if any(config.channel_enable):
                        raise ModelError("core reset inside a pass that sends symbols")
        self.reg_reset_core()

    def bist(self, pinned):
        """BIST, either with no window due or at a pass that wait_pass has pinned. The cut
        pass's words are listed in full, and the testbench takes any prefix of them."""
        if self.due and not pinned:
            raise ModelError("BIST while passes run at an unknown point")
        if self.due:
            self.end_pass(self.due[0])
        self.fill = None
        self.short_open = False
        self.complete_open = False
        self.due = []
        self.rows = [None, None]
        self.stops = {}
        # PASS_STATE keeps its window count, and a window whose passes the test ends does not count
        for partition in self.partitions:
            partition.known = [0] * 256
            partition.clear_flags()
            partition.current = None
            partition.regen = None
        self.rank = [dict() for _ in range(PARTITIONS)]
        self.rank_alternative = [dict() for _ in range(PARTITIONS)]
        self.next_time = (1, 1, 1)
        self.next_w = 0
        self.next_row = 0

    # script

    def run_script(self, lines, complete=True):
        """Execute script lines; returns them with every reg_read's EXPECT and MASK filled in.
        A script that is not complete may end with passes due or stops declared."""
        out_lines = []
        for line in lines:
            text = line.strip()
            if not text or text.startswith("#"):
                out_lines.append(line)
                continue
            fields = text.split()
            command, arguments = fields[0], fields[1:]
            pinned = self.pinned
            if command not in ("reg_read", "reg_write", "dec_ready", "reg_reset", "core_reset", "stop_expected",
                               "stop_quiet"):
                self.pinned = False
            if command == "reg_write":
                self.reg_write(int(arguments[0], 16), int(arguments[1], 16))
            elif command == "reg_read":
                if self.pinned:
                    self.pinned_accesses += 1
                line = self.expected_read(command, arguments, []) or line
            elif command == "core_reset_read":
                # core resets during a read, which returns the value after the reset
                self.core_reset()
                line = self.expected_read(command, arguments, []) or line
            elif command == "core_reset_write":
                # core resets during a write, which is performed again after them
                self.core_reset()
                self.reg_write(int(arguments[0], 16), int(arguments[1], 16))
            elif command == "reg_reset_bus":
                # register-side resets during a read of ID, with a write of ADDRESS on the bus that
                # was never requested, so ADDRESS keeps its value
                line = self.expected_read(command, arguments[:1] + arguments[2:], arguments[1:2]) or line
            elif command == "strobes":
                for _ in range(int(arguments[0])):
                    self.open_samples(np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64), 1, 1)
            elif command == "fill":
                words = int(arguments[2]) if len(arguments) > 2 else WINDOW_WORDS
                if not 1 <= words <= WINDOW_WORDS:
                    raise ModelError(f"fill of {words} words")
                self.open_window(arguments[0], int(arguments[1]), words)
            elif command == "fe_word":
                # a word after word 3,071 is dropped and flagged
                self.finish_fill()
                if self.complete_open:
                    self.status |= STATUS_OVERRUN
            elif command == "wait_fill":
                self.finish_fill()
            elif command == "wait_pass":
                self.finish_fill()
                self.run_until(int(arguments[0]), int(arguments[1]))
            elif command == "wait_idle":
                count = int(arguments[0])
                self.finish_fill()
                if not self.count_known:
                    raise ModelError("wait_idle after BIST: window count unknown")
                while self.completed <= count:
                    if not self.due:
                        raise ModelError(f"wait_idle {count}: window never completes")
                    self.run_pass(self.due[0])
                self.pinned = False
            elif command == "idle":
                if self.fill is not None and int(arguments[0]) >= self.fill_cycles:
                    self.finish_fill()
                if self.due and int(arguments[0]) >= SETTLE_CYCLES * len(self.due):
                    self.settle_all()
            elif command == "core_reset":
                self.core_reset()
            elif command == "reg_reset":
                pass
            elif command == "bist":
                self.bist(pinned)
            elif command == "bist_expect":
                if int(arguments[0]) != 0:
                    raise ModelError("the model expects a passing BIST")
            elif command == "dec_ready":
                pass
            elif command == "completion_sweep":
                # The bench places and checks this sweep itself, since the model has no cycles to set
                # a completion against the start of a waiting window's passes. Each point opens nine
                # one-word windows, A and B, and from offset 0 on the strobe that stops A. The sweep
                # ends with a core reset.
                first, last = int(arguments[2]), int(arguments[3])
                self.core_reset()
                self.fill_count += sum(11 + (offset >= 0) for offset in range(first, last + 1))
            elif command == "stop_expected":
                self.stops[int(arguments[0])] = (int(arguments[1]), False)
            elif command == "stop_quiet":
                self.stops[int(arguments[0])] = (int(arguments[1]), True)
            else:
                raise ModelError(f"unknown command {command}")
            out_lines.append(line)
        if not complete:
            return out_lines
        if self.due:
            raise ModelError("script ends with passes still due")
        if self.stops:
            raise ModelError(f"declared stops that did not happen: {self.stops}")
        return out_lines

    def expected_read(self, command, arguments, extra):
        """A read of ADDRESS EXPECT MASK, checked against the model, or with EXPECT '?' the
        script line filled in. `extra` are fields of the command between ADDRESS and EXPECT."""
        address = int(arguments[0], 16)
        value, mask = self.reg_read(address)
        if len(arguments) >= 3 and arguments[1] != "?":
            want_value, want_mask = int(arguments[1], 16), int(arguments[2], 16)
            if want_mask & ~mask:
                raise ModelError(f"{command} {arguments[0]}: mask {want_mask:08x} covers bits the model cannot predict ({mask:08x})")
            if want_value != value & want_mask:
                raise ModelError(f"{command} {arguments[0]}: script expects {want_value:08x}, model gives {value & want_mask:08x}")
            self.reads.append((address, value & mask, mask))
            return None
        if len(arguments) >= 3:
            mask &= int(arguments[2], 16)
        self.reads.append((address, value & mask, mask))
        fields = [f"{address:04x}"] + extra + [f"{value & mask:08x}", f"{mask:08x}"]
        return " ".join([command] + fields)

    def write_expect(self, path, header):
        with open(path, "w") as handle:
            handle.write(f"# {header}\n")
            for tag, data, seq in self.output:
                handle.write(f"{tag:02x} {data:08x} {seq}\n")


def main(argv):
    # --weight models the late change: the supplemental weight of W1[51:48]
    weight = "--weight" in argv[1:]
    arguments = [item for item in argv[1:] if item != "--weight"]
    if len(arguments) != 1:
        print("usage: sic_model.py [--weight] CASE_DIR", file=sys.stderr)
        return 2
    case_dir = arguments[0]
    with open(os.path.join(case_dir, "script.txt")) as handle:
        lines = handle.read().splitlines()
    block = Block(case_dir, weight=weight)
    block.run_script(lines)
    option = " --weight" if weight else ""
    block.write_expect(os.path.join(case_dir, "expect.txt"),
                       f"generated by python3 model/sic_model.py{option} {case_dir}")
    print(f"{case_dir}: {len(block.output)} decoder words")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

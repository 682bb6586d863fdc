LAGS = 12
TAPS = 16
CENTRE = 8
TERMINALS = 32
BLOCK_BEATS = 64
SYMBOLS = 128
TIMEOUT = 4096
RETRAIN_BOUND = 2100
COUNTER_MAX = 65535

BORESIGHT, LEFT, RIGHT, UP, DOWN = range(5)
OFFSET_BEAMS = (LEFT, RIGHT, UP, DOWN)

CTRL = 0x0000
STATUS = 0x0004
LOOP_GAIN = 0x0008
LMS_STEP = 0x000C
TAP_RESEND = 0x0010
ANGLE_VALID = 0x0014
TAP_VALID = 0x0018
PATTERN = 0x0020
CUT_COUNT = 0x0040
DROP_COUNT = 0x0044
LATE_COUNT = 0x0048
BANK_WINDOW = {LEFT: 0x1000, RIGHT: 0x1800, UP: 0x2000, DOWN: 0x2800}
RECIP_WINDOW = 0x3000
ANGLE_WINDOW = 0x3400
TAP_WINDOW = 0x3800

# earliest plausible end of a retrain after its block: 128 passes and a 16-beat update
RETRAIN_MIN = 144


class AmbiguousTiming(Exception):
    pass


# a time is a pair of running sums of the shortest and longest durations of the steps so far,
# so the time between two events lies between the differences of the two sums

def elapsed(earlier, later):
    return later[0] - earlier[0], later[1] - earlier[1]


def rn(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def parity(value):
    return bin(value).count("1") & 1


def reciprocal_table():
    return [min(COUNTER_MAX, (2 * (1 << 24) + (256 + index)) // (2 * (256 + index))) for index in range(256)]


def pilot_symbols(pattern):
    symbols = []
    for n in range(SYMBOLS):
        word = pattern[n // 16]
        bit = 2 * (n % 16)
        symbol_i = -1 if (word >> bit) & 1 else 1
        symbol_q = -1 if (word >> (bit + 1)) & 1 else 1
        symbols.append((symbol_i, symbol_q))
    return symbols


def pack_beat(even, odd):
    return (unsigned(even[0], 12) | unsigned(even[1], 12) << 12
            | unsigned(odd[0], 12) << 24 | unsigned(odd[1], 12) << 36)


def beat_samples(data):
    return [(signed(data, 12), signed(data >> 12, 12)), (signed(data >> 24, 12), signed(data >> 36, 12))]


def block_samples(beats):
    samples = []
    for data in beats:
        samples.extend(beat_samples(data))
    return samples


# channel estimate and bank words

def channel_estimate(samples, pilot, lags=LAGS):
    estimate = []
    for lag in range(lags):
        sum_i = 0
        sum_q = 0
        for n in range(lag, SYMBOLS):
            x_i, x_q = samples[n]
            s_i, s_q = pilot[n - lag]
            sum_i += x_i * s_i + x_q * s_q
            sum_q += x_q * s_i - x_i * s_q
        estimate.append((sat(rn(sum_i, 4), 16), sat(rn(sum_q, 4), 16)))
    return estimate


def bank_words(estimate):
    words = []
    for word in range(len(estimate) // 2):
        low = estimate[2 * word]
        high = estimate[2 * word + 1]
        words.append(unsigned(low[0], 16) | unsigned(low[1], 16) << 16
                     | unsigned(high[0], 16) << 32 | unsigned(high[1], 16) << 48)
    return words


def word_estimate(words):
    estimate = []
    for word in words:
        estimate.append((signed(word, 16), signed(word >> 16, 16)))
        estimate.append((signed(word >> 32, 16), signed(word >> 48, 16)))
    return estimate


# monopulse error and angle loop

def axis_sums(first, second):
    numerator = 0
    denominator = 0
    for (a_i, a_q), (b_i, b_q) in zip(first, second):
        sum_i = a_i + b_i
        sum_q = a_q + b_q
        delta_i = a_i - b_i
        delta_q = a_q - b_q
        numerator += rn(delta_i * sum_i, 10) + rn(delta_q * sum_q, 10)
        denominator += rn(sum_i * sum_i, 10) + rn(sum_q * sum_q, 10)
    return numerator, denominator


def axis_error(first, second, recip):
    numerator, denominator = axis_sums(first, second)
    if denominator == 0:
        return 0
    exponent = denominator.bit_length() - 1
    if exponent >= 8:
        index = (denominator >> (exponent - 8)) - 256
    else:
        index = (denominator << (8 - exponent)) - 256
    return sat(rn(numerator * recip[index], exponent + 2), 16)


def loop_step(angle, rate, error, gain_1, gain_2):
    proportional = rn(gain_1 * error, 8)
    integral = rn(gain_2 * error, 8)
    rate = sat(rate + integral, 32)
    angle = sat(angle + rate + proportional, 32)
    return angle, rate


def command_of(angle):
    return unsigned(angle >> 16, 16)


# delayed lms retrain

def unit_taps():
    taps = [(0, 0)] * TAPS
    taps[CENTRE] = (1 << 20, 0)
    return taps


def retrain(samples, pilot, taps, shift):
    weights = [list(tap) for tap in taps]
    errors = []

    def sample(n):
        return samples[n] if 0 <= n < SYMBOLS else (0, 0)

    for n in range(SYMBOLS):
        y_i = 0
        y_q = 0
        for k in range(TAPS):
            x_i, x_q = sample(n + CENTRE - k)
            w_i, w_q = weights[k]
            y_i += rn(w_i * x_i, 20) - rn(w_q * x_q, 20)
            y_q += rn(w_i * x_q, 20) + rn(w_q * x_i, 20)
        s_i, s_q = pilot[n]
        errors.append((sat(1024 * s_i - y_i, 16), sat(1024 * s_q - y_q, 16)))

        if n >= 2:
            e_i, e_q = errors[n - 2]
            for k in range(TAPS):
                x_i, x_q = sample(n - 2 + CENTRE - k)
                update_i = rn(e_i * x_i, shift) + rn(e_q * x_q, shift)
                update_q = rn(e_q * x_i, shift) - rn(e_i * x_q, shift)
                weights[k] = [sat(weights[k][0] + update_i, 24), sat(weights[k][1] + update_q, 24)]
    return [tuple(tap) for tap in weights], errors


def rounded_taps(taps):
    return [(sat(rn(w_i, 8), 16), sat(rn(w_q, 8), 16)) for w_i, w_q in taps]


def unit_rounded():
    return rounded_taps(unit_taps())


def tap_words(rounded):
    words = []
    for pair in range(TAPS // 2):
        low = rounded[2 * pair]
        high = rounded[2 * pair + 1]
        words.append(unsigned(low[0], 16) | unsigned(low[1], 16) << 16
                     | unsigned(high[0], 16) << 32 | unsigned(high[1], 16) << 48)
    return words


def tap_beat(term, index, tap):
    data = unsigned(tap[0], 16) << 16 | unsigned(tap[1], 16)
    bits = [parity((data >> (8 * byte)) & 0xFF) for byte in range(4)]
    bits.append(parity(term) ^ parity(index))
    return data, sum(bit << position for position, bit in enumerate(bits))


# steering queue

class SteerQueue:
    def __init__(self, stored):
        self.stored = stored
        self.entries = []
        self.pending = set()
        self.ready = True
        self.delivered = []

    def clear(self):
        self.entries = []
        self.pending = set()

    def update(self, command):
        term = command[0]
        if len(self.entries) < 2:
            self.entries.append(command)
            self.pending.discard(term)
        else:
            self.pending.add(term)
        self.drain()

    def refill(self):
        while len(self.entries) < 2 and self.pending:
            term = min(self.pending)
            self.pending.remove(term)
            self.entries.append(self.stored(term))

    def accept(self):
        if self.entries:
            self.delivered.append(self.entries.pop(0))
        self.refill()

    def drain(self):
        while self.ready and self.entries:
            self.accept()

    def set_ready(self, ready):
        self.ready = ready
        self.drain()


# the engine

class Engine:
    def __init__(self, lags=LAGS):
        self.lags = lags
        self.recip = [None] * 256
        self.banks = {beam: [None] * 256 for beam in OFFSET_BEAMS}
        self.angle_memory = [None] * 64
        self.working_memory = [None] * TERMINALS
        self.rounded_memory = [None] * 256
        self.commands = []
        self.updates = []
        self.queue = SteerQueue(self.stored_command)
        self.block_count = 0
        self.boresight_hook = None
        self.in_flight = []
        self.core_reset()

    def core_reset(self):
        self.enable = 0
        self.pattern = [0] * 8
        self.gain = 0
        self.step = 8
        self.angle_valid = 0
        self.tap_valid = 0
        self.cut_count = 0
        self.drop_count = 0
        self.late_count = 0
        self.open_tag = None
        self.open_beats = []
        self.group_term = None
        self.group_flags = set()
        self.group_first = None
        self.queue.clear()
        self.held_resends = set()
        self.last_block = {}
        for retrain_entry in self.in_flight:
            term = retrain_entry["term"]
            for pair in range(TAPS // 2):
                self.rounded_memory[term * 8 + pair] = None
            self.working_memory[term] = None
        self.in_flight = []

    # registers

    def apb_write(self, address, data, strobe, time):
        address &= 0xFFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        def merged(old):
            return (old & ~mask | data & mask) & 0xFFFFFFFF

        if address == CTRL:
            enabled = self.enable
            self.enable = merged(self.enable) & 1
            if not self.enable:
                self.open_tag = None
                self.open_beats = []
                self.clear_group()
            elif not enabled:
                self.release(time)
        elif address == LOOP_GAIN:
            self.gain = merged(self.gain)
        elif address == LMS_STEP:
            self.step = merged(self.step) & 0x1F
        elif address == TAP_RESEND:
            if strobe & 1 and self.enable:
                self.resend(data & 0x1F, time)
            elif strobe & 1:
                self.held_resends.add(data & 0x1F)
        elif PATTERN <= address < PATTERN + 32:
            index = (address - PATTERN) // 4
            self.pattern[index] = merged(self.pattern[index])
        elif address == CUT_COUNT:
            self.cut_count = 0
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == LATE_COUNT:
            self.late_count = 0
        elif RECIP_WINDOW <= address < RECIP_WINDOW + 0x400:
            if strobe & 3 != 3:
                return 1
            self.recip[(address - RECIP_WINDOW) // 4] = data & 0xFFFF
        else:
            return 1
        return 0

    def apb_read(self, address):
        address &= 0xFFFC
        registers = {
            CTRL: self.enable,
            STATUS: None,
            LOOP_GAIN: self.gain,
            LMS_STEP: self.step,
            TAP_RESEND: 0,
            ANGLE_VALID: self.angle_valid,
            TAP_VALID: self.tap_valid,
            CUT_COUNT: self.cut_count,
            DROP_COUNT: self.drop_count,
            LATE_COUNT: self.late_count,
        }
        if address in registers:
            return registers[address], 0
        if PATTERN <= address < PATTERN + 32:
            return self.pattern[(address - PATTERN) // 4], 0
        for beam, base in BANK_WINDOW.items():
            if base <= address < base + 0x800:
                return self.window_half(self.banks[beam], address - base), 0
        if RECIP_WINDOW <= address < RECIP_WINDOW + 0x400:
            return self.recip[(address - RECIP_WINDOW) // 4], 0
        if ANGLE_WINDOW <= address < ANGLE_WINDOW + 0x200:
            offset = address - ANGLE_WINDOW
            state = self.angle_memory[offset // 8]
            if state is None:
                return None, 0
            angle, rate = state
            return unsigned(rate if offset & 4 else angle, 32), 0
        if TAP_WINDOW <= address < TAP_WINDOW + 0x800:
            return self.window_half(self.rounded_memory, address - TAP_WINDOW), 0
        return 0, 1

    @staticmethod
    def window_half(memory, offset):
        word = memory[offset // 8]
        if word is None:
            return None
        return (word >> 32 if offset & 4 else word) & 0xFFFFFFFF

    def write_value(self, address):
        return self.apb_read(address)[0]

    # framing

    def beat(self, term, beam, data, time):
        if not self.enable:
            return None
        tag = (term, beam)
        if self.open_tag is not None and tag != self.open_tag:
            self.cut_count = min(COUNTER_MAX, self.cut_count + 1)
            self.open_tag = None
        if self.open_tag is None:
            self.open_tag = tag
            self.open_beats = []
        self.open_beats.append(data)
        if len(self.open_beats) < BLOCK_BEATS:
            return None
        beats = self.open_beats
        self.open_tag = None
        self.open_beats = []
        block = self.block_count
        self.block_count += 1
        self.complete(term, beam, beats, block, time)
        return block

    def complete(self, term, beam, beats, block, time):
        if beam > DOWN:
            return
        samples = block_samples(beats)
        if beam == BORESIGHT:
            self.clear_group()
            if self.boresight_hook:
                self.boresight_hook(term, samples, block, time)
            else:
                self.train(term, samples, block, time)
            return

        words = bank_words(channel_estimate(samples, pilot_symbols(self.pattern), self.lags))
        for index, word in enumerate(words):
            self.banks[beam][term * 8 + index] = word
        if self.group_term != term or beam in self.group_flags:
            self.clear_group()
        self.expire(time)
        if not self.group_flags:
            self.group_first = time
        self.group_term = term
        self.group_flags.add(beam)
        if len(self.group_flags) == 4:
            self.clear_group()
            self.steer(term, block)

    def clear_group(self):
        self.group_term = None
        self.group_flags = set()
        self.group_first = None

    def expire(self, time):
        if self.group_first is None:
            return
        margin = 200
        shortest, longest = elapsed(self.group_first, time)
        if shortest >= TIMEOUT + margin:
            self.clear_group()
        elif longest < TIMEOUT - margin:
            return
        else:
            raise AmbiguousTiming("freshness group age %d..%d cycles" % (shortest, longest))

    # tracking

    def bank_estimate(self, beam, term):
        return word_estimate(self.banks[beam][term * 8:term * 8 + self.lags // 2])

    def stored_state(self, term, axis):
        if not self.angle_valid >> term & 1:
            return 0, 0
        return self.angle_memory[term * 2 + axis]

    def stored_command(self, term):
        azimuth = self.stored_state(term, 0)[0]
        elevation = self.stored_state(term, 1)[0]
        return (term, command_of(azimuth), command_of(elevation), self.last_block.get(term, 0))

    def steer(self, term, block):
        gain_1 = self.gain & 0xFFFF
        gain_2 = self.gain >> 16
        errors = (axis_error(self.bank_estimate(LEFT, term), self.bank_estimate(RIGHT, term), self.recip),
                  axis_error(self.bank_estimate(UP, term), self.bank_estimate(DOWN, term), self.recip))
        angles = []
        for axis, error in enumerate(errors):
            angle, rate = self.stored_state(term, axis)
            angle, rate = loop_step(angle, rate, error, gain_1, gain_2)
            self.angle_memory[term * 2 + axis] = (angle, rate)
            angles.append(angle)
        self.angle_valid |= 1 << term
        self.last_block[term] = block
        before = len(self.queue.delivered)
        self.queue.update((term, command_of(angles[0]), command_of(angles[1]), block))
        self.commands.extend(self.queue.delivered[before:])
        self.last_errors = errors

    def set_ready(self, ready):
        before = len(self.queue.delivered)
        if ready == 2:
            self.queue.accept()
        else:
            self.queue.set_ready(bool(ready))
        self.commands.extend(self.queue.delivered[before:])

    # training

    def start_taps(self, term):
        if self.tap_valid >> term & 1:
            return self.working_memory[term]
        return unit_taps()

    def current_rounded(self, term):
        if not self.tap_valid >> term & 1:
            return unit_rounded()
        return word_estimate(self.rounded_memory[term * 8:term * 8 + 8])

    def train(self, term, samples, block, time):
        old = self.current_rounded(term)
        taps, errors = retrain(samples, pilot_symbols(self.pattern), self.start_taps(term), self.step)
        self.store_taps(term, taps)
        rounded = rounded_taps(taps)
        entry = {"term": term, "taps": rounded, "block": block, "resend": False, "block_time": time, "old": old}
        self.in_flight.append(entry)
        self.updates.append(entry)
        self.last_training_errors = errors
        return entry

    def store_taps(self, term, taps):
        self.working_memory[term] = taps
        for pair, word in enumerate(tap_words(rounded_taps(taps))):
            self.rounded_memory[term * 8 + pair] = word
        self.tap_valid |= 1 << term

    def settle(self):
        self.in_flight = []

    def resend(self, term, time):
        taps = self.current_rounded(term)
        position = len(self.updates)
        for entry in self.in_flight:
            if entry["term"] != term:
                continue
            shortest, longest = elapsed(entry["block_time"], time)
            if longest < RETRAIN_MIN:
                taps = entry["old"]
                position = min(position, self.updates.index(entry))
            elif shortest > RETRAIN_BOUND:
                continue
            else:
                raise AmbiguousTiming("resend of terminal %d during its retrain" % term)
        entry = {"term": term, "taps": taps, "block": None, "resend": True, "block_time": None, "old": None}
        self.updates.insert(position, entry)
        return entry

    # requests made while disabled wait in the send mask, so each terminal is sent once, lowest first
    def release(self, time):
        for term in sorted(self.held_resends):
            self.resend(term, time)["ordered"] = True
        self.held_resends = set()

# Gannet-CFR reference model

import numpy as np

D = 4256
SAMPLES = 2048
FRAME_SYMBOLS = 140
PEAK_LIMIT = 32
GAIN_COMPENSATION = 39797
CORDIC_LUT = (804, 475, 251, 127, 64, 32, 16, 8, 4, 2, 1)
HALF_PI = 1608
PI = 3217
TWO_PI = 6434
ID_VALUE = 0x47434652

ADDR_ID = 0x000
ADDR_ITERATIONS = 0x004
ADDR_WINDOW = 0x008
ADDR_LANES = 0x00C
ADDR_THRESHOLD = 0x010
ADDR_STATUS = 0x020
ADDR_FRAMING_ERRORS = 0x024
ADDR_DROPPED_PEAKS = 0x028
ADDR_SYMBOL_CYCLES = 0x02C
ADDR_STALL_CYCLES = 0x030
ADDR_SYMBOL_PEAKS = 0x034
ADDR_TABLE_CENTER = 0x040
ADDR_SCHEDULE = 0x400
ADDR_TABLE = 0x8000


def cyclic_prefix(sym_num):
    return 160 if sym_num % 7 == 0 else 144


def symbol_length(sym_num):
    return SAMPLES + cyclic_prefix(sym_num)


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def table_address(table, coefficient):
    return ADDR_TABLE + 0x1000 * table + 4 * coefficient


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pack_coefficient(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


# CORDIC, angle unit 2^-10 rad

def cordic_vector(x, y):
    if x < 0:
        if y < 0:
            x, y, z = -y, x, -HALF_PI
        else:
            x, y, z = y, -x, HALF_PI
    else:
        z = 0
    for i, step in enumerate(CORDIC_LUT):
        x_shift = x >> i
        y_shift = y >> i
        if y < 0:
            z -= step
            x, y = x - y_shift, y + x_shift
        else:
            z += step
            x, y = x + y_shift, y - x_shift
    return x, z


def cordic_rotate(magnitude, angle):
    if angle < -PI:
        angle += TWO_PI
    elif angle > PI:
        angle -= TWO_PI
    if angle < 0:
        angle += HALF_PI
        positive = False
    else:
        angle -= HALF_PI
        positive = True
    x, y, z = magnitude, 0, angle
    for i, step in enumerate(CORDIC_LUT):
        x_shift = x >> i
        y_shift = y >> i
        if z < 0:
            z += step
            x, y = x + y_shift, y - x_shift
        else:
            z -= step
            x, y = x - y_shift, y + x_shift
    if positive:
        return -y, x
    return y, -x


def excess_rotated(i, q, threshold):
    """Excess of a peak at (i, q) over threshold, rotated back, before saturation."""
    magnitude, angle = cordic_vector(i, q)
    amplitude = (magnitude * GAIN_COMPENSATION) >> 16
    excess = max(0, amplitude - threshold)
    compensated = (excess * GAIN_COMPENSATION) >> 16
    return cordic_rotate(compensated, angle)


def excess_scale(i, q, threshold):
    x, y = excess_rotated(i, q, threshold)
    return sat16(x), sat16(y)


# Pulse and engine

def expand_pulse(table_i, table_q, center):
    """Full 2048-sample pulse from table samples 0..1023 and the real sample 1024."""
    pulse_i = np.zeros(SAMPLES, dtype=np.int64)
    pulse_q = np.zeros(SAMPLES, dtype=np.int64)
    pulse_i[:1024] = table_i
    pulse_q[:1024] = table_q
    pulse_i[1024] = signed(center, 12)
    pulse_i[1025:] = pulse_i[1023:0:-1]
    pulse_q[1025:] = -pulse_q[1023:0:-1]
    return pulse_i, pulse_q


def scan(samples_i, samples_q, threshold, window):
    """Peaks (position, I, Q) of one iteration in scan order."""
    power = samples_i * samples_i + samples_q * samples_q
    over = np.flatnonzero(power > threshold * threshold)
    peaks = []
    k = 0
    while k < len(over):
        start = int(over[k])
        end = min(start + window - 1, SAMPLES - 1)
        position = start + int(np.argmax(power[start:end + 1]))
        peaks.append((position, int(samples_i[position]), int(samples_q[position])))
        k = int(np.searchsorted(over, end + 1))
    return peaks


def apply_peak(samples_i, samples_q, position, scale, pulse, stats=None):
    scale_i, scale_q = scale
    offset = (np.arange(SAMPLES) - position) % SAMPLES
    coefficient_i = pulse[0][offset]
    coefficient_q = pulse[1][offset]
    product_i = scale_i * coefficient_i - scale_q * coefficient_q
    product_q = scale_i * coefficient_q + scale_q * coefficient_i
    new_i = samples_i - ((product_i + 512) >> 10)
    new_q = samples_q - ((product_q + 512) >> 10)
    if stats is not None:
        stats["apply_saturations"] += int(np.count_nonzero((new_i > 32767) | (new_i < -32768)))
        stats["apply_saturations"] += int(np.count_nonzero((new_q > 32767) | (new_q < -32768)))
    return np.clip(new_i, -32768, 32767), np.clip(new_q, -32768, 32767)


def process_symbol(samples_i, samples_q, iterations, thresholds, window, pulse, stats=None):
    """Run the engine on one symbol.

    Returns (samples_i, samples_q, accepted, dropped) where accepted lists the
    accepted peaks of each iteration as (position, I, Q, scale_i, scale_q).
    """
    samples_i = np.asarray(samples_i, dtype=np.int64).copy()
    samples_q = np.asarray(samples_q, dtype=np.int64).copy()
    accepted = []
    dropped = 0
    for iteration in range(iterations):
        threshold = thresholds[iteration]
        peaks = scan(samples_i, samples_q, threshold, window)
        dropped += max(0, len(peaks) - PEAK_LIMIT)
        listed = []
        for position, i, q in peaks[:PEAK_LIMIT]:
            raw = excess_rotated(i, q, threshold)
            scale = (sat16(raw[0]), sat16(raw[1]))
            if stats is not None and raw != scale:
                stats["scale_saturations"] += 1
            listed.append((position, i, q) + scale)
        for position, i, q, scale_i, scale_q in listed:
            samples_i, samples_q = apply_peak(samples_i, samples_q, position, (scale_i, scale_q),
                                              pulse, stats)
        accepted.append(listed)
    return samples_i, samples_q, accepted, dropped


# Registers

class Registers:
    """Register file as seen from APB, clk-domain state included."""

    def __init__(self, lanes=4):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.lanes = lanes
        self.table_i = np.zeros((4, 1024), dtype=np.int64)
        self.table_q = np.zeros((4, 1024), dtype=np.int64)
        self.table_center = [0] * 4
        self.reset_core()

    def reset_core(self):
        self.iterations = 0
        self.window = 16
        self.thresholds = [0xFFFF] * 4
        self.core_reset = 1
        self.framed = 0
        self.framing_errors = 0
        self.dropped_peaks = 0
        self.symbol_peaks = 0
        self.schedule = [0] * FRAME_SYMBOLS

    @property
    def iteration_limit(self):
        return 4 if self.lanes == 4 else 2

    def add_framing_error(self):
        self.framing_errors = min(0xFFFF, self.framing_errors + 1)

    def add_dropped(self, count):
        self.dropped_peaks = min(0xFFFF, self.dropped_peaks + count)

    def write(self, addr, data):
        """Apply an APB write; return True for OKAY, False for pslverr."""
        data &= 0xFFFFFFFF
        if addr & 3:
            return False
        if addr == ADDR_ITERATIONS:
            if data > self.iteration_limit:
                return False
            self.iterations = data
            return True
        if addr == ADDR_WINDOW:
            if not 4 <= data <= 64:
                return False
            self.window = data
            return True
        if ADDR_THRESHOLD <= addr <= ADDR_THRESHOLD + 12:
            if data > 0xFFFF:
                return False
            self.thresholds[(addr - ADDR_THRESHOLD) >> 2] = data
            return True
        if addr == ADDR_STATUS:
            if data & 1:
                self.core_reset = 0
            return True
        if addr == ADDR_FRAMING_ERRORS:
            self.framing_errors = 0
            return True
        if addr == ADDR_DROPPED_PEAKS:
            self.dropped_peaks = 0
            return True
        if addr in (ADDR_ID, ADDR_LANES, ADDR_SYMBOL_CYCLES, ADDR_STALL_CYCLES, ADDR_SYMBOL_PEAKS):
            return True
        if ADDR_TABLE_CENTER <= addr <= ADDR_TABLE_CENTER + 12:
            self.table_center[(addr - ADDR_TABLE_CENTER) >> 2] = data & 0xFFF
            return True
        if ADDR_SCHEDULE <= addr < ADDR_SCHEDULE + 4 * FRAME_SYMBOLS:
            self.schedule[(addr - ADDR_SCHEDULE) >> 2] = data & 0x103
            return True
        if ADDR_TABLE <= addr < ADDR_TABLE + 0x4000:
            table = (addr - ADDR_TABLE) >> 12
            coefficient = ((addr - ADDR_TABLE) & 0xFFF) >> 2
            self.table_i[table, coefficient] = signed(data, 12)
            self.table_q[table, coefficient] = signed(data >> 12, 12)
            return True
        return False

    def read(self, addr):
        """Return (data, ok) of an APB read. SYMBOL_CYCLES and STALL_CYCLES read as None."""
        if addr & 3:
            return 0, False
        if addr == ADDR_ID:
            return ID_VALUE, True
        if addr == ADDR_ITERATIONS:
            return self.iterations, True
        if addr == ADDR_WINDOW:
            return self.window, True
        if addr == ADDR_LANES:
            return self.lanes, True
        if ADDR_THRESHOLD <= addr <= ADDR_THRESHOLD + 12:
            return self.thresholds[(addr - ADDR_THRESHOLD) >> 2], True
        if addr == ADDR_STATUS:
            return self.core_reset | (self.framed << 2), True
        if addr == ADDR_FRAMING_ERRORS:
            return self.framing_errors, True
        if addr == ADDR_DROPPED_PEAKS:
            return self.dropped_peaks, True
        if addr in (ADDR_SYMBOL_CYCLES, ADDR_STALL_CYCLES):
            return None, True
        if addr == ADDR_SYMBOL_PEAKS:
            return self.symbol_peaks, True
        if ADDR_TABLE_CENTER <= addr <= ADDR_TABLE_CENTER + 12:
            return self.table_center[(addr - ADDR_TABLE_CENTER) >> 2], True
        if ADDR_SCHEDULE <= addr < ADDR_SCHEDULE + 4 * FRAME_SYMBOLS:
            return self.schedule[(addr - ADDR_SCHEDULE) >> 2], True
        if ADDR_TABLE <= addr < ADDR_TABLE + 0x4000:
            table = (addr - ADDR_TABLE) >> 12
            coefficient = ((addr - ADDR_TABLE) & 0xFFF) >> 2
            return pack_coefficient(int(self.table_i[table, coefficient]),
                                    int(self.table_q[table, coefficient])), True
        return 0, False

    def pulse(self, table):
        return expand_pulse(self.table_i[table], self.table_q[table], self.table_center[table])


# Framing and stream

class Symbol:
    """One framed symbol as received."""

    def __init__(self, start, beat, sym_num, buffer):
        self.start = start
        self.beat = beat
        self.sym_num = sym_num
        self.cp = cyclic_prefix(sym_num)
        self.length = SAMPLES + self.cp
        self.buffer = buffer
        self.state = "open"
        self.reason = None
        self.table = None
        self.iterations = 0
        self.accepted = []
        self.dropped = 0
        self.samples_i = np.zeros(SAMPLES, dtype=np.int64)
        self.samples_q = np.zeros(SAMPLES, dtype=np.int64)
        self.output_i = None
        self.output_q = None

    @property
    def processed(self):
        return self.reason is None and self.state == "complete"

    @property
    def last_beat(self):
        return self.beat + self.length - 1

    def peak_counts(self):
        return [len(peaks) for peaks in self.accepted]


class RunResult:
    def __init__(self, egress, symbols, operations, framed_beats):
        self.egress = egress
        self.symbols = symbols
        self.operations = operations
        self.framed_beats = framed_beats


class GannetModel:
    """Beat-level model of the block.

    run() takes the ingress beats as (strobe, sym_num, I, Q) and host operations
    as (beat, 'w' or 'r', addr, data). An operation with beat b is issued when b
    beats have been sent, so it takes effect for every symbol whose last beat has
    index b or later (processing starts after that beat).
    """

    def __init__(self, lanes=4, stats=None):
        self.registers = Registers(lanes)
        self.stats = stats
        self._reset_stream()

    def _reset_stream(self):
        self.framed = False
        self.position = 0
        self.current = None
        self.symbols = []

    def reset_core(self):
        """rst_n: clk-domain registers and framing state; tables and centres kept."""
        self.registers.reset_core()
        self._reset_stream()

    def write(self, addr, data):
        return self.registers.write(addr, data)

    def read(self, addr):
        return self.registers.read(addr)

    def _operate(self, operation):
        beat, kind, addr, data = operation
        if kind == "w":
            ok = self.write(addr, data)
            return beat, 1 if ok else 2, addr, data & 0xFFFFFFFF
        value, ok = self.read(addr)
        if value is None:
            raise ValueError("register 0x%03x has no model value" % addr)
        return beat, 3 if ok else 4, addr, value if ok else 0

    def _start_symbol(self, beat, sym_num):
        registers = self.registers
        current = self.current
        buffer = 0
        if current is not None and current.state == "open":
            current.state = "cut"
            registers.add_framing_error()
            buffer = current.buffer
        elif current is not None:
            buffer = 1 - current.buffer
        symbol = Symbol(self.position, beat, sym_num, buffer)
        if sym_num >= FRAME_SYMBOLS:
            registers.add_framing_error()
        registers.framed = 1
        self.current = symbol
        self.symbols.append(symbol)

    def _complete_symbol(self, symbol):
        registers = self.registers
        symbol.state = "complete"
        if symbol.sym_num >= FRAME_SYMBOLS:
            symbol.reason = "sym_num"
        else:
            entry = registers.schedule[symbol.sym_num]
            symbol.table = entry & 3
            if entry & 0x100:
                symbol.reason = "bypass"
            elif registers.iterations == 0:
                symbol.reason = "iterations"
        if symbol.reason is not None:
            symbol.output_i = symbol.samples_i.copy()
            symbol.output_q = symbol.samples_q.copy()
            return
        symbol.iterations = registers.iterations
        pulse = registers.pulse(symbol.table)
        result = process_symbol(symbol.samples_i, symbol.samples_q, registers.iterations,
                                list(registers.thresholds), registers.window, pulse, self.stats)
        symbol.output_i, symbol.output_q, symbol.accepted, symbol.dropped = result
        registers.add_dropped(symbol.dropped)
        peaks = 0
        for iteration, count in enumerate(symbol.peak_counts()):
            peaks |= count << (8 * iteration)
        registers.symbol_peaks = peaks

    def run(self, beats, operations=()):
        pending = sorted(operations, key=lambda operation: operation[0])
        resolved = []
        first_position = self.position
        next_operation = 0
        for beat, (strobe, sym_num, i, q) in enumerate(beats):
            while next_operation < len(pending) and pending[next_operation][0] <= beat:
                resolved.append(self._operate(pending[next_operation]))
                next_operation += 1
            if not self.framed:
                if not strobe:
                    continue
                self.framed = True
            if strobe:
                self._start_symbol(beat, sym_num)
            symbol = self.current
            if symbol is not None and symbol.state == "open":
                offset = self.position - symbol.start
                if offset >= symbol.cp:
                    symbol.samples_i[offset - symbol.cp] = i
                    symbol.samples_q[offset - symbol.cp] = q
                if offset == symbol.length - 1:
                    self._complete_symbol(symbol)
            self.position += 1
        for operation in pending[next_operation:]:
            resolved.append(self._operate(operation))
        egress = self._egress(first_position)
        return RunResult(egress, [s for s in self.symbols if s.start >= first_position],
                         resolved, self.position - first_position)

    def _egress(self, first_position):
        count = max(0, self.position - first_position - D)
        words = np.zeros(count, dtype=np.uint32)
        for symbol in self.symbols:
            if symbol.state != "complete" or symbol.start < first_position:
                continue
            samples_i = np.concatenate([symbol.output_i[SAMPLES - symbol.cp:], symbol.output_i])
            samples_q = np.concatenate([symbol.output_q[SAMPLES - symbol.cp:], symbol.output_q])
            packed = ((samples_q & 0xFFFF) << 16) | (samples_i & 0xFFFF)
            begin = symbol.start - first_position
            end = min(begin + symbol.length, count)
            if end > begin:
                words[begin:end] = packed[:end - begin]
        return words

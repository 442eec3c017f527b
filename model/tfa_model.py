"""Frame-level reference model of tfa_top. It plays a case's command stream in order and gives the drive samples and
record beats; ``python3 model/tfa_model.py tests/cases/NAME`` replays a case and compares it with its expected files."""

import sys

MASK30 = (1 << 30) - 1
QUARTER = 1 << 28
FULL_SINE = 0x1FFFF
ID_VALUE = 0x54464101
CHANNELS = 16

XFER_CYCLES = 30

CONTROL_START = 1
CONTROL_STOP = 2
CONTROL_ABORT_CLEAR = 4
CONTROL_COMP_EN = 16

STATUS_RUNNING = 1
STATUS_ABORTED = 2
STATUS_DONE = 4
STATUS_OVERRUN = 8
STATUS_SLOT_ERROR = 16
STATUS_TIMEOUT = 32

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_OVERRUN_COUNT = 0x03
REG_POINT = 0x04
REG_START_POINT = 0x05
REG_CHANNELS = 0x06
REG_GAIN = 0x07
REG_GAIN_START = 0x08
REG_GAIN_MAX = 0x09
REG_COMP_TARGET = 0x0A
REG_RAMP_STEP = 0x0B
REG_RAMP_PERIOD = 0x0C
REG_DWELL_SETTLE = 0x0D
REG_DWELL_SPACING = 0x0E
REG_DWELL_MAX = 0x0F
REG_CONV_TOL = 0x10
REG_HARM_LIMIT2 = 0x11
REG_HARM_LIMIT3 = 0x12
REG_HARM_LIMIT4 = 0x13
REG_TABLE_ADDR = 0x14
REG_TABLE_DATA_HI = 0x15
REG_TABLE_DATA = 0x16
REG_LIMIT0 = 0x20

# plain settings: address, width, reset value
SETTINGS = {
    REG_START_POINT: (8, 0),
    REG_GAIN_START: (16, 0x1000),
    REG_GAIN_MAX: (16, 0x8000),
    REG_COMP_TARGET: (24, 0x100000),
    REG_RAMP_STEP: (23, 0x001000),
    REG_RAMP_PERIOD: (16, 16),
    REG_DWELL_SETTLE: (16, 16),
    REG_DWELL_SPACING: (16, 16),
    REG_DWELL_MAX: (16, 0xFFFF),
    REG_CONV_TOL: (16, 16),
    REG_HARM_LIMIT2: (16, 0xFFFF),
    REG_HARM_LIMIT3: (16, 0xFFFF),
    REG_HARM_LIMIT4: (16, 0xFFFF),
    REG_TABLE_DATA_HI: (16, 0),
}
for _channel in range(CHANNELS):
    SETTINGS[REG_LIMIT0 + _channel] = (24, 0xFFFFFF)

COMMAND_END = 0x00
COMMAND_IDLE = 0x01
COMMAND_BEAT = 0x02
COMMAND_WRITE = 0x03
COMMAND_READ = 0x04
COMMAND_WAIT = 0x05


# arithmetic

def rne_div(numerator, denominator):
    assert denominator > 0
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def rne(value, shift):
    return rne_div(value, 1 << shift)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def sine(table, phase):
    phase &= MASK30
    quadrant = phase >> 28
    offset = phase & (QUARTER - 1)
    if quadrant & 1:
        offset = ~offset & (QUARTER - 1)
    index = offset >> 20
    fraction = (offset >> 10) & 0x3FF
    entry = table[index]
    sample = entry & 0x3FFFF
    difference = (entry >> 18) & 0x3FFF
    value = min(sample + rne(difference * fraction, 10), FULL_SINE)
    return -value if quadrant & 2 else value


def references(table, phase):
    values = []
    for harmonic in range(1, 5):
        multiple = (harmonic * phase) & MASK30
        values.append(sine(table, multiple + QUARTER))
        values.append(-sine(table, multiple))
    return values


def mix(sample, reference):
    return rne((sample << 25) * reference, 17)


def section(state, target, coefficient):
    return sat(state + rne((target - state) * coefficient, 17), 49)


def mag(a, b):
    big = max(abs(a), abs(b))
    small = min(abs(a), abs(b))
    return big + (small >> 2) + (small >> 3)


def reduce_pair(i, q):
    for shift in range(18):
        if fits(i >> shift, 32) and fits(q >> shift, 32):
            return i >> shift, q >> shift, shift
    raise ValueError("estimate out of range")


def scale_search(m, d):
    """k with 2^30 d <= m 2^k < 2^31 d."""
    k = 30 + d.bit_length() - m.bit_length()

    def below(bound):
        left = m << max(k, 0)
        right = (d << bound) << max(-k, 0)
        return left < right

    while below(30):
        k += 1
    while not below(31):
        k -= 1
    return k


def transfer(channel_pair, reference_pair):
    """(RE, IM, EXP, REF_ZERO) of one record."""
    a, b, r_channel = channel_pair
    c, d, r_reference = reference_pair
    numerator_re = a * c + b * d
    numerator_im = b * c - a * d
    denominator = c * c + d * d
    if denominator == 0:
        return 0, 0, 0, 1
    if numerator_re == 0 and numerator_im == 0:
        return 0, 0, 0, 0
    k = scale_search(max(abs(numerator_re), abs(numerator_im)), denominator)
    limit = (1 << 31) - 1
    parts = []
    for numerator in (numerator_re, numerator_im):
        if k >= 0:
            value = rne_div(numerator << k, denominator)
        else:
            value = rne_div(numerator, denominator << -k)
        parts.append(max(-limit, min(limit, value)))
    exponent = r_channel - r_reference - k
    assert -111 <= exponent <= 50
    return parts[0], parts[1], exponent, 0


def compress(gain, control_pair, comp_en, target, gain_max):
    if not comp_en:
        return gain
    a, b, shift = control_pair
    level = mag(a, b)
    if level == 0:
        return gain_max
    return min(gain_max, rne_div(gain * target << 24, level << shift))


def at_least_one(value):
    return value if value else 1


class Arrival:
    def __init__(self, number, phase, frequency, gain, drive, cycle, stream_cycle):
        self.number = number
        self.phase = phase
        self.frequency = frequency
        self.gain = gain
        self.drive = drive
        self.cycle = cycle
        self.stream_cycle = stream_cycle


class Frame:
    def __init__(self, arrival):
        self.arrival = arrival
        self.samples = [0] * CHANNELS
        self.kept = True


class Point:
    def __init__(self, index, word, gain, generation, arrival):
        self.index = index
        self.frequency = word & MASK30
        self.coefficient = (word >> 30) & 0x1FFFF
        self.end = (word >> 47) & 1
        self.gain = gain
        self.generation = generation
        self.first_arrival = arrival
        self.frames = 0
        self.saved = None
        self.decided = False


class TfaModel:
    def __init__(self):
        self.registers = {address: reset for address, (_, reset) in SETTINGS.items()}
        self.comp_en = 0
        self.channels = 0
        self.table_index = 0
        self.table_select = 0
        self.quarter_table = [None] * 256
        self.sweep_table = [None] * 256

        self.running = False
        self.aborted = False
        self.sticky = 0
        self.overrun_count = 0
        self.point_index = 0
        self.gain = 0
        self.frequency = 0
        self.coefficient = 0
        self.phase = 0
        self.generation = 0
        self.point = None
        self.pending = None

        self.states = [[[0] * 8 for _ in range(CHANNELS)] for _ in range(2)]
        self.expected_slot = 0
        self.frame = Frame(0)
        self.arrivals = 0

        self.drive = []
        self.records = []
        self.history = []
        self.decisions = []
        self.tests = []
        self.changes = []
        self.events = []
        self.cycle = 0
        self.stream_cycle = 0

    # register port

    def write(self, address, data):
        self.cycle += XFER_CYCLES
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.comp_en = (data >> 4) & 1
            if data & CONTROL_ABORT_CLEAR:
                self.aborted = False
            if data & CONTROL_STOP:
                if self.running or self.pending:
                    self.pending = ("stop",)
            elif data & CONTROL_START and not self.aborted:
                index = self.registers[REG_START_POINT]
                self.pending = ("start", index, self.registers[REG_GAIN_START])
        elif address == REG_STATUS:
            self.sticky &= ~(data & (STATUS_DONE | STATUS_OVERRUN | STATUS_SLOT_ERROR | STATUS_TIMEOUT))
        elif address == REG_OVERRUN_COUNT:
            self.overrun_count = 0
        elif address == REG_CHANNELS:
            self.channels = data & 0xF0F
        elif address == REG_TABLE_ADDR:
            self.table_index = data & 0xFF
            self.table_select = (data >> 8) & 1
        elif address == REG_TABLE_DATA:
            if self.table_select:
                self.sweep_table[self.table_index] = (self.registers[REG_TABLE_DATA_HI] << 32) | data
            else:
                self.quarter_table[self.table_index] = data
            self.table_index = (self.table_index + 1) & 0xFF
        elif address in SETTINGS:
            width = SETTINGS[address][0]
            self.registers[address] = data & ((1 << width) - 1)

    def read(self, address):
        self.cycle += XFER_CYCLES
        address &= 0xFF
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.comp_en << 4
        if address == REG_STATUS:
            return self.status()
        if address == REG_OVERRUN_COUNT:
            return self.overrun_count
        if address == REG_POINT:
            return self.point_index
        if address == REG_CHANNELS:
            return self.channels
        if address == REG_GAIN:
            return self.gain
        if address == REG_TABLE_ADDR:
            return (self.table_select << 8) | self.table_index
        if address == REG_TABLE_DATA:
            if self.table_select:
                word = self.sweep_table[self.table_index]
                if word is None:
                    raise ValueError("read of an unwritten sweep entry")
                self.registers[REG_TABLE_DATA_HI] = word >> 32
            else:
                word = self.quarter_table[self.table_index]
                if word is None:
                    raise ValueError("read of an unwritten quarter-wave entry")
            self.table_index = (self.table_index + 1) & 0xFF
            return word & 0xFFFFFFFF
        if address in SETTINGS:
            return self.registers[address]
        return 0

    def status(self):
        return (STATUS_RUNNING if self.running else 0) | (STATUS_ABORTED if self.aborted else 0) | self.sticky

    # sample beats

    def idle(self, cycles):
        self.cycle += cycles
        self.stream_cycle += cycles

    def beat(self, slot, data):
        self.cycle += 1
        self.stream_cycle += 1
        samples = [signed(data >> (24 * lane), 24) for lane in range(4)]
        for lane, value in enumerate(samples):
            if abs(value) > self.registers[REG_LIMIT0 + 4 * slot + lane] and not self.aborted:
                self.abort()
        if slot != self.expected_slot:
            self.sticky |= STATUS_SLOT_ERROR
            self.frame.kept = False
            self.events.append(("slot_error", self.arrivals))
        self.expected_slot = (slot + 1) & 3
        for lane, value in enumerate(samples):
            self.frame.samples[4 * slot + lane] = value
        if slot == 3:
            self.arrive()

    def abort(self):
        self.aborted = True
        self.running = False
        self.gain = 0
        self.pending = None
        if self.point is not None:
            self.point.decided = True
        self.point = None
        self.events.append(("abort", self.arrivals))

    # frame arrival

    def arrive(self):
        number = self.arrivals
        frame = self.frame
        self.frame = Frame(number + 1)
        self.arrivals += 1

        if self.pending is not None and (self.pending[0] in ("start", "stop") or self.pending[-1] == number):
            self.point_change(number)

        drive = None
        if not self.aborted:
            drive = rne(sine(self.quarter_table, self.phase) * self.gain, 10)
            self.drive.append(drive)
        point = self.point
        frame.phase = self.phase
        frame.coefficient = self.coefficient
        frame.generation = self.generation
        frame.expired = False
        if point is not None:
            frame.expired = number - point.first_arrival >= at_least_one(self.registers[REG_DWELL_MAX]) - 1
        self.history.append(Arrival(number, self.phase, self.frequency, self.gain, drive, self.cycle,
                                    self.stream_cycle))
        self.phase = (self.phase + self.frequency) & MASK30

        if frame.kept:
            self.process(frame)

    def point_change(self, number):
        kind = self.pending[0]
        self.changes.append((number, kind, self.pending[1] if kind in ("start", "next") else None))
        if kind == "stop" or kind == "end":
            if kind == "end":
                self.sticky |= STATUS_DONE
            self.running = False
            self.gain = 0
            if self.point is not None:
                self.point.decided = True
            self.point = None
            self.generation += 1
        else:
            index, gain = self.pending[1], self.pending[2]
            word = self.sweep_table[index]
            if word is None:
                raise ValueError("sweep point %d not loaded" % index)
            if self.point is not None:
                self.point.decided = True
            self.generation += 1
            self.point = Point(index, word, gain, self.generation, number)
            self.point_index = index
            self.frequency = self.point.frequency
            self.coefficient = self.point.coefficient
            self.gain = gain
            self.running = True
        self.pending = None

    # lanes

    def process(self, frame):
        refs = references(self.quarter_table, frame.phase)
        first, second = self.states
        for channel in range(CHANNELS):
            x = frame.samples[channel]
            for j in range(8):
                first[channel][j] = section(first[channel][j], mix(x, refs[j]), frame.coefficient)
                second[channel][j] = section(second[channel][j], first[channel][j], frame.coefficient)

        point = self.point
        if not self.running or point is None or point.decided or frame.generation != point.generation:
            return
        point.frames += 1
        settle = at_least_one(self.registers[REG_DWELL_SETTLE])
        spacing = at_least_one(self.registers[REG_DWELL_SPACING])
        valid = False
        if point.frames >= settle and (point.frames - settle) % spacing == 0:
            valid = self.test(point, frame)
        if valid or frame.expired:
            self.decide(frame, valid)

    # dwell controller

    def test(self, point, frame):
        second = self.states[1]
        current = [(second[channel][0] >> 17, second[channel][1] >> 17) for channel in range(CHANNELS)]
        previous = point.saved
        point.saved = current
        spread = None
        if previous is not None:
            spread = max(max(abs(now[0] - then[0]), abs(now[1] - then[1])) for now, then in zip(current, previous))
        converged = spread is not None and spread <= self.registers[REG_CONV_TOL]

        estimates = second[(self.channels >> 8) & 0xF]
        levels = [mag(estimates[2 * h] >> 17, estimates[2 * h + 1] >> 17) for h in range(4)]
        limits = [self.registers[REG_HARM_LIMIT2], self.registers[REG_HARM_LIMIT3], self.registers[REG_HARM_LIMIT4]]
        harmonics = all(levels[h] * 4096 <= limits[h - 1] * levels[0] for h in range(1, 4))

        self.tests.append({"point": point.index, "arrival": frame.arrival, "k": point.frames, "spread": spread,
                           "ratios": [levels[h] * 4096 / max(levels[0], 1) for h in range(1, 4)],
                           "valid": converged and harmonics, "values": current})
        return converged and harmonics

    def decide(self, frame, valid):
        point = self.point
        point.decided = True
        second = self.states[1]
        pairs = [reduce_pair(second[channel][0], second[channel][1]) for channel in range(CHANNELS)]
        reference = self.channels & 0xF
        control = (self.channels >> 8) & 0xF
        timeout = 0 if valid else 1
        if timeout:
            self.sticky |= STATUS_TIMEOUT

        frames = min(point.frames, 0xFFFF)
        for channel in range(CHANNELS):
            re, im, exponent, ref_zero = transfer(pairs[channel], pairs[reference])
            header = (point.index | channel << 8 | (exponent & 0xFF) << 16 | (1 - timeout) << 24 | timeout << 25
                      | ref_zero << 26 | point.gain << 32 | frames << 48)
            self.records.append((0, header))
            self.records.append((1, (re & 0xFFFFFFFF) << 32 | (im & 0xFFFFFFFF)))

        change = frame.arrival + 2
        if point.end:
            self.pending = ("end", change)
        else:
            gain = compress(point.gain, pairs[control], self.comp_en, self.registers[REG_COMP_TARGET],
                            self.registers[REG_GAIN_MAX])
            self.pending = ("next", (point.index + 1) & 0xFF, gain, change)
        self.decisions.append({"point": point.index, "arrival": frame.arrival, "frames": point.frames,
                               "valid": valid, "pairs": pairs})


# case files

def parse_hex_lines(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def replay(commands, model=None):
    """Run a list of 128-bit commands; return the model and the failed reads."""
    model = model or TfaModel()
    failures = []
    for position, command in enumerate(commands):
        kind = command >> 120
        if kind == COMMAND_END:
            break
        if kind == COMMAND_IDLE:
            model.idle(command & 0xFFFFFFFF)
        elif kind == COMMAND_BEAT:
            model.beat((command >> 96) & 3, command & ((1 << 96) - 1))
        elif kind == COMMAND_WRITE:
            model.write((command >> 32) & 0xFF, command & 0xFFFFFFFF)
        elif kind == COMMAND_READ:
            value = model.read((command >> 32) & 0xFF)
            mask = (command >> 64) & 0xFFFFFFFF
            if (value ^ command) & mask & 0xFFFFFFFF:
                failures.append((position, (command >> 32) & 0xFF, value, command & 0xFFFFFFFF, mask))
        elif kind == COMMAND_WAIT:
            if len(model.records) < (command & 0xFFFFFFFF):
                failures.append((position, "wait", len(model.records), command & 0xFFFFFFFF, 0))
        else:
            raise ValueError("unknown command 0x%02x at line %d" % (kind, position))
    return model, failures


def compare_case(stem):
    """Replay NAME.stim.hex and compare with NAME.drive.hex and NAME.rec.hex; return a list of faults."""
    model, failures = replay(parse_hex_lines(stem + ".stim.hex"))
    faults = ["read at command %s: %s" % (failure[0], failure[1:]) for failure in failures]
    drive = parse_hex_lines(stem + ".drive.hex")
    if not drive or drive[-1] != 0xFFFFFFFF:
        faults.append("drive list not terminated")
    expected_drive = [value & 0xFFFFFF for value in model.drive]
    if drive[:-1] != expected_drive:
        faults.append("drive samples differ")
    records = parse_hex_lines(stem + ".rec.hex")
    if not records or records[-1] != 1 << 68:
        faults.append("record list not terminated")
    expected_records = [last << 64 | data for last, data in model.records]
    if records[:-1] != expected_records:
        faults.append("record beats differ")
    return faults


if __name__ == "__main__":
    status = 0
    for stem in sys.argv[1:]:
        faults = compare_case(stem)
        print("%s: %s" % (stem, "; ".join(faults) if faults else "ok"))
        status |= bool(faults)
    sys.exit(status)

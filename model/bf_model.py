# ============================================================================
# bf_model.py
# Bit-exact reference model of Cyclades-BF
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes and timing
# ----------------------------------------------------------------------------

NUM_ELEMENTS   = 16
NUM_QUADRANTS  = 4
NUM_BEAMS      = 2
SLOT_WORDS     = 256
STEER_WORDS    = 512
CAL_WORDS      = 256
PARTIAL_WIDTH  = 21
WEIGHT_LIMIT   = 2047

T_RATIO        = 16
RATIO_CYCLES   = 18
T_LOOP_DONE    = 120
T_LATCH        = 140
T_WGT          = 160

R_DRAIN        = 3
QUEUE_DEPTH    = 4


class Timing:

    def __init__(self, set_period, strobe_delay, word_delay):
        self.set_period = set_period
        self.strobe_delay = strobe_delay
        self.word_delay = word_delay


# set spacing, slot_start delay, cycle of each beam's word at the buffer writer
TIMING = {
    4: Timing(2, 5, (7, 8)),
    2: Timing(4, 6, (8, 10)),
}

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

TOP_NODE          = 4

REG_SIGNS         = 0x01
REG_GAIN0         = 0x02
REG_GAIN1         = 0x03
REG_LOOP_CTRL     = 0x04
REG_FORCE0        = 0x05
REG_FORCE1        = 0x06
REG_CAL_CHANNEL   = 0x07
REG_MUTE          = 0x01

DEFAULT_SIGNS     = 0xCA0CA0

STATUS_OVERFLOW   = 1 << 4
STATUS_LONG_SLOT  = 1 << 5
STATUS_ZERO_POWER = 1 << 6
STATUS_TAG_ERROR  = 1 << 8

AXIS_AZ = 0
AXIS_EL = 1


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ----------------------------------------------------------------------------
# Array geometry
# ----------------------------------------------------------------------------

def element_position(element):
    quadrant = element // 4
    k = element % 4
    row = 2 * (quadrant // 2) + k // 2
    column = 2 * (quadrant % 2) + k % 2
    return row, column


# ----------------------------------------------------------------------------
# Element bus packing
# ----------------------------------------------------------------------------

def unpack_elements(elem_data):
    samples = []
    for element in range(NUM_ELEMENTS):
        field = elem_data >> (16 * element)
        samples.append((to_signed(field >> 8, 8), to_signed(field, 8)))
    return samples


def pack_elements(samples):
    elem_data = 0
    for element, (sample_i, sample_q) in enumerate(samples):
        field = (to_unsigned(sample_i, 8) << 8) | to_unsigned(sample_q, 8)
        elem_data |= field << (16 * element)
    return elem_data


def pack_weight(weight):
    return (to_unsigned(weight[0], 12) << 12) | to_unsigned(weight[1], 12)


def pack_sum_word(beam, value):
    return (beam << 32) | (to_unsigned(value[0], 16) << 16) | to_unsigned(value[1], 16)


# ----------------------------------------------------------------------------
# Quadrant datapath
# ----------------------------------------------------------------------------

def complex_product(sample, weight):
    product_i = sample[0] * weight[0] - sample[1] * weight[1]
    product_q = sample[0] * weight[1] + sample[1] * weight[0]
    return product_i, product_q


def quadrant_partial(samples, weights, mute):
    total_i = 0
    total_q = 0
    for k in range(4):
        if (mute >> k) & 1:
            continue
        product_i, product_q = complex_product(samples[k], weights[k])
        total_i += product_i
        total_q += product_q

    # wraps only for a weight of -2048, which the engine never writes
    return (to_signed((total_i + 1) >> 1, PARTIAL_WIDTH),
            to_signed((total_q + 1) >> 1, PARTIAL_WIDTH))


# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------

def round_channel(value):
    return saturate((value + 64) >> 7, 16)


def crossbar(partials, signs):
    channels = []
    for channel in range(3):
        total_i = 0
        total_q = 0
        for quadrant in range(NUM_QUADRANTS):
            if (signs >> (4 * channel + quadrant)) & 1:
                total_i -= partials[quadrant][0]
                total_q -= partials[quadrant][1]
            else:
                total_i += partials[quadrant][0]
                total_q += partials[quadrant][1]

        # quarter turn on the difference channels
        if channel > 0:
            total_i, total_q = -total_q, total_i

        channels.append((round_channel(total_i), round_channel(total_q)))
    return channels


# ----------------------------------------------------------------------------
# Ratio detector and divider
# ----------------------------------------------------------------------------

class Detector:

    def __init__(self):
        self.count = 0
        self.sums = [[0, 0, 0] for beam in range(NUM_BEAMS)]

    def restart(self):
        self.count = 0
        self.sums = [[0, 0, 0] for beam in range(NUM_BEAMS)]

    def add(self, channels_by_beam):
        if self.count >= SLOT_WORDS:
            return
        self.count += 1
        for beam in range(NUM_BEAMS):
            total, azimuth, elevation = channels_by_beam[beam]
            sums = self.sums[beam]
            sums[0] += azimuth[0] * total[0] + azimuth[1] * total[1]
            sums[1] += elevation[0] * total[0] + elevation[1] * total[1]
            sums[2] += total[0] * total[0] + total[1] * total[1]


def divide(numerator, denominator):
    if denominator == 0:
        return 0, True
    quotient = min((abs(numerator) << 14) // denominator, 32767)
    if numerator < 0:
        quotient = -quotient
    return quotient, False


# ----------------------------------------------------------------------------
# Tracking loop
# ----------------------------------------------------------------------------

def loop_step(gradient, integrator, error, kp, ki):
    proportional = (kp * error) >> 8
    integrator = saturate(integrator + ((ki * error) >> 12), 16)
    gradient = to_unsigned(gradient - proportional - integrator, 16)
    return gradient, integrator


# ----------------------------------------------------------------------------
# Weight engine
# ----------------------------------------------------------------------------

def steering_address(gradient_az, gradient_el, element):
    row, column = element_position(element)
    phase = to_unsigned(gradient_az * column + gradient_el * row, 16)
    return ((phase + 64) >> 7) % STEER_WORDS


def engine_weight(steer_word, cal_word):
    cosine = to_signed(steer_word >> 16, 16)
    sine = to_signed(steer_word, 16)
    cal_i = to_signed(cal_word >> 12, 12)
    cal_q = to_signed(cal_word, 12)
    product_i = cosine * cal_i - sine * cal_q
    product_q = cosine * cal_q + sine * cal_i
    return limit_weight((product_i + (1 << 14)) >> 15), limit_weight((product_q + (1 << 14)) >> 15)


def limit_weight(value):
    return max(-WEIGHT_LIMIT, min(WEIGHT_LIMIT, value))


def engine_weights(gradient_az, gradient_el, steer_table, cal_table, channel):
    weights = []
    for element in range(NUM_ELEMENTS):
        address = steering_address(gradient_az, gradient_el, element)
        weights.append(engine_weight(steer_table[address], cal_table[16 * element + channel]))
    return weights


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

class Settings:

    def __init__(self):
        self.signs = DEFAULT_SIGNS
        self.gains = [0, 0]
        self.loop_ctrl = 0
        self.force = [0, 0]
        self.cal_channel = 0
        self.mute = [0] * NUM_QUADRANTS

    def copy(self):
        other = Settings()
        other.signs = self.signs
        other.gains = list(self.gains)
        other.loop_ctrl = self.loop_ctrl
        other.force = list(self.force)
        other.cal_channel = self.cal_channel
        other.mute = list(self.mute)
        return other

    def write(self, node, address, data):
        if node < NUM_QUADRANTS:
            if address == REG_MUTE:
                self.mute[node] = data & 0xF
            return
        if node != TOP_NODE:
            return
        if address == REG_SIGNS:
            self.signs = data & 0xFFFFFF
        elif address in (REG_GAIN0, REG_GAIN1):
            self.gains[address - REG_GAIN0] = data & 0xFFFFFFFF
        elif address == REG_LOOP_CTRL:
            self.loop_ctrl = data & 0xFF
        elif address in (REG_FORCE0, REG_FORCE1):
            self.force[address - REG_FORCE0] = data & 0xFFFFFFFF
        elif address == REG_CAL_CHANNEL:
            self.cal_channel = data & 0xF

    def register_writes(self):
        writes = [
            (TOP_NODE, REG_SIGNS,       self.signs),
            (TOP_NODE, REG_GAIN0,       self.gains[0]),
            (TOP_NODE, REG_GAIN1,       self.gains[1]),
            (TOP_NODE, REG_LOOP_CTRL,   self.loop_ctrl),
            (TOP_NODE, REG_FORCE0,      self.force[0]),
            (TOP_NODE, REG_FORCE1,      self.force[1]),
            (TOP_NODE, REG_CAL_CHANNEL, self.cal_channel),
        ]
        for quadrant in range(NUM_QUADRANTS):
            writes.append((quadrant, REG_MUTE, self.mute[quadrant]))
        return writes

    def beam_signs(self, beam):
        return (self.signs >> (12 * beam)) & 0xFFF

    def gain(self, beam, axis):
        shift = 16 * (1 - axis)
        kp = (self.gains[beam] >> (shift + 8)) & 0xFF
        ki = (self.gains[beam] >> shift) & 0xFF
        return kp, ki

    def hold(self, beam, axis):
        return (self.loop_ctrl >> (2 * beam + axis)) & 1

    def forced(self, beam, axis):
        return (self.loop_ctrl >> (4 + 2 * beam + axis)) & 1

    def force_value(self, beam, axis):
        return (self.force[beam] >> (16 * (1 - axis))) & 0xFFFF


# ----------------------------------------------------------------------------
# Channel buffer
# ----------------------------------------------------------------------------

def slot_words(slot):
    words = []
    for k in range(SLOT_WORDS):
        for beam in range(NUM_BEAMS):
            if k < len(slot[beam]):
                words.append(pack_sum_word(beam, slot[beam][k]))
            else:
                words.append(pack_sum_word(beam, (0, 0)))
    return words


def ready_function(stalls):
    def ready(cycle):
        return not any(start <= cycle < start + length for start, length in stalls)
    return ready


class DrainResult:

    def __init__(self):
        self.words = []
        self.cycles = []
        self.overflow = False
        self.long_slot = False
        self.lead = None
        self.cuts = []
        self.dropped = []


class ChannelBuffer:
    """Writer, drain and output queue of both beams, one call per core cycle."""

    def __init__(self, ready):
        self.ready = ready
        self.result = DrainResult()
        self.memory = [[0] * (NUM_BEAMS * SLOT_WORDS) for half in range(2)]

        # writer
        self.started = False
        self.half = 0
        self.index = 0
        self.slot = -1

        # complete halves
        self.closing = False
        self.closing_length = 0
        self.closing_slot = None
        self.waiting = None

        # drain
        self.draining = None
        self.position = 0
        self.lost = False
        self.read_cycles = {}

        # Reads in flight and queued words, as (first cycle at the port, word).
        # A half is taken at the write edge of beam 1's strobe word and read
        # from the next cycle on, so a read reaches the port R_DRAIN cycles later.
        self.queue = []
        self.occupancy = 0

    def idle(self):
        return (self.draining is None and self.waiting is None and not self.closing
                and self.occupancy == 0)

    # A collision before the first read drops the half, so the drain takes
    # the next one on time instead of one cycle late for ever.
    def abandons(self, collision):
        return collision and self.position == 0

    def step(self, cycle, word):
        result = self.result
        valid = word is not None
        beam, slot_flag, data = word if valid else (0, False, 0)

        # writer
        strobe_word = valid and slot_flag and beam == 0
        write = valid and (strobe_word or (self.started and self.index < SLOT_WORDS))
        write_half = 1 - self.half if strobe_word else self.half
        write_position = 0 if strobe_word else NUM_BEAMS * self.index + beam
        write_slot = self.slot + 1 if strobe_word else self.slot
        if valid and self.started and not strobe_word and self.index >= SLOT_WORDS:
            result.long_slot = True

        # complete and waiting halves
        completed = None
        if self.closing and valid and beam == 1 and slot_flag:
            completed = (self.closing_slot, self.closing_length, 1 - self.half)
        if strobe_word and self.waiting is not None:
            result.overflow = True
            result.dropped.append(self.waiting[0])
            self.waiting = None
        candidate = completed or self.waiting

        # output port
        pop = bool(self.queue) and self.queue[0][0] <= cycle and self.ready(cycle)
        if pop:
            result.cycles.append(cycle)
            result.words.append(self.queue.pop(0)[1])

        # The write may not reach a word the drain has not read; a read at the
        # same edge as the write counts as unread.
        collision = (write and self.draining is not None and not self.lost
                     and write_half == self.draining[2] and self.position <= write_position)

        abandon = self.abandons(collision)
        if abandon:
            result.overflow = True
            result.dropped.append(self.draining[0])
        elif collision:
            result.overflow = True
            result.cuts.append((self.draining[0], self.position))

        # drain read
        issue = self.draining is not None and self.occupancy < QUEUE_DEPTH and not abandon
        last_issue = issue and self.position == NUM_BEAMS * SLOT_WORDS - 1

        if issue:
            slot, length, half = self.draining
            zero = self.lost or collision or self.position // NUM_BEAMS >= length
            value = 0 if zero else self.memory[half][self.position]
            self.queue.append((cycle + R_DRAIN, ((self.position % NUM_BEAMS) << 32) | value))
            self.read_cycles[(slot, self.position)] = cycle

        # lead of every write over the read of the older slot in its half
        if write and write_slot >= 2:
            read = self.read_cycles.get((write_slot - 2, write_position))
            if read is not None and read < cycle:
                lead = cycle - read
                if result.lead is None or lead < result.lead:
                    result.lead = lead

        # next state of the drain
        take = candidate is not None and (self.draining is None or last_issue)
        self.occupancy += int(issue) - int(pop)
        if take:
            self.draining = candidate
            self.position = 0
            self.lost = False
            self.waiting = None
        else:
            if issue:
                self.position += 1
            if last_issue or abandon:
                self.draining = None
            if collision:
                self.lost = True
            self.waiting = candidate

        # next state of the writer
        if strobe_word:
            self.closing = self.started
            self.closing_length = self.index
            self.closing_slot = self.slot
            self.started = True
            self.half = 1 - self.half
            self.index = 0
            self.slot += 1
        else:
            if valid and beam == 1:
                self.closing = False
            if write and beam == 1:
                self.index += 1
        if write:
            self.memory[write_half][write_position] = data


def drain(stream, timing, stalls=(), buffer_type=ChannelBuffer):
    """Words at the sum port for a stream of (cycle, strobe, sum words) sets."""
    inputs = {}
    for cycle, strobe, words in stream:
        for beam in range(NUM_BEAMS):
            inputs[cycle + timing.word_delay[beam]] = (beam, strobe, words[beam])

    buffer = buffer_type(ready_function(stalls))
    last_input = max(inputs) if inputs else 0
    last_stall = max([start + length for start, length in stalls] + [0])
    cycle = 0
    while cycle <= max(last_input, last_stall) or not buffer.idle():
        buffer.step(cycle, inputs.get(cycle))
        cycle += 1
    return buffer.result


# ----------------------------------------------------------------------------
# Beamformer
# ----------------------------------------------------------------------------

class Sequence:
    """Work started by one strobe, from the ratios to the weight writes."""

    def __init__(self, index, measurement, settings):
        self.index = index
        self.measurement = measurement
        self.settings = settings
        self.weights = None


class Beamformer:

    def __init__(self, steer_tables, cal_tables, num_cmul=4, loop_function=loop_step, stalls=()):
        self.steer_tables = steer_tables
        self.cal_tables = cal_tables
        self.timing = TIMING[num_cmul]
        self.loop_function = loop_function
        self.stalls = list(stalls)

        self.staged = Settings()
        self.applied = Settings()

        zero_set = [(0, 0)] * NUM_ELEMENTS
        self.active = [list(zero_set) for beam in range(NUM_BEAMS)]
        self.shadow = [list(zero_set) for beam in range(NUM_BEAMS)]
        self.armed = [False] * NUM_BEAMS

        self.gradient = [[0, 0] for beam in range(NUM_BEAMS)]
        self.integrator = [[0, 0] for beam in range(NUM_BEAMS)]

        self.detector = Detector()
        self.events = []
        self.set_count = 0
        self.started = False

        self.slots = []
        self.current_slot = None
        self.strobe_cycles = []
        self.stream = []

        self.long_slot = False
        self.zero_power = [False] * NUM_BEAMS

        self.gradient_lines = []
        self.weight_log = []
        self.measurement_log = []
        self.write_log = []
        self.drain_result = None

    # ring access
    def ring_write(self, node, address, data):
        self.staged.write(node, address, data)

    # sequence events, in cycle order
    def _schedule(self, cycle, kind, sequence, *details):
        self.events.append((cycle, len(self.events), kind, sequence) + details)

    def _run_events(self, before):
        self.events.sort(key=lambda event: event[:2])
        while self.events and self.events[0][0] < before:
            self._execute(self.events.pop(0))

    def _cancel(self, after):
        self.events = [event for event in self.events if event[0] <= after]

    def _execute(self, event):
        cycle, _, kind, sequence = event[:4]
        if kind == "zero_power":
            self.zero_power[event[4]] = True
        elif kind == "commit":
            self.gradient, self.integrator = self._loop_update(sequence)
            self.gradient_lines[sequence.index] = [list(axes) for axes in self.gradient]
        elif kind == "latch":
            channel = sequence.settings.cal_channel
            sequence.weights = [engine_weights(self.gradient[beam][AXIS_AZ], self.gradient[beam][AXIS_EL],
                                               self.steer_tables[beam], self.cal_tables[beam], channel)
                                for beam in range(NUM_BEAMS)]
        elif kind == "write":
            beam, element = event[4], event[5]
            weight = sequence.weights[beam][element]
            self.shadow[beam][element] = weight
            if element == 0:
                self.armed[beam] = False
            if element == NUM_ELEMENTS - 1:
                self.armed[beam] = True
            self.write_log.append((cycle, sequence.index, beam, element, weight))

    # loop update of one sequence, from the gradients in use at its commit
    def _loop_update(self, sequence):
        settings = sequence.settings
        measurement = sequence.measurement
        ratios = self._ratios(measurement)
        gradient = [list(axes) for axes in self.gradient]
        integrator = [list(axes) for axes in self.integrator]
        for beam in range(NUM_BEAMS):
            measured = measurement is not None and measurement[beam][2] != 0
            for axis in (AXIS_AZ, AXIS_EL):
                if settings.forced(beam, axis):
                    gradient[beam][axis] = settings.force_value(beam, axis)
                    integrator[beam][axis] = 0
                elif measured and not settings.hold(beam, axis):
                    kp, ki = settings.gain(beam, axis)
                    gradient[beam][axis], integrator[beam][axis] = self.loop_function(
                        gradient[beam][axis], integrator[beam][axis], ratios[beam][axis], kp, ki)
        return gradient, integrator

    def _ratios(self, measurement):
        ratios = [[0, 0] for beam in range(NUM_BEAMS)]
        if measurement is not None:
            for beam in range(NUM_BEAMS):
                for axis in (AXIS_AZ, AXIS_EL):
                    ratios[beam][axis] = divide(measurement[beam][axis], measurement[beam][2])[0]
        return ratios

    # strobe set
    def _strobe(self, cycle):
        self._run_events(cycle)

        for beam in range(NUM_BEAMS):
            if self.armed[beam]:
                self.active[beam] = list(self.shadow[beam])
                self.armed[beam] = False

        # The sequencer hears of the strobe strobe_delay cycles late, so work
        # of the old sequence due up to then still happens, after the swap.
        self._cancel(cycle + self.timing.strobe_delay)
        self.applied = self.staged.copy()
        self.weight_log.append([list(weights) for weights in self.active])

        measurement = None
        if self.started:
            measurement = [list(sums) for sums in self.detector.sums]
            self.slots.append(self.current_slot)
        self.detector.restart()
        self.current_slot = [[] for beam in range(NUM_BEAMS)]
        self.strobe_cycles.append(cycle)
        self.started = True
        self.measurement_log.append((measurement, self._ratios(measurement)))

        sequence = Sequence(len(self.gradient_lines), measurement, self.applied)
        self.gradient_lines.append(None)
        if measurement is not None:
            for beam in range(NUM_BEAMS):
                if measurement[beam][2] == 0:
                    pulse = T_RATIO + RATIO_CYCLES * (2 * beam + 1) + 1
                    self._schedule(cycle + pulse, "zero_power", sequence, beam)
        self._schedule(cycle + T_LOOP_DONE, "commit", sequence)
        self._schedule(cycle + T_LATCH, "latch", sequence)
        for beam in range(NUM_BEAMS):
            for element in range(NUM_ELEMENTS):
                self._schedule(cycle + T_WGT + 16 * beam + element, "write", sequence, beam, element)

    # one accepted element set on the pins
    def present(self, elem_data, strobe):
        cycle = self.set_count * self.timing.set_period
        self.set_count += 1
        if strobe:
            self._strobe(cycle)

        samples = unpack_elements(elem_data)
        channels_by_beam = []
        for beam in range(NUM_BEAMS):
            partials = []
            for quadrant in range(NUM_QUADRANTS):
                quadrant_samples = samples[4 * quadrant:4 * quadrant + 4]
                quadrant_weights = self.active[beam][4 * quadrant:4 * quadrant + 4]
                partials.append(quadrant_partial(quadrant_samples, quadrant_weights,
                                                 self.applied.mute[quadrant]))
            channels_by_beam.append(crossbar(partials, self.applied.beam_signs(beam)))

        sums = [pack_sum_word(0, channels_by_beam[beam][0]) for beam in range(NUM_BEAMS)]
        self.stream.append((cycle, bool(strobe), sums))
        if not self.started:
            return channels_by_beam

        self.detector.add(channels_by_beam)
        if len(self.current_slot[0]) < SLOT_WORDS:
            for beam in range(NUM_BEAMS):
                self.current_slot[beam].append(channels_by_beam[beam][0])
        else:
            self.long_slot = True
        return channels_by_beam

    # end of traffic
    def finish(self):
        self._run_events(1 << 62)
        self.drain_result = drain(self.stream, self.timing, self.stalls)

    # expected results
    @property
    def gradient_log(self):
        lines = []
        previous = [[0, 0] for beam in range(NUM_BEAMS)]
        for line in self.gradient_lines:
            previous = line if line is not None else previous
            lines.append(previous)
        return lines

    def sum_words(self):
        return list(self.drain_result.words)

    def padded_words(self):
        words = []
        for slot in self.slots:
            words.extend(slot_words(slot))
        return words

    def status(self):
        value = 0
        if self.drain_result.overflow:
            value |= STATUS_OVERFLOW
        if self.drain_result.long_slot:
            value |= STATUS_LONG_SLOT
        for beam in range(NUM_BEAMS):
            if self.zero_power[beam]:
                value |= STATUS_ZERO_POWER << beam
        return value

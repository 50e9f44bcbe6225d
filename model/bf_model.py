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
SET_PERIOD     = 2

T_LOOP_DONE    = 120
T_LATCH        = 140
T_WGT          = 160

R_DRAIN        = 4
WRITE_EDGE     = 8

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
    return (total_i + 1) >> 1, (total_q + 1) >> 1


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
    return saturate((product_i + (1 << 14)) >> 15, 12), saturate((product_q + (1 << 14)) >> 15, 12)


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
# Channel buffer sequence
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


def cut_sum_words(words, cuts):
    """Zero the rest of each cut slot; cuts are (slot, position) pairs."""
    result = list(words)
    slot_length = SLOT_WORDS * NUM_BEAMS
    for slot, position in cuts:
        for index in range(slot * slot_length + position, (slot + 1) * slot_length):
            result[index] = (index % NUM_BEAMS) << 32
    return result


def drain_margin(strobe_cycles, slot_lengths, set_period=SET_PERIOD):
    """Smallest lead in cycles of the drain over the writer, with sum_ready always 1."""
    margin = None
    drain_free = 0
    drain_start = []
    for slot in range(len(slot_lengths) - 1):
        first_word = strobe_cycles[slot + 1] + WRITE_EDGE + 1 + R_DRAIN
        start = max(first_word, drain_free)
        drain_start.append(start)
        drain_free = start + SLOT_WORDS * NUM_BEAMS

    # the writer of slot m + 2 reuses the half of slot m
    for slot in range(len(slot_lengths) - 2):
        later = slot + 2
        for k in range(min(slot_lengths[later], SLOT_WORDS)):
            for beam in range(NUM_BEAMS):
                write = strobe_cycles[later] + set_period * k + WRITE_EDGE + beam
                read = drain_start[slot] + 2 * k + beam
                if margin is None or write - read < margin:
                    margin = write - read
    return margin


# ----------------------------------------------------------------------------
# Beamformer
# ----------------------------------------------------------------------------

class Beamformer:

    def __init__(self, steer_tables, cal_tables, set_period=SET_PERIOD, loop_function=loop_step):
        self.steer_tables = steer_tables
        self.cal_tables = cal_tables
        self.set_period = set_period
        self.loop_function = loop_function

        self.staged = Settings()
        self.applied = Settings()

        zero_set = [(0, 0)] * NUM_ELEMENTS
        self.active = [list(zero_set) for beam in range(NUM_BEAMS)]
        self.shadow = [list(zero_set) for beam in range(NUM_BEAMS)]
        self.armed = [False] * NUM_BEAMS

        self.gradient = [[0, 0] for beam in range(NUM_BEAMS)]
        self.integrator = [[0, 0] for beam in range(NUM_BEAMS)]
        self.latched = None

        self.detector = Detector()
        self.events = []
        self.set_count = 0
        self.started = False

        self.slots = []
        self.current_slot = None
        self.current_length = 0
        self.slot_lengths = []
        self.strobe_cycles = []

        self.long_slot = False
        self.zero_power = [False] * NUM_BEAMS

        self.gradient_log = []
        self.weight_log = []
        self.measurement_log = []

    # ring access
    def ring_write(self, node, address, data):
        self.staged.write(node, address, data)

    # event queue
    def _run_events(self, cycle, inclusive):
        remaining = []
        for event in self.events:
            if event[0] < cycle or (inclusive and event[0] == cycle):
                self._execute(event)
            else:
                remaining.append(event)
        self.events = remaining

    def _execute(self, event):
        kind = event[1]
        if kind == "commit":
            self.gradient = event[2]
            self.integrator = event[3]
        elif kind == "latch":
            channel = self.applied.cal_channel
            self.latched = [engine_weights(self.gradient[beam][AXIS_AZ], self.gradient[beam][AXIS_EL],
                                           self.steer_tables[beam], self.cal_tables[beam], channel)
                            for beam in range(NUM_BEAMS)]
        elif kind == "write":
            beam, element = event[2], event[3]
            self.shadow[beam][element] = self.latched[beam][element]
            if element == 0:
                self.armed[beam] = False
            if element == NUM_ELEMENTS - 1:
                self.armed[beam] = True

    # loop update of one sequence
    def _loop_update(self, measurement):
        gradient = [list(axes) for axes in self.gradient]
        integrator = [list(axes) for axes in self.integrator]
        ratios = [[0, 0] for beam in range(NUM_BEAMS)]
        for beam in range(NUM_BEAMS):
            power_zero = False
            if measurement is not None:
                for axis in (AXIS_AZ, AXIS_EL):
                    ratios[beam][axis], power_zero = divide(measurement[beam][axis], measurement[beam][2])
                if power_zero:
                    self.zero_power[beam] = True

            for axis in (AXIS_AZ, AXIS_EL):
                if self.applied.forced(beam, axis):
                    gradient[beam][axis] = self.applied.force_value(beam, axis)
                    integrator[beam][axis] = 0
                elif measurement is None or power_zero or self.applied.hold(beam, axis):
                    continue
                else:
                    kp, ki = self.applied.gain(beam, axis)
                    gradient[beam][axis], integrator[beam][axis] = self.loop_function(
                        gradient[beam][axis], integrator[beam][axis], ratios[beam][axis], kp, ki)
        return gradient, integrator, ratios

    # strobe set
    def _strobe(self, cycle):
        self._run_events(cycle, inclusive=False)

        for beam in range(NUM_BEAMS):
            if self.armed[beam]:
                self.active[beam] = list(self.shadow[beam])
                self.armed[beam] = False

        # same-cycle writes land after the swap decision
        self._run_events(cycle, inclusive=True)
        self.events = []
        self.applied = self.staged.copy()

        if self.started:
            self.gradient_log.append([list(axes) for axes in self.gradient])
        self.weight_log.append([list(weights) for weights in self.active])

        measurement = None
        if self.started:
            measurement = [list(sums) for sums in self.detector.sums]
            self.slots.append(self.current_slot)
            self.slot_lengths.append(self.current_length)
        self.detector.restart()
        self.current_slot = [[] for beam in range(NUM_BEAMS)]
        self.current_length = 0
        self.strobe_cycles.append(cycle)
        self.started = True

        gradient, integrator, ratios = self._loop_update(measurement)
        self.measurement_log.append((measurement, ratios))
        self.events.append((cycle + T_LOOP_DONE, "commit", gradient, integrator))
        self.events.append((cycle + T_LATCH, "latch"))
        for beam in range(NUM_BEAMS):
            for element in range(NUM_ELEMENTS):
                self.events.append((cycle + T_WGT + 16 * beam + element, "write", beam, element))

    # one element set on the pins
    def present(self, elem_data, strobe):
        cycle = self.set_count * self.set_period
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

        if not self.started:
            return channels_by_beam

        self.detector.add(channels_by_beam)
        self.current_length += 1
        if len(self.current_slot[0]) < SLOT_WORDS:
            for beam in range(NUM_BEAMS):
                self.current_slot[beam].append(channels_by_beam[beam][0])
        else:
            self.long_slot = True
        return channels_by_beam

    # end of traffic
    def finish(self):
        self._run_events(1 << 62, inclusive=True)
        self.events = []
        if self.started:
            self.gradient_log.append([list(axes) for axes in self.gradient])

    # expected results
    def sum_words(self):
        words = []
        for slot in self.slots:
            words.extend(slot_words(slot))
        return words

    def status(self):
        value = 0
        if self.long_slot:
            value |= STATUS_LONG_SLOT
        for beam in range(NUM_BEAMS):
            if self.zero_power[beam]:
                value |= STATUS_ZERO_POWER << beam
        return value

# ============================================================================
# gen_cases.py
# Generator of the testbench case files
# ============================================================================

import argparse
import math
import os
import shutil
import sys

import bf_model as model

# ----------------------------------------------------------------------------
# Signal and table parameters
# ----------------------------------------------------------------------------

CAL_GAIN        = 0.9
ELEMENT_GAIN    = 0.05
ELEMENT_PHASE   = 0.10
CHANNEL_GAIN    = 0.01
CHANNEL_PHASE   = 0.02

TABLE_SEED      = 0x5EED_0001
MARGIN_SETS     = 128
FRAME_SETS      = 16
MIN_DRAIN_LEAD  = 64
SHORT_STALL     = (1100, 100)
LONG_STALL      = (2100, 600)
LOCK_STALL      = (2100, 510)

# Cases whose short slots leave the drain more than a slot behind
OVERFLOW_CASES  = ("arming",)


# ----------------------------------------------------------------------------
# Pseudo-random source
# ----------------------------------------------------------------------------

class RandomSource:
    """xorshift64*, so that the cases repeat on any Python version."""

    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFFFFFFFFFF) or 1

    def next(self):
        x = self.state
        x ^= (x >> 12)
        x ^= (x << 25) & 0xFFFFFFFFFFFFFFFF
        x ^= (x >> 27)
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF

    def uniform(self):
        return (self.next() >> 11) / float(1 << 53)

    def symmetric(self, limit):
        return limit * (2.0 * self.uniform() - 1.0)

    def gaussian(self, sigma):
        # Irwin-Hall sum of four uniforms, scaled to unit variance
        total = self.uniform() + self.uniform() + self.uniform() + self.uniform() - 2.0
        return sigma * total * math.sqrt(3.0)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def steering_table():
    table = []
    for k in range(model.STEER_WORDS):
        angle = 2.0 * math.pi * k / model.STEER_WORDS
        cosine = round(32767 * math.cos(angle))
        sine = round(32767 * math.sin(angle))
        table.append((model.to_unsigned(cosine, 16) << 16) | model.to_unsigned(sine, 16))
    return table


def element_errors():
    source = RandomSource(TABLE_SEED)
    errors = []
    for element in range(model.NUM_ELEMENTS):
        gain = 1.0 + source.symmetric(ELEMENT_GAIN)
        phase = source.symmetric(ELEMENT_PHASE)
        errors.append(complex(gain * math.cos(phase), gain * math.sin(phase)))
    return errors


def calibration_table(beam, errors):
    source = RandomSource(TABLE_SEED + 1 + beam)
    table = []
    for element in range(model.NUM_ELEMENTS):
        for channel in range(16):
            gain = CAL_GAIN * (1.0 + source.symmetric(CHANNEL_GAIN)) / abs(errors[element])
            phase = source.symmetric(CHANNEL_PHASE) - math.atan2(errors[element].imag, errors[element].real)
            cal_i = model.saturate(round(2048 * gain * math.cos(phase)), 12)
            cal_q = model.saturate(round(2048 * gain * math.sin(phase)), 12)
            table.append((model.to_unsigned(cal_i, 12) << 12) | model.to_unsigned(cal_q, 12))
    return table


def flat_calibration_table():
    value = round(2048 * CAL_GAIN)
    return [value << 12] * model.CAL_WORDS


# ----------------------------------------------------------------------------
# Element signals
# ----------------------------------------------------------------------------

class Target:

    def __init__(self, amplitude, phase_az, phase_el, doppler, start_phase=0.0):
        self.amplitude = amplitude
        self.phase_az = phase_az
        self.phase_el = phase_el
        self.doppler = doppler
        self.start_phase = start_phase

    def gradient(self):
        """Gradients that point a beam at this target, in 1/65536 turn."""
        scale = 65536 / (2.0 * math.pi)
        return (model.to_unsigned(round(-self.phase_az * scale), 16),
                model.to_unsigned(round(-self.phase_el * scale), 16))


def signal_sets(targets, count, first_index, noise_sigma, source, errors):
    sets = []
    for n in range(first_index, first_index + count):
        samples = []
        for element in range(model.NUM_ELEMENTS):
            row, column = model.element_position(element)
            value = complex(0.0, 0.0)
            for target in targets:
                angle = target.phase_az * column + target.phase_el * row + target.doppler * n + target.start_phase
                value += target.amplitude * complex(math.cos(angle), math.sin(angle))
            value *= errors[element]
            if noise_sigma > 0.0:
                value += complex(source.gaussian(noise_sigma), source.gaussian(noise_sigma))
            samples.append((model.saturate(round(value.real), 8), model.saturate(round(value.imag), 8)))
        sets.append(model.pack_elements(samples))
    return sets


# ----------------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------------

def traffic(slot_lengths, targets, noise_sigma, seed, leading=0, zero_slots=()):
    source = RandomSource(seed)
    errors = element_errors()
    sets = []
    index = 0

    # sets ahead of the first strobe
    for data in signal_sets(targets, leading, index, noise_sigma, source, errors):
        sets.append((data, 0))
    index += leading

    for slot, length in enumerate(slot_lengths):
        if slot in zero_slots:
            block = [0] * length
        else:
            block = signal_sets(targets, length, index, noise_sigma, source, errors)
        for k, data in enumerate(block):
            sets.append((data, 1 if k == 0 else 0))
        index += length

    # closing strobe
    for data in signal_sets(targets, 1, index, noise_sigma, source, errors):
        sets.append((data, 1))
    return sets


def gains(kp_az, ki_az, kp_el, ki_el):
    return (kp_az << 24) | (ki_az << 16) | (kp_el << 8) | ki_el


def gradient_word(gradient_az, gradient_el):
    return (gradient_az << 16) | gradient_el


def slot_start(slot_lengths, slot):
    return sum(slot_lengths[:slot])


# ----------------------------------------------------------------------------
# Targets and gains
# ----------------------------------------------------------------------------

# Target B sits in the first null of a beam on target A, in both axes.
TARGET_A    = Target(50, 0.30, -0.20, 0.37)
TARGET_B    = Target(40, 0.30 - math.pi / 2, -0.20 + math.pi / 2, -0.71, 1.0)
START_B     = (0.20, -0.15)
TRACK_GAINS = gains(50, 2, 50, 2)


def start_beam_1(settings, release_set=8):
    """Force beam 1 next to target B for the first slot, then let it track."""
    scale = 65536 / (2.0 * math.pi)
    gradient_az, gradient_el = TARGET_B.gradient()
    start_az = model.to_unsigned(gradient_az + round(START_B[0] * scale), 16)
    start_el = model.to_unsigned(gradient_el + round(START_B[1] * scale), 16)
    settings.force[1] = gradient_word(start_az, start_el)
    settings.loop_ctrl |= 0xC0
    return [(release_set, model.TOP_NODE, model.REG_LOOP_CTRL, settings.loop_ctrl & ~0xC0)]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    settings = model.Settings()
    settings.gains = [0, TRACK_GAINS]
    settings.loop_ctrl = 0x30
    settings.force[0] = gradient_word(*TARGET_A.gradient())
    settings.cal_channel = 5
    ring = start_beam_1(settings)
    lengths = [256] * 6
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 6.0, 101), ring, []


def case_tracking():
    settings = model.Settings()
    settings.gains = [TRACK_GAINS, TRACK_GAINS]
    settings.cal_channel = 3
    ring = start_beam_1(settings)
    lengths = [256] * 22

    # hold beam 1 and pull beam 0 off in azimuth, then release both
    forced_az = model.to_unsigned(TARGET_A.gradient()[0] + 0x200, 16)
    ring += [
        (slot_start(lengths, 14) + 8, model.TOP_NODE, model.REG_FORCE0,    gradient_word(forced_az, 0)),
        (slot_start(lengths, 14) + 8, model.TOP_NODE, model.REG_LOOP_CTRL, 0x1C),
        (slot_start(lengths, 17) + 8, model.TOP_NODE, model.REG_LOOP_CTRL, 0x00),
    ]
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 102), ring, []


def case_strobes():
    settings = model.Settings()
    settings.gains = [TRACK_GAINS, TRACK_GAINS]
    ring = start_beam_1(settings)
    lengths = [256, 256, 55, 300, 512, 88, 256]
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 103), ring, []


def case_mute():
    settings = model.Settings()
    settings.gains = [TRACK_GAINS, 0]
    settings.mute = [0x2, 0x0, 0x0, 0x0]
    ring = start_beam_1(settings)
    lengths = [256] * 5
    ring += [
        (slot_start(lengths, 1) + 8, 1, model.REG_MUTE, 0x4),
        (slot_start(lengths, 1) + 8, 2, model.REG_MUTE, 0xF),
        (slot_start(lengths, 1) + 8, 3, model.REG_MUTE, 0x1),
    ]
    for quadrant in range(model.NUM_QUADRANTS):
        ring.append((slot_start(lengths, 3) + 8, quadrant, model.REG_MUTE, 0x0))
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 104), ring, []


def case_zero_power():
    settings = model.Settings()
    settings.gains = [gains(50, 8, 50, 8), gains(50, 8, 50, 8)]
    ring = start_beam_1(settings)
    lengths = [256] * 6
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 105, zero_slots=(3,)), ring, []


def case_signs():
    settings = model.Settings()
    settings.gains = [TRACK_GAINS, 0]
    ring = start_beam_1(settings)
    lengths = [256] * 5
    ring.append((slot_start(lengths, 1) + 8, model.TOP_NODE, model.REG_SIGNS, 0xCA135F))
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 106), ring, []


def case_reset():
    settings = model.Settings()
    lengths = [256, 256]
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 107, leading=8), [], []


# Case reset with every quadrant muting a different mix of elements
def case_reset_mute():
    settings, sets, ring, stalls = case_reset()
    settings.mute = [0x9, 0x2, 0x6, 0xC]
    return settings, sets, ring, stalls


def case_stall():
    settings = model.Settings()
    settings.gains = [0, TRACK_GAINS]
    settings.loop_ctrl = 0x30
    settings.force[0] = gradient_word(*TARGET_A.gradient())
    ring = start_beam_1(settings)
    lengths = [256] * 8
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 108), ring, [SHORT_STALL, LONG_STALL]


# A stall of exactly 510 cycles leaves the drain starting every later half one
# cycle before the writer returns to it, unless the first of them is dropped.
def case_stall_510():
    settings = model.Settings()
    settings.gains = [0, TRACK_GAINS]
    settings.loop_ctrl = 0x30
    settings.force[0] = gradient_word(*TARGET_A.gradient())
    ring = start_beam_1(settings)
    lengths = [256] * 8
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 109), ring, [LOCK_STALL]


# The first 84-set slot ends with 14 of beam 0's 16 weights written, so
# neither beam is armed at its closing strobe. The 94-set slot ends before
# beam 1's element 15 lands, so beam 1 stays armed across the second 84-set
# slot and swaps at its end, after beam 0's element 0 of the new sequence.
def case_arming():
    settings = model.Settings()
    settings.gains = [TRACK_GAINS, TRACK_GAINS]
    ring = start_beam_1(settings)
    lengths = [256, 256, 84, 256, 94, 84, 256, 256]
    return settings, traffic(lengths, [TARGET_A, TARGET_B], 3.0, 110), ring, []


CASES = [
    ("workload",   case_workload),
    ("tracking",   case_tracking),
    ("strobes",    case_strobes),
    ("mute",       case_mute),
    ("zero_power", case_zero_power),
    ("signs",      case_signs),
    ("reset",      case_reset),
    ("reset_mute", case_reset_mute),
    ("stall",      case_stall),
    ("stall_510",  case_stall_510),
    ("arming",     case_arming),
]


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

def run_case(settings, sets, ring, stalls, steer_tables, cal_tables):
    beamformer = model.Beamformer(steer_tables, cal_tables, stalls=stalls)
    for node, address, data in settings.register_writes():
        beamformer.ring_write(node, address, data)

    pending = sorted(ring, key=lambda write: write[0])
    for index, (data, strobe) in enumerate(sets):
        beamformer.present(data, strobe)
        while pending and pending[0][0] == index:
            beamformer.ring_write(*pending.pop(0)[1:])
    beamformer.finish()
    return beamformer


def check_case(name, sets, ring, beamformer):
    strobe_sets = [index for index, (data, strobe) in enumerate(sets) if strobe]

    # timed writes must settle before the strobe that applies them
    for position, write in enumerate(ring):
        queued = sum(1 for earlier in ring[:position] if earlier[0] == write[0])
        later = [index for index in strobe_sets if index > write[0]]
        if not later or later[0] - write[0] < MARGIN_SETS + FRAME_SETS * queued:
            raise ValueError("%s: ring write at set %d is too close to a strobe" % (name, write[0]))

    # without stalls the drain must keep clear of the writer by a margin
    free = model.drain(beamformer.stream, beamformer.timing)
    if name in OVERFLOW_CASES:
        if not free.overflow:
            raise ValueError("%s: channel buffer does not overflow" % name)
        return free.lead
    if free.overflow:
        raise ValueError("%s: channel buffer overflows without a stall" % name)
    if free.words != beamformer.padded_words():
        raise ValueError("%s: drain differs from the padded slots" % name)
    if free.lead is not None and free.lead < MIN_DRAIN_LEAD:
        raise ValueError("%s: drain leads the writer by only %d cycles" % (name, free.lead))
    return free.lead


# ----------------------------------------------------------------------------
# File output
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def weights_value(active):
    value = 0
    for beam in range(model.NUM_BEAMS):
        for element in range(model.NUM_ELEMENTS):
            value |= model.pack_weight(active[beam][element]) << (24 * (16 * beam + element))
    return value


def gradient_value(gradient):
    return (gradient[0][0] << 48) | (gradient[0][1] << 32) | (gradient[1][0] << 16) | gradient[1][1]


def write_case(folder, settings, sets, ring, stalls, tables, beamformer):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    steer_tables, cal_tables = tables
    config = settings.register_writes()
    words = beamformer.sum_words()

    write_hex(os.path.join(folder, "elem.hex"), [(strobe << 256) | data for data, strobe in sets], 66)
    write_hex(os.path.join(folder, "config.hex"),
              [(node << 40) | (address << 32) | data for node, address, data in config], 12)
    write_hex(os.path.join(folder, "ring.hex"),
              [(index << 48) | (node << 40) | (address << 32) | data for index, node, address, data in ring], 16)
    for beam in range(model.NUM_BEAMS):
        write_hex(os.path.join(folder, "steer%d.hex" % beam), steer_tables[beam], 8)
        write_hex(os.path.join(folder, "cal%d.hex" % beam), cal_tables[beam], 8)
    write_hex(os.path.join(folder, "sum.hex"), words, 9)
    write_hex(os.path.join(folder, "gradient.hex"), [gradient_value(line) for line in beamformer.gradient_log], 16)
    write_hex(os.path.join(folder, "weights.hex"), [weights_value(line) for line in beamformer.weight_log], 192)
    write_hex(os.path.join(folder, "status.hex"), [beamformer.status()], 8)
    if stalls:
        write_hex(os.path.join(folder, "stall.hex"), [(start << 32) | length for start, length in stalls], 16)
    write_hex(os.path.join(folder, "counts.hex"),
              [len(sets), len(words), len(beamformer.strobe_cycles), len(ring), len(config)], 8)


def shared_tables():
    errors = element_errors()
    steer = steering_table()
    return [steer, steer], [calibration_table(beam, errors) for beam in range(model.NUM_BEAMS)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append")
    parser.add_argument("--stall", action="append", metavar="START,LENGTH",
                        help="sum_ready low from cycle START for LENGTH cycles, replaces the case's stalls")
    arguments = parser.parse_args()

    tables = shared_tables()
    for name, builder in CASES:
        if arguments.case and name not in arguments.case:
            continue
        settings, sets, ring, stalls = builder()
        if arguments.stall:
            stalls = [tuple(int(field) for field in stall.split(",")) for stall in arguments.stall]
        beamformer = run_case(settings, sets, ring, stalls, *tables)
        lead = check_case(name, sets, ring, beamformer)
        write_case(os.path.join(arguments.out, name), settings, sets, ring, stalls, tables, beamformer)
        print("%-10s  sets %5d  words %6d  strobes %3d  drain lead %s"
              % (name, len(sets), len(beamformer.sum_words()), len(beamformer.strobe_cycles), lead))
    return 0


if __name__ == "__main__":
    sys.exit(main())

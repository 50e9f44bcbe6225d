# ============================================================================
# test_model.py
# Checks of the reference model
# ============================================================================

import filecmp
import math
import os
import sys
import tempfile

import bf_model as model
import gen_cases

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

RATIO_TOLERANCE = 0.0005
TRACK_TOLERANCE = 128
TRACK_SLOTS     = 20
CONVERGED_LINE  = 5
TRACK_GAINS     = gen_cases.gains(50, 2, 50, 2)
PLANE_WAVE      = gen_cases.Target(100, 0.30, -0.20, 0.05)
FLAT_ERRORS     = [complex(1.0, 0.0)] * model.NUM_ELEMENTS
STEER_TABLE     = gen_cases.steering_table()
FLAT_CAL        = gen_cases.flat_calibration_table()


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def unrotated_crossbar(partials, signs):
    # undo the quarter turn after rounding, as a crossbar without it would see
    channels = model.crossbar(partials, signs)
    return [channels[0]] + [(value[1], -value[0]) for value in channels[1:]]


def slot_ratios(sets, weights, crossbar_function):
    detector = model.Detector()
    for data in sets:
        samples = model.unpack_elements(data)
        channels_by_beam = []
        for beam in range(model.NUM_BEAMS):
            partials = [model.quadrant_partial(samples[4 * q:4 * q + 4], weights[4 * q:4 * q + 4], 0)
                        for q in range(model.NUM_QUADRANTS)]
            channels_by_beam.append(crossbar_function(partials, model.DEFAULT_SIGNS & 0xFFF))
        detector.add(channels_by_beam)
    sums = detector.sums[0]
    return model.divide(sums[0], sums[2])[0] / 16384.0, model.divide(sums[1], sums[2])[0] / 16384.0


def plane_wave_sets(target, count, first_index=0):
    return gen_cases.signal_sets([target], count, first_index, 0.0, None, FLAT_ERRORS)


def run(slot_lengths, settings, target=PLANE_WAVE, loop_function=model.loop_step, ring=(), zero_slots=(),
        num_cmul=4, stalls=()):
    beamformer = model.Beamformer([STEER_TABLE] * 2, [FLAT_CAL] * 2, num_cmul=num_cmul,
                                  loop_function=loop_function, stalls=stalls)
    for write in settings.register_writes():
        beamformer.ring_write(*write)

    index = 0
    for slot, length in enumerate(slot_lengths + [1]):
        sets = plane_wave_sets(target, length, index)
        for k, data in enumerate(sets):
            beamformer.present(0 if slot in zero_slots else data, k == 0)
            for write in ring:
                if write[0] == index + k:
                    beamformer.ring_write(*write[1:])
        index += length
    beamformer.finish()
    return beamformer


def offset(gradient, target):
    return abs(model.to_signed(gradient - target, 16))


def flipped_loop_step(gradient, integrator, error, kp, ki):
    return model.loop_step(gradient, integrator, -error, kp, ki)


def unhalved_partial(samples, weights, mute):
    partial = model.quadrant_partial(samples, weights, mute)
    return 2 * partial[0], 2 * partial[1]


def truncating_crossbar(partials, signs):
    rounding = model.round_channel
    model.round_channel = lambda value: model.saturate(value >> 7, 16)
    try:
        return model.crossbar(partials, signs)
    finally:
        model.round_channel = rounding


def unsaturated_loop_step(gradient, integrator, error, kp, ki):
    proportional = (kp * error) >> 8
    integrator = integrator + ((ki * error) >> 12)
    return model.to_unsigned(gradient - proportional - integrator, 16), integrator


def unclamped_divide(numerator, denominator):
    if denominator == 0:
        return 0, True
    quotient = (abs(numerator) << 14) // denominator
    return (-quotient if numerator < 0 else quotient), False


def asymmetric_weight(steer_word, cal_word):
    cosine = model.to_signed(steer_word >> 16, 16)
    sine = model.to_signed(steer_word, 16)
    cal_i = model.to_signed(cal_word >> 12, 12)
    cal_q = model.to_signed(cal_word, 12)
    return (model.saturate((cosine * cal_i - sine * cal_q + (1 << 14)) >> 15, 12),
            model.saturate((cosine * cal_q + sine * cal_i + (1 << 14)) >> 15, 12))


def unsaturated_weight(steer_word, cal_word):
    cosine = model.to_signed(steer_word >> 16, 16)
    sine = model.to_signed(steer_word, 16)
    cal_i = model.to_signed(cal_word >> 12, 12)
    cal_q = model.to_signed(cal_word, 12)
    return ((cosine * cal_i - sine * cal_q + (1 << 14)) >> 15,
            (cosine * cal_q + sine * cal_i + (1 << 14)) >> 15)


def unpadded_slot_words(slot):
    words = []
    for k in range(len(slot[0])):
        for beam in range(model.NUM_BEAMS):
            words.append(model.pack_sum_word(beam, slot[beam][k]))
    return words


class ZeroFillBuffer(model.ChannelBuffer):

    # fills a half that collides before its first read with zeros
    def abandons(self, collision):
        return False


def tracking_settings():
    settings = model.Settings()
    settings.gains = [TRACK_GAINS, TRACK_GAINS]
    return settings


# ----------------------------------------------------------------------------
# Detector ratio
# ----------------------------------------------------------------------------

def check_ratio_is_tangent(crossbar_function):
    for step in (-40, -24, -8, 0, 8, 24, 40):
        gradient_az = model.to_unsigned(128 * step, 16)
        gradient_el = model.to_unsigned(-64 * step, 16)
        weights = model.engine_weights(gradient_az, gradient_el, STEER_TABLE, FLAT_CAL, 0)
        ratio_az, ratio_el = slot_ratios(plane_wave_sets(PLANE_WAVE, 256), weights, crossbar_function)
        residual_az = PLANE_WAVE.phase_az + 2.0 * math.pi * 128 * step / 65536
        residual_el = PLANE_WAVE.phase_el - 2.0 * math.pi * 64 * step / 65536
        assert abs(ratio_az - math.tan(residual_az)) <= RATIO_TOLERANCE, (step, ratio_az)
        assert abs(ratio_el - math.tan(residual_el)) <= RATIO_TOLERANCE, (step, ratio_el)


def check_ratio_without_rotation_is_zero(crossbar_function):
    weights = model.engine_weights(0, 0, STEER_TABLE, FLAT_CAL, 0)
    for phase in (-0.5, -0.2, 0.2, 0.5):
        target = gen_cases.Target(100, phase, -phase, 0.05)
        ratio_az, ratio_el = slot_ratios(plane_wave_sets(target, 256), weights, crossbar_function)
        assert abs(ratio_az) <= RATIO_TOLERANCE and abs(ratio_el) <= RATIO_TOLERANCE, (phase, ratio_az)


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def check_loop_converges(loop_function):
    beamformer = run([256] * TRACK_SLOTS, tracking_settings(), loop_function=loop_function)
    target = PLANE_WAVE.gradient()
    for line, gradient in enumerate(beamformer.gradient_log):
        for beam in range(model.NUM_BEAMS):
            worst = max(offset(gradient[beam][axis], target[axis]) for axis in (0, 1))
            if line >= CONVERGED_LINE:
                assert worst <= TRACK_TOLERANCE, (line, beam, worst)
            else:
                assert worst > TRACK_TOLERANCE, (line, beam, worst)


def check_hold_and_force(loop_ctrl):
    settings = tracking_settings()
    settings.loop_ctrl = loop_ctrl
    settings.force = [0x1234_0000, 0x0000_4321]
    beamformer = run([256] * 4, settings)

    # beam 0 azimuth forced, beam 0 elevation free, beam 1 azimuth held, beam 1 elevation forced
    for gradient in beamformer.gradient_log:
        assert gradient[0][0] == 0x1234 and gradient[1][1] == 0x4321, gradient
        assert gradient[1][0] == 0
    assert beamformer.gradient_log[-1][0][1] != 0
    assert beamformer.integrator[0][0] == 0 and beamformer.integrator[1][1] == 0


def check_zero_power_skips_update(zero_slots):
    settings = model.Settings()
    settings.gains = [gen_cases.gains(50, 8, 50, 8)] * 2
    beamformer = run([256] * 5, settings, zero_slots=zero_slots)
    assert beamformer.integrator[0][0] != 0
    assert beamformer.gradient_log[4] == beamformer.gradient_log[3]
    assert beamformer.measurement_log[4][1] == [[0, 0], [0, 0]]
    assert beamformer.zero_power == [True, True]


# ----------------------------------------------------------------------------
# Arithmetic corners
# ----------------------------------------------------------------------------

def check_partial_range(partial_function):
    extremes = (-128, 127)
    weight_extremes = (-model.WEIGHT_LIMIT, model.WEIGHT_LIMIT)
    corners = [((i, q), (wi, wq)) for i in extremes for q in extremes
               for wi in weight_extremes for wq in weight_extremes]
    largest = 0
    for sample, weight in corners:
        partial = partial_function([sample] * 4, [weight] * 4, 0)
        assert model.fits(partial[0], 21) and model.fits(partial[1], 21), (sample, weight, partial)
        largest = max(largest, abs(partial[0]), abs(partial[1]))

        # four full-scale partials still round inside 16 bits
        total = 4 * partial[0]
        assert -32768 <= (total + 64) >> 7 <= 32767
    assert largest == 1048064, largest

    # a weight of -2048 - 2048j, never written by the engine, wraps the Q partial
    partial = partial_function([(-128, -128)] * 4, [(-2048, -2048)] * 4, 0)
    assert partial == (0, -(1 << 20)), partial


def check_crossbar_rounding(crossbar_function):
    zero = (0, 0)
    signs = model.DEFAULT_SIGNS & 0xFFF
    cases = [
        ((64, 0),   (1, 0),   (0, 1)),
        ((63, 0),   (0, 0),   (0, 0)),
        ((-64, 0),  (0, 0),   (0, 0)),
        ((-65, 0),  (-1, 0),  (0, -1)),
        ((0, 64),   (0, 1),   (0, 0)),
        ((0, -64),  (0, 0),   (1, 0)),
    ]
    for partial, expected_sum, expected_az in cases:
        channels = crossbar_function([partial, zero, zero, zero], signs)
        assert channels[0] == expected_sum, (partial, channels)
        assert channels[1] == expected_az, (partial, channels)


def check_divider_corners(divide_function):
    assert divide_function(3 << 20, 1 << 20) == (32767, False)
    assert divide_function(-(3 << 20), 1 << 20) == (-32767, False)
    assert divide_function(1 << 20, 1 << 20) == (16384, False)
    assert divide_function(-1, 3) == (-5461, False)
    assert divide_function(12345, 0) == (0, True)
    assert divide_function(0, 0) == (0, True)


def check_weight_saturation(weight_function):
    diagonal = STEER_TABLE[64]
    assert weight_function(STEER_TABLE[0], FLAT_CAL[0]) == (1843, 0)
    assert weight_function(diagonal, (2047 << 12) | 0x800) == (2047, -1)
    assert weight_function(diagonal, (0x800 << 12) | 2047) == (-2047, -1)


def check_weight_range(weight_function):
    corner = (0x800 << 12) | 0x800
    assert weight_function(STEER_TABLE[0], corner) == (-2047, -2047)
    for steer_word in STEER_TABLE:
        weight = weight_function(steer_word, corner)
        assert max(abs(weight[0]), abs(weight[1])) <= model.WEIGHT_LIMIT, (steer_word, weight)


def check_loop_integrator(loop_function):
    assert loop_function(0, 32767, 32767, 0, 255) == (32769, 32767)
    assert loop_function(0, -32768, -32768, 0, 255) == (32768, -32768)
    assert loop_function(0, 0, -1, 1, 0) == (1, 0)
    assert loop_function(0xFFFF, 0, -256, 1, 0) == (0, 0)


# ----------------------------------------------------------------------------
# Slot timing
# ----------------------------------------------------------------------------

def check_short_slot_swap(length_and_swaps):
    length, swaps = length_and_swaps
    beamformer = run([256, 256, length, 256], tracking_settings())
    before = beamformer.weight_log[2]
    after = beamformer.weight_log[3]
    for beam in range(model.NUM_BEAMS):
        assert (before[beam] != after[beam]) == swaps[beam], (length, beam)


def check_update_dropped(cmul_and_length):
    num_cmul, length = cmul_and_length
    beamformer = run([256, 256, length, 256], tracking_settings(), num_cmul=num_cmul)
    assert beamformer.gradient_log[2] == beamformer.gradient_log[1], length
    assert beamformer.gradient_log[3] != beamformer.gradient_log[2], length


def check_writes_before_cancel(length):
    beamformer = run([256, 256, length, 256], tracking_settings())
    issued = [(beam, element) for cycle, sequence, beam, element, weight in beamformer.write_log if sequence == 2]
    assert issued == [(0, 0), (0, 1)], (length, issued)


def check_late_arming(length):
    beamformer = run([256, 256, length, 40, 256], tracking_settings())
    log = beamformer.weight_log
    assert log[3] == log[2], length
    assert log[4][0] != log[3][0] and log[4][1] == log[3][1], length


def check_first_zero_power(length_and_flags):
    length, flags = length_and_flags
    beamformer = run([256, length, 256], model.Settings())
    assert beamformer.zero_power == list(flags), (length, beamformer.zero_power)


def check_first_256(length):
    beamformer = run([256, length, 256], model.Settings())
    reference = run([256, 256, 256], model.Settings())
    assert beamformer.measurement_log[2] == reference.measurement_log[2], length
    assert beamformer.long_slot == (length > 256)


def check_setting_at_strobe(write_set):
    ring = [(write_set, model.TOP_NODE, model.REG_SIGNS, 0xCA135F)]
    changed = run([256] * 4, model.Settings(), ring=ring)
    reference = run([256] * 4, model.Settings())
    words = model.SLOT_WORDS * model.NUM_BEAMS
    assert changed.sum_words()[:2 * words] == reference.sum_words()[:2 * words]
    assert changed.sum_words()[2 * words:3 * words] != reference.sum_words()[2 * words:3 * words]


# ----------------------------------------------------------------------------
# Channel buffer
# ----------------------------------------------------------------------------

def check_padding(words_function):
    beamformer = run([256, 55, 300, 256], model.Settings())
    words = []
    for slot in beamformer.slots:
        words.extend(words_function(slot))
    assert len(words) == 4 * model.SLOT_WORDS * model.NUM_BEAMS
    assert all(word >> 32 == index % 2 for index, word in enumerate(words))
    short = words[512:1024]
    assert any(word & 0xFFFFFFFF for word in short[:110])
    assert all(word & 0xFFFFFFFF == 0 for word in short[110:])


def check_first_word(latencies):
    for num_cmul, latency in latencies:
        beamformer = run([256, 256], model.Settings(), num_cmul=num_cmul)
        result = beamformer.drain_result
        assert result.cycles[0] - beamformer.strobe_cycles[1] == latency, (num_cmul, result.cycles[0])
        assert len(result.words) == 2 * model.SLOT_WORDS * model.NUM_BEAMS


def lossy_words(ideal, cut, dropped):
    """Zeros from the cut to the end of its slot, dropped slots left out."""
    slot_length = model.SLOT_WORDS * model.NUM_BEAMS
    expected = list(ideal)
    if cut is not None:
        slot, position = cut
        for index in range(slot * slot_length + position, (slot + 1) * slot_length):
            expected[index] = (index % model.NUM_BEAMS) << 32
    for slot in sorted(dropped, reverse=True):
        del expected[slot * slot_length:(slot + 1) * slot_length]
    return expected


def check_stall(stall_and_outcome):
    stalls, cut, dropped = stall_and_outcome
    beamformer = run([256] * 6, model.Settings(), stalls=stalls)
    expected = lossy_words(beamformer.padded_words(), cut, dropped)

    result = beamformer.drain_result
    assert result.words == expected, stalls
    assert result.cuts == ([cut] if cut else []) and result.dropped == dropped, (result.cuts, result.dropped)
    assert result.overflow == (cut is not None or bool(dropped))
    assert all(cycle not in range(start, start + length)
               for cycle in result.cycles for start, length in stalls)


def check_drain_recovers(lengths_stalls_and_outcome, buffer_type):
    lengths, stalls, cut, dropped = lengths_stalls_and_outcome
    beamformer = run(lengths, model.Settings())
    result = model.drain(beamformer.stream, beamformer.timing, stalls, buffer_type)
    assert result.cuts == ([cut] if cut else []) and result.dropped == dropped, (result.cuts, result.dropped)
    assert result.words == lossy_words(beamformer.padded_words(), cut, dropped)


def check_stall_510(buffer_type):
    check_drain_recovers(([256] * 8, [(1036, 510)], (1, 4), [2]), buffer_type)


def check_short_pair(buffer_type):
    check_drain_recovers(([256, 256, 128, 129, 256, 256, 256, 256], [], None, [2]), buffer_type)


def check_drain_lead(lengths):
    cycles = [0]
    for length in lengths:
        cycles.append(cycles[-1] + model.TIMING[4].set_period * length)
    stream = []
    for slot, length in enumerate(lengths + [1]):
        for k in range(length):
            stream.append((cycles[slot] + model.TIMING[4].set_period * k, k == 0, (1, 1)))
    result = model.drain(stream, model.TIMING[4])
    assert not result.overflow
    assert result.lead >= gen_cases.MIN_DRAIN_LEAD, result.lead


# ----------------------------------------------------------------------------
# Generator guards
# ----------------------------------------------------------------------------

def generator_accepts(sets, ring, beamformer):
    try:
        gen_cases.check_case("probe", sets, ring, beamformer)
    except ValueError as error:
        raise AssertionError(str(error))


def check_ring_margin(write_set):
    sets = [(0, 1 if index % 256 == 0 else 0) for index in range(513)]
    ring = [(write_set, model.TOP_NODE, model.REG_SIGNS, model.DEFAULT_SIGNS)]
    generator_accepts(sets, ring, run([256, 256], model.Settings()))


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def check_cases_match(corrupt):
    assert os.path.isdir(CASE_FOLDER), CASE_FOLDER
    with tempfile.TemporaryDirectory() as scratch:
        tables = gen_cases.shared_tables()
        for name, builder in gen_cases.CASES:
            settings, sets, ring, stalls = builder()
            beamformer = gen_cases.run_case(settings, sets, ring, stalls, *tables)
            gen_cases.check_case(name, sets, ring, beamformer)
            folder = os.path.join(scratch, name)
            gen_cases.write_case(folder, settings, sets, ring, stalls, tables, beamformer)

            # bad input: one beam bit changed in the expected words
            if corrupt and name == "strobes":
                with open(os.path.join(folder, "sum.hex"), "r+") as handle:
                    text = handle.read()
                    handle.seek(0)
                    handle.write(text.replace("0", "1", 1))

            expected = sorted(os.listdir(folder))
            assert sorted(os.listdir(os.path.join(CASE_FOLDER, name))) == expected, name
            match, mismatch, errors = filecmp.cmpfiles(folder, os.path.join(CASE_FOLDER, name),
                                                       expected, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

STROBE_LENGTHS   = [256, 256, 55, 300, 512, 88, 256]
PILED_LENGTHS    = [256, 256, 55, 300, 88, 512, 256]
FIRST_WORDS      = ((4, 12), (2, 14))
LATE_FIRST_WORDS = ((4, 13), (2, 14))
LONG_STALL       = ([(1036, 600)], (1, 4), [2])
LATER_LONG_STALL = ([(1037, 600)], (1, 4), [2])
SHORT_STALLS     = ([(1100, 1), (1600, 100), (2200, 400)], None, [])
EDGE_STALLS      = ([(1100, 1), (1600, 100), (2200, 410)], None, [])

CHECKS = [
    ("ratio equals tan of residual",  check_ratio_is_tangent,               model.crossbar,         unrotated_crossbar),
    ("unrotated ratio is zero",       check_ratio_without_rotation_is_zero, unrotated_crossbar,     model.crossbar),
    ("closed loop converges",         check_loop_converges,                 model.loop_step,        flipped_loop_step),
    ("hold and force",                check_hold_and_force,                 0x94,                   0x00),
    ("zero power skips update",       check_zero_power_skips_update,        (3,),                   ()),
    ("partial range at full scale",   check_partial_range,                  model.quadrant_partial, unhalved_partial),
    ("crossbar rounding",             check_crossbar_rounding,              model.crossbar,         truncating_crossbar),
    ("divider corners",               check_divider_corners,                model.divide,           unclamped_divide),
    ("weight saturation",             check_weight_saturation,              model.engine_weight,    unsaturated_weight),
    ("weight range symmetric",        check_weight_range,                   model.engine_weight,    asymmetric_weight),
    ("loop integrator",               check_loop_integrator,                model.loop_step,        unsaturated_loop_step),
    ("55-set slot keeps weights",     check_short_slot_swap,                (55, (False, False)),   (96, (False, False))),
    ("88-set slot swaps beam 0",      check_short_slot_swap,                (88, (True, False)),    (80, (True, False))),
    ("96-set slot swaps both beams",  check_short_slot_swap,                (96, (True, True)),     (95, (True, True))),
    ("57-set slot drops loop update", check_update_dropped,                 (4, 57),                (4, 58)),
    ("28 sets drop it at NUM_CMUL 2", check_update_dropped,                 (2, 28),                (2, 29)),
    ("78-set slot keeps two writes",  check_writes_before_cancel,           78,                     79),
    ("85-set slot arms beam 0 late",  check_late_arming,                    85,                     84),
    ("84-set slot keeps weights",     check_short_slot_swap,                (84, (False, False)),   (88, (False, False))),
    ("zero power of beam 0 kept",     check_first_zero_power,               (15, (True, False)),    (14, (True, False))),
    ("zero power of beam 1 kept",     check_first_zero_power,               (33, (True, True)),     (32, (True, True))),
    ("detector takes first 256 sets", check_first_256,                      300,                    200),
    ("setting applied at strobe",     check_setting_at_strobe,              256 + 8,                8),
    ("short slot padded with zeros",  check_padding,                        model.slot_words,       unpadded_slot_words),
    ("first word after the strobe",   check_first_word,                     FIRST_WORDS,            LATE_FIRST_WORDS),
    ("stall cuts and drops a slot",   check_stall,                          LONG_STALL,             LATER_LONG_STALL),
    ("short stalls absorbed",         check_stall,                          SHORT_STALLS,           EDGE_STALLS),
    ("510-cycle stall recovers",      check_stall_510,                      model.ChannelBuffer,    ZeroFillBuffer),
    ("128 + 129 slot pair recovers",  check_short_pair,                     model.ChannelBuffer,    ZeroFillBuffer),
    ("drain leads writer",            check_drain_lead,                     STROBE_LENGTHS,         PILED_LENGTHS),
    ("ring write margin",             check_ring_margin,                    8,                      200),
    ("committed cases match",         check_cases_match,                    False,                  True),
]


def expect_pass(function, argument):
    try:
        function(argument)
    except AssertionError as error:
        return "assertion %s" % (error,)
    return None


def main():
    passed = 0
    failed = 0
    for name, function, good, bad in CHECKS:
        try:
            problem = expect_pass(function, good)
        except Exception as error:
            problem = "error %r" % (error,)
        if problem is None:
            passed += 1
            print("PASS  %s" % name)
        else:
            failed += 1
            print("FAIL  %s: %s" % (name, problem))

        # the same check must reject its bad input
        try:
            rejected = expect_pass(function, bad) is not None
        except Exception:
            rejected = False
        if rejected:
            passed += 1
            print("PASS  %s rejects bad input" % name)
        else:
            failed += 1
            print("FAIL  %s accepts bad input" % name)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

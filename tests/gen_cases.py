#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Test vectors of Catboat-PMI from the reference model
# ============================================================================

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import catboat_pmi_model as model

CASES_DIRECTORY = os.path.join(HERE, "cases")
TARGET_RMS = 1400.0
NOISE_RMS  = 6.0

failures = []


def check(condition, case, text):
    if not condition:
        failures.append("%s: %s" % (case, text))


# ============================================================================
# Channels
# ============================================================================
def zero_channel():
    return [[[[0j] * model.PORTS for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]
            for _ in range(model.POLS)]


def add_path(channel, l, m, delay, gains, antennas):
    for q in range(model.POLS):
        if gains[q] == 0:
            continue
        for sb in range(model.SUBBANDS):
            frequency = gains[q] * cmath.exp(2j * math.pi * sb * delay / 16)
            for a in range(model.ANTENNAS):
                for n in range(model.PORTS):
                    n1 = n % 4
                    n2 = n // 4
                    steering = cmath.exp(2j * math.pi * (n1 * l / 16 + n2 * m / 8))
                    channel[q][sb][a][n] += frequency * antennas[a] * steering


def channel_rms(channel):
    values = [v for pol in channel for sb in pol for a in sb for v in a]
    return math.sqrt(sum(abs(v) ** 2 for v in values) / (2 * len(values)))


def to_int16(value):
    return max(-32768, min(32767, int(round(value))))


def quantize_channel(channel, scale, generator=None, noise=0.0):
    point = model.empty_point()
    for q in range(model.POLS):
        for sb in range(model.SUBBANDS):
            for a in range(model.ANTENNAS):
                values = []
                for n in range(model.PORTS):
                    value = channel[q][sb][a][n] * scale
                    if generator is not None:
                        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
                    values.append((to_int16(value.real), to_int16(value.imag)))
                point[q][sb][a] = values
    return point


def random_gain(generator, amplitude):
    return amplitude * cmath.exp(1j * generator.uniform(0, 2 * math.pi))


def random_point(generator, rms=TARGET_RMS):
    channel = zero_channel()
    for path in range(generator.randint(2, 6)):
        if generator.random() < 0.5:
            l = generator.randrange(16)
            m = generator.randrange(8)
        else:
            l = generator.uniform(0, 16)
            m = generator.uniform(0, 8)
        delay = generator.uniform(0, 6)
        amplitude = 10 ** (-generator.uniform(0, 15) / 20) if path else 1.0
        gains = [random_gain(generator, amplitude),
                 random_gain(generator, amplitude * generator.uniform(0.3, 1.0))]
        antennas = [cmath.exp(1j * generator.uniform(0, 2 * math.pi))
                    for _ in range(model.ANTENNAS)]
        add_path(channel, l, m, delay, gains, antennas)
    return quantize_channel(channel, rms / channel_rms(channel), generator, NOISE_RMS)


# ============================================================================
# Streams
# ============================================================================
def report_beats(point_mask, beams, fd_bases, report_id, points, extra=0):
    word = model.configuration_word(point_mask, beams, fd_bases, report_id) | extra
    beats = [(model.TYPE_CONFIGURATION, word)]
    for p in range(model.POINTS):
        if (point_mask >> p) & 1:
            beats.extend(model.estimate_beats(points, p))
    return beats


def random_data(generator):
    return generator.getrandbits(128)


def write_case(name, beats):
    results = model.run_stream(beats)
    directory = os.path.join(CASES_DIRECTORY, name)
    os.makedirs(directory, exist_ok=True)

    output = []
    marks = []
    for result in results:
        marks.append("%08x%08x" % (result["config index"], len(output)))
        output.extend(model.output_line(beat) for beat in result["beats"])

    model.write_lines(os.path.join(directory, "in.hex"), [model.input_line(b) for b in beats])
    model.write_lines(os.path.join(directory, "out.hex"), output)
    model.write_lines(os.path.join(directory, "len.hex"),
                      ["%08x" % len(beats), "%08x" % len(output), "%08x" % len(results)])
    model.write_lines(os.path.join(directory, "marks.hex"), marks)
    return results, len(beats), len(output)


def selection_text(selections):
    return " ".join("p%db%dq%d" % s for s in selections)


def point_counts(selections):
    counts = [0] * model.POINTS
    for p, _, _ in selections:
        counts[p] += 1
    return counts


def fields_of(trace):
    return [item["field"] for item in trace["coefficients"]]


# ============================================================================
# Cases
# ============================================================================
def case_workload():
    generator = random.Random(101)
    settings = [([2, 2, 2, 2], 4), ([1, 3, 2, 2], 6)]
    beats = []
    for report in range(4):
        beams, fd_bases = settings[report % 2]
        points = [random_point(generator) for _ in range(model.POINTS)]
        beats += report_beats(0xF, beams, fd_bases, report + 1, points)
    results, inputs, outputs = write_case("workload", beats)

    check(len(results) == 4, "workload", "four reports")
    for report, result in enumerate(results):
        trace = result["trace"]
        beams = settings[report % 2][0]
        check(result["config"].report_id == report + 1, "workload", "report ids in order")
        check(result["config"].error_count == 0, "workload", "no errors")
        check(point_counts(trace["selections"]) == beams, "workload", "L beams a point")
    groups = ", ".join(" ".join(str(g) for g in r["trace"]["groups"]) for r in results)
    return results, inputs, outputs, ("four full reports back to back with sets A and B "
                                      "alternating, groups %s" % groups)


def case_smallest():
    generator = random.Random(102)
    points = [None, None, random_point(generator), None]
    beams = [4, 4, 1, 4]
    results, inputs, outputs = write_case("smallest", report_beats(0x4, beams, 1, 7, points))

    trace = results[0]["trace"]
    check(len(results) == 1, "smallest", "one report")
    check(len(results[0]["beats"]) == 4, "smallest", "four beats")
    check(len(trace["selections"]) == 1 and trace["selections"][0][0] == 2,
          "smallest", "one selection of point 2")
    return results, inputs, outputs, (
        "point 2 alone with L 1 and M 1 (L 4 in the other fields), group %d, selection %s, "
        "fd_mask %02x"
        % (trace["groups"][2], selection_text(trace["selections"]), trace["fd_mask"]))


def case_largest():
    generator = random.Random(103)
    points = [random_point(generator) for _ in range(model.POINTS)]
    results, inputs, outputs = write_case("largest", report_beats(0xF, [4, 4, 4, 4], 8, 200,
                                                                  points))

    trace = results[0]["trace"]
    check(len(results[0]["beats"]) == 19, "largest", "19 beats")
    check(trace["fd_mask"] == 0xFF, "largest", "all taps")
    check(len(trace["selections"]) == 8, "largest", "S 8")
    return results, inputs, outputs, (
        "L 4 4 4 4 and M 8, S 8 shared %s among the points"
        % " ".join(str(n) for n in point_counts(trace["selections"])))


def case_malformed():
    generator = random.Random(104)
    points = [random_point(generator) for _ in range(model.POINTS)]
    garbage = generator.getrandbits(104) << 24 | 1 << 15

    beats = [(2, random_data(generator))]
    beats += [(model.TYPE_ESTIMATE, random_data(generator)) for _ in range(3)]
    beats += [(model.TYPE_CONFIGURATION, model.configuration_word(0, [2, 2, 2, 2], 3, 9))]
    beats += report_beats(0x2, [1, 2, 1, 1], 2, 10, points, garbage)[:101]
    beats += report_beats(0x2, [1, 3, 1, 1], 5, 11, points, garbage)
    beats += [(model.TYPE_ESTIMATE, random_data(generator)) for _ in range(5)]
    beats += [(3, random_data(generator))]
    beats += report_beats(0x8, [1, 1, 1, 2], 2, 12, points)
    results, inputs, outputs = write_case("malformed", beats)

    counts = [r["config"].error_count for r in results]
    check(len(results) == 2, "malformed", "two reports")
    check(counts == [6, 6], "malformed", "error counts 6 and 6, got %s" % counts)
    check([r["config"].report_id for r in results] == [11, 12], "malformed", "ids 11 and 12")
    return results, inputs, outputs, (
        "report 10 abandoned, 11 dropped beats, ignored configuration bits set, reports "
        "11 and 12 with error counts %s"
        % " and ".join(str(c) for c in counts))


def case_saturation():
    generator = random.Random(105)
    points = [model.empty_point() for _ in range(model.POINTS)]
    for q in range(model.POLS):
        for sb in range(model.SUBBANDS):
            for a in range(model.ANTENNAS):
                points[0][q][sb][a] = [(-32768, -32768)] * model.PORTS
                points[1][q][sb][a] = [((-1) ** (sb + a + n) * 32767 - (n % 2),
                                        (-1) ** (sb + n) * -32768)
                                       for n in range(model.PORTS)]
                points[2][q][sb][a] = [(generator.randint(-32768, 32767),
                                        generator.randint(-32768, 32767))
                                       for _ in range(model.PORTS)]

    # Point 3 is one off-grid path. Its weak second selection comes last, so the
    # update of the large unchosen candidates of point 2 drives g into saturation.
    wave = zero_channel()
    add_path(wave, 10.0, 5.1, 2.1, [1.0, 0.3 * cmath.exp(2j)],
             [1, cmath.exp(1j), cmath.exp(2j), cmath.exp(3j)])
    points[3] = quantize_channel(wave, 33000.0)
    results, inputs, outputs = write_case("saturation", report_beats(0xF, [2, 2, 2, 2], 4, 5,
                                                                     points))

    trace = results[0]["trace"]
    clamps = trace["counters"].clamps
    peak = max(e for energy in trace["rotation energies"].values() for row in energy for e in row)
    reached = ("rotation t sat16", "rotation y sat16", "projection sat16", "subband DFT sat16",
               "pursuit rho' 20-bit", "pursuit g sat16", "pursuit residual sat16",
               "combining z sat16")
    for point in reached:
        check(clamps[point] > 0, "saturation", point + " reached")
    check(clamps["rotation energy 32-bit"] == 0, "saturation", "energy cannot saturate")
    check(peak == 1 << 31, "saturation", "largest beam energy 2^31, got %d" % peak)
    check(0 in [record["E_s"] for record in trace["pursuit"]], "saturation",
          "a selection with E_s 0")
    return results, inputs, outputs, (
        "full-scale inputs, largest beam energy 2^31, a selection with E_s 0")


def case_plane_wave_beam():
    channel = zero_channel()
    add_path(channel, 5, 2, 2, [1.0, 0.5 * cmath.exp(0.7j)],
             [1, cmath.exp(0.5j), cmath.exp(1.3j), cmath.exp(-0.4j)])
    points = [quantize_channel(channel, 4096.0), None, None, None]
    results, inputs, outputs = write_case("plane_wave_beam", report_beats(0x1, [2, 1, 1, 1], 2,
                                                                          21, points))

    trace = results[0]["trace"]
    check(trace["groups"][0] == 9, "plane_wave_beam", "group 9, got %d" % trace["groups"][0])
    check(trace["selections"][0] == (0, 1, 0), "plane_wave_beam", "first selection beam 1")
    return results, inputs, outputs, (
        "plane wave on beam (5, 2), group %d, selections %s"
        % (trace["groups"][0], selection_text(trace["selections"])))


def case_strong_weak():
    generator = random.Random(107)
    points = [random_point(generator, TARGET_RMS if p == 0 else TARGET_RMS / 31.6)
              for p in range(model.POINTS)]
    results, inputs, outputs = write_case("strong_weak", report_beats(0xF, [2, 2, 2, 2], 4,
                                                                      30, points))

    trace = results[0]["trace"]
    counts = point_counts(trace["selections"])
    check(counts == [2, 2, 2, 2], "strong_weak", "two beams a point, got %s" % counts)
    return results, inputs, outputs, (
        "point 0 30 dB above the others, two selections a point: %s"
        % selection_text(trace["selections"]))


def case_four_then_one():
    generator = random.Random(108)
    first = [random_point(generator) for _ in range(model.POINTS)]
    second = [None, random_point(generator), None, None]
    beats = report_beats(0xF, [2, 2, 2, 2], 4, 40, first)
    beats += report_beats(0x2, [4, 2, 4, 4], 3, 41, second)
    results, inputs, outputs = write_case("four_then_one", beats)

    trace = results[1]["trace"]
    check(len(results) == 2, "four_then_one", "two reports")
    check(all(p == 1 for p, _, _ in trace["selections"]) and len(trace["selections"]) == 2,
          "four_then_one", "second report selects point 1 twice")
    header = results[1]["beats"][0][2]
    check((header >> 48) & 0xF0F == 0 and (header >> 56) & 0xF == 0, "four_then_one",
          "groups of unconfigured points are 0")
    return results, inputs, outputs, (
        "point 1 alone right after a 4-point report, group %d, selections %s"
        % (trace["groups"][1], selection_text(trace["selections"])))


def case_all_zero():
    points = [model.empty_point(), None, None, model.empty_point()]
    results, inputs, outputs = write_case("all_zero", report_beats(0x9, [2, 1, 1, 2], 2, 50,
                                                                   points))

    trace = results[0]["trace"]
    expected = [(0, 0, 0), (0, 1, 0), (3, 0, 0), (3, 1, 0)]
    check(trace["selections"] == expected, "all_zero", "ascending eligible order, got %s"
          % trace["selections"])
    check(trace["groups"] == [0, 0, 0, 0], "all_zero", "groups 0")
    check(trace["fd_mask"] == 0x03, "all_zero", "fd_mask 03")
    check(not any(fields_of(trace)), "all_zero", "fields 0")
    return results, inputs, outputs, (
        "zero estimates, groups 0, selections in ascending eligible order %s, "
        "fd_mask %02x, every field 0"
        % (selection_text(trace["selections"]), trace["fd_mask"]))


def case_pol_copy():
    group = 6
    strong = model.beam_of(group, 3)
    weak = model.beam_of(group, 5)
    antennas = [1, cmath.exp(0.9j), cmath.exp(-2.1j), cmath.exp(0.3j)]
    channel = zero_channel()
    add_path(channel, strong[0], strong[1], 1, [1.0, 0.9 * cmath.exp(1.1j)], antennas)
    add_path(channel, weak[0], weak[1], 4, [0.1, 0.0], antennas)
    points = [None, quantize_channel(channel, 3000.0), None, None]
    results, inputs, outputs = write_case("pol_copy", report_beats(0x2, [1, 2, 1, 1], 2, 60,
                                                                   points))

    trace = results[0]["trace"]
    check(trace["groups"][1] == group, "pol_copy", "group %d" % group)
    check(trace["selections"][:1] == [(1, 3, 0)], "pol_copy", "first selection beam 3")
    check(trace["selections"][1:] == [(1, 5, 0)], "pol_copy", "second selection beam 5")
    first = [item for item in trace["coefficients"] if item["selection"] == 0]
    reference = max(first, key=lambda item: item["P"])
    other = [item for item in first if item["tau"] == reference["tau"]
             and item["pol"] != reference["pol"]][0]
    check(reference["field"] & 0x80 and other["field"] & 0x80, "pol_copy",
          "both polarizations of beam 3 nonzero")
    pol0, pol1 = sorted((reference, other), key=lambda item: item["pol"])
    cophase = (pol1["phi"] - pol0["phi"]) % 16
    check(cophase in (2, 3, 4), "pol_copy", "co-phase near 1.1 rad, got %d" % cophase)
    return results, inputs, outputs, (
        "polarization 1 a copy of polarization 0 on beam 3, group %d, selections %s, "
        "both polarizations of beam 3 reported, co-phase %d (1.1 rad)"
        % (trace["groups"][1], selection_text(trace["selections"]), cophase))


def case_antenna_wave():
    channel = zero_channel()
    add_path(channel, 9, 3, 3, [1.0, 0.5 * cmath.exp(2.0j)], [1, 1j, -1, -1j])
    points = [None, None, None, quantize_channel(channel, 3000.0)]
    results, inputs, outputs = write_case("antenna_wave", report_beats(0x8, [1, 1, 1, 2], 2,
                                                                       70, points))

    trace = results[0]["trace"]
    u = trace["combining"]["iterations"][-1]["u"]
    turns = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    expected = [model.cmul(u[0], turns[a]) for a in range(model.ANTENNAS)]
    error = max(abs(u[a][i] - expected[a][i]) for a in range(model.ANTENNAS) for i in range(2))
    check(error <= 64, "antenna_wave", "u follows [1, j, -1, -j], error %d" % error)
    check(trace["groups"][3] == 13, "antenna_wave", "group 13")
    check(trace["points"][3]["Pmax"] > 1 << 26, "antenna_wave", "combined coefficient strong")
    return results, inputs, outputs, (
        "path with antenna vector [1, j, -1, -j], group %d, selections %s, u %s"
        % (trace["groups"][3], selection_text(trace["selections"]),
           " ".join("(%d, %d)" % v for v in u)))


def uniform_point(ports):
    point = model.empty_point()
    for q in range(model.POLS):
        for sb in range(model.SUBBANDS):
            for a in range(model.ANTENNAS):
                point[q][sb][a] = list(ports)
    return point


def beam_output(ports, l, m):
    counters = model.Counters()
    t = []
    for n2 in range(2):
        pairs = [(ports[4 * n2 + n1], model.W[(n1 * l) % 16]) for n1 in range(4)]
        t.append(model.sat16(model.rnd_complex(model.dot(pairs), 16), counters, "rotation t sat16"))
    total = model.cadd(model.cmul(t[0], model.W[0]), model.cmul(t[1], model.W[(2 * m) % 16]))
    return model.sat16(model.rnd_complex(total, 15), counters, "rotation y sat16")


# Peak updates decided in bits 11 and 10 over equal bits 9 and 8, with a
# carry out of bits 7 to 0 of peak - power
def borrow_updates(trace, point):
    updates = []
    peak = 0
    for item in trace["coefficients"]:
        if item["point"] != point or item["P"] <= peak:
            continue
        power = item["P"]
        if (power >> 12 == peak >> 12 and (power >> 10) & 3 > (peak >> 10) & 3
                and (power >> 8) & 3 == (peak >> 8) & 3 and power & 0xFF <= peak & 0xFF):
            updates.append((peak, power))
        peak = power
    return updates


def case_carry_edges():
    rotation = [None] * model.POINTS

    # Point 0 is a plane wave on beam (0, 0) whose beam output has the real
    # part -8192, so its magnitude needs the carry through the 13 low bits.
    plane = [(-8192, 200)] * model.PORTS
    rotation[0] = uniform_point(plane)

    # Point 1 has port 4 alone. Beams (l, 0) and (l, 2) then carry the same
    # output for every l, turned by -j, so groups 0 to 3 and 8 to 11 tie
    # exactly with the real and imaginary parts swapped between the halves.
    single = [(0, 0)] * model.PORTS
    single[4] = (2400, 8768)
    rotation[1] = uniform_point(single)

    # Point 2 has polarization 1 equal to polarization 0 turned by j, so the
    # coefficient powers of the two come in nearly equal pairs.
    generator = random.Random(1664)
    turned = random_point(generator)
    for sb in range(model.SUBBANDS):
        for a in range(model.ANTENNAS):
            turned[1][sb][a] = [(-im, re) for re, im in turned[0][sb][a]]
    quantizer = [None, None, turned, None]

    beats = report_beats(0x3, [1, 1, 1, 1], 8, 80, rotation)
    beats += report_beats(0x4, [1, 1, 4, 1], 8, 81, quantizer)
    results, inputs, outputs = write_case("carry_edges", beats)

    first = results[0]["trace"]
    second = results[1]["trace"]
    scores = first["group scores"]
    updates = borrow_updates(second, 2)
    check(len(results) == 2, "carry_edges", "two reports")
    check(beam_output(plane, 0, 0) == (-8192, 200), "carry_edges", "beam (0, 0) output of point 0")
    check(first["groups"][0] == 0 and scores[0][0] > max(scores[0][1:]), "carry_edges",
          "point 0 takes group 0 by its beam (0, 0)")
    tied = [scores[1][g] for g in (0, 1, 2, 3, 8, 9, 10, 11)]
    check(tied == [scores[1][0]] * 8 and first["groups"][1] == 0, "carry_edges",
          "groups 0 to 3 and 8 to 11 of point 1 tie, group 0 chosen")
    check(beam_output(single, 0, 0) == (300, 1096) and beam_output(single, 0, 2) == (1096, -300),
          "carry_edges", "tied beams of point 1 swap their parts")
    check(len(updates) > 0, "carry_edges", "a peak update of point 2 decided in bits 11 and 10")
    check(point_counts(second["selections"]) == [0, 0, 4, 0], "carry_edges", "four beams of point 2")
    first_update = updates[0] if updates else (0, 0)
    return results, inputs, outputs, (
        "beam output (-8192, 200) wins point 0, groups 0 to 3 and 8 to 11 of point 1 tie with "
        "parts swapped, then point 2 with polarization 1 turned by j and a peak update from %d "
        "to %d" % first_update)


# Beam 7 of point 0 (polarization 1) and of point 1 (polarization 0) share a
# path with beam 0 of point 0 and sit in the last group of the first update
# pass. The second selection is one of them, and the third selection needs
# the residual writes of that group, since the second pass correlates the
# two.
def case_update_tail():
    shared = [1, cmath.exp(0.7j), cmath.exp(-1.9j), cmath.exp(2.6j)]
    strong = model.beam_of(0, 0)
    tail = model.beam_of(0, 7)
    weak = model.beam_of(0, 3)

    first = zero_channel()
    add_path(first, strong[0], strong[1], 1, [1.0, 0.0], shared)
    add_path(first, tail[0], tail[1], 1, [0.0, 0.8 * cmath.exp(0.5j)], shared)
    add_path(first, tail[0], tail[1], 3, [0.0, 0.45],
             [1, cmath.exp(-1.2j), cmath.exp(0.4j), cmath.exp(2.2j)])

    second = zero_channel()
    add_path(second, tail[0], tail[1], 1, [0.8 * cmath.exp(-1.3j), 0.0], shared)
    add_path(second, tail[0], tail[1], 5, [0.6, 0.0],
             [1, cmath.exp(2.3j), cmath.exp(-0.6j), cmath.exp(1.4j)])
    add_path(second, weak[0], weak[1], 7, [0.3, 0.0],
             [1, cmath.exp(1.0j), cmath.exp(-2.8j), cmath.exp(0.1j)])

    points = [quantize_channel(first, 3000.0), quantize_channel(second, 3000.0), None, None]
    results, inputs, outputs = write_case("update_tail", report_beats(0x3, [2, 2, 1, 1], 2, 90,
                                                                      points))

    trace = results[0]["trace"]
    expected = [(0, 0, 0), (1, 7, 0), (0, 7, 1), (1, 3, 0)]
    check(trace["groups"][:2] == [0, 0], "update_tail", "groups 0")
    check(trace["selections"] == expected, "update_tail", "selections %s"
          % selection_text(trace["selections"]))
    check(not any(trace["counters"].clamps.values()), "update_tail", "no clamps")
    return results, inputs, outputs, (
        "beam 7 of points 0 and 1 shares a path with beam 0 of point 0 and closes the first "
        "update pass, selections %s" % selection_text(trace["selections"]))
def case_energy_tie():
    # Power of a beam output as the rotation search compresses it, two rows
    # whose sum is re^2 + im^2 + 8. Bits i and i + 9 of a part share a row of
    # its square, and the rounding constant sits in row 7.
    def power_rows(y):
        magnitudes = [abs(part) & 0xFFFF for part in y]
        rows = []
        for u in magnitudes:
            for i in range(9):
                row = 0
                for k in (i, i + 9) if i < 7 else (i,):
                    if (u >> k) & 1:
                        row |= 1 << (2 * k)
                        for j in range(k + 1, 16):
                            row |= ((u >> j) & 1) << (k + j + 1)
                rows.append(row)
        rows[7] |= 1 << 3
        while len(rows) > 2:
            full = len(rows) // 3
            level = []
            for x, y1, z in (rows[3 * t:3 * t + 3] for t in range(full)):
                level += [x ^ y1 ^ z, (((x & y1) | (x & z) | (y1 & z)) << 1) & 0xFFFFFFFF]
            rows = level + rows[3 * full:]
        return rows

    # Point 0 has port 4 alone, as point 1 of carry_edges, so groups 0 to 3
    # and 8 to 11 tie. The carry row of beam (0, 0) has bit 9 set and that
    # of beam (0, 2) has it clear, so a wrong bit 9 of that row moves the
    # choice.
    single = [(0, 0)] * model.PORTS
    single[4] = (3857, -8568)
    points = [uniform_point(single), None, None, None]
    results, inputs, outputs = write_case("energy_tie", report_beats(0x1, [1, 1, 1, 1], 1, 90,
                                                                    points))

    trace = results[0]["trace"]
    scores = trace["group scores"][0]
    carries = [(power_rows(beam_output(single, 0, m))[1] >> 9) & 1 for m in (0, 2)]
    check(len(results) == 1, "energy_tie", "one report")
    check(trace["groups"][0] == 0 and scores[0] == scores[8] and scores[0] > max(scores[4:8]),
          "energy_tie", "groups 0 and 8 tie, group 0 chosen")
    check(all(sum(power_rows(beam_output(single, 0, m))) == model.power(beam_output(single, 0, m))
              + 8 for m in (0, 2)), "energy_tie", "power rows add up")
    check(carries == [1, 0], "energy_tie", "carry bit 9 set on beam (0, 0) only, got %s" % carries)
    return results, inputs, outputs, (
        "groups 0 to 3 and 8 to 11 of point 0 tie at energy %d, group %d chosen, carry row bit 9 "
        "of the tied beam outputs %d and %d" % (scores[0], trace["groups"][0], carries[0],
                                                carries[1]))


def case_antenna_taper():
    # Two paths whose antenna gains rise after antenna 0, so the longer
    # diagonal entries of R come later and the earlier ones are shifted
    # again once the largest is known. With two paths the direction of u
    # changes the ratios of the combined taps, not only their common phase.
    channel = zero_channel()
    add_path(channel, 13, 5, 3.5, [1.0, 0.5 * cmath.exp(0.4j)],
             [0.2, 0.9 * cmath.exp(1.1j), 0.5 * cmath.exp(-0.7j), cmath.exp(2.3j)])
    add_path(channel, 9, 3, 5.5, [0.7 * cmath.exp(2.0j), 0.4 * cmath.exp(-1.0j)],
             [0.2 * cmath.exp(-2.5j), 0.6, cmath.exp(0.8j), 0.8 * cmath.exp(-1.9j)])
    points = [None, None, quantize_channel(channel, 3000.0), None]
    results, inputs, outputs = write_case("antenna_taper", report_beats(0x4, [1, 1, 1, 1], 2,
                                                                       91, points))

    combining = results[0]["trace"]["combining"]
    lengths = [combining["R"][a][a][0].bit_length() for a in range(model.ANTENNAS)]
    check(len(results) == 1, "antenna_taper", "one report")
    check(combining["R shift"] > 0 and lengths[0] - 15 < combining["R shift"], "antenna_taper",
          "antenna 0 shifted again after the later diagonal entries, lengths %s" % lengths)
    check(combining["start antenna"] != 0, "antenna_taper", "power iteration not from antenna 0")
    return results, inputs, outputs, (
        "two paths with antenna 0 at gain 0.2, diagonal entries of R of %s bits, R shift %d, "
        "power iteration from antenna %d"
        % (" ".join(str(n) for n in lengths), combining["R shift"], combining["start antenna"]))
# Point 2 at a high level, so that coefficient powers reach bits 20 to 26.
# One peak update is decided in bits 23 and 22 against lower bits 21 and 20,
# and one power has bit 26 set over clear bits 25 to 20, so its carry crosses
# six bits of the quantizer's power adder.
def case_power_carries():
    generator = random.Random(175)
    strong = random_point(generator, 6320.0)
    beats = report_beats(0x4, [1, 1, 1, 1], 8, 82, [None, None, strong, None])
    results, inputs, outputs = write_case("power_carries", beats)

    trace = results[0]["trace"]
    powers = [item["P"] for item in trace["coefficients"]]
    updates = []
    peak = 0
    for power in powers:
        if power > peak:
            updates.append((peak, power))
            peak = power
    decided = [(old, new) for old, new in updates
               if old >> 24 == new >> 24 and (new >> 22) & 3 > (old >> 22) & 3
               and (old >> 20) & 3 > (new >> 20) & 3]
    crossing = [power for power in powers if (power >> 20) & 0x7F == 0x40]
    check(len(results) == 1 and trace["selections"][0][0] == 2, "power_carries",
          "one report of point 2")
    check(len(decided) > 0 and decided[-1][1] == peak, "power_carries",
          "the last peak update is decided in bits 23 and 22 above higher bits 21 and 20")
    check(len(crossing) > 0, "power_carries", "a power with bit 26 over clear bits 25 to 20")
    check(trace["indicators"][2] == powers.index(peak), "power_carries",
          "the strongest coefficient is the last update")
    last_update = decided[-1] if decided else (0, 0)
    return results, inputs, outputs, (
        "point 2 alone at a high level, peak update from %d to %d decided in bits 23 and 22, "
        "and a power of %d with bit 26 over clear bits 25 to 20"
        % (last_update + ((crossing or [0])[0],)))


# Point 0 has the same value on every port, so beam (0, 0) outputs exactly
# that value for every vector and adds the same term 16 times. With three
# lanes each write adds three terms, and the fifth reaches 2^27 with bits 26
# to 19 clear, a carry through eight bits of the energy adder. The carry-save
# form that leaves this carry to bits 11 to 18 holds at three lanes only.
def case_energy_carries():
    value = (-1287, -11899)
    plane = uniform_point([value] * model.PORTS)
    beats = report_beats(0x1, [1, 1, 1, 1], 8, 83, [plane, None, None, None])
    results, inputs, outputs = write_case("energy_carries", beats)

    trace = results[0]["trace"]
    scores = trace["group scores"][0]
    term = (model.power(value) + 8) >> 4
    writes = [term * min(3 * (write + 1), 16) for write in range(6)]
    crossing = [write for write in range(1, 6)
                if writes[write - 1] < 1 << 27 <= writes[write] and (writes[write] >> 19) & 0xFF == 0]
    check(len(results) == 1 and trace["groups"][0] == 0, "energy_carries", "group 0")
    check(beam_output([value] * model.PORTS, 0, 0) == value
          and trace["rotation energies"][0][0][0] == writes[-1], "energy_carries",
          "beam (0, 0) adds the same term for every vector")
    check(crossing == [4], "energy_carries",
          "the fifth write of beam (0, 0) reaches 2^27 with bits 26 to 19 clear")
    check(scores[0] - (1 << 27) < max(scores[1:]), "energy_carries", "group 0 loses without bit 27")
    return results, inputs, outputs, (
        "every port (%d, %d), beam (0, 0) of group 0 reaches %d at its fifth write and ends at %d, "
        "next group %d at %d" % (value + (writes[4], writes[-1], scores.index(max(scores[1:])), max(scores[1:]))))


# Point 1 is point 0 turned by j, so the candidates of the two points come in
# pairs of nearly equal energy. After the first update the two leading
# candidates of selection 1 are such a pair, closer than the drop of one
# step of either gain part, and one gain part lies within 2^13 of its
# rounding step, so an error that small in the gain sum moves the choice.
def case_turned_pair():
    generator = random.Random(0)
    first = random_point(generator)
    turned = model.empty_point()
    for q in range(model.POLS):
        for sb in range(model.SUBBANDS):
            for a in range(model.ANTENNAS):
                turned[q][sb][a] = [(-im, re) for re, im in first[q][sb][a]]
    beats = report_beats(0x3, [2, 1, 1, 1], 8, 84, [first, turned, None, None])
    results, inputs, outputs = write_case("turned_pair", beats)

    trace = results[0]["trace"]
    update, selection = trace["pursuit"][0], trace["pursuit"][1]
    energies = update["energies"]
    leading = sorted(selection["eligible"], key=lambda c: (-energies[c], c))[:2]
    items = {item["c"]: item for item in update["updates"]}
    steps = [max(abs(part) for part in items[c]["rho"]) >> 14 for c in leading if c in items]
    gap = abs(energies[leading[0]] - energies[leading[1]])
    margins = [(part * update["r"] + (1 << 17)) % (1 << 18) for c in leading if c in items
               for part in items[c]["rho'"]]
    check(len(results) == 1 and len(trace["selections"]) == 3, "turned_pair", "three selections")
    check(leading[0] ^ leading[1] == 16, "turned_pair", "selection 1 led by a pair of the two points")
    check(len(steps) == 2 and 0 < gap < min(steps), "turned_pair",
          "the pair closer than the drop of one gain step")
    check(any(min(margin, (1 << 18) - margin) < 1 << 13 for margin in margins), "turned_pair",
          "a gain part of the pair within 2^13 of its rounding step")
    closest = min([min(margin, (1 << 18) - margin) for margin in margins] or [0])
    return results, inputs, outputs, (
        "point 1 is point 0 turned by j, candidates %d and %d lead selection 1 %d apart against "
        "gain steps of %d and %d, a gain part %d from its rounding step, selections %s"
        % tuple(leading + [gap] + (steps if len(steps) == 2 else [0, 0])
                + [closest, selection_text(trace["selections"])]))
def case_start_tie():
    channel = zero_channel()
    add_path(channel, 5, 2, 1, [1.0, 0.6], [1, 0, 0, 0])
    add_path(channel, 5, 2, 4, [1.0, 0.6], [0, 1, 0, 0])
    points = [quantize_channel(channel, 3000.0), None, None, None]
    results, inputs, outputs = write_case("start_tie", report_beats(0x1, [1, 1, 1, 1], 2, 90,
                                                                    points))

    combining = results[0]["trace"]["combining"]
    covariance = combining["R normalized"]
    diagonal = [covariance[a][a][0] for a in range(model.ANTENNAS)]

    # The tie must sit on a value with bit 5 set, so that the start antenna
    # depends on every bit of the running maximum
    check(diagonal[0] == diagonal[1] and diagonal[0] & 0x20, "start_tie",
          "antennas 0 and 1 tie on a value with bit 5 set, got %s" % diagonal)
    check(covariance[0][1] == (0, 0), "start_tie", "antennas 0 and 1 uncorrelated")
    check(combining["start antenna"] == 0, "start_tie", "iteration starts at antenna 0")
    return results, inputs, outputs, (
        "paths of equal power on antennas 0 and 1 at delays 1 and 4, R diagonal %s, the power "
        "iteration stays on antenna 0, fd_mask %02x"
        % (" ".join(str(d) for d in diagonal), results[0]["trace"]["fd_mask"]))


def case_shared_path():
    def phases(values):
        return [cmath.exp(1j * value) for value in values]

    shared = (5, 6, 6, phases([4.0, 3.0, 1.4, 5.0]))
    own = (5, 3, 0, phases([0.1, 5.9, 2.7, 0.9]))
    other = (7, 3, 0, phases([2.7, 6.3, 4.8, 2.6]))
    channels = [zero_channel() for _ in range(3)]
    add_path(channels[0], *shared[:3], [1.1, 0.0], shared[3])
    add_path(channels[1], *shared[:3], [0.0, 1.0], shared[3])
    add_path(channels[1], *own[:3], [0.0, 0.6], own[3])
    add_path(channels[2], *own[:3], [0.5, 0.0], own[3])
    add_path(channels[2], *other[:3], [0.45, 0.0], other[3])
    points = [quantize_channel(channel, 3000.0) for channel in channels] + [None]
    results, inputs, outputs = write_case("shared_path", report_beats(0x7, [1, 1, 2, 1], 2, 91,
                                                                      points))

    trace = results[0]["trace"]
    records = trace["pursuit"]
    second = records[1]["s"]
    gains = [update["g"] for update in records[0]["updates"] if update["c"] == second]

    # The second selection must be a residual of bank 3 (point 1,
    # polarization 1) that the first update changed, and it must not be the
    # last selection, so that its stored residual is read again
    check(second // 8 == 3, "shared_path", "second selection in bank 3, got %d" % second)
    check(gains != [] and gains[0] != (0, 0), "shared_path",
          "second selection changed by the first update")
    check(len(trace["selections"]) == 4, "shared_path", "four selections")
    return results, inputs, outputs, (
        "point 1 polarization 1 holds the path of point 0 polarization 0 and one of its own, "
        "selected second from its residual, selections %s" % selection_text(trace["selections"]))
def case_one_beam_chain():
    # One beam a report makes the covariance issue 64 cycles long, and four
    # FD bases start each later combining 56 to 58 cycles past a multiple of
    # 64 from the issue before, where issue counters left running would
    # close pass 3 inside the combining's first nine cycles.
    generator = random.Random(109)
    beats = []
    for report in range(4):
        point = generator.randrange(model.POINTS)
        points = [None] * model.POINTS
        points[point] = random_point(generator)
        beams = [4] * model.POINTS
        beams[point] = 1
        beats += report_beats(1 << point, beams, 4, 51 + report, points)
    results, inputs, outputs = write_case("one_beam_chain", beats)

    check(len(results) == 4, "one_beam_chain", "four reports")
    for result in results:
        trace = result["trace"]
        check(len(trace["selections"]) == 1, "one_beam_chain", "S 1")
        check(bin(trace["fd_mask"]).count("1") == 4, "one_beam_chain", "four FD bases")
    selections = " ".join(selection_text(r["trace"]["selections"]) for r in results)
    return results, inputs, outputs, (
        "four one-point reports back to back with L 1 and M 4, selections %s" % selections)


CASES = (
    ("workload",        case_workload),
    ("smallest",        case_smallest),
    ("largest",         case_largest),
    ("malformed",       case_malformed),
    ("saturation",      case_saturation),
    ("plane_wave_beam", case_plane_wave_beam),
    ("strong_weak",     case_strong_weak),
    ("four_then_one",   case_four_then_one),
    ("all_zero",        case_all_zero),
    ("pol_copy",        case_pol_copy),
    ("antenna_wave",    case_antenna_wave),
    ("carry_edges",     case_carry_edges),
    ("update_tail",     case_update_tail),
    ("energy_tie",      case_energy_tie),
    ("antenna_taper",   case_antenna_taper),
    ("power_carries",   case_power_carries),
    ("energy_carries",  case_energy_carries),
    ("turned_pair",     case_turned_pair),
    ("start_tie",       case_start_tie),
    ("shared_path",     case_shared_path),
    ("one_beam_chain",  case_one_beam_chain),
)


# ============================================================================
# Case table
# ============================================================================
README_HEAD = """\
========================
Catboat-PMI Test Vectors
========================

Every case directory holds the input stream of the block and the reports
that the reference model computes from it. The files are generated by
``tests/gen_cases.py`` and must not be edited by hand. They are written again
by ``python3 tests/gen_cases.py`` from the repository root. The generator
uses fixed seeds, so the same model gives the same files, and it exits with
status 1 when a case does not show what it is built for.

The files of a case are read with ``$readmemh`` and are given in the
following table.

=============  ==============================================================
File           Content
=============  ==============================================================
``in.hex``     one input beat a line, ``est_type`` in bits [129:128] and
               ``est_data`` in bits [127:0]
``out.hex``    one report beat a line, ``rpt_first`` in bit 65, ``rpt_last``
               in bit 64 and ``rpt_data`` in bits [63:0]
``len.hex``    input beats, report beats and reports, one number a line
``marks.hex``  one line a report, the index in ``in.hex`` of its
               configuration beat in bits [63:32] and the index in
               ``out.hex`` of its first beat in bits [31:0]
=============  ==============================================================

The cases are given in the following table.

"""


def table(rows, headers):
    widths = [max(len(headers[i]), max(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_readme(rows, saturation):
    missed = [name for name, count in saturation.items()
              if count == 0 and name != "rotation energy 32-bit"]
    lines = README_HEAD.splitlines()
    lines += table(rows, ("Case", "Reports", "Input beats", "Report beats", "Shows"))
    lines += ["",
              "A selection is written pPbBqQ (point, beam in the group, polarization).",
              "",
              "The clamps that the model counted in the saturation case are given in the",
              "following table. A beam energy sums 16 terms of at most 2^27, so its 32-bit",
              "saturation cannot be reached and its count is 0."]
    if missed:
        lines += ["This case does not reach %s." % ", ".join(missed)]
    lines += [""]
    lines += table([(name, str(count)) for name, count in saturation.items()],
                   ("Clamp", "Count"))
    model.write_lines(os.path.join(CASES_DIRECTORY, "README.rst"), lines)


def main():
    rows = []
    saturation = {}
    for name, builder in CASES:
        results, inputs, outputs, shows = builder()
        if name == "saturation":
            saturation = results[0]["trace"]["counters"].clamps
        rows.append((name, str(len(results)), str(inputs), str(outputs), shows))
        print("%-16s %d reports  %5d input beats  %3d output beats  %s"
              % (name, len(results), inputs, outputs, shows))

    write_readme(rows, saturation)
    for text in failures:
        print("FAIL " + text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

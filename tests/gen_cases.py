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

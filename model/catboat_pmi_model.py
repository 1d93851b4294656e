#!/usr/bin/env python3
# ============================================================================
# catboat_pmi_model.py   Bit-exact reference model of Catboat-PMI
# ============================================================================

import os
import random
import sys

# ============================================================================
# Sizes and constants
# ============================================================================
POINTS     = 4
POLS       = 2
PORTS      = 8
SUBBANDS   = 16
ANTENNAS   = 4
BEAMS      = 8
TAPS       = 8
GROUPS     = 16
CANDIDATES = 64
SELECTIONS = 8
BEATS_PER_POINT = 256

TYPE_ESTIMATE      = 0
TYPE_CONFIGURATION = 1

ENERGY_MAX  = (1 << 32) - 1
RHO_MIN     = -(1 << 19)
RHO_MAX     = (1 << 19) - 1
ERROR_MAX   = 255
SEQUENCE_MODULO = 16
ROTATION_SUBBANDS = (0, 8)

PHASES = (
    "rotation search",
    "projection",
    "subband DFT",
    "energies",
    "pursuit",
    "receive combining",
)

CLAMP_POINTS = (
    "rotation t sat16",
    "rotation y sat16",
    "rotation energy 32-bit",
    "projection sat16",
    "subband DFT sat16",
    "pursuit rho' 20-bit",
    "pursuit g sat16",
    "pursuit product sat16",
    "pursuit residual sat16",
    "combining z sat16",
)

# Twiddle table, 1.0 = 16384
TWIDDLE_BASE = ((16384, 0), (15137, -6270), (11585, -11585), (6270, -15137))


def build_twiddles():
    table = list(TWIDDLE_BASE)
    for k in range(4, 16):
        re, im = table[k - 4]
        table.append((im, -re))
    return table


W = build_twiddles()


# ============================================================================
# Arithmetic
# ============================================================================
class Counters:
    def __init__(self):
        self.macs = {phase: 0 for phase in PHASES}
        self.clamps = {point: 0 for point in CLAMP_POINTS}


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high, counters, point):
    if value < low:
        counters.clamps[point] += 1
        return low
    if value > high:
        counters.clamps[point] += 1
        return high
    return value


def sat16(value, counters, point):
    return (clamp(value[0], -32768, 32767, counters, point),
            clamp(value[1], -32768, 32767, counters, point))


def rnd_complex(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def power(a):
    return a[0] * a[0] + a[1] * a[1]


def bitlen(value):
    return value.bit_length()


def dot(pairs):
    re = 0
    im = 0
    for a, b in pairs:
        re += a[0] * b[0] - a[1] * b[1]
        im += a[0] * b[1] + a[1] * b[0]
    return (re, im)


def floor_shift(value, shift):
    return (value[0] >> shift, value[1] >> shift)


# ============================================================================
# Configuration and beat formats
# ============================================================================
class Config:
    def __init__(self, data):
        self.point_mask  = data & 0xF
        self.l_code      = (data >> 4) & 0xFF
        self.m_code      = (data >> 12) & 0x7
        self.report_id   = (data >> 16) & 0xFF
        self.error_count = 0

    @property
    def points(self):
        return [p for p in range(POINTS) if (self.point_mask >> p) & 1]

    def beams(self, point):
        return 1 + ((self.l_code >> (2 * point)) & 3)

    @property
    def fd_bases(self):
        return 1 + self.m_code

    @property
    def selections(self):
        return min(SELECTIONS, sum(self.beams(p) for p in self.points))


def configuration_word(point_mask, beams, fd_bases, report_id):
    l_code = 0
    for p in range(POINTS):
        l_code |= (beams[p] - 1) << (2 * p)
    return point_mask | (l_code << 4) | ((fd_bases - 1) << 12) | (report_id << 16)


def unpack_complex(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    if re >= 0x8000:
        re -= 0x10000
    if im >= 0x8000:
        im -= 0x10000
    return (re, im)


def pack_complex(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def beat_address(index):
    subband = index // 16
    antenna = (index // 4) % 4
    port_pair = index % 4
    return subband, antenna, port_pair


def empty_point():
    return [[[[(0, 0)] * PORTS for _ in range(ANTENNAS)] for _ in range(SUBBANDS)]
            for _ in range(POLS)]


def write_estimate(h, point, index, data):
    subband, antenna, port_pair = beat_address(index)
    for q in range(POLS):
        for half in range(2):
            word = (data >> (64 * q + 32 * half)) & 0xFFFFFFFF
            h[point][q][subband][antenna][2 * port_pair + half] = unpack_complex(word)


def estimate_beats(h, point):
    beats = []
    for index in range(BEATS_PER_POINT):
        subband, antenna, port_pair = beat_address(index)
        data = 0
        for q in range(POLS):
            for half in range(2):
                value = h[point][q][subband][antenna][2 * port_pair + half]
                data |= pack_complex(value) << (64 * q + 32 * half)
        beats.append((TYPE_ESTIMATE, data))
    return beats


# ============================================================================
# Rotation search
# ============================================================================
def beam_of(group, beam):
    l = 4 * (beam % 4) + group % 4
    m = 4 * (beam // 4) + group // 4
    return l, m


def rotation_energies(h, config, counters):
    energies = {}
    for p in config.points:
        energy = [[0] * 8 for _ in range(16)]
        for q in range(POLS):
            for a in range(ANTENNAS):
                for sb in ROTATION_SUBBANDS:
                    ports = h[p][q][sb][a]

                    # horizontal beams
                    t = [[None, None] for _ in range(16)]
                    for l in range(16):
                        for n2 in range(2):
                            pairs = [(ports[4 * n2 + n1], W[(n1 * l) % 16]) for n1 in range(4)]
                            t[l][n2] = sat16(rnd_complex(dot(pairs), 16), counters,
                                             "rotation t sat16")
                            counters.macs["rotation search"] += 4

                    # vertical beams and energy
                    for l in range(16):
                        for m in range(8):
                            total = cadd(cmul(t[l][0], W[0]), cmul(t[l][1], W[(2 * m) % 16]))
                            counters.macs["rotation search"] += 2
                            y = sat16(rnd_complex(total, 15), counters, "rotation y sat16")
                            accumulated = energy[l][m] + ((power(y) + 8) >> 4)
                            energy[l][m] = clamp(accumulated, 0, ENERGY_MAX, counters,
                                                 "rotation energy 32-bit")
        energies[p] = energy
    return energies


def choose_groups(energies, config):
    groups = [0] * POINTS
    scores = {}
    for p in config.points:
        point_scores = []
        for g in range(GROUPS):
            point_scores.append(max(energies[p][l][m] for l, m in
                                    (beam_of(g, b) for b in range(BEAMS))))
        best = 0
        for g in range(1, GROUPS):
            if point_scores[g] > point_scores[best]:
                best = g
        groups[p] = best
        scores[p] = point_scores
    return groups, scores


# ============================================================================
# Projection and subband DFT
# ============================================================================
def project(h, config, groups, counters):
    y = {}
    for p in config.points:
        for q in range(POLS):
            for b in range(BEAMS):
                l, m = beam_of(groups[p], b)
                weights = [W[((n % 4) * l + 2 * (n // 4) * m) % 16] for n in range(PORTS)]
                for a in range(ANTENNAS):
                    outputs = []
                    for sb in range(SUBBANDS):
                        total = dot(zip(h[p][q][sb][a], weights))
                        counters.macs["projection"] += PORTS
                        outputs.append(sat16(rnd_complex(total, 17), counters, "projection sat16"))
                    y[(p, q, b, a)] = outputs
    return y


def subband_dft(y, counters):
    x = {}
    for key, outputs in y.items():
        taps = []
        for tau in range(TAPS):
            total = dot((outputs[sb], W[(sb * tau) % 16]) for sb in range(SUBBANDS))
            counters.macs["subband DFT"] += SUBBANDS
            taps.append(sat16(rnd_complex(total, 16), counters, "subband DFT sat16"))
        x[key] = taps
    return x


def candidate_index(p, q, b):
    return 8 * (2 * p + q) + b


def candidate_fields(c):
    return c // 16, (c // 8) % 2, c % 8


def build_candidates(x, config):
    candidates = {}
    for p in config.points:
        for q in range(POLS):
            for b in range(BEAMS):
                vector = []
                for a in range(ANTENNAS):
                    vector.extend(x[(p, q, b, a)])
                candidates[candidate_index(p, q, b)] = vector
    return candidates


def candidate_energies(candidates, counters):
    energies = {}
    for c, vector in candidates.items():
        energies[c] = sum(power(value) for value in vector)
        counters.macs["energies"] += len(vector)
    return energies


# ============================================================================
# Pursuit
# ============================================================================
def pursuit(candidates, energies, config, counters):
    residual = {c: list(vector) for c, vector in candidates.items()}
    energy = dict(energies)
    chosen = set()
    counts = [0] * POINTS
    selections = []
    records = []

    for j in range(config.selections):

        # running maximum over eligible candidates
        eligible = [c for c in sorted(residual)
                    if c not in chosen and counts[c // 16] < config.beams(c // 16)]
        s = eligible[0]
        for c in eligible[1:]:
            if energy[c] > energy[s]:
                s = c
        p, q, b = candidate_fields(s)
        chosen.add(s)
        chosen.add(s ^ 8)
        counts[p] += 1
        selections.append((p, b, q))

        energy_s = energy[s]
        record = {"selection": j, "eligible": eligible, "s": s, "point": p, "beam": b,
                  "pol": q, "E_s": energy_s, "n": None, "r": None, "updates": []}
        records.append(record)
        if energy_s == 0:
            record["residuals"] = {c: list(v) for c, v in residual.items()}
            record["energies"] = dict(energy)
            continue

        # reciprocal of the selected energy
        n = bitlen(energy_s)
        r = (1 << (n + 15)) // energy_s
        record["n"] = n
        record["r"] = r

        # rank-one update
        selected = residual[s]
        for c in sorted(residual):
            if c in chosen:
                continue
            vector = residual[c]
            rho = dot((conj(selected[k]), vector[k]) for k in range(len(vector)))
            counters.macs["pursuit"] += len(vector)
            if n >= 17:
                scaled = floor_shift(rho, n - 17)
            else:
                scaled = (rho[0] << (17 - n), rho[1] << (17 - n))
            scaled = (clamp(scaled[0], RHO_MIN, RHO_MAX, counters, "pursuit rho' 20-bit"),
                      clamp(scaled[1], RHO_MIN, RHO_MAX, counters, "pursuit rho' 20-bit"))
            g = sat16((rnd(scaled[0] * r, 18), rnd(scaled[1] * r, 18)), counters,
                      "pursuit g sat16")
            d = (g[0] * rho[0] + g[1] * rho[1]) >> 14
            energy[c] = max(energy[c] - max(d, 0), 0)

            updated = []
            for k in range(len(vector)):
                product = sat16(rnd_complex(cmul(g, selected[k]), 14), counters,
                                "pursuit product sat16")
                difference = (vector[k][0] - product[0], vector[k][1] - product[1])
                updated.append(sat16(difference, counters, "pursuit residual sat16"))
            counters.macs["pursuit"] += len(vector)
            residual[c] = updated
            record["updates"].append({"c": c, "rho": rho, "rho'": scaled, "g": g, "d": d,
                                      "E_c": energy[c]})

        record["residuals"] = {c: list(v) for c, v in residual.items()}
        record["energies"] = dict(energy)

    return selections, records


# ============================================================================
# Receive combining
# ============================================================================
def reported_vectors(candidates, selections):
    vectors = []
    for p, b, _ in selections:
        for q in range(POLS):
            vectors.append(candidates[candidate_index(p, q, b)])
    return vectors


def receive_combining(vectors, counters):
    trace = {}

    # covariance
    exact = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for a in range(ANTENNAS):
        for a2 in range(a, ANTENNAS):
            total = dot((v[8 * a + tau], conj(v[8 * a2 + tau]))
                        for v in vectors for tau in range(TAPS))
            counters.macs["receive combining"] += len(vectors) * TAPS
            exact[a][a2] = total
            exact[a2][a] = conj(total)
    trace["R"] = [row[:] for row in exact]

    # normalization, lower entries from the exact conjugate
    largest = max(max(abs(v[0]), abs(v[1])) for row in exact for v in row)
    shift = max(0, bitlen(largest) - 15)
    covariance = [[floor_shift(v, shift) for v in row] for row in exact]
    trace["R max"] = largest
    trace["R shift"] = shift
    trace["R normalized"] = covariance

    # power iteration from the strongest antenna
    start = 0
    for a in range(1, ANTENNAS):
        if covariance[a][a][0] > covariance[start][start][0]:
            start = a
    u = [(16384, 0) if a == start else (0, 0) for a in range(ANTENNAS)]
    trace["start antenna"] = start
    iterations = []
    for _ in range(4):
        w = [dot((covariance[a][a2], u[a2]) for a2 in range(ANTENNAS)) for a in range(ANTENNAS)]
        counters.macs["receive combining"] += ANTENNAS * ANTENNAS
        mu = max(max(abs(v[0]), abs(v[1])) for v in w)
        if mu != 0:
            length = bitlen(mu)
            if length > 15:
                u = [floor_shift(v, length - 15) for v in w]
            else:
                u = [(v[0] << (15 - length), v[1] << (15 - length)) for v in w]
        iterations.append({"w": w, "mu": mu, "u": list(u)})
    trace["iterations"] = iterations

    # combined coefficients
    z = []
    for v in vectors:
        taps = []
        for tau in range(TAPS):
            total = dot((conj(u[a]), v[8 * a + tau]) for a in range(ANTENNAS))
            counters.macs["receive combining"] += ANTENNAS
            taps.append(sat16(rnd_complex(total, 17), counters, "combining z sat16"))
        z.append(taps)
    trace["z"] = z
    return z, trace


# ============================================================================
# FD bases and quantization
# ============================================================================
def choose_fd_bases(z, fd_bases):
    totals = [sum(power(taps[tau]) for taps in z) for tau in range(TAPS)]
    order = sorted(range(TAPS), key=lambda tau: (-totals[tau], tau))
    fd_mask = 0
    for tau in order[:fd_bases]:
        fd_mask |= 1 << tau
    return fd_mask, totals


def phase_index(value):
    x, y = value
    ax = abs(x)
    ay = abs(y)
    j = ((1024 * ay > 204 * ax) + (1024 * ay > 684 * ax)
         + (1024 * ax < 684 * ay) + (1024 * ax < 204 * ay))
    if x >= 0 and y >= 0:
        return j
    if x < 0 and y >= 0:
        return 8 - j
    if x < 0:
        return 8 + j
    return (16 - j) % 16


def amplitude_code(level, peak):
    if peak == 0:
        return 0
    for k in range(7):
        if (level << k) >= peak:
            return 7 - k
    return 0


def quantize(z, selections, fd_mask):
    taps = [tau for tau in range(TAPS) if (fd_mask >> tau) & 1]
    coefficients = []
    for j, (p, _, _) in enumerate(selections):
        for q in range(POLS):
            for tau in taps:
                value = z[2 * j + q][tau]
                coefficients.append({"point": p, "selection": j, "pol": q, "tau": tau,
                                     "z": value, "P": power(value), "phi": phase_index(value)})

    indicators = [0] * POINTS
    points = {}
    for p in range(POINTS):
        members = [item for item in coefficients if item["point"] == p]
        if not members:
            continue
        peak = max(item["P"] for item in members)
        reference = next(i for i, item in enumerate(members) if item["P"] == peak)
        reference_phi = members[reference]["phi"]
        indicators[p] = reference
        points[p] = {"Pmax": peak, "reference": reference, "phi_ref": reference_phi}
        for index, item in enumerate(members):
            code = amplitude_code(item["P"], peak)
            phase = (item["phi"] - reference_phi) % 16 if code else 0
            item["index"] = index
            item["amplitude"] = code
            item["phase"] = phase
            item["field"] = ((1 if code else 0) << 7) | (code << 4) | phase
    return coefficients, indicators, points


# ============================================================================
# Report packing
# ============================================================================
def pack_report(config, groups, selections, fd_mask, indicators, coefficients):
    header = (config.report_id
              | config.point_mask << 8
              | config.l_code << 12
              | config.m_code << 20
              | fd_mask << 24
              | config.error_count << 32
              | len(selections) << 40)
    for p in config.points:
        header |= groups[p] << (48 + 4 * p)

    selection_word = 0
    for j, (p, b, q) in enumerate(selections):
        selection_word |= (p | b << 2 | q << 5 | 1 << 7) << (8 * j)

    indicator_word = 0
    for p in range(POINTS):
        indicator_word |= indicators[p] << (8 * p)

    words = [header, selection_word, indicator_word]
    fields = [item["field"] for item in coefficients]
    for start in range(0, len(fields), 8):
        word = 0
        for i, field in enumerate(fields[start:start + 8]):
            word |= field << (8 * i)
        words.append(word)

    beats = []
    for i, word in enumerate(words):
        beats.append((i == 0, i == len(words) - 1, word))
    return beats


# ============================================================================
# One report
# ============================================================================
def compute_report(config, h):
    counters = Counters()
    energies = rotation_energies(h, config, counters)
    groups, scores = choose_groups(energies, config)
    y = project(h, config, groups, counters)
    x = subband_dft(y, counters)
    candidates = build_candidates(x, config)
    initial_energies = candidate_energies(candidates, counters)
    selections, records = pursuit(candidates, initial_energies, config, counters)
    vectors = reported_vectors(candidates, selections)
    z, combining = receive_combining(vectors, counters)
    fd_mask, totals = choose_fd_bases(z, config.fd_bases)
    coefficients, indicators, points = quantize(z, selections, fd_mask)
    beats = pack_report(config, groups, selections, fd_mask, indicators, coefficients)

    trace = {
        "config": config, "rotation energies": energies, "group scores": scores,
        "groups": groups, "projection": y, "dft": x, "initial energies": initial_energies,
        "selections": selections, "pursuit": records, "combining": combining,
        "T": totals, "fd_mask": fd_mask, "coefficients": coefficients,
        "indicators": indicators, "points": points, "counters": counters, "beats": beats,
    }
    return beats, trace


def report_intermediates(config, h):
    return compute_report(config, h)[1]


# ============================================================================
# Estimate stream
# ============================================================================
class Collection:
    def __init__(self, config, index):
        self.config = config
        self.index = index
        self.points = config.points
        self.received = 0
        self.h = [empty_point() if p in self.points else None for p in range(POINTS)]

    @property
    def expected(self):
        return BEATS_PER_POINT * len(self.points)


def collect_reports(beats):
    errors = 0
    active = None
    reports = []
    for index, (beat_type, data) in enumerate(beats):
        if beat_type == TYPE_CONFIGURATION:
            config = Config(data)

            # A mask-0 configuration is dropped and leaves any collection in progress alone.
            if config.point_mask == 0:
                errors = min(errors + 1, ERROR_MAX)
                continue
            if active is not None:
                errors = min(errors + 1, ERROR_MAX)
            active = Collection(config, index)

        elif beat_type == TYPE_ESTIMATE:
            if active is None:
                errors = min(errors + 1, ERROR_MAX)
                continue
            point = active.points[active.received // BEATS_PER_POINT]
            write_estimate(active.h, point, active.received % BEATS_PER_POINT, data)
            active.received += 1
            if active.received == active.expected:
                active.config.error_count = errors
                errors = 0
                reports.append(active)
                active = None

        else:
            errors = min(errors + 1, ERROR_MAX)
    return reports


# A stream starts after a block reset and holds no other reset, so report n
# carries sequence n modulo 16. The case files keep the field at 0, because
# the testbench numbers the reports itself around the resets it applies.
def number_report(beats, sequence):
    first, last, word = beats[0]
    word = (word & ~(0xF << 44)) | (sequence % SEQUENCE_MODULO) << 44
    return [(first, last, word)] + beats[1:]


def run_stream(beats, numbered=False):
    results = []
    for sequence, collection in enumerate(collect_reports(beats)):
        report_beats, trace = compute_report(collection.config, collection.h)
        if numbered:
            report_beats = number_report(report_beats, sequence)
        results.append({"config index": collection.index, "config": collection.config,
                        "h": collection.h, "beats": report_beats, "trace": trace,
                        "sequence": sequence % SEQUENCE_MODULO})
    return results


# ============================================================================
# Case files
# ============================================================================
def read_input_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text:
                value = int(text, 16)
                beats.append((value >> 128, value & ((1 << 128) - 1)))
    return beats


def input_line(beat):
    return "%033x" % ((beat[0] << 128) | beat[1])


def output_line(beat):
    first, last, word = beat
    return "%017x" % ((int(first) << 65) | (int(last) << 64) | word)


# ============================================================================
# Debug dump
# ============================================================================
def hex32(value):
    return "%08x" % pack_complex(value)


def complex_text(value):
    return "%7d %7d" % value


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def dump_report(trace, directory):
    os.makedirs(directory, exist_ok=True)
    config = trace["config"]
    counters = trace["counters"]

    # configuration
    lines = ["report_id    %d" % config.report_id,
             "point_mask   %x" % config.point_mask,
             "l_code       %02x" % config.l_code,
             "m_code       %d" % config.m_code,
             "error_count  %d" % config.error_count,
             "L            %s" % " ".join(str(config.beams(p)) if p in config.points else "-"
                                        for p in range(POINTS)),
             "M            %d" % config.fd_bases,
             "S            %d" % config.selections]
    write_lines(os.path.join(directory, "config.txt"), lines)

    # rotation search
    lines = ["point  l  m  group  beam  ES  address  energy"]
    images = [[0] * 256 for _ in range(2)]
    for p, energy in trace["rotation energies"].items():
        for g in range(GROUPS):
            for b in range(BEAMS):
                l, m = beam_of(g, b)
                address = (p & 1) << 7 | g << 3 | b
                images[p >> 1][address] = energy[l][m]
                lines.append("%5d %2d %2d  %5d  %4d  %2d  %7s  %d"
                             % (p, l, m, g, b, p >> 1, "0x%02x" % address, energy[l][m]))
    write_lines(os.path.join(directory, "rotation_energies.txt"), lines)
    for i in range(2):
        write_lines(os.path.join(directory, "es%d_rotation.hex" % i),
                    ["%08x" % value for value in images[i]])

    lines = ["point  group  score"]
    for p, scores in trace["group scores"].items():
        for g in range(GROUPS):
            mark = "  chosen" if g == trace["groups"][p] else ""
            lines.append("%5d  %5d  %d%s" % (p, g, scores[g], mark))
    write_lines(os.path.join(directory, "group_scores.txt"), lines)

    # projection, CB layout address b*32 + a*8 + sb/2
    for p in config.points:
        for q in range(POLS):
            image = []
            text = ["addr  beam  antenna  subband  re  im"]
            for b in range(BEAMS):
                for a in range(ANTENNAS):
                    outputs = trace["projection"][(p, q, b, a)]
                    for pair in range(SUBBANDS // 2):
                        low = outputs[2 * pair]
                        high = outputs[2 * pair + 1]
                        image.append(hex32(high) + hex32(low))
                    for sb in range(SUBBANDS):
                        text.append("0x%02x  %4d  %7d  %7d  %s"
                                    % (b * 32 + a * 8 + sb // 2, b, a, sb,
                                       complex_text(outputs[sb])))
            name = "cb%d" % (2 * p + q)
            write_lines(os.path.join(directory, name + "_projection.hex"), image)
            write_lines(os.path.join(directory, name + "_projection.txt"), text)

    # subband DFT, CB layout from the pursuit start
    for p in config.points:
        for q in range(POLS):
            lower = []
            text = ["addr  beam  antenna  tau  re  im"]
            for b in range(BEAMS):
                for a in range(ANTENNAS):
                    taps = trace["dft"][(p, q, b, a)]
                    for pair in range(TAPS // 2):
                        lower.append(hex32(taps[2 * pair + 1]) + hex32(taps[2 * pair]))
                    for tau in range(TAPS):
                        text.append("0x%02x  %4d  %7d  %3d  %s"
                                    % (b * 16 + a * 4 + tau // 2, b, a, tau,
                                       complex_text(taps[tau])))
            name = "cb%d" % (2 * p + q)
            write_lines(os.path.join(directory, name + "_dft.hex"), lower + lower)
            write_lines(os.path.join(directory, name + "_dft.txt"), text)

    # initial energies
    lines = ["cand  point  pol  beam  E"]
    for c, value in sorted(trace["initial energies"].items()):
        p, q, b = candidate_fields(c)
        lines.append("%4d  %5d  %3d  %4d  %d" % (c, p, q, b, value))
    write_lines(os.path.join(directory, "energies.txt"), lines)

    # pursuit
    lines = []
    residual_lines = []
    for record in trace["pursuit"]:
        lines.append("selection %d" % record["selection"])
        lines.append("  eligible  %s" % " ".join(str(c) for c in record["eligible"]))
        lines.append("  s %d  point %d  beam %d  pol %d" % (record["s"], record["point"],
                                                         record["beam"], record["pol"]))
        lines.append("  E_s %d  n %s  r %s" % (record["E_s"], record["n"], record["r"]))
        lines.append("  cand  %12s %12s  %7s %7s  %6s %6s  %12s  %12s"
                     % ("rho.re", "rho.im", "rho'.re", "rho'.im", "g.re", "g.im", "d", "E_c"))
        for update in record["updates"]:
            lines.append("  %4d  %12d %12d  %7d %7d  %6d %6d  %12d  %12d"
                         % (update["c"], update["rho"][0], update["rho"][1],
                            update["rho'"][0], update["rho'"][1], update["g"][0],
                            update["g"][1], update["d"], update["E_c"]))
        residual_lines.append("selection %d" % record["selection"])
        for c, vector in sorted(record["residuals"].items()):
            residual_lines.append("  %2d  %s" % (c, " ".join(hex32(v) for v in vector)))
    write_lines(os.path.join(directory, "pursuit.txt"), lines)
    write_lines(os.path.join(directory, "residuals.txt"), residual_lines)

    # receive combining
    combining = trace["combining"]
    lines = ["R exact"]
    for row in combining["R"]:
        lines.append("  " + "  ".join("%d %d" % v for v in row))
    lines.append("max %d  shift %d" % (combining["R max"], combining["R shift"]))
    lines.append("start antenna %d" % combining["start antenna"])
    lines.append("R normalized")
    for row in combining["R normalized"]:
        lines.append("  " + "  ".join("%d %d" % v for v in row))
    for i, item in enumerate(combining["iterations"]):
        lines.append("iteration %d  mu %d" % (i, item["mu"]))
        lines.append("  w  " + "  ".join("%d %d" % v for v in item["w"]))
        lines.append("  u  " + "  ".join("%d %d" % v for v in item["u"]))
    lines.append("z  (r tau re im)")
    image = []
    for r, taps in enumerate(combining["z"]):
        for tau, value in enumerate(taps):
            lines.append("  %2d %d  %s" % (r, tau, complex_text(value)))
            image.append(hex32(value))
    write_lines(os.path.join(directory, "combining.txt"), lines)
    write_lines(os.path.join(directory, "es0_combining.hex"),
                image + ["00000000"] * (256 - len(image)))

    # FD bases and quantization
    lines = ["tau  T"] + ["%3d  %d" % (tau, value) for tau, value in enumerate(trace["T"])]
    lines.append("fd_mask %02x" % trace["fd_mask"])
    write_lines(os.path.join(directory, "fd_bases.txt"), lines)

    lines = ["point  Pmax  reference  phi_ref"]
    for p, item in sorted(trace["points"].items()):
        lines.append("%5d  %d  %d  %d" % (p, item["Pmax"], item["reference"], item["phi_ref"]))
    lines.append("field  point  index  sel  pol  tau  re  im  P  phi  amplitude  phase  byte")
    for i, item in enumerate(trace["coefficients"]):
        lines.append("%5d  %5d  %5d  %3d  %3d  %3d  %s  %d  %2d  %d  %2d  %02x"
                     % (i, item["point"], item["index"], item["selection"], item["pol"],
                        item["tau"], complex_text(item["z"]), item["P"], item["phi"],
                        item["amplitude"], item["phase"], item["field"]))
    write_lines(os.path.join(directory, "quantization.txt"), lines)

    # report and counters
    write_lines(os.path.join(directory, "report.hex"), [output_line(b) for b in trace["beats"]])
    lines = ["phase  MACs"] + ["%-18s %d" % (k, v) for k, v in counters.macs.items()]
    lines.append("%-18s %d" % ("total", sum(counters.macs.values())))
    lines.append("")
    lines.append("clamp  count")
    lines += ["%-24s %d" % (k, v) for k, v in counters.clamps.items()]
    write_lines(os.path.join(directory, "counters.txt"), lines)


def dump_case(case_directory, out_directory):
    beats = read_input_hex(os.path.join(case_directory, "in.hex"))
    results = run_stream(beats)
    produced = [output_line(b) for result in results for b in result["beats"]]
    for i, result in enumerate(results):
        dump_report(result["trace"], os.path.join(out_directory, "report_%d" % i))
    print("%d reports, %d output beats" % (len(results), len(produced)))

    expected_path = os.path.join(case_directory, "out.hex")
    if os.path.exists(expected_path):
        with open(expected_path) as handle:
            expected = [line.strip() for line in handle if line.strip()]
        status = "matches" if expected == produced else "DIFFERS FROM"
        print("model output %s %s" % (status, expected_path))
        return 0 if expected == produced else 1
    return 0


# ============================================================================
# MAC count of a full report
# ============================================================================
def full_report_counts():
    generator = random.Random(1)
    config = Config(configuration_word(0xF, [2, 2, 2, 2], 4, 0))
    h = [[[[[(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
             for _ in range(PORTS)] for _ in range(ANTENNAS)] for _ in range(SUBBANDS)]
          for _ in range(POLS)] for _ in range(POINTS)]
    return report_intermediates(config, h)["counters"]


def print_count():
    counters = full_report_counts()
    for phase, value in counters.macs.items():
        print("%-18s %7d" % (phase, value))
    print("%-18s %7d" % ("total", sum(counters.macs.values())))


# ============================================================================
# Command line
# ============================================================================
def main(arguments):
    if len(arguments) == 3 and arguments[0] == "dump":
        return dump_case(arguments[1], arguments[2])
    if len(arguments) == 1 and arguments[0] == "count":
        print_count()
        return 0
    print("usage: catboat_pmi_model.py dump CASE_DIR OUT_DIR | count", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

"""Bit-exact reference model of the Velvetleaf-PTX datapath."""

DEPTH = 2048                 # envelope vectors, 1024 on Velvetleaf-PTX-1K
CHANNELS = 8


# WORDS AND SATURATION

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return (signed16(word >> 16), signed16(word))


def pack(part_i, part_q):
    return ((part_i & 0xFFFF) << 16) | (part_q & 0xFFFF)


def sat16(value):
    """Clip to a 16-bit two's complement part, returning the part and whether it clipped."""
    if value > 0x7FFF:
        return 0x7FFF, True
    if value < -0x8000:
        return -0x8000, True
    return value, False


# SCHEDULE

def vector_cycles(lanes):
    return 8 * -(-CHANNELS // lanes)


def lane_schedule(lanes):
    """Return (cycle, lane, output, sample) for every multiply of one vector, in cycle order."""
    steps = []
    for k in range(-(-CHANNELS // lanes)):
        for j in range(CHANNELS):
            for lane in range(lanes):
                output = lane + k * lanes
                if output < CHANNELS:
                    steps.append((8 * k + j, lane, output, j))
    return steps


def handoff_order(lanes):
    """Output indices in the order the lanes hand them to the serializer."""
    order = []
    for k in range(-(-CHANNELS // lanes)):
        for lane in range(lanes):
            output = lane + k * lanes
            if output < CHANNELS:
                order.append(output)
    return order


# PLAYBACK

def effective_length(env_length, depth=DEPTH):
    """Vectors that a window plays. The field is one bit wider than the depth needs, a length
    above the depth plays modulo the depth, and 0 plays the whole depth."""
    length = (env_length & (2 * depth - 1)) % depth
    return length if length else depth


def play_addresses(start, env_length, repeat, depth=DEPTH):
    length = effective_length(env_length, depth)
    return [(start + p % length) % depth for p in range(length * (repeat + 1))]


def multiply_vector(x, matrix, lanes=1):
    """One output vector from the lane schedule, with the number of clipped parts."""
    accumulator = [[0, 0] for _ in range(CHANNELS)]
    for _, _, i, j in lane_schedule(lanes):
        x_i, x_q = x[j]
        c_i, c_q = matrix[i][j]
        accumulator[i][0] += x_i * c_i - x_q * c_q
        accumulator[i][1] += x_i * c_q + x_q * c_i

    words = []
    saturations = 0
    for i in handoff_order(lanes):
        for part in accumulator[i]:
            value, clipped = sat16((part + (1 << 13)) >> 14)
            saturations += clipped
            words.append(value & 0xFFFF)
    return words, saturations


def playback(envelope, matrix, start, env_length, repeat, lanes=1):
    """Sample bus words of one pulse in bus order, and the saturation count."""
    words = []
    saturations = 0
    for address in play_addresses(start, env_length, repeat):
        vector_words, clipped = multiply_vector(envelope[address], matrix, lanes)
        words.extend(vector_words)
        saturations += clipped
    return words, saturations


# CAPTURE BUS

def capture_words(forward, reflected):
    """Bus words of one capture sample, forward and reflected given as eight (I, Q) pairs."""
    words = []
    for q in range(4):
        for wave in (forward, reflected):
            for channel in (2 * q, 2 * q + 1):
                words.extend(part & 0xFFFF for part in wave[channel])
    return words


# RE-ESTIMATION

def capture_index(first, stride, n):
    return first + n * (stride if stride else 1)


def error_vector(x, forward, reflected, correction):
    """e = sat(x - round(g * (f - r))) per channel and part, with the clip count."""
    error = []
    saturations = 0
    for i in range(CHANNELS):
        d_i = forward[i][0] - reflected[i][0]
        d_q = forward[i][1] - reflected[i][1]
        g_i, g_q = correction[i]
        p_i = g_i * d_i - g_q * d_q
        p_q = g_i * d_q + g_q * d_i
        e_i, clip_i = sat16(x[i][0] - ((p_i + (1 << 13)) >> 14))
        e_q, clip_q = sat16(x[i][1] - ((p_q + (1 << 13)) >> 14))
        saturations += clip_i + clip_q
        error.append((e_i, e_q))
    return error, saturations


def lms_pass(envelope, matrix, correction, forward, reflected, start, env_length, repeat,
             first, stride, step, samples=128, depth=DEPTH):
    """One block LMS pass over the captures of a pulse.

    Returns a dict with the new matrix, the error and coefficient clip counts, whether a
    capture index fell outside the pulse, and whether the update may be swapped in.
    """
    length = effective_length(env_length, depth)
    played = length * (repeat + 1)
    indices = [capture_index(first, stride, n) for n in range(samples)]
    if any(p >= played for p in indices):
        return {"index_range": True, "matrix": None, "error_saturations": 0,
                "coefficient_saturations": 0, "accepted": False}

    vectors = [envelope[(start + p % length) % depth] for p in indices]
    errors = []
    error_saturations = 0
    for n in range(samples):
        error, clipped = error_vector(vectors[n], forward[n], reflected[n], correction)
        errors.append(error)
        error_saturations += clipped

    rounding = 1 << (15 + step)
    shift = 16 + step
    new_matrix = []
    coefficient_saturations = 0
    for i in range(CHANNELS):
        row = []
        for j in range(CHANNELS):
            real = 0
            imag = 0
            for n in range(samples):
                e_i, e_q = errors[n][i]
                x_i, x_q = vectors[n][j]
                # conj(x) by swapped add and subtract, so Q = -1.0 needs no negation
                real += e_i * x_i + e_q * x_q
                imag += e_q * x_i - e_i * x_q
            assert -(1 << 39) <= real < (1 << 39) and -(1 << 39) <= imag < (1 << 39)
            delta_i = (real + rounding) >> shift
            delta_q = (imag + rounding) >> shift
            c_i, clip_i = sat16(matrix[i][j][0] + delta_i)
            c_q, clip_q = sat16(matrix[i][j][1] + delta_q)
            coefficient_saturations += clip_i + clip_q
            row.append((c_i, c_q))
        new_matrix.append(row)

    return {"index_range": False, "matrix": new_matrix, "error_saturations": error_saturations,
            "coefficient_saturations": coefficient_saturations,
            "accepted": error_saturations == 0 and coefficient_saturations == 0}


# TRIGGER HOLDOFF

HOLDOFF_STEP = 256           # core cycles a step of HOLDOFF

LAST_WORD = "last word"
SOFT_RESET = "soft reset"
BIST_RUN = "BIST run"

ACCEPTED = "accepted"
TRIGGER_IGNORED = "trigger_ignored"
TRIGGER_HOLDOFF = "trigger_holdoff"
TRIGGER_IN_BIST = "trigger_in_bist"


class HoldoffGuard:
    """The trigger holdoff over a stretch of core cycles, from the events that the host and the
    pins give it.

    pulses holds (accepted, end, kind) for each accepted pulse: the cycle of its acceptance and
    the cycle of its end, which is the cycle h of its last word, or the cycle s in which a soft
    reset's clear or STATUS.bist_active first finds it playing. writes holds (cycle, value) for
    each write of HOLDOFF that the core takes (writes during BIST are refused and left out),
    bist (first, last) for each BIST run and resets the cycles in which rst_n falls.
    """

    def __init__(self, pulses=(), holdoff=0, writes=(), bist=(), resets=()):
        self.pulses = sorted(pulses)
        self.holdoff = holdoff
        self.writes = sorted(writes)
        self.bist = list(bist)
        self.resets = sorted(resets)

    def steps_before(self, cycle):
        """HOLDOFF as the writes before cycle left it."""
        steps = self.holdoff
        changes = sorted(self.writes + [(reset, 0) for reset in self.resets])
        for write, value in changes:
            if write < cycle:
                steps = value & 0xFFFF
        return steps

    def intervals(self):
        """First and last cycle of every interval, after the writes of 0 and rst_n that end one."""
        spans = []
        for _, end, kind in self.pulses:
            first = end + 2 if kind == LAST_WORD else end + 1
            steps = self.steps_before(first)
            if not steps:
                continue
            last = first + HOLDOFF_STEP * steps - 1
            # a write of 0 ends the interval that runs or starts in its cycle, after that cycle
            for write, value in self.writes:
                if value & 0xFFFF == 0 and first <= write <= last:
                    last = write
                    break
            for reset in self.resets:
                if first <= reset <= last:
                    last = reset - 1
                    break
            if last >= first:
                spans.append((first, last))
        return spans

    def outcome(self, cycle):
        """What a trigger event in cycle does: accepted, or the sticky bit that it sets."""
        if any(first <= cycle <= last for first, last in self.bist):
            return TRIGGER_IN_BIST
        for accepted, end, kind in self.pulses:
            if accepted < cycle <= (end + 1 if kind == LAST_WORD else end):
                return TRIGGER_IGNORED
        if any(first <= cycle <= last for first, last in self.intervals()):
            return TRIGGER_HOLDOFF
        return ACCEPTED

    def left(self, cycle):
        """HOLDOFF_LEFT as the core samples it in cycle."""
        for first, last in self.intervals():
            if first <= cycle <= last:
                return self.steps_before(first) - (cycle - first) // HOLDOFF_STEP
        return 0


def sticky_bit(sets, clears, cycle, soft_resets=()):
    """A sticky status bit after cycle: set by events, cleared by writes of 1 and soft resets.
    An event in the cycle of a clearing write wins."""
    value = False
    for step in range(min(list(sets) + list(clears) + list(soft_resets) + [cycle]), cycle + 1):
        if step in soft_resets:
            value = False
        elif step in sets:
            value = True
        elif step in clears:
            value = False
    return value


# LOOP STUDY

def convergence_study(phase_degrees=120.0, gain=0.4, passes=20, step=7, seed=5):
    """Distance of the learned matrix from its fixed point (g H)^-1 before and after the passes.

    The coupling H is a diagonal loop gain of the given magnitude and phase. With g = 1 the
    loop matrix g H has eigenvalues of negative real part at 120 degrees, so the update runs
    away from its fixed point, while g = 1 / H brings them to 1 and the update converges.
    """
    import cmath
    import random

    generator = random.Random(seed)
    loop = gain * cmath.exp(1j * cmath.pi * phase_degrees / 180.0)

    def clip(value, scale):
        return (max(-32768, min(32767, round(value.real * scale))),
                max(-32768, min(32767, round(value.imag * scale))))

    envelope = [[(generator.randint(-30000, 30000), generator.randint(-30000, 30000))
                 for _ in range(CHANNELS)] for _ in range(128)]
    results = {}
    for label, g in (("uncorrected", 1.0), ("corrected", 1.0 / loop)):
        correction = [clip(g, 16384)] * CHANNELS
        target = 1.0 / (complex(*correction[0]) / 16384 * loop)
        matrix = [[(8192, 0) if i == j else (0, 0) for j in range(CHANNELS)]
                  for i in range(CHANNELS)]

        def distance():
            return max(abs(complex(*matrix[i][i]) / 16384 - target) for i in range(CHANNELS))

        before = distance()
        for _ in range(passes):
            forward = []
            for a in range(128):
                y = []
                for i in range(CHANNELS):
                    total = sum(complex(*matrix[i][j]) / 16384 * complex(*envelope[a][j]) / 32768
                                for j in range(CHANNELS))
                    y.append(clip(loop * total, 32768))
                forward.append(y)
            reflected = [[(0, 0)] * CHANNELS] * 128
            result = lms_pass(envelope, matrix, correction, forward, reflected,
                              0, 128, 0, 0, 1, step)
            matrix = result["matrix"]
        results[label] = (before, distance())
    return results


# SELF CHECK

def self_check():
    for lanes in (1, 2, 3):
        assert handoff_order(lanes) == list(range(CHANNELS)), lanes
        steps = lane_schedule(lanes)
        assert len(steps) == 64
        assert max(cycle for cycle, *_ in steps) + 1 == vector_cycles(lanes)
        per_cycle = {}
        for cycle, lane, _, j in steps:
            per_cycle.setdefault(cycle, set()).add(j)
        assert all(len(samples) == 1 for samples in per_cycle.values())
    assert [vector_cycles(lanes) for lanes in (1, 2, 3)] == [64, 32, 24]

    identity = [[(16384, 0) if i == j else (0, 0) for j in range(8)] for i in range(8)]
    x = [(1000 * i - 3000, -700 * i) for i in range(8)]
    words, clipped = multiply_vector(x, identity)
    assert words == [part & 0xFFFF for pair in x for part in pair] and clipped == 0
    full = [[(-32768, -32768)] * 8 for _ in range(8)]
    words, clipped = multiply_vector([(-32768, -32768)] * 8, full)
    assert clipped == 8
    assert play_addresses(2046, 4, 1) == [2046, 2047, 0, 1] * 2
    assert len(play_addresses(5, 0, 0)) == 2048
    assert play_addresses(1000, 100, 0, 1024) == list(range(1000, 1024)) + list(range(76))
    assert len(play_addresses(5, 0, 0, 1024)) == 1024
    assert [effective_length(n, 1024) for n in (1, 1023, 1024, 1025, 2047, 2048)] == [1, 1023, 1024, 1, 1023, 1024]
    assert [effective_length(n) for n in (2048, 2049, 4095, 4096)] == [2048, 1, 2047, 2048]

    # holdoff: the last word in cycle 1000, one step
    guard = HoldoffGuard([(900, 1000, LAST_WORD)], holdoff=1)
    assert guard.intervals() == [(1002, 1257)]
    assert [guard.outcome(c) for c in (950, 1001, 1002, 1257, 1258)] == \
        [TRIGGER_IGNORED, TRIGGER_IGNORED, TRIGGER_HOLDOFF, TRIGGER_HOLDOFF, ACCEPTED]
    assert [guard.left(c) for c in (1001, 1002, 1257, 1258)] == [0, 1, 1, 0]
    assert HoldoffGuard([(900, 1000, LAST_WORD)]).outcome(1002) == ACCEPTED
    guard = HoldoffGuard([(900, 1000, LAST_WORD)], holdoff=3)
    assert [guard.left(c) for c in (1002, 1257, 1258, 1513, 1514, 1769, 1770)] == [3, 3, 2, 2, 1, 1, 0]
    for steps in (0xFFFF, 0x8000):
        guard = HoldoffGuard([(0, 10, LAST_WORD)], holdoff=steps)
        assert [guard.left(c) for c in (12, 267, 268)] == [steps, steps, steps - 1]
    # soft reset and BIST ends, and a BIST run inside the interval
    assert HoldoffGuard([(900, 950, SOFT_RESET)], holdoff=2).intervals() == [(951, 1462)]
    guard = HoldoffGuard([(900, 950, BIST_RUN)], holdoff=2, bist=[(950, 1200)])
    assert [guard.outcome(c) for c in (949, 950, 1200, 1201, 1462, 1463)] == \
        [TRIGGER_IGNORED, TRIGGER_IN_BIST, TRIGGER_IN_BIST, TRIGGER_HOLDOFF, TRIGGER_HOLDOFF, ACCEPTED]
    guard = HoldoffGuard([(900, 1000, LAST_WORD)], holdoff=2, bist=[(1100, 1300)])
    assert [guard.outcome(c) for c in (1100, 1301, 1513, 1514)] == \
        [TRIGGER_IN_BIST, TRIGGER_HOLDOFF, TRIGGER_HOLDOFF, ACCEPTED]
    # writes: another value leaves the running interval, 0 ends it after its own cycle
    guard = HoldoffGuard([(900, 1000, LAST_WORD), (1600, 1700, LAST_WORD)], holdoff=2,
                         writes=[(1100, 5)])
    assert guard.intervals() == [(1002, 1513), (1702, 1702 + 5 * 256 - 1)]
    guard = HoldoffGuard([(900, 1000, LAST_WORD)], holdoff=5, writes=[(1100, 0)])
    assert [guard.outcome(c) for c in (1100, 1101)] == [TRIGGER_HOLDOFF, ACCEPTED]
    assert [guard.left(c) for c in (1100, 1101)] == [5, 0]
    guard = HoldoffGuard([(900, 1000, LAST_WORD)], holdoff=5, writes=[(1002, 0)])
    assert [guard.outcome(c) for c in (1002, 1003)] == [TRIGGER_HOLDOFF, ACCEPTED]
    assert HoldoffGuard([(900, 1000, LAST_WORD)], holdoff=5, writes=[(1001, 0)]).intervals() == []
    # rst_n ends it at once and clears HOLDOFF
    guard = HoldoffGuard([(900, 1000, LAST_WORD), (2000, 2100, LAST_WORD)], holdoff=5,
                         resets=[1200])
    assert guard.intervals() == [(1002, 1199)] and guard.outcome(1200 + 1) == ACCEPTED
    # the sticky bit: a clear in the cycle of an event loses
    assert sticky_bit([10], [10], 10) and not sticky_bit([10], [11], 11)
    assert sticky_bit([12], [11], 12) and not sticky_bit([10], [], 20, soft_resets=[15])


if __name__ == "__main__":
    self_check()
    study = convergence_study()
    print("self check passed")
    for label, (before, after) in study.items():
        print("loop study, 120 degrees, gain 0.4, %s: distance %.4f before, %.4f after"
              % (label, before, after))

# Timing recovery model

# Interpolator formats
# The Farrow coefficients are six times the Lagrange ones and each Horner
# step rounds to the nearest integer. The last step keeps one fraction bit,
# so an interpolant is 12 times the input scale, saturated to OUT_W bits.
MU_W = 10
HALF = 1 << (MU_W - 1)
OUT_W = 12

# NCO and loop formats
# The position counts samples with POS_FRAC fraction bits, and the spacing
# between interpolants is ONE - v. The Gardner operands are cut to their top
# MID_W bits and the product is scaled back by 2^ERR_SHIFT. The proportional
# term is e >> kp_shift, the integrator adds e >> (ki_shift + KI_BASE), and
# both the integrator and v are clamped to +-V_MAX.
POS_FRAC = 24
POS_W = POS_FRAC + 2
ONE = 1 << POS_FRAC
LOOP_W = 21
V_MAX = (1 << 19) - 1
KI_BASE = 4
MID_W = 8
ERR_SHIFT = 2 * (OUT_W - MID_W)

# Pipeline timing in cycles
FARROW_LATENCY = 5
LOOP_LATENCY = 10
TIMING_LATENCY = 12
DRAIN_CYCLES = 16

# Loop-state layout, lowest bit first
STATE_FIELDS = (
    ("pos", POS_W, False),
    ("v", LOOP_W, True),
    ("integ", LOOP_W, True),
    ("strobe_next", 1, False),
    ("x1_i", 8, True),
    ("x1_q", 8, True),
    ("x2_i", 8, True),
    ("x2_q", 8, True),
    ("x3_i", 8, True),
    ("x3_q", 8, True),
    ("prev_i", OUT_W, True),
    ("prev_q", OUT_W, True),
    ("mid_i", OUT_W, True),
    ("mid_q", OUT_W, True),
)
TSTATE_W = 256


def saturate(value, limit_low, limit_high):
    return max(limit_low, min(limit_high, value))


def coefficients(a, b, c, d):
    k3 = -a + 3 * b - 3 * c + d
    k2 = 3 * a - 6 * b + 3 * c
    k1 = -2 * a - 3 * b + 6 * c - d
    k0 = 6 * b
    return k3, k2, k1, k0


def horner1(k3, k2, mu):
    return (k3 * mu + (k2 << MU_W) + HALF) >> MU_W


def horner2(h1, k1, mu):
    return (h1 * mu + (k1 << MU_W) + HALF) >> MU_W


def horner3(h2, k0, mu):
    return (h2 * mu + (k0 << MU_W) + (HALF >> 1)) >> (MU_W - 1)


def output_scale(h3):
    limit = 1 << (OUT_W - 1)
    return saturate(h3, -limit, limit - 1)


def interpolate(a, b, c, d, mu):
    """One Farrow interpolant, 12 times the input scale."""
    k3, k2, k1, k0 = coefficients(a, b, c, d)
    h1 = horner1(k3, k2, mu)
    h2 = horner2(h1, k1, mu)
    h3 = horner3(h2, k0, mu)
    return output_scale(h3)


class TimingModel:
    """Timing path of one context, bursts processed back to back.

    Every register of the RTL is stepped once a cycle, so interpolants,
    holds and loop updates land in the same cycles as in the RTL. The
    pipeline is drained after each burst, as the 12 idle cycles of a burst
    switch do in the engine.
    """

    def __init__(self, kp_shift, ki_shift):
        self.configure(kp_shift, ki_shift)
        self.state = {name: 0 for name, _, _ in STATE_FIELDS}
        self.last_holds = []
        self.last_cycles = 0
        self.last_sample_cycle = 0
        self.last_updates = []

    def configure(self, kp_shift, ki_shift):
        """Set the loop gains used from the next burst on."""
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift

    # State vector as held by the loop-state memory
    def pack_state(self):
        word = 0
        offset = 0
        for name, width, _ in STATE_FIELDS:
            word |= (self.state[name] & ((1 << width) - 1)) << offset
            offset += width
        return word

    def unpack_state(self, word):
        offset = 0
        for name, width, signed in STATE_FIELDS:
            value = (word >> offset) & ((1 << width) - 1)
            if signed and value >> (width - 1):
                value -= 1 << width
            self.state[name] = value
            offset += width

    def run_burst(self, samples):
        """Run one burst; return strobes as (cycle, i, q).

        The cycle is counted from the burst's first sample at the Farrow
        input (cycle 0) to the cycle the strobe is on sym_*.  The cycles in
        which hold was asserted are left in last_holds.
        """
        s = self.state
        kp = self.kp_shift
        ki = self.ki_shift + KI_BASE
        limit = 1 << (OUT_W - 1)

        # pipeline registers, empty at the start of a burst
        stage1 = None
        stage2 = None
        stage3 = None
        stage4 = None
        stage5 = None
        gardner1 = None
        gardner2 = None
        gardner3 = None
        loop1 = None
        coeff = ((0, 0, 0, 0), (0, 0, 0, 0))
        second = False

        strobes = []
        holds = []
        updates = []
        index = 0
        cycle = 0
        idle = 0
        bubble = False
        while True:
            # input schedule with a bubble after each hold
            sample = None
            if index < len(samples) and not bubble:
                sample = samples[index]
                index += 1
                self.last_sample_cycle = cycle
            bubble = False

            busy = any(x is not None for x in
                       (stage1, stage2, stage3, stage4, stage5,
                        gardner1, gardner2, gardner3, loop1))
            if sample is None and not second and not busy:
                idle += 1
                if index >= len(samples) and idle >= DRAIN_CYCLES:
                    break
            else:
                idle = 0

            # loop filter, output stage
            v_next = s["v"]
            if loop1 is not None:
                prop, stamp = loop1
                v_next = saturate(prop + s["integ"], -V_MAX, V_MAX)
                updates.append((stamp, cycle + 1))

            # loop filter, proportional and integral
            integ_next = s["integ"]
            loop1_next = None
            if gardner3 is not None:
                error, stamp = gardner3
                error <<= ERR_SHIFT
                loop1_next = (error >> kp, stamp)
                integ_next = saturate(s["integ"] + (error >> ki), -V_MAX, V_MAX)

            # Gardner sum and products
            gardner3_next = None
            if gardner2 is not None:
                prod_i, prod_q, stamp = gardner2
                gardner3_next = (prod_i + prod_q, stamp)
            gardner2_next = None
            if gardner1 is not None:
                mid_i, mid_q, diff_i, diff_q, stamp = gardner1
                cut = OUT_W - MID_W
                gardner2_next = ((mid_i >> cut) * (diff_i >> cut),
                                 (mid_q >> cut) * (diff_q >> cut), stamp)

            # Gardner difference on the Farrow output
            gardner1_next = None
            prev_next = (s["prev_i"], s["prev_q"])
            mid_next = (s["mid_i"], s["mid_q"])
            if stage5 is not None:
                strobe, y_i, y_q, stamp = stage5
                if strobe:
                    strobes.append((cycle, y_i, y_q))
                    gardner1_next = (s["mid_i"], s["mid_q"],
                                     y_i - s["prev_i"], y_q - s["prev_q"], stamp)
                    prev_next = (y_i, y_q)
                else:
                    mid_next = (y_i, y_q)

            # Farrow output scaling and Horner steps
            stage5_next = None
            if stage4 is not None:
                strobe, h3_i, h3_q, stamp = stage4
                stage5_next = (strobe, output_scale(h3_i), output_scale(h3_q), stamp)
            stage4_next = None
            if stage3 is not None:
                strobe, mu, h2, k0, stamp = stage3
                stage4_next = (strobe,
                               horner3(h2[0], k0[0], mu),
                               horner3(h2[1], k0[1], mu), stamp)
            stage3_next = None
            if stage2 is not None:
                strobe, mu, h1, k1, k0, stamp = stage2
                stage3_next = (strobe, mu,
                               (horner2(h1[0], k1[0], mu), horner2(h1[1], k1[1], mu)),
                               k0, stamp)
            stage2_next = None
            if stage1 is not None:
                strobe, mu, stamp = stage1
                k_i, k_q = coeff
                stage2_next = (strobe, mu,
                               (horner1(k_i[0], k_i[1], mu), horner1(k_q[0], k_q[1], mu)),
                               (k_i[2], k_q[2]), (k_i[3], k_q[3]), stamp)

            # timing NCO
            step = ONE - s["v"]
            emit = False
            mu = 0
            second_next = False
            pos_next = s["pos"]
            if sample is not None:
                position = s["pos"]
                if position < ONE:
                    emit = True
                    mu = position >> (POS_FRAC - MU_W)
                    advanced = position + step
                    if advanced < ONE:
                        holds.append(cycle)
                        second_next = True
                        bubble = True
                        pos_next = advanced
                    else:
                        pos_next = advanced - ONE
                else:
                    pos_next = position - ONE
            elif second:
                emit = True
                mu = s["pos"] >> (POS_FRAC - MU_W)
                pos_next = s["pos"] + step - ONE

            stage1_next = None
            strobe_next = s["strobe_next"]
            if emit:
                stage1_next = (strobe_next, mu, cycle)
                strobe_next ^= 1

            # delay line and coefficients
            coeff_next = coeff
            if sample is not None:
                in_i, in_q = sample
                coeff_next = (coefficients(s["x3_i"], s["x2_i"], s["x1_i"], in_i),
                              coefficients(s["x3_q"], s["x2_q"], s["x1_q"], in_q))
                s["x3_i"], s["x2_i"], s["x1_i"] = s["x2_i"], s["x1_i"], in_i
                s["x3_q"], s["x2_q"], s["x1_q"] = s["x2_q"], s["x1_q"], in_q

            # clock edge
            s["v"] = v_next
            s["integ"] = integ_next
            s["prev_i"], s["prev_q"] = prev_next
            s["mid_i"], s["mid_q"] = mid_next
            s["pos"] = pos_next
            s["strobe_next"] = strobe_next
            second = second_next
            coeff = coeff_next
            stage1, stage2, stage3, stage4, stage5 = (
                stage1_next, stage2_next, stage3_next, stage4_next, stage5_next)
            gardner1, gardner2, gardner3 = gardner1_next, gardner2_next, gardner3_next
            loop1 = loop1_next
            cycle += 1

        assert all(-limit <= i < limit and -limit <= q < limit for _, i, q in strobes)
        assert all(applied - stamp == LOOP_LATENCY <= TIMING_LATENCY for stamp, applied in updates)
        self.last_holds = holds
        self.last_cycles = cycle
        self.last_updates = updates
        return strobes

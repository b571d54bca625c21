# Carrier recovery model

"""Bit-exact integer model of one context of the carrier path.

Number formats
  strobe interpolant   12-bit signed, from the timing path
  table amplitude      11-bit signed, 1023 = 1.0
  derotated symbol     10-bit signed, (x * table) >> 11 rounded, saturated to +-511
  constellation        outer ring radius 256 at the slicer for every modulation
  phase, frequency     32 bits, 2^32 = one turn, wrapping
  detector error e     Im(y * conj(d)), 19-bit signed
  loop error           e << 13, so that e = 2^16 rad gives about 2^29 phase units
  MER sum              |y - d|^2 in derotated-symbol LSBs squared

Carrier loop, per symbol
  prop   = (e << 13) >>> carrier_kp_shift
  u      = prop + integ              (integ before this symbol)
  integ += (e << 13) >>> carrier_ki_shift
  freq  += u >>> carrier_kf_shift
  phase += u                         (and the pilot ambiguity rotation)
The phase also advances by freq for every symbol, in the cycle its table
value is read.

Timing: a symbol at the derotator input in cycle t reads the table in cycle
t + LOOKUP_STAGE, and its update lands in the phase and frequency registers at
the end of cycle t + UPDATE_STAGE, so the table reads it from cycle t + 11 on.
Updates therefore act on every symbol that enters 10 or more cycles later.

Ring ratios are those of the DVB-S2 standard, section 5.4.3 and 5.4.4, for
code rate 3/4 (16APSK gamma 2.85, 32APSK gamma1 2.84, gamma2 5.27).
"""

MASK32 = (1 << 32) - 1
TAG_MOD = 4096

LOOKUP_STAGE = 1
UPDATE_STAGE = 10
LOOP_LATENCY = UPDATE_STAGE + 1
DERO_SHIFT = 11
SYM_MAX = 511
ERR_SHIFT = 13

# Lock detector
LOCK_COUNT_MAX = 63
LOCK_ON = 48
LOCK_OFF = 16
LOCK_ERR_SHIFT = 8

# Modulations
QPSK, PSK8, APSK16, APSK32 = 0, 1, 2, 3

# Slicer constants (outer radius 256)
TAN_SCALE = 1024
TAN_11 = 204
TAN_22 = 424
TAN_30 = 591
TAN_34 = 684
APSK16_RING = 29929
APSK32_RING1 = 8742
APSK32_RING2 = 38809
POINT_QPSK = (181, 181)
POINT_AXIS = (256, 0)
POINT_APSK16_INNER = (64, 64)
POINT_APSK16_OUTER = (247, 66)
POINT_APSK32_INNER = (35, 35)
POINT_APSK32_MIDDLE_15 = (133, 36)
POINT_APSK32_MIDDLE_45 = (98, 98)
POINT_APSK32_OUTER_22 = (237, 98)

# Frame structure
HEADER_LEN = 90
SLOT_LEN = 90
PILOT_LEN = 36
PILOT_PERIOD = 16 * SLOT_LEN + PILOT_LEN
PILOT_START = 16 * SLOT_LEN
APPLY_DELAY = 512
COAST_LIMIT = 1024
SLOTS = {False: (360, 240, 180, 144), True: (90, 60, 45, 36)}

# PL scrambling, DVB-S2 standard, section 5.5.4
GOLD_W = 18
GOLD_MASK = (1 << GOLD_W) - 1
GOLD_SHIFT = 131072


def wrap32(value):
    return value & MASK32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def modulation_of(modcod):
    if 1 <= modcod <= 11:
        return QPSK
    if 12 <= modcod <= 17:
        return PSK8
    if 18 <= modcod <= 23:
        return APSK16
    if 24 <= modcod <= 28:
        return APSK32
    return None


def frame_shape(modulation, short, pilots):
    slots = SLOTS[bool(short)][modulation]
    blocks = (slots - 1) // 16 if pilots else 0
    return HEADER_LEN + SLOT_LEN * slots + PILOT_LEN * blocks, blocks


def sine_table():
    import math
    return [int(math.floor(1023 * math.sin((k + 0.5) * math.pi / 512) + 0.5)) for k in range(256)]


SINE = sine_table()


def sine(phase10):
    quadrant = phase10 >> 8
    index = phase10 & 0xFF
    if quadrant & 1:
        index = 255 - index
    value = SINE[index]
    return -value if quadrant & 2 else value


def sincos(phase):
    phase10 = (phase >> 22) & 0x3FF
    return sine((phase10 + 256) & 0x3FF), sine(phase10)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def derotate(x_i, x_q, cos, sin):
    half = 1 << (DERO_SHIFT - 1)
    y_i = (x_i * cos + x_q * sin + half) >> DERO_SHIFT
    y_q = (x_q * cos - x_i * sin + half) >> DERO_SHIFT
    return saturate(y_i, SYM_MAX), saturate(y_q, SYM_MAX)


def slice_symbol(y_i, y_q, modulation):
    a = abs(y_i)
    b = abs(y_q)
    swapped = b > a
    hi, lo = (b, a) if swapped else (a, b)
    mag2 = y_i * y_i + y_q * y_q
    above_11 = lo * TAN_SCALE > hi * TAN_11
    above_22 = lo * TAN_SCALE > hi * TAN_22
    above_30 = lo * TAN_SCALE > hi * TAN_30
    above_34 = lo * TAN_SCALE > hi * TAN_34
    if modulation == QPSK:
        point = POINT_QPSK
    elif modulation == PSK8:
        point = POINT_QPSK if above_22 else POINT_AXIS
    elif modulation == APSK16:
        if mag2 < APSK16_RING:
            point = POINT_APSK16_INNER
        else:
            point = POINT_QPSK if above_30 else POINT_APSK16_OUTER
    else:
        if mag2 < APSK32_RING1:
            point = POINT_APSK32_INNER
        elif mag2 < APSK32_RING2:
            point = POINT_APSK32_MIDDLE_45 if above_30 else POINT_APSK32_MIDDLE_15
        elif above_34:
            point = POINT_QPSK
        else:
            point = POINT_APSK32_OUTER_22 if above_11 else POINT_AXIS
    d_i, d_q = (point[1], point[0]) if swapped else point
    if y_i < 0:
        d_i = -d_i
    if y_q < 0:
        d_q = -d_q
    return d_i, d_q


def gold_step_x(state):
    feedback = (state ^ (state >> 7)) & 1
    return (state >> 1) | (feedback << (GOLD_W - 1))


def gold_step_y(state):
    feedback = (state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1
    return (state >> 1) | (feedback << (GOLD_W - 1))


def parity(value):
    return bin(value).count("1") & 1


def _power(step, count):
    # Columns of the GF(2) matrix of step^count, as images of the unit vectors
    columns = [step(1 << k) for k in range(GOLD_W)]

    def apply(matrix, state):
        result = 0
        for k in range(GOLD_W):
            if (state >> k) & 1:
                result ^= matrix[k]
        return result

    result = [1 << k for k in range(GOLD_W)]
    while count:
        if count & 1:
            result = [apply(columns, column) for column in result]
        columns = [apply(columns, column) for column in columns]
        count >>= 1
    return result


def _rows(columns):
    return [sum(((columns[k] >> bit) & 1) << k for k in range(GOLD_W)) for bit in range(GOLD_W)]


X_SHIFT_MASK = _rows(_power(gold_step_x, GOLD_SHIFT))[0]
Y_SHIFT_MASK = _rows(_power(gold_step_y, GOLD_SHIFT))[0]
X_JUMP_ROWS = _rows(_power(gold_step_x, APPLY_DELAY))


def _y_jump():
    state = GOLD_MASK
    for _ in range(APPLY_DELAY):
        state = gold_step_y(state)
    return state


Y_JUMP = _y_jump()


def x_jump(x_start):
    return sum(parity(x_start & X_JUMP_ROWS[bit]) << bit for bit in range(GOLD_W))


def scramble_index(x_state, y_state):
    z0 = (x_state ^ y_state) & 1
    z1 = parity(x_state & X_SHIFT_MASK) ^ parity(y_state & Y_SHIFT_MASK)
    return 2 * z1 + z0


def descramble(y_i, y_q, rotation):
    if rotation == 0:
        return y_i, y_q
    if rotation == 1:
        return y_q, -y_i
    if rotation == 2:
        return -y_i, -y_q
    return -y_q, y_i


def ambiguity_rotation(sum_i, sum_q, modulation):
    re = sum_i + sum_q
    im = sum_q - sum_i
    a = abs(re)
    b = abs(im)
    swapped = b > a
    if modulation != PSK8:
        if swapped:
            step = 1 if im > 0 else 3
        else:
            step = 0 if re >= 0 else 2
        return step << 30
    hi, lo = (b, a) if swapped else (a, b)
    above = lo * TAN_SCALE > hi * TAN_22
    if swapped:
        octant = 1 if above else 2
    else:
        octant = 1 if above else 0
    if re >= 0 and im >= 0:
        step = octant
    elif re < 0 and im >= 0:
        step = 4 - octant
    elif re < 0:
        step = 4 + octant
    else:
        step = (8 - octant) & 7
    return step << 29


class CarrierModel:
    """One context of the carrier path, state carried from burst to burst."""

    def __init__(self, cfg):
        self.configure(cfg)

        # loop
        self.phase = 0
        self.freq = 0
        self.integ = 0

        # frame tracker
        self.index = 0
        self.framed = False
        self.modulation = QPSK
        self.pilots = False
        self.frame_len = 0
        self.blocks = 0
        self.pos = 0
        self.seg = 0
        self.block = 0
        self.coast = False
        self.coast_count = 0

        # descrambler and pilot estimate
        self.x_state = 0
        self.y_state = 0
        self.gold_valid = False
        self.pilot_i = 0
        self.pilot_q = 0

        # lock detector
        self.lock_count = 0
        self.lock = False

        # pending message and its flags
        self.pending = None
        self.overwrite = False
        self.last_status = 0

    def configure(self, cfg):
        """Set the gains, scrambling start and lock threshold of the next bursts.

        The x-register start is read only where the descrambler restarts, at
        an applied message or a header end, so the frame in progress keeps
        its Gold sequence until the next header, as in the RTL.
        """
        self.kp_shift = cfg.get("carrier_kp_shift", 0)
        self.ki_shift = cfg.get("carrier_ki_shift", 0)
        self.kf_shift = cfg.get("carrier_kf_shift", 0)
        self.x_start = cfg.get("scramble_x_start", 0) & GOLD_MASK
        self.lock_threshold = cfg.get("lock_threshold", 0) & 0xFF

    def message(self, tag, modcod, short, pilots, lock):
        modulation = modulation_of(modcod)
        if not lock or modulation is None:
            return
        if self.pending is not None:
            self.overwrite = True
        frame_len, blocks = frame_shape(modulation, short, pilots)
        self.pending = (tag % TAG_MOD, modulation, bool(pilots), frame_len, blocks)

    def _frame_step(self, first):
        """Advance the frame tracker by one symbol; return this symbol's flags."""
        late = False
        applied = False
        if self.pending is not None:
            tag, modulation, pilots, frame_len, blocks = self.pending
            due = (tag + APPLY_DELAY) % TAG_MOD
            behind = (self.index - due) % TAG_MOD
            if behind == 0 or (first and behind < 2048):
                applied = True
                late = behind != 0
                distance = (self.index - tag) % TAG_MOD
                self.pos = distance + HEADER_LEN
                self.seg = distance
                self.block = 0
                while self.seg >= PILOT_PERIOD:
                    self.seg -= PILOT_PERIOD
                    self.block += 1
                self.modulation = modulation
                self.pilots = pilots
                self.frame_len = frame_len
                self.blocks = blocks
                self.framed = True
                self.coast = False
                self.coast_count = 0
                if late:
                    self.gold_valid = False
                else:
                    self.x_state = x_jump(self.x_start)
                    self.y_state = Y_JUMP
                    self.gold_valid = True
                self.pending = None

        sof = False
        if self.framed and not applied and self.pos >= self.frame_len:
            self.pos = 0
            self.seg = 0
            self.block = 0
            self.coast = True
            self.coast_count = 0
            sof = True

        if self.framed and self.pos == HEADER_LEN:
            self.x_state = self.x_start
            self.y_state = GOLD_MASK
            self.gold_valid = True

        body = self.framed and self.pos >= HEADER_LEN
        pilot = body and self.pilots and self.seg >= PILOT_START and self.block < self.blocks
        flags = {
            "sof": sof,
            "pilot": pilot,
            "pilot_first": pilot and self.seg == PILOT_START,
            "pilot_last": pilot and self.seg == PILOT_PERIOD - 1,
            "estimate": pilot and self.gold_valid,
            "rotation": scramble_index(self.x_state, self.y_state),
            "coast": self.coast,
            "modulation": QPSK if (not self.framed or pilot) else self.modulation,
            "late": late,
            "frame_modulation": self.modulation,
        }

        # advance to the next symbol
        self.index = (self.index + 1) % TAG_MOD
        if body:
            self.x_state = gold_step_x(self.x_state)
            self.y_state = gold_step_y(self.y_state)
            self.seg += 1
            if self.seg == PILOT_PERIOD:
                self.seg = 0
                self.block += 1
        if self.framed:
            self.pos += 1
        if self.coast:
            self.coast_count += 1
            if self.coast_count == COAST_LIMIT:
                self.framed = False
                self.coast = False
                self.coast_count = 0
                self.modulation = QPSK
                self.pilots = False
        return flags

    def _apply(self, update):
        u, rotation = update
        self.phase = wrap32(self.phase + u + rotation)
        self.freq = wrap32(self.freq + (u >> self.kf_shift))

    def run_burst(self, strobes):
        """Run one burst of strobe interpolants given as (cycle, i12, q12)."""
        outputs = []
        updates = []
        late_seen = False
        count = 0
        mer = 0
        for n, (cycle, x_i, x_q) in enumerate(strobes):
            # land the updates the table sees in this symbol's lookup cycle
            while updates and updates[0][0] + UPDATE_STAGE < cycle + LOOKUP_STAGE:
                self._apply(updates.pop(0)[1])

            # read the table and advance the phase by the frequency
            cos, sin = sincos(self.phase)
            self.phase = wrap32(self.phase + self.freq)

            flags = self._frame_step(n == 0)
            late_seen |= flags["late"]

            y_i, y_q = derotate(x_i, x_q, cos, sin)
            outputs.append({"i": y_i, "q": y_q, "sof": int(flags["sof"]), "pilot": int(flags["pilot"])})

            # accumulate and resolve the pilot block
            rotation = 0
            if flags["estimate"]:
                p_i, p_q = descramble(y_i, y_q, flags["rotation"])
                if flags["pilot_first"]:
                    self.pilot_i = 0
                    self.pilot_q = 0
                self.pilot_i += p_i
                self.pilot_q += p_q
                if flags["pilot_last"]:
                    rotation = ambiguity_rotation(self.pilot_i, self.pilot_q, flags["frame_modulation"])

            # detect, filter
            d_i, d_q = slice_symbol(y_i, y_q, flags["modulation"])
            error = 0 if flags["coast"] else y_q * d_i - y_i * d_q
            scaled = error << ERR_SHIFT
            u = signed32((scaled >> self.kp_shift) + self.integ)
            self.integ = signed32(self.integ + (scaled >> self.ki_shift))
            updates.append((cycle, (u, rotation)))

            # measure
            if not flags["coast"]:
                count += 1
                mer += (y_i - d_i) ** 2 + (y_q - d_q) ** 2
                if (abs(error) >> LOCK_ERR_SHIFT) < self.lock_threshold:
                    self.lock_count = min(LOCK_COUNT_MAX, self.lock_count + 1)
                else:
                    self.lock_count = max(0, self.lock_count - 1)
                if self.lock_count >= LOCK_ON:
                    self.lock = True
                elif self.lock_count < LOCK_OFF:
                    self.lock = False

        for _, update in updates:
            self._apply(update)

        modulation = self.modulation if self.framed else QPSK
        status = int(self.lock)
        status |= int(self.framed) << 1
        status |= int(late_seen) << 2
        status |= int(self.overwrite) << 3
        status |= (count & 0x7F) << 4
        status |= modulation << 12
        status |= (mer & MASK32) << 16
        status |= ((self.freq >> 16) & 0xFFFF) << 48
        self.overwrite = False
        self.last_status = status
        return outputs

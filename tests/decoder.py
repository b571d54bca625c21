# PLHEADER coding and header decoder

import numpy as np

# DVB-S2 standard, section 5.5.2: start of frame and PLS code scrambling
SOF = 0x18D2E82
SOF_LEN = 26
HEADER_LEN = 90
PLSC_SCRAMBLE = "0111000110011101100000111100100101010011010000100010110111111010"
RM_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)

# detection thresholds on normalized differential correlation
SOF_THRESHOLD = 0.6
HEADER_THRESHOLD = 0.6


def sof_bits():
    return [(SOF >> (SOF_LEN - 1 - k)) & 1 for k in range(SOF_LEN)]


def plsc_bits(modcod, short, pilots):
    word = (modcod << 2) | (int(bool(short)) << 1) | int(bool(pilots))
    b = [(word >> (6 - k)) & 1 for k in range(7)]
    code = 0
    for row, bit in zip(RM_ROWS, b[:6]):
        if bit:
            code ^= row
    out = []
    for k in range(32):
        y = (code >> (31 - k)) & 1
        out.append(y)
        out.append(y ^ b[6])
    return [bit ^ int(s) for bit, s in zip(out, PLSC_SCRAMBLE)]


def pi2_bpsk(bits):
    # odd symbols (1-based) on the diagonal, even ones on the anti-diagonal
    symbols = np.empty(len(bits), dtype=complex)
    for k, bit in enumerate(bits):
        sign = 1 - 2 * bit
        base = (1 + 1j) if k % 2 == 0 else (-1 + 1j)
        symbols[k] = sign * base / np.sqrt(2)
    return symbols


def header_symbols(modcod, short, pilots):
    return pi2_bpsk(sof_bits() + plsc_bits(modcod, short, pilots))


def _differential(x):
    return x[1:] * np.conj(x[:-1])


# candidate headers, all 128 codes, as differential sequences
_CANDIDATES = []
for _modcod in range(32):
    for _short in (0, 1):
        for _pilots in (0, 1):
            _CANDIDATES.append(((_modcod, _short, _pilots),
                                _differential(header_symbols(_modcod, _short, _pilots))))
_CANDIDATE_MATRIX = np.array([c for _, c in _CANDIDATES])
_SOF_DIFF = _differential(pi2_bpsk(sof_bits()))


class HeaderDecoder:
    """Finds PLHEADERs in a stream of output symbols, as the header decoder does.

    Differential correlation makes the search blind to the carrier phase and
    tolerant of a residual frequency, so it works before the carrier loop has
    locked.  A header is reported once its last symbol has arrived, with the
    tag of the first symbol after it.
    """

    def __init__(self):
        self.symbols = np.zeros(0, dtype=complex)
        self.scan = 1

    def _sof_metric(self, start):
        window = self.symbols[start:start + SOF_LEN]
        diff = _differential(window)
        energy = np.sum(np.abs(diff))
        if energy == 0:
            return 0.0
        return abs(np.sum(diff * np.conj(_SOF_DIFF))) / energy

    def push(self, new_symbols):
        """Add symbols; return a list of (tag, modcod, short, pilots) found."""
        self.symbols = np.concatenate([self.symbols, np.asarray(new_symbols, dtype=complex)])
        found = []
        while self.scan + HEADER_LEN + 1 <= len(self.symbols):
            start = self.scan
            metric = self._sof_metric(start)
            if metric < SOF_THRESHOLD or metric < self._sof_metric(start + 1) \
                    or metric < self._sof_metric(start - 1):
                self.scan += 1
                continue

            # decode the PLS code over the whole header
            diff = _differential(self.symbols[start:start + HEADER_LEN])
            energy = np.sum(np.abs(diff))
            scores = np.abs(_CANDIDATE_MATRIX.conj() @ diff) / max(energy, 1e-9)
            best = int(np.argmax(scores))
            if scores[best] < HEADER_THRESHOLD:
                self.scan += 1
                continue
            modcod, short, pilots = _CANDIDATES[best][0]
            found.append((start + HEADER_LEN, modcod, short, pilots))
            self.scan = start + HEADER_LEN
        return found

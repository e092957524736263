# Interleaved DAC stimulus

import math

SUBDACS = 8
RECORD = 512

# Trim steps. A trim adds its value times the step to the sub-DAC's own
# mismatch, so the calibrated trim is the negative of the mismatch.
OFFSET_STEP = 0.25
GAIN_STEP = 2.0 ** -13
SKEW_STEP = 2.0 ** -13

AMPLITUDE = 20000.0
NOISE_PEAK = 0.5


def noise(tone_bin, n):
    # Hash the tone and sample index into a triangular value in
    # [-NOISE_PEAK, NOISE_PEAK], so every pass of one tone sees the same noise
    state = (tone_bin * 0x9E3779B1 + n * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    values = []
    for _ in range(2):
        state ^= state >> 16
        state = state * 0x7FEB352D & 0xFFFFFFFF
        state ^= state >> 15
        state = state * 0x846CA68B & 0xFFFFFFFF
        state ^= state >> 16
        values.append(state / 2.0 ** 32 - 0.5)
    return NOISE_PEAK * (values[0] + values[1])


class InterleavedDac:
    """Eight sub-DACs, each with its own offset (LSB), relative gain error
    and timing skew (sample periods), played with a coherent tone.

    dead_skew lists sub-DACs whose skew trim has no effect.
    """

    def __init__(self, offset, gain, skew, dead_skew=(),
                 amplitude=AMPLITUDE, noisy=True):
        self.offset = list(offset)
        self.gain = list(gain)
        self.skew = list(skew)
        self.dead_skew = set(dead_skew)
        self.amplitude = amplitude
        self.noisy = noisy

    def effective(self, trims, subdac):
        offset = self.offset[subdac] + OFFSET_STEP * trims[subdac]
        gain = self.gain[subdac] + GAIN_STEP * trims[SUBDACS + subdac]
        skew = self.skew[subdac]
        if subdac not in self.dead_skew:
            skew += SKEW_STEP * trims[2 * SUBDACS + subdac]
        return offset, gain, skew

    def record(self, tone_bin, phase, trims):
        """Return the 512 samples of one record, from sample 0."""
        settings = [self.effective(trims, p) for p in range(SUBDACS)]
        omega = 2.0 * math.pi * tone_bin / RECORD
        samples = []
        for n in range(RECORD):
            offset, gain, skew = settings[n % SUBDACS]
            value = (self.amplitude * (1.0 + gain)
                     * math.cos(omega * (n + skew) + phase) + offset)
            if self.noisy:
                value += noise(tone_bin, n)
            samples.append(max(-32768, min(32767, math.floor(value + 0.5))))
        return samples

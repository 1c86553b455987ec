import numpy as np

STAGE1_STEP = 4096.0
STAGE2_STEP = 512.0
DITHER_STEP = 32.0
RESIDUE_CENTRE = -256.0
Q16 = 65536.0


class PipelinedAdc:
    """Sub-ADC of one channel in output LSBs: a 4-bit first stage with the dither DAC, a
    residue amplifier with a cubic error, a 3-bit second stage and a 9-bit back end.

    stage1_gain is the first stage's DAC step times its interstage gain over 4096, so that it
    is the right G1. The dither DAC is dither_ratio/128 of the stage-1 DAC. The amplifier
    output m solves m + cubic * 2^-24 * m^3 = e, so A3 = cubic * 2^16 is its exact inverse.
    """

    def __init__(self, stage1_gain=0.8925, dither_ratio=1.0, cubic=0.0, stage2_gain=1.0,
                 backend_gain=1.0, stage1_offset=24.0, stage2_offset=0.0, noise=0.0, seed=1):
        rng = np.random.default_rng(seed)
        self.stage1_gain = stage1_gain
        self.dither_ratio = dither_ratio
        self.cubic = cubic
        self.stage2_gain = stage2_gain
        self.backend_gain = backend_gain
        self.noise = noise
        self.rng = np.random.default_rng(seed + 1000)
        codes1 = np.arange(-7, 8)
        self.thresholds1 = ((codes1 - 0.5) * STAGE1_STEP * stage1_gain + RESIDUE_CENTRE
                            + rng.uniform(-stage1_offset, stage1_offset, codes1.size))
        codes2 = np.arange(-3, 4)
        self.thresholds2 = ((codes2 - 0.5) * STAGE2_STEP * stage2_gain
                            + rng.uniform(-stage2_offset, stage2_offset, codes2.size))

    def true_coefficients(self):
        """Right coefficient values as Q2.16 integers."""
        return {
            "g1": int(round(self.stage1_gain * Q16)),
            "gd": int(round(self.stage1_gain * self.dither_ratio * Q16)),
            "g2": int(round(self.stage2_gain * Q16)),
            "gr": int(round(Q16 / self.backend_gain)),
            "a3": int(round(self.cubic * Q16)),
        }

    def full_scale(self):
        """Input range that keeps the stage-1 residue inside its nominal span."""
        low = -8.5 * STAGE1_STEP * self.stage1_gain + RESIDUE_CENTRE
        high = 7.5 * STAGE1_STEP * self.stage1_gain + RESIDUE_CENTRE
        return low, high

    def amplifier(self, residue):
        kappa = self.cubic * 2.0 ** -24
        if kappa == 0.0:
            return residue
        output = residue.copy()
        for _ in range(30):
            change = (output + kappa * output ** 3 - residue) / (1.0 + 3.0 * kappa * output ** 2)
            output -= change
            if np.abs(change).max() < 1e-9:
                break
        return output

    def convert(self, vin, code):
        """Raw 16-bit words for inputs vin (output LSBs) carrying dither codes code."""
        vin = np.asarray(vin, dtype=np.float64)
        code = np.asarray(code, dtype=np.float64)
        c1 = np.searchsorted(self.thresholds1, vin, side="right") - 8
        residue = (vin - c1 * STAGE1_STEP * self.stage1_gain
                   + DITHER_STEP * self.stage1_gain * self.dither_ratio * code)
        amplified = self.amplifier(residue)
        c2 = np.searchsorted(self.thresholds2, amplified, side="right") - 4
        backend = (amplified - c2 * STAGE2_STEP * self.stage2_gain) * self.backend_gain
        if self.noise > 0.0:
            backend = backend + self.rng.normal(0.0, self.noise, backend.shape)
        r = np.clip(np.floor(backend + 0.5), -256, 255).astype(np.int64)
        return ((c1.astype(np.int64) & 0xF) << 12) | ((c2.astype(np.int64) & 0x7) << 9) | (r & 0x1FF)


def hashed_noise(index, seed, rms):
    """Gaussian-like noise that depends only on the sample index, so any split gives the same."""
    total = np.zeros(index.size)
    for part in range(4):
        value = index.astype(np.uint64) * np.uint64(4) + np.uint64(part) + np.uint64(seed << 40)
        value = (value ^ (value >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        value = (value ^ (value >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        value = value ^ (value >> np.uint64(31))
        total += (value >> np.uint64(11)).astype(np.float64) / 2.0 ** 53
    return (total - 2.0) * np.sqrt(3.0) * rms


class Multitone:
    """Busy input: tones at unrelated frequencies with random phases, peak near amplitude."""

    def __init__(self, amplitude, tones=7, seed=3, noise=0.5):
        rng = np.random.default_rng(seed)
        self.frequencies = rng.uniform(0.013, 0.487, tones)
        self.phases = rng.uniform(0.0, 2.0 * np.pi, tones)
        self.scale = amplitude / tones * 1.6
        self.amplitude = amplitude
        self.seed = seed
        self.noise = noise

    def __call__(self, first, count):
        index = np.arange(first, first + count, dtype=np.int64)
        signal = np.zeros(count)
        for frequency, phase in zip(self.frequencies, self.phases):
            signal += np.sin(2.0 * np.pi * frequency * index + phase)
        signal = np.clip(signal * self.scale, -self.amplitude, self.amplitude)
        return signal + hashed_noise(index, self.seed, self.noise)


class Sine:
    def __init__(self, amplitude, frequency=0.0123, offset=0.0, seed=4, noise=0.5):
        self.amplitude = amplitude
        self.frequency = frequency
        self.offset = offset
        self.seed = seed
        self.noise = noise

    def __call__(self, first, count):
        index = np.arange(first, first + count, dtype=np.int64)
        signal = self.offset + self.amplitude * np.sin(2.0 * np.pi * self.frequency * index)
        return signal + hashed_noise(index, self.seed, self.noise)


class Triangle:
    """Slow triangle wave between -amplitude and amplitude with the given period in samples."""

    def __init__(self, amplitude, period, seed=5, noise=0.5):
        self.amplitude = amplitude
        self.period = period
        self.seed = seed
        self.noise = noise

    def __call__(self, first, count):
        index = np.arange(first, first + count, dtype=np.int64)
        phase = (index % self.period) / self.period
        signal = self.amplitude * (4.0 * np.abs(phase - 0.5) - 1.0)
        return signal + hashed_noise(index, self.seed, self.noise)


class Held:
    """Constant input, for the accumulator limit."""

    def __init__(self, level):
        self.level = level

    def __call__(self, first, count):
        return np.full(count, float(self.level))


class ClosedLoop:
    """Feeds the cycle model from the ADC, injecting each lane's code D cycles after it is sent."""

    def __init__(self, adc, source, loop_delay):
        self.adc = adc
        self.source = source
        self.loop_delay = loop_delay
        self.sent = []

    def vin(self, cycle):
        return self.source(4 * cycle, 4)

    def raw(self, cycle):
        earlier = cycle - self.loop_delay
        code = self.sent[earlier] if earlier >= 0 else [0, 0, 0, 0]
        return [int(value) for value in self.adc.convert(self.vin(cycle), code)]

    def record(self, dith):
        self.sent.append(list(dith))

"""Reverse-link users, fading paths and noise, quantized to front-end windows."""

import numpy as np

from sic_model import (CodeTable, FINGERS, WINDOW_CHIPS, WINDOW_WORDS, MAX_DELAY, window_to_words)

CHIP_RATE = 1.2288e6
CARRIER_HZ = 1.9e9
SPEED_OF_LIGHT = 2.998e8
SINUSOIDS = 16


def doppler_hz(speed_kmh, carrier_hz=CARRIER_HZ):
    return speed_kmh / 3.6 * carrier_hz / SPEED_OF_LIGHT


class Fading:
    """Sum-of-sinusoids Rayleigh process, with an optional line-of-sight part (Rician)."""

    def __init__(self, rng, doppler, k_factor=None, static=False):
        self.doppler = doppler
        self.static = static
        self.k_factor = k_factor
        theta = rng.uniform(-np.pi, np.pi)
        n = np.arange(1, SINUSOIDS + 1)
        self.alpha = (2 * np.pi * n - np.pi + theta) / (4 * SINUSOIDS)
        self.phase_i = rng.uniform(-np.pi, np.pi, SINUSOIDS)
        self.phase_q = rng.uniform(-np.pi, np.pi, SINUSOIDS)
        self.los_phase = rng.uniform(-np.pi, np.pi)
        self.los_angle = rng.uniform(-np.pi, np.pi)
        self.static_gain = np.exp(1j * rng.uniform(-np.pi, np.pi))

    def gain(self, chips):
        if self.static:
            return np.full(len(chips), self.static_gain)
        t = chips / CHIP_RATE
        w = 2 * np.pi * self.doppler
        arg = w * np.outer(t, np.cos(self.alpha))
        scatter_i = np.cos(arg + self.phase_i).sum(axis=1)
        arg = w * np.outer(t, np.sin(self.alpha))
        scatter_q = np.cos(arg + self.phase_q).sum(axis=1)
        scatter = (scatter_i + 1j * scatter_q) * np.sqrt(1.0 / SINUSOIDS)
        if self.k_factor is None:
            return scatter
        k = self.k_factor
        los = np.exp(1j * (w * t * np.cos(self.los_angle) + self.los_phase))
        return np.sqrt(k / (k + 1)) * los + np.sqrt(1 / (k + 1)) * scatter


class User:
    def __init__(self, rng, mask, delay, offsets, powers, amplitude, gain_f=128, gain_s=128,
                 doppler=0.0, kind="rayleigh", k_factor=None, symbols=8 * 384 + 800):
        assert 0 <= delay <= MAX_DELAY
        assert all(0 <= o <= 63 for o in offsets) and 1 <= len(offsets) <= FINGERS
        self.mask = mask
        self.delay = delay
        self.offsets = list(offsets)
        self.powers = list(powers)
        self.amplitude = amplitude
        self.gain = [gain_f, gain_s]
        self.kind = kind
        self.fading = [[Fading(rng, doppler, k_factor=k_factor if kind == "rician" else None,
                               static=(kind == "static")) for _ in range(2)] for _ in self.offsets]
        # bits indexed by absolute symbol number + origin, so negative times work
        self.origin = 800
        self.fund_bits = rng.choice((-1, 1), size=symbols // 4 + 400)
        self.supp_bits = rng.choice((-1, 1), size=symbols + 1600)
        self.pc_bits = rng.choice((-1, 1), size=64)
        self.active = True

    def fund_bit(self, symbol):
        return self.fund_bits[symbol + self.origin // 4]

    def supp_bit(self, symbol):
        return self.supp_bits[symbol + self.origin]

    def pc_bit(self, group):
        return self.pc_bits[group + 2]

    def transmitted(self, table, t):
        """Complex chip values at absolute chips t (sample units)."""
        code_i, code_q = table.code(self.mask)
        c = code_i[t - table.first] + 1j * code_q[t - table.first]
        kk = t % WINDOW_CHIPS
        pilot = np.where(kk >= 1152, self.pc_bits[t // WINDOW_CHIPS + 2], 1).astype(float)
        w_f = 1 - 2 * ((t >> 2) & 1)
        w_s = 1 - 2 * ((t >> 1) & 1)
        b_f = self.fund_bits[(t >> 4) + self.origin // 4]
        b_s = self.supp_bits[(t >> 2) + self.origin]
        amp = self.amplitude
        base = amp * pilot + amp * self.gain[1] / 128 * b_s * w_s + 1j * amp * self.gain[0] / 128 * b_f * w_f
        return base * c


class Scene:
    """One epoch of system time: windows 0, 1, ... from the chip-0 state `time`."""

    def __init__(self, time, windows, noise, seed=1):
        self.table = CodeTable(time, first=-2 * WINDOW_CHIPS, count=(windows + 3) * WINDOW_CHIPS)
        self.noise = noise
        self.rng = np.random.default_rng(seed)

    def window(self, index, users, clip_count=None):
        """Samples of window `index` as an int array (chip, half, antenna, I/Q)."""
        halves = np.arange(WINDOW_WORDS) + index * WINDOW_WORDS
        field = np.zeros((2, WINDOW_WORDS), dtype=complex)
        for user in users:
            if not user.active:
                continue
            for path, offset in enumerate(user.offsets):
                t = (halves - 2 * user.delay - offset) >> 1
                x = user.transmitted(self.table, t)
                for antenna in (0, 1):
                    g = user.fading[path][antenna].gain(t.astype(float))
                    field[antenna] += np.sqrt(user.powers[path]) * g * x
        noise = self.rng.normal(0, self.noise, (2, 2, WINDOW_WORDS))
        samples = np.zeros((WINDOW_CHIPS, 2, 2, 2), dtype=np.int64)
        for antenna in (0, 1):
            for part, values in enumerate((field[antenna].real, field[antenna].imag)):
                q = np.rint(values + noise[antenna, part])
                if clip_count is not None:
                    clip_count[0] += int(np.sum((q > 127) | (q < -128)))
                q = np.clip(q, -128, 127).astype(np.int64)
                samples[:, :, antenna, part] = q.reshape(WINDOW_CHIPS, 2)
        return samples


def write_window(path, samples, header):
    words = window_to_words(samples)
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        handle.write("\n".join(f"{int(w):08x}" for w in words))
        handle.write("\n")

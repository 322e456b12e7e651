import numpy as np

from model import code4d
from model.formats import pack_symbol

AMPLITUDE = code4d.LEVEL_UNIT
SAMPLE_LOW = -32
SAMPLE_HIGH = 31
PULSE_SPAN = 6
GUARD = 8


def raised_cosine(beta, span=PULSE_SPAN):
    t = np.arange(-span, span + 1) / 2.0
    denominator = 1.0 - (2.0 * beta * t) ** 2
    pulse = np.empty_like(t)
    for i, ti in enumerate(t):
        if abs(denominator[i]) < 1e-9:
            pulse[i] = np.pi / 4.0 * np.sinc(1.0 / (2.0 * beta))
        else:
            pulse[i] = np.sinc(ti) * np.cos(np.pi * beta * ti) / denominator[i]
    return pulse


def jones(theta, phi):
    c = np.cos(theta)
    s = np.sin(theta)
    e = np.exp(1j * phi)
    return np.array([[c * e, -s], [s, c * np.conj(e)]])


class Channel:
    def __init__(self, theta, phi, phase, axis, echo_a, echo_b, beta):
        self.parameters = dict(theta=theta, phi=phi, phase=phase, axis=axis, echo_a=echo_a, echo_b=echo_b,
                               beta=beta)
        basis = jones(axis, 0.0)
        rotation = np.exp(1j * phase) * jones(theta, phi)
        taps = [np.diag([echo_a[0], echo_b[0]]), np.eye(2), np.diag([echo_a[1], echo_b[1]])]
        inner = np.array([rotation @ basis @ t @ basis.conj().T for t in taps])
        pulse = raised_cosine(beta)
        self.centre = len(pulse) // 2 + 1
        response = np.zeros((len(pulse) + 2, 2, 2), dtype=complex)
        for j, m in enumerate(inner):
            response[j:j + len(pulse)] += m[None, :, :] * pulse[:, None, None]
        even = response[self.centre % 2::2]
        power = np.sum(np.abs(even) ** 2, axis=(0, 2))
        self.gain = 1.0 / np.sqrt(power)
        self.response = response * self.gain[None, :, None]

    @classmethod
    def draw(cls, rng, rotation, phase, echo, beta):
        def magnitude(limit):
            return limit * rng.uniform(0.75, 1.0) * rng.choice([-1.0, 1.0])

        def small():
            return echo * rng.uniform(0.5, 1.0) * np.exp(2j * np.pi * rng.uniform())

        return cls(theta=magnitude(rotation), phi=magnitude(phase), phase=magnitude(phase),
                   axis=rng.uniform(-np.pi / 2, np.pi / 2), echo_a=(small(), small()), echo_b=(small(), small()),
                   beta=beta)

    def apply(self, symbols):
        count = len(symbols)
        upsampled = np.zeros((2 * count, 2), dtype=complex)
        upsampled[0::2] = symbols
        length = len(self.response)
        received = np.zeros((2 * count + length, 2), dtype=complex)
        for j in range(length):
            received[j:j + 2 * count] += upsampled @ self.response[j].T
        return received[self.centre:self.centre + 2 * count]


def complex_levels(entries):
    levels = np.array([code4d.entry_levels(e) for e in entries], dtype=float)
    return np.stack([levels[:, 0] + 1j * levels[:, 1], levels[:, 2] + 1j * levels[:, 3]], axis=1)


def noise_sigma(esn0_db):
    return np.sqrt(10.0 / 10.0 ** (esn0_db / 10.0))


def receive(channel, entries, rng, esn0_db):
    count = len(entries)
    random_levels = 2 * rng.integers(0, 4, size=(2 * GUARD, 4)) - 3
    guard = np.stack([random_levels[:, 0] + 1j * random_levels[:, 1],
                      random_levels[:, 2] + 1j * random_levels[:, 3]], axis=1)
    symbols = np.concatenate([guard[:GUARD], complex_levels(entries), guard[GUARD:]])
    received = channel.apply(symbols)[2 * GUARD:2 * GUARD + 2 * count]
    sigma = noise_sigma(esn0_db)
    received = received + sigma * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    scaled = AMPLITUDE * received
    parts = np.stack([scaled.real, scaled.imag], axis=-1)
    quantized = np.floor(parts + 0.5)
    clipped = np.clip(quantized, SAMPLE_LOW, SAMPLE_HIGH).astype(int)
    clip_rate = float(np.mean(quantized != clipped))
    return clipped.reshape(count, 2, 2, 2), clip_rate


def smp_words(samples):
    words = []
    for n in range(len(samples)):
        x_on = tuple(int(v) for v in samples[n, 0, 0])
        y_on = tuple(int(v) for v in samples[n, 0, 1])
        x_off = tuple(int(v) for v in samples[n, 1, 0])
        y_off = tuple(int(v) for v in samples[n, 1, 1])
        words.append(pack_symbol(x_on, x_off, y_on, y_off))
    return words

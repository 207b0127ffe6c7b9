"""Timeslot scenarios for the test cases and a double-precision MMSE reference."""

import numpy as np

from jd_model import ANTENNAS, HALF_CHIPS, LAST_CHIP, RESIDUAL_CHIPS, SPREAD, SYMBOLS, TAPS

NOISE_RMS_WHITENED = 32.0
SYMBOL_POWER = 2.0
SOFT_SCALE = 32.0


def walsh(index):
    row = np.ones(1)
    for bit in range(4):
        row = np.concatenate([row, row * (-1 if (index >> (3 - bit)) & 1 else 1)])
    return row


def make_codes(rng, users):
    """OVSF codes times a cell scrambling sequence, with the j^q chip rotation, as chip values."""
    scrambling = rng.choice([-1.0, 1.0], SPREAD)
    picks = rng.permutation(16)[:users]
    codes = np.zeros((16, SPREAD), dtype=np.int64)
    for k, index in enumerate(picks):
        chips = walsh(index) * scrambling
        codes[k] = (np.where(chips < 0, 2, 0) + np.arange(SPREAD)) % 4
    return codes


def make_slot(seed, users, snr_db, interference_db=8.0, fade_antenna=None, fade_db=0.0, total_rms=400.0):
    """One slot. snr_db: per-user chip SNR on each antenna, against the thermal noise."""
    rng = np.random.default_rng(seed)
    codes = make_codes(rng, users)
    snr = 10.0 ** (np.asarray(snr_db, dtype=float) / 10.0)
    inr = 10.0 ** (interference_db / 10.0)
    fade = np.ones(ANTENNAS)
    if fade_antenna is not None:
        fade[fade_antenna] = 10.0 ** (-fade_db / 20.0)

    noise_power = total_rms ** 2 / (1.0 + inr + snr.sum())
    noise_rms = np.sqrt(noise_power)

    # channel taps, in sample units
    channel = np.zeros((users, TAPS, ANTENNAS), dtype=np.complex128)
    for k in range(users):
        paths = rng.integers(1, 7)
        decay = rng.uniform(0.5, 3.0)
        profile = np.zeros(TAPS)
        delays = np.sort(rng.choice(np.arange(12), paths, replace=False))
        profile[delays] = np.exp(-delays / decay)
        profile /= profile.sum()
        gains = (rng.normal(size=(TAPS, ANTENNAS)) + 1j * rng.normal(size=(TAPS, ANTENNAS))) / np.sqrt(2)
        per_antenna = snr[k] * noise_power / SYMBOL_POWER
        channel[k] = gains * np.sqrt(profile * per_antenna)[:, None] * fade[None, :]

    signature = (rng.normal(size=ANTENNAS) + 1j * rng.normal(size=ANTENNAS)) / np.sqrt(2)
    signature *= np.sqrt(inr * noise_power) * fade

    def impairment(chips):
        thermal = (rng.normal(size=(chips, ANTENNAS)) + 1j * rng.normal(size=(chips, ANTENNAS)))
        thermal *= noise_rms / np.sqrt(2)
        source = (rng.normal(size=chips) + 1j * rng.normal(size=chips)) / np.sqrt(2)
        return thermal + source[:, None] * signature[None, :]

    residual = impairment(RESIDUAL_CHIPS)
    residual_words = quantize(residual * 16.0, 16)
    tap_words = quantize(channel * 16.0, 16)

    symbols = rng.choice([-1.0, 1.0], (2, SYMBOLS, users)) + 1j * rng.choice([-1.0, 1.0], (2, SYMBOLS, users))
    chip_values = 1j ** codes[:users]
    samples = np.zeros((2, HALF_CHIPS, ANTENNAS), dtype=np.complex128)
    for half in range(2):
        received = np.zeros((HALF_CHIPS + 2 * SPREAD, ANTENNAS), dtype=np.complex128)
        for k in range(users):
            for n in range(SYMBOLS):
                spread = symbols[half, n, k] * chip_values[k]
                for tau in range(TAPS):
                    start = SPREAD * n + tau
                    received[start:start + SPREAD] += spread[:, None] * channel[k, tau][None, :]
        samples[half] = quantize(received[:HALF_CHIPS] + impairment(HALF_CHIPS), 12)
    return {"seed": seed, "users": users, "codes": codes, "residual": residual_words, "taps": tap_words,
            "samples": samples, "symbols": symbols, "snr_db": np.asarray(snr_db, dtype=float),
            "noise_rms": noise_rms}


def quantize(values, bits):
    limit = 2.0 ** (bits - 1)
    re = np.clip(np.round(values.real), -limit, limit - 1)
    im = np.clip(np.round(values.imag), -limit, limit - 1)
    return re + 1j * im


# Double-precision reference

def reference(slot, loading_power=SYMBOL_POWER):
    """MMSE block-linear equalizer in double precision, exact and with the row-1 reuse.

    Returns soft symbols at the output scale (ideal QPSK point 32) for both halves, as (2, 22, K).
    """
    users = slot["users"]
    residual = slot["residual"] / 16.0
    covariance = residual.T @ np.conj(residual) / RESIDUAL_CHIPS
    whitening = NOISE_RMS_WHITENED * np.linalg.inv(np.linalg.cholesky(covariance))
    taps = slot["taps"][:users] / 16.0
    whitened = np.einsum("ab,ktb->kat", whitening, taps)
    chips = 1j ** slot["codes"][:users]
    responses = np.zeros((users, ANTENNAS, 2 * SPREAD - 1), dtype=np.complex128)
    for tau in range(TAPS):
        responses[:, :, tau:tau + SPREAD] += whitened[:, :, tau:tau + 1] * chips[:, None, :]

    rows = LAST_CHIP + 1
    system = np.zeros((ANTENNAS * rows, SYMBOLS * users), dtype=np.complex128)
    for n in range(SYMBOLS):
        for k in range(users):
            column = np.zeros((ANTENNAS, rows), dtype=np.complex128)
            column[:, SPREAD * n:SPREAD * n + 2 * SPREAD - 1] = responses[k]
            system[:, n * users + k] = column.reshape(-1)
    loading = NOISE_RMS_WHITENED ** 2 / loading_power
    normal = system.conj().T @ system + loading * np.eye(SYMBOLS * users)

    t0 = normal[:users, :users] - 0.0
    t1 = normal[users:2 * users, :users]
    lower0 = np.linalg.cholesky(t0)
    b1 = t1 @ np.linalg.inv(lower0).conj().T
    lower1 = np.linalg.cholesky(t0 - b1 @ b1.conj().T)

    exact = np.zeros((2, SYMBOLS, users), dtype=np.complex128)
    reuse = np.zeros_like(exact)
    for half in range(2):
        data = np.zeros((ANTENNAS, rows), dtype=np.complex128)
        data[:, :HALF_CHIPS] = (slot["samples"][half] @ whitening.T).T
        matched = system.conj().T @ data.reshape(-1)
        exact[half] = np.linalg.solve(normal, matched).reshape(SYMBOLS, users)
        y = matched.reshape(SYMBOLS, users)
        z = np.zeros_like(y)
        for n in range(SYMBOLS):
            lower = lower0 if n == 0 else lower1
            rhs = y[n] - (b1 @ z[n - 1] if n > 0 else 0)
            z[n] = np.linalg.solve(lower, rhs)
        s = np.zeros_like(y)
        for n in range(SYMBOLS - 1, -1, -1):
            lower = lower0 if n == 0 else lower1
            rhs = z[n] - (b1.conj().T @ s[n + 1] if n < SYMBOLS - 1 else 0)
            s[n] = np.linalg.solve(lower.conj().T, rhs)
        reuse[half] = s
    return {"exact": SOFT_SCALE * exact, "reuse": SOFT_SCALE * reuse}


def snr_db(test, ideal):
    error = np.sum(np.abs(test - ideal) ** 2)
    return 10.0 * np.log10(np.sum(np.abs(ideal) ** 2) / max(error, 1e-30))


def sinr_db(soft, symbols):
    """Output SINR of each user against the sent symbols, after the best complex gain."""
    out = []
    for k in range(symbols.shape[-1]):
        s = symbols[..., k].reshape(-1)
        x = soft[..., k].reshape(-1)
        gain = np.vdot(s, x) / np.vdot(s, s)
        error = x - gain * s
        out.append(10.0 * np.log10(np.abs(gain) ** 2 * SYMBOL_POWER / max(np.mean(np.abs(error) ** 2), 1e-30)))
    return np.array(out)

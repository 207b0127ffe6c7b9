"""Case files for the testbench and memory images for RTL debugging."""

import os

import numpy as np

import jd_model as m

ESTIMATE_BEATS_FIXED = 256
SAMPLE_BEATS = 704


# Stream and register encoding

def estimate_beats(residual, taps):
    """Residual words chip by chip, then taps user by user, tap by tap, antenna fastest."""
    words = [m.pack_word(residual[n, a]) for n in range(m.RESIDUAL_CHIPS) for a in range(m.ANTENNAS)]
    for k in range(taps.shape[0]):
        words += [m.pack_word(taps[k, tau, a]) for tau in range(m.TAPS) for a in range(m.ANTENNAS)]
    return [(words[2 * b + 1] << 32) | words[2 * b] for b in range(len(words) // 2)]


def sample_beats(samples):
    beats = []
    for half in range(2):
        for i in range(m.HALF_CHIPS):
            beat = 0
            for a in range(m.ANTENNAS):
                value = samples[half, i, a]
                part = ((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF)
                beat |= part << (24 * a)
            beats.append(beat)
    return beats


def code_words(codes):
    words = []
    for k in range(16):
        word = 0
        for c in range(m.SPREAD):
            word |= int(codes[k, c]) << (2 * c)
        words.append(word)
    return words


def _signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_estimates(beats, users):
    words = []
    for beat in beats:
        words += [beat & 0xFFFFFFFF, beat >> 32]
    values = np.array([m.unpack_word(w) for w in words])
    residual = values[:512].reshape(m.RESIDUAL_CHIPS, m.ANTENNAS)
    taps = values[512:512 + 128 * users].reshape(users, m.TAPS, m.ANTENNAS)
    return residual, taps


def decode_samples(beats):
    samples = np.zeros((2, m.HALF_CHIPS, m.ANTENNAS), dtype=np.complex128)
    for index, beat in enumerate(beats):
        half, i = divmod(index, m.HALF_CHIPS)
        for a in range(m.ANTENNAS):
            part = (beat >> (24 * a)) & 0xFFFFFF
            samples[half, i, a] = complex(_signed(part >> 12, 12), _signed(part & 0xFFF, 12))
    return samples


# Files

def _write_hex(path, header, values, digits):
    with open(path, "w") as out:
        out.write(f"// {header}\n")
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def _read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_case(folder, header, users, loading, codes, residual, taps, samples, words, last):
    os.makedirs(folder, exist_ok=True)
    estimates = estimate_beats(residual, taps)
    estimates = [((1 if b == 0 else 0) << 64) | beat for b, beat in enumerate(estimates)]
    samples_out = [((1 if b == 0 else 0) << 192) | beat for b, beat in enumerate(sample_beats(samples))]
    registers = [users, loading] + code_words(codes)
    outputs = [(flag << 32) | word for word, flag in zip(words, last)]
    _write_hex(os.path.join(folder, "est.hex"), header + ", {est_first, est_data}", estimates, 17)
    _write_hex(os.path.join(folder, "smp.hex"), header + ", {smp_first, smp_data}", samples_out, 49)
    _write_hex(os.path.join(folder, "regs.hex"), header + ", USERS, LOADING, CODE[0..15]", registers, 8)
    _write_hex(os.path.join(folder, "out.hex"), header + ", {sym_last, sym_data}", outputs, 9)


def read_case(folder):
    registers = _read_hex(os.path.join(folder, "regs.hex"))
    users, loading = registers[0], registers[1]
    codes = np.array([[(word >> (2 * c)) & 3 for c in range(m.SPREAD)] for word in registers[2:18]])
    estimates = _read_hex(os.path.join(folder, "est.hex"))
    if len(estimates) != ESTIMATE_BEATS_FIXED + 64 * users:
        raise ValueError(f"{folder}: {len(estimates)} estimate beats for K = {users}")
    if estimates[0] >> 64 != 1 or any(beat >> 64 for beat in estimates[1:]):
        raise ValueError(f"{folder}: est_first must be set on beat 0 only")
    samples = _read_hex(os.path.join(folder, "smp.hex"))
    if len(samples) != SAMPLE_BEATS:
        raise ValueError(f"{folder}: {len(samples)} sample beats")
    if samples[0] >> 192 != 1 or any(beat >> 192 for beat in samples[1:]):
        raise ValueError(f"{folder}: smp_first must be set on beat 0 only")
    residual, taps = decode_estimates([b & ((1 << 64) - 1) for b in estimates], users)
    outputs = _read_hex(os.path.join(folder, "out.hex"))
    return {"users": users, "loading": loading, "codes": codes, "residual": residual, "taps": taps,
            "samples": decode_samples([b & ((1 << 192) - 1) for b in samples]),
            "words": [w & 0xFFFFFFFF for w in outputs], "last": [w >> 32 for w in outputs]}


# Memory images

def _packed(i, j):
    return i * (i + 1) // 2 + j


def _strict(i, j):
    return i * (i - 1) // 2 + j


def memory_images(slot):
    """Contents of every memory after each phase, as {phase: {memory: {address: word}}}."""
    users = slot["users"]
    state = {name: {} for name in ["u_res", "u_chan0", "u_chan1", "u_chan2", "u_chan3",
                                   "u_cov", "u_corr", "u_fact", "u_mf"]}
    images = {}

    def snapshot(phase, names):
        images[phase] = {name: dict(state[name]) for name in names}

    residual = slot["residual"]
    for n in range(m.RESIDUAL_CHIPS):
        for a in range(m.ANTENNAS):
            state["u_res"][8 * n + a] = m.pack_word(residual[n, a])
    cov = slot["cov"]["words"]
    factor = slot["cov_factor"]
    for i in range(m.ANTENNAS):
        for j in range(i + 1):
            state["u_cov"][_packed(i, j)] = m.pack_word(cov[i, j])
            state["u_cov"][128 + _packed(i, j)] = m.pack_word(factor["inverse"][i, j])
            if i > j:
                state["u_cov"][64 + _packed(i, j)] = m.pack_word(factor["factor"][i, j])
            else:
                state["u_cov"][64 + _packed(i, j)] = m.pack_word(complex(factor["r"][j], factor["t"][j]))
    snapshot("2_covariance", ["u_res", "u_cov"])

    whitened = slot["whitened"]
    for k in range(users):
        for a in range(m.ANTENNAS):
            for tau in range(m.TAPS):
                state[f"u_chan{k % 4}"][128 * (k // 4) + 16 * a + tau] = m.pack_word(whitened[k, a, tau])
    snapshot("3_channel", ["u_chan0", "u_chan1", "u_chan2", "u_chan3"])

    corr = slot["corr"]
    for k in range(users):
        for l in range(users):
            state["u_corr"][16 * k + l] = m.pack_word(corr["t0"][k, l])
            state["u_corr"][256 + 16 * k + l] = m.pack_word(corr["t1"][k, l])
    snapshot("4_correlation", ["u_corr"])

    block = slot["block"]
    for i in range(users):
        for j in range(users):
            state["u_fact"][16 * i + j] = m.pack_word(block["b1"][i, j])
            if i > j:
                state["u_fact"][256 + _strict(i, j)] = m.pack_word(block["l0"][i, j])
                state["u_fact"][384 + _strict(i, j)] = m.pack_word(block["l1"][i, j])
        state["u_cov"][192 + i] = m.pack_word(complex(block["r0"][i], block["t0"][i]))
        state["u_cov"][208 + i] = m.pack_word(complex(block["r1"][i], block["t1"][i]))
    snapshot("5_block_factor", ["u_fact", "u_cov"])

    for half, memory in enumerate(["u_mf", "u_corr"]):
        data = slot["data"][half]
        for i in range(m.LAST_CHIP + 1):
            for a in range(m.ANTENNAS):
                state["u_res"][8 * (i % m.RING_CHIPS) + a] = m.pack_word(data[a, i])
        for n in range(m.SYMBOLS):
            for k in range(users):
                state[memory][16 * n + k] = m.pack_word(slot["mf"][half][n, k])
    snapshot("6_matched_filter", ["u_res", "u_mf", "u_corr"])

    for half, memory in enumerate(["u_mf", "u_corr"]):
        for n in range(m.SYMBOLS):
            for k in range(users):
                state[memory][16 * n + k] = m.pack_word(slot["solution"][half][n, k])
    snapshot("7_substitution", ["u_mf", "u_corr"])
    return images


def write_images(folder, slot, header):
    """One readmemh file per phase and memory; unwritten addresses are left out (@address lines)."""
    os.makedirs(folder, exist_ok=True)
    for phase, memories in memory_images(slot).items():
        for name, contents in memories.items():
            path = os.path.join(folder, f"{phase}.{name}.hex")
            with open(path, "w") as out:
                out.write(f"// {header}, {name} after phase {phase}\n")
                for address in sorted(contents):
                    out.write(f"@{address:03x} {contents[address]:08x}\n")
    with open(os.path.join(folder, "scales.txt"), "w") as out:
        out.write(f"covariance_exponent {slot['cov']['exponent']}\n")
        out.write(f"block_pivot_scale {slot['corr']['g']}\n")
        out.write(f"covariance_pivots {' '.join(str(p) for p in slot['cov_factor']['pivots'])}\n")
        out.write(f"block_pivots {' '.join(str(p) for p in slot['block']['pivots'])}\n")

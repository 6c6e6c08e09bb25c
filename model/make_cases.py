#!/usr/bin/env python3
import math
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import ce_arith as arith
import ce_model as model
from ce_model import Beat, Config, KIND_GRID, KIND_SOFT, KIND_PRIOR, KIND_CONFIG

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

CHANNEL_POWER = 0.5             # E|h|^2 of one layer
RECEIVED_POWER = 2 * CHANNEL_POWER
MOBILE_A = 0.967                # about 500 km/h at 3.5 GHz, 30 kHz subcarriers


# NUMBER FORMATS

def to_uf16(value):
    """Nearest uf16 code of a non-negative real; zero stays zero, tiny values take the least positive code."""
    if value <= 0:
        return 0
    exponent = math.floor(math.log2(value))
    fraction = round((value / 2.0 ** exponent - 1) * 1024)
    if fraction == 1024:
        fraction = 0
        exponent += 1
    biased = exponent + 48
    if biased < 1:
        return 1 << 10
    if biased > 63:
        return 0xFFFF
    return (biased << 10) | fraction


def uf16_value(word):
    exponent = (word >> 10) & 63
    if exponent == 0:
        return 0.0
    return (1 + (word & 1023) / 1024) * 2.0 ** (exponent - 48)


def a_word(value):
    return max(0, min(65535, round(value * 65536)))


def quantize(values, fraction_bits, bits):
    """Round real values to a signed fixed-point format, saturated to its width."""
    scaled = np.rint(np.asarray(values) * (1 << fraction_bits))
    return np.clip(scaled, -(1 << (bits - 1)), (1 << (bits - 1)) - 1).astype(np.int64)


# STIMULUS

@dataclass(frozen=True)
class Scene:
    snr_db: float = 20.0
    a: float = MOBILE_A         # AR coefficient of the true channel, 1 for a static one
    prior_error: float = 0.1    # prior error power over channel power; None for a fresh prior (zero, P0 = power)
    modulation: str = "qpsk"
    zero_means: tuple = ()      # (RB, layer, first symbol, last symbol) with all-zero means and variances
    rb_base: int = 0

    def noise_power(self):
        return RECEIVED_POWER / 10 ** (self.snr_db / 10)

    def prior_power(self):
        if self.prior_error is None:
            return CHANNEL_POWER
        return self.prior_error * CHANNEL_POWER

    def config(self):
        static = self.a >= 1.0
        return Config(a=a_word(self.a),
                      sigma2=to_uf16(self.noise_power()),
                      q=0 if static else to_uf16((1 - self.a ** 2) * CHANNEL_POWER),
                      p0=to_uf16(self.prior_power()),
                      rb_base=self.rb_base)


def complex_normal(rng, shape, power):
    return math.sqrt(power / 2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def constellation(modulation):
    if modulation == "qpsk":
        levels = np.array([-1.0, 1.0])
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


def make_tile(rng, scene):
    """One tile of stimulus and its true channel h[antenna, layer, RB, symbol]."""
    shape = (model.ANTENNAS, model.LAYERS, model.RB_PER_TILE)

    # true channel, AR(1) over symbols
    channel = np.empty(shape + (model.SYMBOLS,), dtype=complex)
    channel[..., 0] = complex_normal(rng, shape, CHANNEL_POWER)
    drive = max(0.0, 1 - scene.a ** 2) * CHANNEL_POWER
    for symbol in range(1, model.SYMBOLS):
        channel[..., symbol] = scene.a * channel[..., symbol - 1] + complex_normal(rng, shape, drive)

    # transmitted symbols, and soft means as the posterior of a detector at 4 to 16 dB per RE
    points = constellation(scene.modulation)
    sent = points[rng.integers(len(points), size=(model.RE_PER_TILE, model.LAYERS))]
    detector_noise = 10 ** (-rng.uniform(0.4, 1.6, size=sent.shape))
    observed = sent + complex_normal(rng, sent.shape, 1.0) * np.sqrt(detector_noise)
    metric = -np.abs(observed[..., None] - points) ** 2 / detector_noise[..., None]
    posterior = np.exp(metric - metric.max(axis=-1, keepdims=True))
    posterior /= posterior.sum(axis=-1, keepdims=True)
    mean = posterior @ points
    variance = np.maximum(posterior @ np.abs(points) ** 2 - np.abs(mean) ** 2, 0.0)

    mean_i = quantize(mean.real, 6, 8)
    mean_q = quantize(mean.imag, 6, 8)
    variance_word = np.clip(np.rint(variance * 4096), 0, 65535).astype(np.int64)
    for rb, layer, first, last in scene.zero_means:
        for symbol in range(first, last + 1):
            start = model.SC_PER_TILE * symbol + model.SC_PER_RB * rb
            span = slice(start, start + model.SC_PER_RB)
            mean_i[span, layer] = 0
            mean_q[span, layer] = 0
            variance_word[span, layer] = 0

    # received grid
    element = np.arange(model.RE_PER_TILE)
    symbol_of = element // model.SC_PER_TILE
    rb_of = element % model.SC_PER_TILE // model.SC_PER_RB
    per_element = channel[:, :, rb_of, symbol_of]
    received = np.einsum("aln,nl->an", per_element, sent)
    received += complex_normal(rng, received.shape, scene.noise_power())
    grid_i = quantize(received.real, 12, 16)
    grid_q = quantize(received.imag, 12, 16)

    # priors
    if scene.prior_error is None:
        prior = np.zeros_like(channel)
    else:
        prior = channel + complex_normal(rng, channel.shape, scene.prior_power())
    prior_i = quantize(prior.real, 14, 16)
    prior_q = quantize(prior.imag, 14, 16)

    tile = tile_from_arrays(grid_i, grid_q, mean_i, mean_q, variance_word, prior_i, prior_q)
    return tile, channel


def tile_from_arrays(grid_i, grid_q, mean_i, mean_q, variance_word, prior_i, prior_q):
    return model.TileData(
        grid=[list(zip(grid_i[antenna].tolist(), grid_q[antenna].tolist())) for antenna in range(model.ANTENNAS)],
        mean=[[(int(mean_i[n, 0]), int(mean_q[n, 0])), (int(mean_i[n, 1]), int(mean_q[n, 1]))]
              for n in range(model.RE_PER_TILE)],
        variance=[[int(variance_word[n, 0]), int(variance_word[n, 1])] for n in range(model.RE_PER_TILE)],
        prior=[[[list(zip(prior_i[antenna, layer, rb].tolist(), prior_q[antenna, layer, rb].tolist()))
                 for rb in range(model.RB_PER_TILE)]
                for layer in range(model.LAYERS)]
               for antenna in range(model.ANTENNAS)])


# TILES SHAPED BY WINDOW
# These tiles drive the Kalman arithmetic to its limits rather than model a radio channel. Every RB window
# (layer, RB, symbol) gets its own soft-mean level and variance, so N can be set anywhere from 0 to 2^20.

WINDOWS = (model.LAYERS, model.RB_PER_TILE, model.SYMBOLS)


def shaped_tile(rng, mean_level, variance_level, channel, noise_power, prior):
    """A tile from mean levels (Q1.6 LSB) and variances (Q4.12) by window, and a channel [antenna, layer, RB]
    and priors [antenna, layer, RB, symbol] in real units."""
    element = np.arange(model.RE_PER_TILE)
    symbol_of = element // model.SC_PER_TILE
    rb_of = element % model.SC_PER_TILE // model.SC_PER_RB

    # means of random sign, clipped to -128 and 127 where the level is above full scale
    level = np.asarray(mean_level, dtype=float)[:, rb_of, symbol_of].T
    spread = rng.uniform(0.75, 1.0, size=(2,) + level.shape)
    sign = rng.choice([-1.0, 1.0], size=(2,) + level.shape)
    mean_i = quantize(sign[0] * level * spread[0] / 64, 6, 8)
    mean_q = quantize(sign[1] * level * spread[1] / 64, 6, 8)
    variance = np.asarray(variance_level, dtype=float)[:, rb_of, symbol_of].T
    variance_word = np.clip(np.rint(variance * rng.uniform(0.9, 1.0, size=variance.shape)), 0, 65535)
    variance_word = variance_word.astype(np.int64)

    # received grid from the means themselves, saturated to 16 bits
    sent = (mean_i + 1j * mean_q) / 64
    received = np.einsum("aln,nl->an", channel[:, :, rb_of], sent)
    received += complex_normal(rng, received.shape, noise_power)

    return tile_from_arrays(quantize(received.real, 12, 16), quantize(received.imag, 12, 16),
                            mean_i, mean_q, variance_word,
                            quantize(prior.real, 14, 16), quantize(prior.imag, 14, 16))


def random_channel(rng, low, high):
    shape = (model.ANTENNAS, model.LAYERS, model.RB_PER_TILE)
    return rng.uniform(low, high, size=shape) * np.exp(2j * np.pi * rng.random(shape))


def noisy_prior(rng, channel, power):
    shape = channel.shape + (model.SYMBOLS,)
    return channel[..., None] + complex_normal(rng, shape, power)


def full_scale_prior(rng):
    """Priors with I and Q of random sign near 2, so most saturate to -32768 or 32767."""
    shape = (2, model.ANTENNAS, model.LAYERS, model.RB_PER_TILE, model.SYMBOLS)
    parts = rng.choice([-1.0, 1.0], size=shape) * rng.uniform(1.9, 2.1, size=shape)
    return parts[0] + 1j * parts[1]


# BEAT ORDER

def arrange(by_kind, kinds, mark):
    """Beats of one tile taken from each kind's list in the given kind sequence; the mark goes on the first."""
    taken = {kind: 0 for kind in by_kind}
    beats = []
    for kind in kinds:
        beats.append(Beat(kind, 0, by_kind[kind][taken[kind]]))
        taken[kind] += 1
    assert all(taken[kind] == len(by_kind[kind]) for kind in by_kind)
    beats[0] = beats[0]._replace(mark=int(mark))
    return beats


def runs(*parts):
    """Kind sequence from (kind, count) runs."""
    return [kind for kind, count in parts for _ in range(count)]


NATURAL = runs((KIND_GRID, 252), (KIND_SOFT, 32), (KIND_PRIOR, 42))


def round_robin(order):
    counts = {kind: model.BEATS_OF_KIND[kind] for kind in order}
    kinds = []
    while any(counts.values()):
        for kind in order:
            if counts[kind]:
                kinds.append(kind)
                counts[kind] -= 1
    return kinds


def shuffled(rng):
    kinds = NATURAL.copy()
    rng.shuffle(kinds)
    return [int(kind) for kind in kinds]


def insert_configs(beats, placements):
    """Insert configuration beats at positions inside a tile's beat list, never before its first beat."""
    for position, beat in sorted(placements, key=lambda item: item[0], reverse=True):
        assert position >= 1
        beats.insert(position, beat)
    return beats


# CASES

def case_workload(rng):
    scene = Scene(snr_db=20.0, rb_base=24)
    beats = [model.config_beat(scene.config())]
    for number in range(6):
        tile, _ = make_tile(rng, replace(scene, modulation="qpsk" if number % 2 == 0 else "qam16"))
        beats += arrange(model.tile_beats(tile), NATURAL, mark=number == 0)
    return beats


def case_backtoback(rng):
    def config(snr_db, a, prior_error, rb_base):
        return Scene(snr_db=snr_db, a=a, prior_error=prior_error, rb_base=rb_base).config()

    replaced = config(10.0, 0.99, 0.3, 100)
    first = config(20.0, MOBILE_A, 0.1, 7)
    unused = [config(30.0, 0.9, 0.05, 300), config(15.0, 0.95, 0.2, 45), config(25.0, 0.98, 0.1, 200),
              config(5.0, 0.8, 0.5, 400)]
    second = config(18.0, 0.93, 0.15, 509)

    # tile 0, marked: all priors, all grid, then soft. The idle array starts this tile as soon as its last
    # soft beat is written, so the bank's first soft read follows that write as closely as the schedule allows.
    beats = [model.config_beat(replaced), model.config_beat(first)]
    tile, _ = make_tile(rng, Scene(a=first.a / 65536))
    kinds = runs((KIND_PRIOR, 42), (KIND_GRID, 252), (KIND_SOFT, 32))
    tile_beats = arrange(model.tile_beats(tile), kinds, mark=True)
    beats += insert_configs(tile_beats, [(10, model.config_beat(unused[0])), (80, model.config_beat(unused[1]))])
    beats.append(model.config_beat(unused[1]))

    # tile 1, unmarked: soft, prior and grid in turn
    tile, _ = make_tile(rng, Scene(a=first.a / 65536))
    tile_beats = arrange(model.tile_beats(tile), round_robin([KIND_SOFT, KIND_PRIOR, KIND_GRID]), mark=False)
    beats += insert_configs(tile_beats, [(3, model.config_beat(unused[2]))])
    beats.append(model.config_beat(second))

    # tile 2, marked: soft and prior runs in the middle of the grid
    tile, _ = make_tile(rng, Scene(a=second.a / 65536))
    kinds = runs((KIND_GRID, 100), (KIND_SOFT, 32), (KIND_PRIOR, 42), (KIND_GRID, 152))
    tile_beats = arrange(model.tile_beats(tile), kinds, mark=True)
    beats += insert_configs(tile_beats, [(1, model.config_beat(unused[3])), (150, model.config_beat(unused[3]))])
    return beats


def case_config_strobe(rng):
    scenes = [Scene(snr_db=20.0, a=MOBILE_A, prior_error=0.1, rb_base=0),
              Scene(snr_db=12.0, a=0.92, prior_error=0.3, rb_base=51),
              None,
              Scene(snr_db=28.0, a=0.995, prior_error=0.02, rb_base=510),
              Scene(snr_db=6.0, a=0.85, prior_error=0.6, rb_base=130)]
    marked = [True, True, False, True, False]
    beats = []
    active = None
    for number in range(5):
        if scenes[number] is not None:
            beats.append(model.config_beat(scenes[number].config()))
            if marked[number]:
                active = scenes[number]
        tile, _ = make_tile(rng, active)
        beats += arrange(model.tile_beats(tile), NATURAL, mark=marked[number])
    return beats


def case_numeric(rng):
    static = Scene(snr_db=40.0, a=1.0, prior_error=0.02, rb_base=60)
    floored = replace(static, snr_db=40.0, a=0.999, rb_base=61)
    beats = [model.config_beat(static.config())]

    tile, _ = make_tile(rng, static)
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)

    # RB 1 has no soft information in any symbol, RB 2 layer 0 loses it for four symbols
    gaps = replace(static, zero_means=((1, 0, 0, 13), (1, 1, 0, 13), (2, 0, 4, 7)))
    tile, _ = make_tile(rng, gaps)
    beats += arrange(model.tile_beats(tile), NATURAL, mark=False)

    beats.append(model.config_beat(replace(floored.config(), sigma2=0)))
    tile, _ = make_tile(rng, floored)
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)

    # Full scale. The smoother overshoots 16 bits only where a is below 1, neighbouring forward taps saturate
    # with the same sign and q is comparable to P_f. That needs a = 0.75 with sigma^2 and q both at 0.5.
    levels = rng.choice([8.0, 20.0, 60.0, 140.0, 140.0], size=WINDOWS)
    variances = rng.choice([0.0, 0.0, 20000.0, 45000.0, 60000.0, 65535.0], size=WINDOWS)
    silent = rng.random(WINDOWS) < 0.1
    levels[silent] = 0.0
    variances[silent] = 65535.0
    tile = shaped_tile(rng, levels, variances, random_channel(rng, 2.5, 4.0), 0.05, full_scale_prior(rng))
    beats.append(model.config_beat(Config(a=49152, sigma2=to_uf16(0.5), q=to_uf16(0.5), p0=0xFFFF, rb_base=62)))
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)

    # sigma^2 = 0 and q = 0. RB 1 has no soft information, so its P_f is set by the floored sigma^2 alone,
    # and RB 0 has N below 1, where the floor still shows in P_f.
    levels = np.zeros(WINDOWS)
    variances = np.zeros(WINDOWS)
    levels[:, 0, :] = rng.uniform(2.0, 14.0, size=(model.LAYERS, model.SYMBOLS))
    levels[:, 2, :] = rng.uniform(30.0, 64.0, size=(model.LAYERS, model.SYMBOLS))
    variances[:, 2, :] = rng.uniform(0.0, 3000.0, size=(model.LAYERS, model.SYMBOLS))
    channel = random_channel(rng, 0.3, 1.0)
    tile = shaped_tile(rng, levels, variances, channel, 1e-3, noisy_prior(rng, channel, 0.05))
    beats.append(model.config_beat(Config(a=58982, sigma2=0, q=0, p0=to_uf16(1.0), rb_base=63)))
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)

    # Least sigma^2 with weak means (N mostly below 2). P_f then sits near 2^-47, where it underflows.
    levels = rng.uniform(3.0, 28.0, size=WINDOWS)
    variances = np.where(rng.random(WINDOWS) < 0.3, rng.uniform(0.0, 300.0, size=WINDOWS), 0.0)
    channel = random_channel(rng, 0.3, 1.0)
    tile = shaped_tile(rng, levels, variances, channel, 1e-4, noisy_prior(rng, channel, 0.01))
    beats.append(model.config_beat(Config(a=65535, sigma2=0x0400, q=to_uf16(2.0 ** -44), p0=0x0400, rb_base=64)))
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)

    # a = 0 and P0 = 0
    levels = rng.choice([8.0, 20.0, 60.0, 140.0], size=WINDOWS)
    variances = rng.choice([0.0, 0.0, 30000.0, 65535.0], size=WINDOWS)
    tile = shaped_tile(rng, levels, variances, random_channel(rng, 1.5, 3.5), 0.05, full_scale_prior(rng))
    beats.append(model.config_beat(Config(a=0, sigma2=to_uf16(0.01), q=to_uf16(1.0), p0=0, rb_base=511)))
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)
    return beats


def case_gain_floor(rng):
    # Least P0 with sigma^2 = 4 and q = 0. The forward gain P_p / D stays near 2^-49 in every step, below the
    # 2^-42 where the scale shift of the update is held at 63.
    scene = Scene(snr_db=20.0, rb_base=400)
    beats = [model.config_beat(replace(scene.config(), sigma2=to_uf16(4.0), q=0, p0=0x0400))]
    tile, _ = make_tile(rng, scene)
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)

    # a = 3, and N of each window in [2^k, 2^(k+1)) for k = 0 to 20, so the conversion of N to xf finds its
    # leading one at every position. Below 2^20 N comes from variances alone, with zero means, and the
    # 16-bit variances hold it under 12 x 65535.
    levels = np.zeros(WINDOWS)
    variances = np.zeros(WINDOWS)
    channel = random_channel(rng, 0.3, 1.0)
    tile = shaped_tile(rng, levels, variances, channel, 1e-3, noisy_prior(rng, channel, 0.05))
    for number, (layer, rb, symbol) in enumerate(np.ndindex(*WINDOWS)):
        position = number % 21
        start = model.SC_PER_TILE * symbol + model.SC_PER_RB * rb
        if position == 20:
            for element in range(start, start + model.SC_PER_RB):
                tile.mean[element][layer] = (int(rng.choice([-128, 127])), int(rng.choice([-128, 127])))
                tile.variance[element][layer] = 65535
            continue
        target = int(rng.integers(1 << position, min(1 << (position + 1), model.SC_PER_RB * 65535 + 1)))
        share, rest = divmod(target, model.SC_PER_RB)
        for k in range(model.SC_PER_RB):
            tile.variance[start + k][layer] = share + (rest if k == 0 else 0)
    beats.append(model.config_beat(Config(a=3, sigma2=to_uf16(2.0 ** -10), q=to_uf16(2.0 ** -12),
                                          p0=to_uf16(1.0), rb_base=401)))
    beats += arrange(model.tile_beats(tile), NATURAL, mark=True)
    return beats


def case_short(rng):
    scene = Scene(snr_db=20.0, rb_base=300)
    beats = [model.config_beat(scene.config())]
    for number in range(2):
        tile, _ = make_tile(rng, scene)
        beats += arrange(model.tile_beats(tile), NATURAL, mark=number == 0)
    return beats


def random_config(rng):
    return Config(a=int(rng.choice([0, 65535, int(rng.integers(0, 65536)), int(rng.integers(55000, 65536))])),
                  sigma2=0x03FF if rng.random() < 0.25 else int(rng.integers(20 << 10, 50 << 10)),
                  q=int(rng.choice([0, int(rng.integers(25 << 10, 48 << 10))])),
                  p0=int(rng.integers(30 << 10, 50 << 10)),
                  rb_base=int(rng.integers(0, 512)))


def case_random(rng):
    beats = [model.config_beat(random_config(rng), filler=int(rng.integers(1 << 62)))]
    for number in range(4):
        scene = Scene(snr_db=float(rng.uniform(0.0, 40.0)), a=float(rng.uniform(0.8, 1.0)),
                      prior_error=float(rng.uniform(0.01, 1.0)), modulation=str(rng.choice(["qpsk", "qam16"])))
        tile, _ = make_tile(rng, scene)
        by_kind = model.tile_beats(tile, soft_filler=(int(rng.integers(1 << 62)) << 400) | 0x5A5A)
        tile_beats = arrange(by_kind, shuffled(rng), mark=number in (0, 2))

        # marks on beats other than a tile's first are ignored
        for position in rng.choice(np.arange(1, model.TILE_BEATS), size=3, replace=False):
            tile_beats[position] = tile_beats[position]._replace(mark=1)

        placements = [(int(rng.integers(1, model.TILE_BEATS)),
                       model.config_beat(random_config(rng), filler=int(rng.integers(1 << 62)) << 300))
                      for _ in range(int(rng.integers(0, 3)))]
        beats += insert_configs(tile_beats, placements)
        beats += [model.config_beat(random_config(rng)) for _ in range(int(rng.integers(0, 3)))]
    return beats


CASE_LIST = [
    ("workload", case_workload, 101,
     "six tiles at 20 dB on a mobile channel after one configuration beat, each tile in the order grid, soft, prior."),
    ("backtoback", case_backtoback, 102,
     "three tiles with long runs of prior and soft beats, interleaved kinds and configuration beats "
     "between and inside tiles; the first tile ends with its soft beats."),
    ("config_strobe", case_config_strobe, 103,
     "five tiles with new configurations before tiles 1, 3 and 4, where tile 4 is unmarked and keeps "
     "the configuration of tile 3."),
    ("numeric", case_numeric, 104,
     "seven tiles: a static channel at 40 dB, RBs with all-zero soft symbols (N = 0), sigma^2 = 0, "
     "then full-scale taps and N up to 2^20, sigma^2 = 0 with q = 0, P_f near underflow, and a = 0."),
    ("gain_floor", case_gain_floor, 106,
     "two tiles: least P0 with sigma^2 = 4, where the forward gain falls below 2^-42, then a = 3 with N "
     "from one LSB to 2^20."),
    ("short", case_short, 105,
     "two tiles at 20 dB for the reset runs."),
    ("random", case_random, 112,
     "four tiles with random kind order, random configurations and marks on tiles 0 and 2."),
]


# NUMERIC CENSUS
# The forward and smoother steps are traced again here to see the values before rounding and saturation.
# Each traced step is checked against the model's result to keep the trace in step with the arithmetic.

TAP_LOW = -(1 << 15)
TAP_HIGH = (1 << 15) - 1
LARGE_INNOVATION = 1 << 24


def forward_trace(acc, norm, h_prev, p_prev, a_coeff, q_uf, sigma2_uf):
    """P_f' as xf, the innovations and the unsaturated taps of one forward step."""
    sigma2 = arith.uf_to_xf(arith.uf_floor(sigma2_uf))
    q = arith.uf_to_xf(q_uf)
    a = arith.fixed_to_xf(a_coeff, 16)
    n = arith.fixed_to_xf(norm, 12)
    a2 = arith.xf_mul(a, a)
    c_gain = arith.xf_mul(a2, n)
    c_offset = arith.xf_add(arith.xf_mul(q, n), sigma2)
    c_num_gain = arith.xf_mul(sigma2, a2)
    c_num_offset = arith.xf_mul(sigma2, q)

    p_f = arith.uf_to_xf(p_prev)
    p_pred = arith.xf_add(arith.xf_mul(a2, p_f), q)
    recip = arith.xf_recip(arith.xf_add(arith.xf_mul(c_gain, p_f), c_offset))
    p_new = arith.xf_mul(arith.xf_add(arith.xf_mul(c_num_gain, p_f), c_num_offset), recip)
    gain = arith.XF_ZERO if norm == 0 else arith.xf_mul(recip, p_pred)

    innovations = []
    sums = []
    for part in (0, 1):
        h_pred = arith.scale_a(h_prev[part], a_coeff)
        innovation = acc[part] - ((norm * h_pred) >> 8)
        innovations.append(innovation)
        sums.append(h_pred + arith.scale_fixed(innovation, gain, 4))
    return p_new, innovations, sums


def smoother_sums(h_f, p_f_uf, h_next, p_p_next_uf, a_coeff):
    """The unsaturated taps of one smoother step."""
    a = arith.fixed_to_xf(a_coeff, 16)
    ratio = arith.xf_mul(arith.uf_to_xf(p_f_uf), arith.xf_recip(arith.uf_to_xf(p_p_next_uf)))
    gain = arith.xf_mul(a, ratio)
    return [h_f[part] + arith.scale_fixed(h_next[part] - arith.scale_a(h_f[part], a_coeff), gain, 0)
            for part in (0, 1)]


def stream_tiles(beats):
    """Each tile of a stream with the configuration copy that the block gives it."""
    block = model.Block()
    loads = []
    for beat in beats:
        starting = beat.kind != KIND_CONFIG and block.load is None
        block.accept(beat)
        if starting:
            loads.append(block.load)
    return [(load.data, load.config) for load in loads]


def norm_class(norm):
    if norm < 1 << 18:
        return "N below 2^18"
    if norm < 1 << 19:
        return "N from 2^18 to 2^19"
    if norm >> 18 & 1:
        return "N from 2^19, bit 18 set"
    return "N from 2^19, bit 18 clear"


CENSUS_LABELS = [
    "forward taps above 32767", "forward taps below -32768",
    "smoothed taps I above 32767", "smoothed taps I below -32768",
    "smoothed taps Q above 32767", "smoothed taps Q below -32768",
    "innovations from 2^24", "innovations from -2^24 down",
    "N below 2^18", "N from 2^18 to 2^19", "N from 2^19, bit 18 clear", "N from 2^19, bit 18 set",
    "sigma^2 = 0, q = 0, N = 0, P_f set by the floor", "sigma^2 = 0, N > 0, P_f set by the floor",
    "P_f' at biased exponent -1 or 0", "P_f' at biased exponent 1 or 2",
    "tiles with a = 0", "tiles with a = 65535", "tiles with P0 = 0", "tiles with P0 = 0x0400",
    "tiles with P0 = 0xFFFF",
]


def numeric_census(beats):
    """How often a stream reaches each corner of the Kalman arithmetic that the numeric case aims at."""
    counts = dict.fromkeys(CENSUS_LABELS, 0)

    def tally(label, condition=True):
        counts[label] += int(condition)

    for tile, config in stream_tiles(beats):
        tracks, acc, norm = model.estimate(tile, config)
        tally("tiles with a = 0", config.a == 0)
        tally("tiles with a = 65535", config.a == 65535)
        tally("tiles with P0 = 0", config.p0 == 0)
        tally("tiles with P0 = 0x0400", config.p0 == 0x0400)
        tally("tiles with P0 = 0xFFFF", config.p0 == 0xFFFF)
        for layer in range(model.LAYERS):
            for rb in range(model.RB_PER_TILE):
                for value in norm[layer][rb]:
                    tally(norm_class(value))

        for antenna in range(model.ANTENNAS):
            for layer in range(model.LAYERS):
                for rb in range(model.RB_PER_TILE):
                    track = tracks[antenna][layer][rb]

                    # forward
                    h = tile.prior[antenna][layer][rb][0]
                    p = config.p0
                    a = model.A_ONE
                    q = 0
                    for symbol in range(model.SYMBOLS):
                        step_norm = norm[layer][rb][symbol]
                        p_new, innovations, sums = forward_trace(acc[antenna][layer][rb][symbol], step_norm,
                                                                 h, p, a, q, config.sigma2)
                        assert arith.xf_to_uf(p_new) == track.p_f[symbol]
                        assert tuple(arith.sat(value, 16) for value in sums) == track.h_f[symbol]
                        for value in sums:
                            tally("forward taps above 32767", value > TAP_HIGH)
                            tally("forward taps below -32768", value < TAP_LOW)
                        for value in innovations:
                            tally("innovations from 2^24", value >= LARGE_INNOVATION)
                            tally("innovations from -2^24 down", value <= -LARGE_INNOVATION)

                        # Without the floor, sigma^2 = 0 would give P_f' = 0, stored as the least value.
                        floor_shows = config.sigma2 >> 10 == 0 and track.p_f[symbol] != 0x0400
                        silent = q == 0 and step_norm == 0
                        tally("sigma^2 = 0, q = 0, N = 0, P_f set by the floor", floor_shows and silent)
                        tally("sigma^2 = 0, N > 0, P_f set by the floor", floor_shows and step_norm > 0)

                        biased = p_new[1] + arith.UF_BIAS
                        tally("P_f' at biased exponent -1 or 0", p_new[0] != 0 and biased in (-1, 0))
                        tally("P_f' at biased exponent 1 or 2", biased in (1, 2) and track.p_f[symbol] != 0x0400)

                        h = track.h_f[symbol]
                        p = track.p_f[symbol]
                        a = config.a
                        q = config.q

                    # smoother
                    for symbol in range(model.SYMBOLS - 2, -1, -1):
                        sums = smoother_sums(track.h_f[symbol], track.p_f[symbol], track.h_s[symbol + 1],
                                             track.p_p[symbol + 1], config.a)
                        assert tuple(arith.sat(value, 16) for value in sums) == track.h_s[symbol]
                        for part, value in zip("IQ", sums):
                            tally(f"smoothed taps {part} above 32767", value > TAP_HIGH)
                            tally(f"smoothed taps {part} below -32768", value < TAP_LOW)
    return counts


def gain_census(beats):
    """Forward gains below 2^-42, and the leading-one positions of N, over a stream."""
    counts = {"forward gains below 2^-42": 0}
    positions = set()
    for tile, config in stream_tiles(beats):
        _, _, norm = model.estimate(tile, config)
        for layer in range(model.LAYERS):
            for rb in range(model.RB_PER_TILE):
                p = config.p0
                a = model.A_ONE
                q = 0
                for symbol in range(model.SYMBOLS):
                    step_norm = norm[layer][rb][symbol]
                    positions.add(step_norm.bit_length() - 1)
                    sigma2 = arith.uf_to_xf(arith.uf_floor(config.sigma2))
                    a2 = arith.xf_mul(arith.fixed_to_xf(a, 16), arith.fixed_to_xf(a, 16))
                    n = arith.fixed_to_xf(step_norm, 12)
                    p_f = arith.uf_to_xf(p)
                    p_pred = arith.xf_add(arith.xf_mul(a2, p_f), arith.uf_to_xf(q))
                    offset = arith.xf_add(arith.xf_mul(arith.uf_to_xf(q), n), sigma2)
                    recip = arith.xf_recip(arith.xf_add(arith.xf_mul(arith.xf_mul(a2, n), p_f), offset))
                    gain = arith.xf_mul(recip, p_pred)
                    counts["forward gains below 2^-42"] += int(step_norm != 0 and gain[0] != 0 and gain[1] < -42)
                    _, p, _ = arith.forward_step((0, 0), step_norm, (0, 0), p, a, q, config.sigma2)
                    a = config.a
                    q = config.q
    counts["leading-one positions of N"] = len(positions - {-1})
    return counts


CENSUS = {"numeric": numeric_census, "gain_floor": gain_census}


# CASE FILES

def stim_word(beat):
    return ((beat.mark << 2 | beat.kind) << 1024) | beat.data


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_case(folder):
    beats = [Beat(word >> 1024 & 3, word >> 1026 & 1, word & ((1 << 1024) - 1))
             for word in read_hex(folder / "stim.hex")]
    expected = [model.OutBeat(word & ((1 << 128) - 1), word >> 128 & 1) for word in read_hex(folder / "expect.hex")]
    lengths = read_hex(folder / "length.hex")
    return beats, expected, lengths


def write_case(name, description, beats):
    outputs = model.run(beats)
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// generated by model/make_cases.py: {name}, {description}\n"
    (folder / "stim.hex").write_text(header + "".join(f"{stim_word(beat):0257x}\n" for beat in beats))
    (folder / "expect.hex").write_text(header + "".join(f"{beat.last << 128 | beat.data:033x}\n"
                                                        for beat in outputs))
    (folder / "length.hex").write_text(header + f"{len(beats):08x}\n{len(outputs):08x}\n")
    return len(beats), len(outputs)


def main():
    # Named cases only, when names are given, so that the other case files stay as they are.
    chosen = set(sys.argv[1:])
    unknown = chosen - {name for name, _, _, _ in CASE_LIST}
    if unknown:
        print(f"unknown case: {', '.join(sorted(unknown))}")
        return 1
    for name, build, seed, description in CASE_LIST:
        if chosen and name not in chosen:
            continue
        beats = build(np.random.default_rng(seed))
        stim_count, expect_count = write_case(name, description, beats)
        tiles = expect_count // model.OUT_BEATS
        print(f"{name:14s} {tiles} tiles  {stim_count:5d} stim beats  {expect_count:5d} expected beats")
        if name in CENSUS:
            for label, count in CENSUS[name](beats).items():
                print(f"    {label:50s} {count:6d}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import math
import sys
from dataclasses import replace

import numpy as np

import ce_arith as arith
import ce_model as model
from make_cases import CHANNEL_POWER, Scene, make_tile, uf16_value

SCENES = [
    ("40 dB static, good prior", Scene(snr_db=40.0, a=1.0, prior_error=0.02)),
    ("40 dB static, fresh prior", Scene(snr_db=40.0, a=1.0, prior_error=None)),
    ("20 dB mobile, good prior", Scene(snr_db=20.0, prior_error=0.1)),
    ("0 dB mobile, fresh prior", Scene(snr_db=0.0, prior_error=None)),
]
TILES = 4
SEED = 201


# EXPONENT RECORDING

exponents = []


def recorded(function):
    def wrapper(*arguments):
        result = function(*arguments)
        if result[0]:
            exponents.append(result[1])
        return result
    return wrapper


# ce_arith calls these through its own module namespace, so patching there sees every intermediate value.
for name in ("xf_mul", "xf_add", "xf_recip", "uf_to_xf", "fixed_to_xf"):
    setattr(arith, name, recorded(getattr(arith, name)))


# P STORAGE FORMATS

def ideal(value):
    return value


def fixed_q16(value):
    return min(math.floor(value * 2 ** 16), 2 ** 16 - 1) / 2 ** 16


def tile_exponent(largest):
    """16-bit mantissa under one exponent per tile, chosen from the largest P that the tile stores."""
    lsb = 2.0 ** (math.ceil(math.log2(largest)) - 16)

    def store(value):
        return min(math.floor(value / lsb), 2 ** 16 - 1) * lsb
    return store


# FLOAT KALMAN

def float_track(acc, norm, h_prior, config, store):
    """Forward filter and smoother of one tap in floating point, with P held in the given storage format."""
    a = config.a / 2 ** 16
    q = uf16_value(config.q)
    sigma2 = uf16_value(arith.uf_floor(config.sigma2))
    h = h_prior
    p = store(uf16_value(config.p0))
    h_f = []
    p_f = []
    p_p = []
    for symbol in range(model.SYMBOLS):
        a_step, q_step = (1.0, 0.0) if symbol == 0 else (a, q)
        predicted = store(a_step ** 2 * p + q_step)
        denominator = norm[symbol] * predicted + sigma2
        gain = predicted / denominator if norm[symbol] else 0.0
        h_pred = a_step * h
        h = h_pred + gain * (acc[symbol] - norm[symbol] * h_pred)
        p = store(sigma2 * predicted / denominator)
        h_f.append(h)
        p_f.append(p)
        p_p.append(predicted)

    h_s = h_f.copy()
    p_s = p_f.copy()
    for symbol in range(model.SYMBOLS - 2, -1, -1):
        ratio = p_f[symbol] / p_p[symbol + 1] if p_p[symbol + 1] else 0.0
        gain = a * ratio
        h_s[symbol] = h_f[symbol] + gain * (h_s[symbol + 1] - a * h_f[symbol])
        p_s[symbol] = store(q * ratio + gain ** 2 * p_s[symbol + 1])
    return np.array(h_s), max(p_p + p_f + p_s)


# STUDY

def study(label, scene, rng):
    config = scene.config()
    truth_all = []
    model_all = []
    float_all = {"ideal": [], "fixed": [], "tile": []}
    p_f_span = []
    p_p_span = []
    spans = []
    for _ in range(TILES):
        tile, channel = make_tile(rng, scene)
        tracks, acc, norm = model.estimate(tile, config)
        p_f = []
        p_p = []
        for antenna in range(model.ANTENNAS):
            for layer in range(model.LAYERS):
                for rb in range(model.RB_PER_TILE):
                    track = tracks[antenna][layer][rb]
                    p_f += [uf16_value(word) for word in track.p_f]
                    p_p += [uf16_value(word) for word in track.p_p]
                    model_all.append([complex(*value) / 2 ** 14 for value in track.h_s])
                    truth_all.append(channel[antenna, layer, rb])

                    measured = [complex(*value) / 2 ** 18 for value in acc[antenna][layer][rb]]
                    weights = [value / 2 ** 12 for value in norm[layer][rb]]
                    h_prior = complex(*tile.prior[antenna][layer][rb][0]) / 2 ** 14
                    h_ideal, largest = float_track(measured, weights, h_prior, config, ideal)
                    float_all["ideal"].append(h_ideal)
                    float_all["fixed"].append(float_track(measured, weights, h_prior, config, fixed_q16)[0])
                    float_all["tile"].append(float_track(measured, weights, h_prior, config,
                                                         tile_exponent(largest))[0])
        p_f_span.append((min(p_f), max(p_f)))
        p_p_span.append((min(p_p), max(p_p)))
        spans.append(math.log2(max(p_f + p_p) / min(p_f + p_p)))

    truth = np.array(truth_all)
    ideal_h = np.array(float_all["ideal"])

    def error_db(estimate):
        return 10 * math.log10(np.mean(np.abs(np.array(estimate) - truth) ** 2) / CHANNEL_POWER)

    def added_db(estimate):
        return round(error_db(estimate) - error_db(ideal_h), 2) + 0.0

    def deviation_db(estimate):
        power = np.mean(np.abs(np.array(estimate) - ideal_h) ** 2)
        return 10 * math.log10(power / CHANNEL_POWER) if power else -math.inf

    return {
        "label": label,
        "p_f": (min(low for low, _ in p_f_span), max(high for _, high in p_f_span)),
        "p_p": (min(low for low, _ in p_p_span), max(high for _, high in p_p_span)),
        "span": max(spans),
        "ideal": error_db(ideal_h),
        "uf16": added_db(model_all),
        "fixed": added_db(float_all["fixed"]),
        "tile": added_db(float_all["tile"]),
        "uf16_deviation": deviation_db(model_all),
    }


def main():
    rng = np.random.default_rng(SEED)
    print(f"Error variance of h_s against the true channel, relative to a channel power of {CHANNEL_POWER}, "
          f"over {TILES} tiles of 96 taps a scene")
    print()
    print(f"{'scene':28s} {'P_f range':>17s} {'P_p range':>17s} {'span':>6s} {'ideal':>7s} "
          f"{'uf16':>6s} {'Q0.16':>6s} {'tile E':>6s} {'uf16-ideal':>10s}")
    for label, scene in SCENES:
        result = study(label, scene, rng)
        p_f = "2^%.1f..2^%.1f" % tuple(math.log2(value) for value in result["p_f"])
        p_p = "2^%.1f..2^%.1f" % tuple(math.log2(value) for value in result["p_p"])
        print(f"{result['label']:28s} {p_f:>17s} {p_p:>17s} {result['span']:6.1f} {result['ideal']:7.1f} "
              f"{result['uf16']:+6.2f} {result['fixed']:+6.2f} {result['tile']:+6.2f} "
              f"{result['uf16_deviation']:10.1f}")
    print()
    print("span: largest log2(max P / min P) over P_f and P_p in one tile")
    print("ideal: error variance in dB of a float Kalman filter and smoother on the same lane sums")
    print("uf16, Q0.16, tile E: dB added by the bit-exact model, by P in 16-bit Q0.16,")
    print("    and by a 16-bit P with one exponent a tile")
    print("uf16-ideal: power of the model's taps minus the float taps, in dB under the channel power")

    # exponent of every non-zero xf value, including a tile with sigma^2 at its floor
    floored = SCENES[0][1]
    model.estimate(make_tile(rng, floored)[0], replace(floored.config(), sigma2=0))
    print()
    print(f"xf exponents seen: {min(exponents)} to {max(exponents)}")


if __name__ == "__main__":
    sys.exit(main())

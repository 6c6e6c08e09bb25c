import sys
import traceback
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ce_arith as arith  # noqa: E402
import ce_model as model  # noqa: E402
import make_cases as cases  # noqa: E402
from ce_model import Beat, Config, KIND_GRID  # noqa: E402

OWN_CASES = [name for name, _, _, _ in cases.CASE_LIST]


# HELPERS

def raises(error, function, *arguments):
    try:
        function(*arguments)
    except error as caught:
        return caught
    raise AssertionError(f"{error.__name__} was not raised")


def tile_stream(tiles, config, marks):
    beats = [model.config_beat(config)]
    for tile, mark in zip(tiles, marks):
        beats += cases.arrange(model.tile_beats(tile), cases.NATURAL, mark)
    return beats


def mean_power(values):
    return float(np.mean(np.abs(np.asarray(values)) ** 2))


# KALMAN BEHAVIOUR

def test_static_channel_converges():
    scene = cases.Scene(snr_db=40.0, a=1.0, prior_error=0.1)
    config = scene.config()
    tile, channel = cases.make_tile(np.random.default_rng(11), scene)
    tracks, _, _ = model.estimate(tile, config)

    estimate = []
    prior = []
    for antenna in range(model.ANTENNAS):
        for layer in range(model.LAYERS):
            for rb in range(model.RB_PER_TILE):
                track = tracks[antenna][layer][rb]
                values = [cases.uf16_value(word) for word in track.p_f]
                assert all(later <= earlier for earlier, later in zip(values, values[1:]))
                assert values[-1] < cases.uf16_value(config.p0) * 2 ** -12
                truth = channel[antenna, layer, rb]
                estimate += list(np.array([complex(*h) for h in track.h_s]) / 2 ** 14 - truth)
                prior += list(np.array([complex(*h) for h in tile.prior[antenna][layer][rb]]) / 2 ** 14 - truth)

    improvement = 10 * np.log10(mean_power(prior) / mean_power(estimate))
    assert improvement > 15.0, f"smoothed taps only {improvement:.1f} dB better than the prior"


def test_zero_norm_keeps_prediction():
    scene = cases.Scene(snr_db=20.0, zero_means=((1, 0, 0, 13), (1, 1, 0, 13)))
    config = scene.config()
    tile, _ = cases.make_tile(np.random.default_rng(12), scene)
    tracks, acc, norm = model.estimate(tile, config)

    for layer in range(model.LAYERS):
        assert norm[layer][1] == [0] * model.SYMBOLS
        assert all(value > 0 for value in norm[layer][0])
    for antenna in range(model.ANTENNAS):
        for layer in range(model.LAYERS):
            track = tracks[antenna][layer][1]
            assert acc[antenna][layer][1] == [(0, 0)] * model.SYMBOLS
            assert track.h_f[0] == tile.prior[antenna][layer][1][0]
            for symbol in range(1, model.SYMBOLS):
                predicted = tuple(arith.scale_a(part, config.a) for part in track.h_f[symbol - 1])
                assert track.h_f[symbol] == predicted
                ratio = cases.uf16_value(track.p_f[symbol]) / cases.uf16_value(track.p_p[symbol])
                assert 0.99 < ratio <= 1.0


def test_zero_sigma2_is_floored():
    scene = cases.Scene(snr_db=40.0, a=0.999)
    tile, _ = cases.make_tile(np.random.default_rng(13), scene)
    outputs = []
    for sigma2 in (0x0000, 0x03FF, 0x0400):
        tracks, _, _ = model.estimate(tile, replace(scene.config(), sigma2=sigma2))
        outputs.append(model.output_beats(tracks, scene.config(), 0))
    assert outputs[0] == outputs[1] == outputs[2]


# STREAM AND BEATS

def test_output_order_and_tags():
    rng = np.random.default_rng(14)
    scene = cases.Scene(rb_base=511)
    tiles = [cases.make_tile(rng, scene)[0] for _ in range(2)]
    outputs = model.run(tile_stream(tiles, scene.config(), [True, False]))
    assert len(outputs) == 2 * model.OUT_BEATS

    for index, beat in enumerate(outputs):
        number, position = divmod(index, model.OUT_BEATS)
        rest, local = divmod(position, model.ANT_PER_PART)
        rest, rb = divmod(rest, model.RB_PER_TILE)
        step, part = divmod(rest, model.PARTS)
        fields = model.decode_output(beat.data)
        assert fields["symbol"] == 13 - step
        assert fields["antenna"] == 4 * part + local
        assert fields["rb"] == rb
        assert fields["carrier_rb"] == (511 + rb) % 512
        assert fields["tile"] == number
        assert fields["zero"] == 0
        assert beat.data >> 128 == 0
        assert beat.last == int(position == model.OUT_BEATS - 1)


def test_configuration_lands_on_marked_tile():
    rng = np.random.default_rng(15)
    tile, _ = cases.make_tile(rng, cases.Scene())
    by_kind = model.tile_beats(tile)
    first = Config(a=60000, sigma2=0x6000, q=0x6000, p0=0x8000, rb_base=1)
    second = replace(first, a=50000, rb_base=2)
    third = replace(first, a=40000, rb_base=3)

    beats = [model.config_beat(first)]
    beats += cases.arrange(by_kind, cases.NATURAL, mark=True)
    beats += [model.config_beat(second)]
    beats += cases.arrange(by_kind, cases.NATURAL, mark=False)
    beats += cases.arrange(by_kind, cases.NATURAL, mark=True)
    beats.insert(len(beats) - 100, model.config_beat(third))

    block = model.Block()
    outputs = []
    for beat in beats:
        outputs += block.accept(beat)
    block.finish()
    assert [config.rb_base for _, config in block.history] == [1, 1, 2]
    tiles = [outputs[number * model.OUT_BEATS:(number + 1) * model.OUT_BEATS] for number in range(3)]
    assert [model.decode_output(tile[0].data)["carrier_rb"] for tile in tiles] == [1, 1, 2]
    assert block.staged == third and block.active == second


def test_beats_round_trip():
    rng = np.random.default_rng(16)
    tile, _ = cases.make_tile(rng, cases.Scene(modulation="qam16"))
    load = model.TileLoad(Config(), 0)
    kinds = cases.shuffled(rng)
    for beat in cases.arrange(model.tile_beats(tile, soft_filler=(1 << 512) - 1), kinds, mark=False):
        load.add(beat)
    assert load.complete()
    assert load.data == tile

    config = Config(a=0xFFFF, sigma2=0x1234, q=0xABCD, p0=0x8001, rb_base=0x1FF)
    assert Config.from_data(model.config_beat(config, filler=(1 << 951) - 1).data) == config


def test_bad_stream_is_rejected():
    rng = np.random.default_rng(17)
    tile, _ = cases.make_tile(rng, cases.Scene())
    beats = tile_stream([tile], cases.Scene().config(), [True])

    # a grid beat of the next tile before this tile's priors
    early = beats[:260] + [Beat(KIND_GRID, 0, 0)] + beats[260:]
    error = raises(model.StreamError, model.run, early)
    assert "grid beat 253" in str(error)

    error = raises(model.StreamError, model.run, beats[:-1])
    assert "not complete" in str(error)


# CASE FILES

def check_case(folder):
    beats, expected, lengths = cases.read_case(folder)
    assert lengths == [len(beats), len(expected)], f"{folder.name}: length.hex does not match"
    outputs = model.run(beats)
    assert len(outputs) == len(expected), f"{folder.name}: {len(outputs)} beats from the model"
    for index, (got, want) in enumerate(zip(outputs, expected)):
        assert got == want, f"{folder.name}: output beat {index} differs from expect.hex"


def test_case_files_match_model():
    for name in OWN_CASES:
        check_case(cases.CASES / name)


def test_numeric_case_reaches_every_limit():
    beats, _, _ = cases.read_case(cases.CASES / "numeric")
    counts = cases.numeric_census(beats)
    missing = [label for label, count in counts.items() if count == 0]
    assert not missing, f"numeric case never reaches: {', '.join(missing)}"


if __name__ == "__main__":
    tests = [(name, item) for name, item in list(globals().items()) if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)

from dataclasses import dataclass
from typing import NamedTuple

import ce_arith as arith

# TILE GEOMETRY
RB_PER_TILE = 3
SC_PER_RB = 12
SC_PER_TILE = RB_PER_TILE * SC_PER_RB
SYMBOLS = 14
RE_PER_TILE = SC_PER_TILE * SYMBOLS
LAYERS = 2
PARTS = 4
ANT_PER_PART = 4
ANTENNAS = PARTS * ANT_PER_PART

# BEATS
KIND_GRID = 0
KIND_SOFT = 1
KIND_PRIOR = 2
KIND_CONFIG = 3
KIND_NAMES = {KIND_GRID: "grid", KIND_SOFT: "soft", KIND_PRIOR: "prior", KIND_CONFIG: "configuration"}
BEATS_OF_KIND = {KIND_GRID: 252, KIND_SOFT: 32, KIND_PRIOR: 42}
TILE_BEATS = sum(BEATS_OF_KIND.values())
OUT_BEATS = SYMBOLS * PARTS * RB_PER_TILE * ANT_PER_PART
PAIRS_PER_SYMBOL = SC_PER_TILE // 2
RE_PER_SOFT_BEAT = 16
PRIORS_PER_SLICE = 8

A_ONE = 1 << 16                 # a at symbol 0, Q16


class StreamError(ValueError):
    pass


class Beat(NamedTuple):
    kind: int
    mark: int
    data: int


class OutBeat(NamedTuple):
    data: int
    last: int


# BIT FIELDS

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed_field(value, low, width):
    return arith.signed(field(value, low, width), width)


def pack(fields):
    """Concatenate (value, width) pairs from bit 0 upward; negative values go in as two's complement."""
    value = 0
    shift = 0
    for item, width in fields:
        value |= (item & ((1 << width) - 1)) << shift
        shift += width
    return value


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    a: int = 0                  # Q0.16
    sigma2: int = 0             # uf16
    q: int = 0                  # uf16
    p0: int = 0                 # uf16
    rb_base: int = 0            # 9 bits

    @classmethod
    def from_data(cls, data):
        return cls(a=field(data, 0, 16),
                   sigma2=field(data, 16, 16),
                   q=field(data, 32, 16),
                   p0=field(data, 48, 16),
                   rb_base=field(data, 64, 9))

    def data(self):
        return pack([(self.a, 16), (self.sigma2, 16), (self.q, 16), (self.p0, 16), (self.rb_base, 9)])


def config_beat(config, filler=0, mark=0):
    """A configuration beat; filler goes into the ignored bits [1023:73]."""
    return Beat(KIND_CONFIG, mark, config.data() | (field(filler, 0, 951) << 73))


# TILE CONTENTS

def prior_number(antenna, layer, rb, symbol):
    return 3 * (8 * symbol + 4 * layer + antenna) + rb


@dataclass
class TileData:
    grid: list                  # [antenna 0..15][RE] = (I, Q), Q3.12
    mean: list                  # [RE][layer] = (I, Q), Q1.6
    variance: list              # [RE][layer], Q4.12
    prior: list                 # [antenna 0..15][layer][RB][symbol] = (I, Q), Q1.14

    @classmethod
    def empty(cls):
        return cls(grid=[[(0, 0)] * RE_PER_TILE for _ in range(ANTENNAS)],
                   mean=[[(0, 0), (0, 0)] for _ in range(RE_PER_TILE)],
                   variance=[[0, 0] for _ in range(RE_PER_TILE)],
                   prior=[[[[(0, 0)] * SYMBOLS for _ in range(RB_PER_TILE)] for _ in range(LAYERS)]
                          for _ in range(ANTENNAS)])


# BEAT ENCODING

def grid_beat_data(tile, index):
    symbol, pair = divmod(index, PAIRS_PER_SYMBOL)
    element = SC_PER_TILE * symbol + 2 * pair
    data = 0
    for antenna in range(ANTENNAS):
        even = tile.grid[antenna][element]
        odd = tile.grid[antenna][element + 1]
        word = pack([(even[0], 16), (even[1], 16), (odd[0], 16), (odd[1], 16)])
        data |= word << (64 * antenna)
    return data


def soft_beat_data(tile, index, filler=0):
    """A soft beat; on the last beat, filler goes into the ignored upper half."""
    data = 0
    for slot in range(RE_PER_SOFT_BEAT):
        element = RE_PER_SOFT_BEAT * index + slot
        if element >= RE_PER_TILE:
            data |= field(filler, 0, 64) << (64 * slot)
            filler >>= 64
            continue
        (i0, q0), (i1, q1) = tile.mean[element]
        v0, v1 = tile.variance[element]
        word = pack([(i0, 8), (q0, 8), (i1, 8), (q1, 8), (v0, 16), (v1, 16)])
        data |= word << (64 * slot)
    return data


def prior_beat_data(tile, index):
    data = 0
    for part in range(PARTS):
        for slot in range(PRIORS_PER_SLICE):
            number = PRIORS_PER_SLICE * index + slot
            rb = number % 3
            antenna, layer, symbol = number // 3 % 4, number // 12 % 2, number // 24
            value = tile.prior[ANT_PER_PART * part + antenna][layer][rb][symbol]
            data |= pack([(value[0], 16), (value[1], 16)]) << (256 * part + 32 * slot)
    return data


def tile_beats(tile, soft_filler=0):
    """The beats of one tile by kind, each list in its order of transfer."""
    last_soft = BEATS_OF_KIND[KIND_SOFT] - 1
    return {
        KIND_GRID: [grid_beat_data(tile, j) for j in range(BEATS_OF_KIND[KIND_GRID])],
        KIND_SOFT: [soft_beat_data(tile, j, soft_filler if j == last_soft else 0)
                    for j in range(BEATS_OF_KIND[KIND_SOFT])],
        KIND_PRIOR: [prior_beat_data(tile, j) for j in range(BEATS_OF_KIND[KIND_PRIOR])],
    }


# BEAT DECODING

def decode_grid(tile, index, data):
    symbol, pair = divmod(index, PAIRS_PER_SYMBOL)
    element = SC_PER_TILE * symbol + 2 * pair
    for antenna in range(ANTENNAS):
        word = field(data, 64 * antenna, 64)
        tile.grid[antenna][element] = (signed_field(word, 0, 16), signed_field(word, 16, 16))
        tile.grid[antenna][element + 1] = (signed_field(word, 32, 16), signed_field(word, 48, 16))


def decode_soft(tile, index, data):
    for slot in range(RE_PER_SOFT_BEAT):
        element = RE_PER_SOFT_BEAT * index + slot
        if element >= RE_PER_TILE:
            break
        word = field(data, 64 * slot, 64)
        tile.mean[element] = [(signed_field(word, 0, 8), signed_field(word, 8, 8)),
                              (signed_field(word, 16, 8), signed_field(word, 24, 8))]
        tile.variance[element] = [field(word, 32, 16), field(word, 48, 16)]


def decode_prior(tile, index, data):
    for part in range(PARTS):
        for slot in range(PRIORS_PER_SLICE):
            number = PRIORS_PER_SLICE * index + slot
            rb = number % 3
            antenna, layer, symbol = number // 3 % 4, number // 12 % 2, number // 24
            word = field(data, 256 * part + 32 * slot, 32)
            value = (signed_field(word, 0, 16), signed_field(word, 16, 16))
            tile.prior[ANT_PER_PART * part + antenna][layer][rb][symbol] = value


DECODERS = {KIND_GRID: decode_grid, KIND_SOFT: decode_soft, KIND_PRIOR: decode_prior}


# LANES

def lane_sums(tile):
    """Measurements acc[antenna][layer][RB][symbol] (complex Q18) and normalizers norm[layer][RB][symbol] (Q12)."""
    acc = [[[[None] * SYMBOLS for _ in range(RB_PER_TILE)] for _ in range(LAYERS)] for _ in range(ANTENNAS)]
    norm = [[[0] * SYMBOLS for _ in range(RB_PER_TILE)] for _ in range(LAYERS)]
    for symbol in range(SYMBOLS):
        for rb in range(RB_PER_TILE):
            elements = [SC_PER_TILE * symbol + SC_PER_RB * rb + k for k in range(SC_PER_RB)]
            for layer in range(LAYERS):
                norm[layer][rb][symbol] = sum(arith.normalizer_term(tile.mean[n][layer], tile.variance[n][layer])
                                              for n in elements)
            for antenna in range(ANTENNAS):
                for layer in range(LAYERS):
                    other = 1 - layer
                    h_other = tile.prior[antenna][other][rb][symbol]
                    total_i = 0
                    total_q = 0
                    for n in elements:
                        c_i, c_q = arith.lane_product(tile.grid[antenna][n], tile.mean[n][layer],
                                                      tile.mean[n][other], h_other)
                        total_i += c_i
                        total_q += c_q
                    acc[antenna][layer][rb][symbol] = (total_i, total_q)
    return acc, norm


# KALMAN FILTER AND SMOOTHER

@dataclass
class TapTrack:
    h_f: list
    p_f: list
    p_p: list
    h_s: list
    p_s: list


def forward_filter(acc, norm, h_prior, config):
    """Forward pass of one tap over symbols 0..13; symbol 0 starts from the prior with P0, a = 1 and q = 0."""
    h_f = []
    p_f = []
    p_p = []
    h = h_prior
    p = config.p0
    a = A_ONE
    q = 0
    for symbol in range(SYMBOLS):
        h, p, predicted = arith.forward_step(acc[symbol], norm[symbol], h, p, a, q, config.sigma2)
        h_f.append(h)
        p_f.append(p)
        p_p.append(predicted)
        a = config.a
        q = config.q
    return h_f, p_f, p_p


def smooth(h_f, p_f, p_p, config):
    h_s = [None] * SYMBOLS
    p_s = [None] * SYMBOLS
    h_s[-1] = h_f[-1]
    p_s[-1] = p_f[-1]
    for symbol in range(SYMBOLS - 2, -1, -1):
        h_s[symbol], p_s[symbol] = arith.smoother_step(h_f[symbol], p_f[symbol], h_s[symbol + 1],
                                                       p_s[symbol + 1], p_p[symbol + 1], config.a, config.q)
    return h_s, p_s


def estimate(tile, config):
    """Every tap of a tile: tracks[antenna][layer][RB], with the lane results."""
    acc, norm = lane_sums(tile)
    tracks = [[[None] * RB_PER_TILE for _ in range(LAYERS)] for _ in range(ANTENNAS)]
    for antenna in range(ANTENNAS):
        for layer in range(LAYERS):
            for rb in range(RB_PER_TILE):
                h_f, p_f, p_p = forward_filter(acc[antenna][layer][rb], norm[layer][rb],
                                               tile.prior[antenna][layer][rb][0], config)
                h_s, p_s = smooth(h_f, p_f, p_p, config)
                tracks[antenna][layer][rb] = TapTrack(h_f, p_f, p_p, h_s, p_s)
    return tracks, acc, norm


# OUTPUT BEATS

def output_beats(tracks, config, number):
    beats = []
    for symbol in range(SYMBOLS - 1, -1, -1):
        for part in range(PARTS):
            for rb in range(RB_PER_TILE):
                for local in range(ANT_PER_PART):
                    antenna = ANT_PER_PART * part + local
                    layer0 = tracks[antenna][0][rb]
                    layer1 = tracks[antenna][1][rb]
                    data = pack([(layer0.h_s[symbol][0], 16), (layer0.h_s[symbol][1], 16), (layer0.p_s[symbol], 16),
                                 (layer1.h_s[symbol][0], 16), (layer1.h_s[symbol][1], 16), (layer1.p_s[symbol], 16),
                                 (symbol, 4), (antenna, 4), (rb, 2), (config.rb_base + rb, 9), (number, 5)])
                    beats.append(OutBeat(data, int(len(beats) == OUT_BEATS - 1)))
    return beats


def decode_output(data):
    return {
        "h0": (signed_field(data, 0, 16), signed_field(data, 16, 16)),
        "p0": field(data, 32, 16),
        "h1": (signed_field(data, 48, 16), signed_field(data, 64, 16)),
        "p1": field(data, 80, 16),
        "symbol": field(data, 96, 4),
        "antenna": field(data, 100, 4),
        "rb": field(data, 104, 2),
        "carrier_rb": field(data, 106, 9),
        "tile": field(data, 115, 5),
        "zero": field(data, 120, 8),
    }


# STREAM

class TileLoad:
    def __init__(self, config, number):
        self.config = config
        self.number = number
        self.data = TileData.empty()
        self.counts = {kind: 0 for kind in BEATS_OF_KIND}

    def add(self, beat):
        index = self.counts[beat.kind]
        if index >= BEATS_OF_KIND[beat.kind]:
            raise StreamError(f"tile {self.number}: {KIND_NAMES[beat.kind]} beat {index + 1} arrived, "
                              f"but a tile has {BEATS_OF_KIND[beat.kind]} and the tile is not complete")
        DECODERS[beat.kind](self.data, index, beat.data)
        self.counts[beat.kind] = index + 1

    def complete(self):
        return all(self.counts[kind] == BEATS_OF_KIND[kind] for kind in BEATS_OF_KIND)


class Block:
    """The block seen from its ports after a reset: accepted input beats in, output beats out."""

    def __init__(self):
        self.staged = Config()
        self.active = Config()
        self.tiles = 0
        self.load = None
        self.history = []       # (tile number, configuration copy) of every tile started

    def accept(self, beat):
        if beat.kind == KIND_CONFIG:
            self.staged = Config.from_data(beat.data)
            return []

        # first beat of a tile
        if self.load is None:
            if beat.mark:
                self.active = self.staged
            self.load = TileLoad(self.active, self.tiles % 32)
            self.history.append((self.tiles, self.active))
            self.tiles += 1

        self.load.add(beat)
        if not self.load.complete():
            return []
        load = self.load
        self.load = None
        tracks, _, _ = estimate(load.data, load.config)
        return output_beats(tracks, load.config, load.number)

    def finish(self):
        if self.load is not None:
            counts = ", ".join(f"{self.load.counts[kind]} {KIND_NAMES[kind]}" for kind in BEATS_OF_KIND)
            raise StreamError(f"tile {self.load.number} is not complete at the end of the stream ({counts})")


def run(beats):
    block = Block()
    outputs = []
    for beat in beats:
        outputs.extend(block.accept(beat))
    block.finish()
    return outputs

from typing import NamedTuple

import numpy as np

from . import fp32
from .correlator import correlate
from .icdf import icdf
from .mt19937 import MT19937
from .params import INDEX, TILE_PARAM_WORDS

TILES = 8
MAX_JOB_PATHS = 2048
GROUP = 4
CHUNK_ROUNDS = 64

SIGN = np.uint32(0x80000000)
ZERO = np.uint32(0)
ONE = np.uint32(0x3F800000)


class JobWord(NamedTuple):
    paths: int
    fine_steps: int
    coarse: bool


class PathResult(NamedTuple):
    x_fine: int
    x_coarse: int
    ko_fine: int
    ko_coarse: int


class PathArrays(NamedTuple):
    x_fine: np.ndarray
    x_coarse: np.ndarray
    ko_fine: np.ndarray
    ko_coarse: np.ndarray
    tile_paths: list


def job_word(paths, fine_steps, coarse):
    return (paths & 0xFFF) | ((fine_steps & 0xFFFF) << 12) | (int(bool(coarse)) << 28)


def decode_job_word(word):
    job = JobWord(word & 0xFFF, (word >> 12) & 0xFFFF, bool((word >> 28) & 1))
    if word >> 29:
        raise ValueError(f"job word {word:#010x} has bits 31:29 set")
    if job.paths % 2 or not 2 <= job.paths <= MAX_JOB_PATHS:
        raise ValueError(f"path count {job.paths} is not even in 2..{MAX_JOB_PATHS}")
    if job.fine_steps < 1:
        raise ValueError("fine step count is 0")
    if job.coarse and job.fine_steps % GROUP:
        raise ValueError(f"fine step count {job.fine_steps} is not a multiple of {GROUP}")
    return job


def tile_pairs(paths, tile_id):
    pairs = paths // 2
    return (pairs >> 3) + (1 if tile_id < (pairs & 7) else 0)


def tile_seed(seed, tile_id):
    return ((seed & 0x1FFFFFFF) << 3) | (tile_id & 7)


class Tile:
    def __init__(self, tile_id):
        if not 0 <= tile_id < TILES:
            raise ValueError(f"tile_id {tile_id} out of range")
        self.tile_id = tile_id
        self.generator = None
        self.position = 0

    @property
    def seeded(self):
        return self.generator is not None

    def seed(self, seed):
        self.generator = MT19937(tile_seed(seed, self.tile_id))
        self.position = 0

    def reset(self):
        self.generator = None
        self.position = 0

    def draw(self, count):
        if not self.seeded:
            raise RuntimeError(f"tile {self.tile_id} is not seeded")
        words = np.asarray(self.generator.words(count), dtype=np.uint32)
        self.position += count
        return words

    def skip(self, count):
        while count > 0:
            step = min(count, 1 << 20)
            self.draw(step)
            count -= step

    def run_job(self, params, word):
        return run_tiles([self], params, word)[0]


def tile_job(seed, tile_id, params, word, position=0):
    tile = Tile(tile_id)
    tile.seed(seed)
    tile.skip(position)
    return tile.run_job(params, word)


def _drift(a, b, w):
    return fp32.sub(a, fp32.mul(b, w))


def _lane(y, drift, m, n):
    return fp32.add(fp32.add(y, drift), fp32.mul(m, n))


def _antithetic(pair_values):
    paths = np.empty(2 * len(pair_values), dtype=np.uint32)
    paths[0::2] = pair_values
    paths[1::2] = pair_values ^ SIGN
    return paths


def _knocked(x, s, zero_drift, barrier_up, barrier_down, beta):
    up = _lane(barrier_up, zero_drift, s, beta ^ SIGN)
    down = _lane(barrier_down, zero_drift, s, beta)
    return np.asarray(fp32.ge(x, up), dtype=bool) | np.asarray(fp32.le(x, down), dtype=bool)


def run_tiles(tiles, params, word):
    return split_offers(step_tiles(tiles, params, word))


def split_offers(arrays):
    offers = []
    first = 0
    for count in arrays.tile_paths:
        last = first + count
        offers.append([PathResult(int(arrays.x_fine[i]), int(arrays.x_coarse[i]),
                                  int(arrays.ko_fine[i]), int(arrays.ko_coarse[i]))
                       for i in range(first, last)])
        first = last
    return offers


def step_tiles(tiles, params, word):
    job = decode_job_word(word)
    if len(params) < TILE_PARAM_WORDS:
        raise ValueError(f"need {TILE_PARAM_WORDS} parameter words, got {len(params)}")
    p = {name: np.uint32(params[index] & 0xFFFFFFFF) for name, index in INDEX.items() if index < TILE_PARAM_WORDS}

    pairs = [tile_pairs(job.paths, tile.tile_id) for tile in tiles]
    for tile, count in zip(tiles, pairs):
        if count and not tile.seeded:
            raise RuntimeError(f"tile {tile.tile_id} is not seeded")
    total = 2 * sum(pairs)
    tile_paths = [2 * count for count in pairs]

    x0 = np.full(total, p["x0"], dtype=np.uint32)
    v0 = np.full(total, p["v0"], dtype=np.uint32)
    x, v = x0, v0
    xc, vc = x0, v0
    ss = np.zeros(total, dtype=np.uint32)
    sv = np.zeros(total, dtype=np.uint32)
    ko_fine = np.zeros(total, dtype=bool)
    ko_coarse = np.zeros(total, dtype=bool)

    for start in range(0, job.fine_steps if total else 0, CHUNK_ROUNDS):
        rounds = min(CHUNK_ROUNDS, job.fine_steps - start)

        # normals in issue order (round, pair, then Z1 and Z2)
        normals = [icdf(tile.draw(2 * rounds * count)).reshape(rounds, count, 2)
                   for tile, count in zip(tiles, pairs) if count]
        z = np.concatenate(normals, axis=1).astype(np.uint32)
        dws_pairs, dwv_pairs = correlate(z[:, :, 0], z[:, :, 1], p["sqrt_h"], p["corr_z1"], p["corr_z2"])

        for offset in range(rounds):
            step = start + offset
            dws = _antithetic(dws_pairs[offset])
            dwv = _antithetic(dwv_pairs[offset])

            # fine op
            w = fp32.trunc(v)
            s = fp32.sqrt(w)
            zero_drift = _drift(ZERO, ZERO, w)
            x_next = _lane(x, _drift(p["fine_ax"], p["fine_bx"], w), s, dws)
            v_next = _lane(v, _drift(p["fine_av"], p["fine_bv"], w), s, dwv)
            ko_fine |= _knocked(x_next, s, zero_drift, p["ln_barrier_up"], p["ln_barrier_down"], p["fine_beta"])
            if job.coarse:
                if step % GROUP == 0:
                    ss = np.zeros(total, dtype=np.uint32)
                    sv = np.zeros(total, dtype=np.uint32)
                ss = _lane(ss, zero_drift, ONE, dws)
                sv = _lane(sv, zero_drift, ONE, dwv)
            x, v = x_next, v_next

            # coarse op after every fourth fine op
            if job.coarse and step % GROUP == GROUP - 1:
                w = fp32.trunc(vc)
                s = fp32.sqrt(w)
                zero_drift = _drift(ZERO, ZERO, w)
                xc_next = _lane(xc, _drift(p["coarse_ax"], p["coarse_bx"], w), s, ss)
                vc_next = _lane(vc, _drift(p["coarse_av"], p["coarse_bv"], w), s, sv)
                ko_coarse |= _knocked(xc_next, s, zero_drift, p["ln_barrier_up"], p["ln_barrier_down"],
                                      p["coarse_beta"])
                xc, vc = xc_next, vc_next

    if not job.coarse:
        xc = np.zeros(total, dtype=np.uint32)
    return PathArrays(np.asarray(x, dtype=np.uint32), np.asarray(xc, dtype=np.uint32), ko_fine, ko_coarse, tile_paths)

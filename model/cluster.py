from typing import NamedTuple

import numpy as np

from .params import PARAM_WORDS
from .payoff import LevelSums, pair_mean, payoff_fixed
from .tile import GROUP, MAX_JOB_PATHS, TILES, Tile, job_word, split_offers, step_tiles

LEVELS = 8
CLUSTER_ID = 0x50534301

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_SEED = 0x00C
ADDR_JOBS = 0x010
ADDR_REFUSED = 0x014
ADDR_PARAM = 0x400
PARAM_STRIDE = 0x80

CTRL_SEED = 1 << 0
CTRL_SOFT_RESET = 1 << 1
CTRL_CLEAR_SUMS = 1 << 2

STATUS_SEEDED = 1 << 0
STATUS_RUNNING = 1 << 1
STATUS_SEEDING = 1 << 2
STATUS_ERROR = 1 << 3

OKAY = 0
SLVERR = 2

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
SEED_MASK = 0x1FFFFFFF


class Record(NamedTuple):
    tag: int
    level: int
    error: int
    level_pairs: int
    level_sum: int
    level_sumsq: int
    job_pairs: int

    def beats(self):
        beat0 = ((self.tag & 0xFFFF)
                 | ((self.level & 7) << 16)
                 | ((self.error & 1) << 24)
                 | ((self.level_pairs & MASK32) << 32)
                 | ((self.level_sum & MASK64) << 64))
        beat1 = (self.level_sumsq & MASK64) | ((self.job_pairs & 0xFFFF) << 64)
        return beat0, beat1


def decode_record(beat0, beat1):
    level_sum = (beat0 >> 64) & MASK64
    if level_sum >> 63:
        level_sum -= 1 << 64
    return Record(tag=beat0 & 0xFFFF,
                  level=(beat0 >> 16) & 7,
                  error=(beat0 >> 24) & 1,
                  level_pairs=(beat0 >> 32) & MASK32,
                  level_sum=level_sum,
                  level_sumsq=beat1 & MASK64,
                  job_pairs=(beat1 >> 64) & 0xFFFF)


def descriptor(level, tag, paths, fine_steps):
    return (level & 0xFF) | ((tag & 0xFFFF) << 16) | ((paths & 0xFFFF) << 32) | ((fine_steps & 0xFFFF) << 64)


def descriptor_accepted(value):
    level_field = value & 0xFF
    paths = (value >> 32) & 0xFFFF
    fine_steps = (value >> 64) & 0xFFFF
    if level_field >> 3:
        return False
    if paths % 2 or not 2 <= paths <= MAX_JOB_PATHS:
        return False
    if level_field == 0:
        return fine_steps >= 1
    return fine_steps >= GROUP and fine_steps % GROUP == 0


def param_address(level, word):
    return ADDR_PARAM + PARAM_STRIDE * level + 4 * word


class Cluster:
    def __init__(self, step_ii=2):
        self.step_ii = step_ii
        self.tiles = [Tile(tile_id) for tile_id in range(TILES)]
        self.last_offers = None
        self.hard_reset()

    # resets and commands
    def hard_reset(self):
        self.seed_value = 0
        self.params = [[0] * PARAM_WORDS for _ in range(LEVELS)]
        self.jobs = 0
        self.refused = 0
        self.error = False
        self.soft_reset()

    def soft_reset(self):
        for tile in self.tiles:
            tile.reset()
        self.clear_sums()

    def clear_sums(self):
        self.sums = [LevelSums() for _ in range(LEVELS)]

    def write_seed(self, value):
        self.seed_value = value & SEED_MASK

    def seed_command(self):
        for tile in self.tiles:
            tile.seed(self.seed_value)

    def write_param(self, level, word, value):
        if not 0 <= level < LEVELS or not 0 <= word < PARAM_WORDS:
            raise ValueError(f"no parameter word {word} on level {level}")
        if word == PARAM_WORDS - 1:
            value &= 1
        self.params[level][word] = value & MASK32

    def read_param(self, level, word):
        if not 0 <= level < LEVELS or not 0 <= word < PARAM_WORDS:
            raise ValueError(f"no parameter word {word} on level {level}")
        return self.params[level][word]

    def write_params(self, level, words):
        for word, value in enumerate(words):
            self.write_param(level, word, value)

    # status
    @property
    def seeded_flags(self):
        return sum(1 << tile.tile_id for tile in self.tiles if tile.seeded)

    @property
    def all_seeded(self):
        return self.seeded_flags == (1 << TILES) - 1

    @property
    def status(self):
        value = self.seeded_flags << 8 | (self.step_ii & 0xF) << 16
        if self.all_seeded:
            value |= STATUS_SEEDED
        if self.error:
            value |= STATUS_ERROR
        return value

    # AXI4-Lite view
    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return CLUSTER_ID, OKAY
        if address == ADDR_CTRL:
            return 0, OKAY
        if address == ADDR_STATUS:
            return self.status, OKAY
        if address == ADDR_SEED:
            return self.seed_value, OKAY
        if address == ADDR_JOBS:
            return self.jobs, OKAY
        if address == ADDR_REFUSED:
            return self.refused, OKAY
        if address >= ADDR_PARAM:
            level, word = divmod(address - ADDR_PARAM, PARAM_STRIDE)
            if level < LEVELS and word // 4 < PARAM_WORDS:
                return self.params[level][word // 4], OKAY
        return 0, SLVERR

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= MASK32
        if strobe != 0xF:
            return SLVERR
        if address in (ADDR_ID, ADDR_JOBS, ADDR_REFUSED):
            return OKAY
        if address == ADDR_CTRL:
            # a soft reset in the same write wins because the logic that acts on the other bits is held in reset
            if data & CTRL_SOFT_RESET:
                self.soft_reset()
            else:
                if data & CTRL_CLEAR_SUMS:
                    self.clear_sums()
                if data & CTRL_SEED:
                    self.seed_command()
            return OKAY
        if address == ADDR_STATUS:
            if data & STATUS_ERROR:
                self.error = False
            return OKAY
        if address == ADDR_SEED:
            self.write_seed(data)
            return OKAY
        if address >= ADDR_PARAM:
            level, word = divmod(address - ADDR_PARAM, PARAM_STRIDE)
            if level < LEVELS and word // 4 < PARAM_WORDS:
                self.write_param(level, word // 4, data)
                return OKAY
        return SLVERR

    # job stream
    def submit_job(self, level, tag, paths, fine_steps, interrupted=False):
        return self.submit_descriptor(descriptor(level, tag, paths, fine_steps), interrupted)

    def submit_descriptor(self, value, interrupted=False):
        if not self.all_seeded:
            raise RuntimeError("job stream is not ready until every tile is seeded")
        level = value & 7
        tag = (value >> 16) & 0xFFFF
        paths = (value >> 32) & 0xFFFF
        fine_steps = (value >> 64) & 0xFFFF

        if not descriptor_accepted(value):
            if interrupted:
                raise ValueError("a refused descriptor starts no job to interrupt")
            self.refused = (self.refused + 1) & MASK32
            self.error = True
            self.last_offers = None
            return Record(tag, level, 1, 0, 0, 0, 0).beats()

        self.jobs = (self.jobs + 1) & MASK32

        # a soft reset during the job ends it without a record, and only the JOBS count remains
        if interrupted:
            self.last_offers = None
            self.soft_reset()
            return None

        params = list(self.params[level])
        coarse = level > 0
        offers = step_tiles(self.tiles, params, job_word(paths, fine_steps, coarse))
        self.last_offers = split_offers(offers)

        # partners sit next to each other, and every tile offers whole pairs
        fixed = np.asarray(payoff_fixed(offers.x_fine, offers.x_coarse, offers.ko_fine, offers.ko_coarse,
                                        params[17], params[18] & 1, coarse), dtype=np.int64)
        sums = self.sums[level]
        for mean in pair_mean(fixed[0::2], fixed[1::2]):
            sums.add(int(mean))

        record = Record(tag, level, 0, sums.pairs, sums.sum, sums.sumsq, paths // 2)
        return record.beats()

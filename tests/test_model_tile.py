import numpy as np
import pytest

from model import fp32
from model.cluster import (ADDR_CTRL, ADDR_ID, ADDR_JOBS, ADDR_REFUSED, ADDR_SEED, ADDR_STATUS, CLUSTER_ID,
                           CTRL_CLEAR_SUMS, CTRL_SEED, CTRL_SOFT_RESET, OKAY, SLVERR, STATUS_ERROR, STATUS_SEEDED,
                           Cluster, decode_record, descriptor, param_address)
from model.icdf import icdf
from model.mt19937 import MT19937
from model.params import INDEX, param_words
from model.tile import TILES, Tile, job_word, run_tiles, tile_job, tile_pairs, tile_seed

MARKET = dict(s0=100.0, v0=0.04, r=0.03, kappa=2.0, theta=0.04, eta=0.3, rho=-0.7, maturity=1.0, strike=100.0)
SEED = 0x0C0FFEE
SIGN = 0x80000000
ONE = 0x3F800000


def seeded_cluster(seed=SEED):
    cluster = Cluster()
    cluster.write_seed(seed)
    cluster.seed_command()
    return cluster


def positions(cluster):
    return [tile.position for tile in cluster.tiles]


class RecordingGenerator:
    def __init__(self, generator):
        self.generator = generator
        self.drawn = []

    def words(self, count):
        words = np.asarray(self.generator.words(count), dtype=np.uint32)
        self.drawn.append(words)
        return words


# scalar step, written out op by op to check the vector model
def lane(y, a, b, m, n, w):
    return int(fp32.add(fp32.add(y, fp32.sub(a, fp32.mul(b, w))), fp32.mul(m, n)))


def scalar_step(x, v, dws, dwv, ax, bx, av, bv, beta, params):
    w = int(fp32.trunc(v))
    s = int(fp32.sqrt(w))
    x_next = lane(x, ax, bx, s, dws, w)
    v_next = lane(v, av, bv, s, dwv, w)
    up = lane(params[INDEX["ln_barrier_up"]], 0, 0, s, beta ^ SIGN, w)
    down = lane(params[INDEX["ln_barrier_down"]], 0, 0, s, beta, w)
    knocked = bool(fp32.ge(x_next, up)) or bool(fp32.le(x_next, down))
    return x_next, v_next, knocked, w


def scalar_tile(seed, tile_id, params, paths, fine_steps, coarse):
    p = {name: params[index] for name, index in INDEX.items()}
    pairs = tile_pairs(paths, tile_id)
    generator = MT19937(tile_seed(seed, tile_id))
    state = [dict(x=p["x0"], v=p["v0"], xc=p["x0"], vc=p["v0"], ss=0, sv=0, ko=False, koc=False)
             for _ in range(2 * pairs)]

    for step in range(fine_steps):
        for pair in range(pairs):
            z1, z2 = (int(icdf(int(word))) for word in generator.words(2))
            dws = int(fp32.mul(p["sqrt_h"], z1))
            dwv = int(fp32.add(fp32.mul(p["corr_z1"], z1), fp32.mul(p["corr_z2"], z2)))
            for path, sign in ((2 * pair, 0), (2 * pair + 1, SIGN)):
                s = state[path]
                if step % 4 == 0:
                    s["ss"] = s["sv"] = 0
                s["x"], s["v"], knocked, w = scalar_step(s["x"], s["v"], dws ^ sign, dwv ^ sign,
                                                          p["fine_ax"], p["fine_bx"], p["fine_av"], p["fine_bv"],
                                                          p["fine_beta"], params)
                s["ko"] = s["ko"] or knocked
                s["ss"] = lane(s["ss"], 0, 0, ONE, dws ^ sign, w)
                s["sv"] = lane(s["sv"], 0, 0, ONE, dwv ^ sign, w)
        if coarse and step % 4 == 3:
            for s in state:
                s["xc"], s["vc"], knocked, _ = scalar_step(s["xc"], s["vc"], s["ss"], s["sv"],
                                                           p["coarse_ax"], p["coarse_bx"], p["coarse_av"],
                                                           p["coarse_bv"], p["coarse_beta"], params)
                s["koc"] = s["koc"] or knocked

    return [(s["x"], s["xc"] if coarse else 0, int(s["ko"]), int(s["koc"] and coarse)) for s in state]


@pytest.mark.parametrize("paths, expected", [
    (2, [2, 0, 0, 0, 0, 0, 0, 0]),
    (18, [4, 2, 2, 2, 2, 2, 2, 2]),
    (30, [4, 4, 4, 4, 4, 4, 4, 2]),
    (96, [12] * 8),
    (2046, [256] * 7 + [254]),
    (2048, [256] * 8),
])
def test_path_split_examples(paths, expected):
    assert [2 * tile_pairs(paths, tile_id) for tile_id in range(TILES)] == expected


def test_path_split_covers_every_count():
    for paths in range(2, 2049, 2):
        shares = [2 * tile_pairs(paths, tile_id) for tile_id in range(TILES)]
        assert sum(shares) == paths
        assert shares == sorted(shares, reverse=True)
        assert shares[0] - shares[-1] <= 2


def test_job_split_over_tiles():
    cluster = seeded_cluster()
    cluster.write_params(0, param_words(fine_steps=3, **MARKET))
    record = decode_record(*cluster.submit_job(0, 1, 18, 3))
    assert [len(offers) for offers in cluster.last_offers] == [4, 2, 2, 2, 2, 2, 2, 2]
    assert positions(cluster) == [2 * 2 * 3] + [2 * 1 * 3] * 7
    assert record.job_pairs == 9 and record.level_pairs == 9

    cluster.submit_job(0, 2, 2, 3)
    assert [len(offers) for offers in cluster.last_offers] == [2, 0, 0, 0, 0, 0, 0, 0]
    assert positions(cluster) == [12 + 6] + [6] * 7


@pytest.mark.parametrize("coarse, fine_steps, barriers", [
    (False, 3, dict(barrier_up=101.0)),
    (True, 8, dict(barrier_up=125.0, barrier_down=80.0)),
    (True, 4, {}),
])
def test_tile_matches_scalar_steps(coarse, fine_steps, barriers):
    params = param_words(fine_steps=fine_steps, **MARKET, **barriers)
    paths = 40
    offers = []
    for tile_id in (0, 4, 7):
        tile_offers = tile_job(SEED, tile_id, params, job_word(paths, fine_steps, coarse))
        assert [tuple(path) for path in tile_offers] == scalar_tile(SEED, tile_id, params, paths, fine_steps, coarse)
        offers += tile_offers
    if barriers:
        assert 0 < sum(path.ko_fine for path in offers) < len(offers)
    if barriers and coarse:
        assert 0 < sum(path.ko_coarse for path in offers) < len(offers)


def test_level0_offers_no_coarse_result():
    params = param_words(fine_steps=5, barrier_down=99.0, **MARKET)
    offers = tile_job(SEED, 2, params, job_word(64, 5, False))
    assert all(path.x_coarse == 0 and path.ko_coarse == 0 for path in offers)
    assert any(path.ko_fine for path in offers)


def test_generator_position_carried_across_jobs():
    params_a = param_words(fine_steps=8, **MARKET)
    params_b = param_words(fine_steps=12, barrier_up=120.0, **MARKET)
    word_a = job_word(250, 8, True)
    word_b = job_word(98, 12, True)

    tile = Tile(5)
    tile.seed(SEED)
    recorder = RecordingGenerator(tile.generator)
    tile.generator = recorder
    tile.run_job(params_a, word_a)
    consumed_a = 2 * tile_pairs(250, 5) * 8
    assert tile.position == consumed_a
    second = tile.run_job(params_b, word_b)
    consumed = consumed_a + 2 * tile_pairs(98, 5) * 12
    assert tile.position == consumed

    # the two jobs together drew the head of the stream, in order
    drawn = np.concatenate(recorder.drawn)
    assert np.array_equal(drawn, MT19937(tile_seed(SEED, 5)).words(consumed))

    assert second == tile_job(SEED, 5, params_b, word_b, position=consumed_a)
    assert second != tile_job(SEED, 5, params_b, word_b)


def test_cluster_matches_separate_tiles():
    params = param_words(fine_steps=16, barrier_up=125.0, **MARKET)
    cluster = seeded_cluster()
    cluster.write_params(2, params)
    cluster.submit_job(2, 3, 22, 16)
    cluster.submit_job(2, 4, 70, 16)
    for tile_id, offers in enumerate(cluster.last_offers):
        skipped = 2 * tile_pairs(22, tile_id) * 16
        assert offers == tile_job(SEED, tile_id, params, job_word(70, 16, True), position=skipped)


def test_seeding_restarts_streams():
    cluster = seeded_cluster()
    cluster.write_params(1, param_words(fine_steps=4, **MARKET))
    first = cluster.submit_job(1, 9, 64, 4)
    assert cluster.submit_job(1, 9, 64, 4) != first
    cluster.clear_sums()
    cluster.seed_command()
    assert positions(cluster) == [0] * TILES
    assert cluster.submit_job(1, 9, 64, 4) == first

    cluster.write_seed(SEED + 1)
    cluster.seed_command()
    cluster.clear_sums()
    assert cluster.submit_job(1, 9, 64, 4) != first


def test_tile_draws_from_its_own_seed():
    tile = Tile(3)
    tile.seed(0x12345)
    assert np.array_equal(tile.draw(4), MT19937((0x12345 << 3) | 3).words(4))


def test_tile_streams_distinct_over_clusters():
    heads = set()
    for seed in range(0x4000, 0x4010):
        cluster = seeded_cluster(seed)
        heads.update(tuple(tile.draw(4)) for tile in cluster.tiles)
    assert len(heads) == 16 * TILES


REFUSED = [
    ("odd count", 0, 3, 8),
    ("no paths", 0, 0, 8),
    ("too many paths", 1, 2050, 8),
    ("level bit 3", 8, 64, 8),
    ("level bit 7", 0x85, 64, 8),
    ("level 0 without steps", 0, 64, 0),
    ("level 1 without steps", 1, 64, 0),
    ("level 1 with 2 steps", 1, 64, 2),
    ("level 1 with 6 steps", 1, 64, 6),
]


@pytest.mark.parametrize("name, level, paths, fine_steps", REFUSED, ids=[case[0] for case in REFUSED])
def test_refused_descriptor(name, level, paths, fine_steps):
    cluster = seeded_cluster()
    for level_index in range(8):
        cluster.write_params(level_index, param_words(fine_steps=8, **MARKET))
    cluster.submit_job(level & 7, 1, 16, 8)
    before = positions(cluster)
    sums = cluster.sums[level & 7]
    totals = (sums.sum, sums.sumsq, sums.pairs)

    beat0, beat1 = cluster.submit_job(level, 0xBEEF, paths, fine_steps)
    assert beat0 == 0xBEEF | (level & 7) << 16 | 1 << 24
    assert beat1 == 0
    assert cluster.read(ADDR_STATUS)[0] & STATUS_ERROR
    assert cluster.read(ADDR_REFUSED) == (1, OKAY)
    assert cluster.read(ADDR_JOBS) == (1, OKAY)
    assert positions(cluster) == before
    assert (sums.sum, sums.sumsq, sums.pairs) == totals

    assert cluster.write(ADDR_STATUS, STATUS_ERROR) == OKAY
    assert not cluster.read(ADDR_STATUS)[0] & STATUS_ERROR


@pytest.mark.parametrize("level, paths, fine_steps", [(0, 2, 1), (0, 2048, 1), (3, 2, 4), (1, 2048, 4), (0, 6, 7)])
def test_accepted_edges(level, paths, fine_steps):
    cluster = seeded_cluster()
    cluster.write_params(level, param_words(fine_steps=fine_steps, **MARKET))
    record = decode_record(*cluster.submit_job(level, 0x77, paths, fine_steps))
    assert record.error == 0 and record.level == level and record.tag == 0x77
    assert record.job_pairs == paths // 2 and record.level_pairs == paths // 2
    assert not cluster.read(ADDR_STATUS)[0] & STATUS_ERROR
    assert cluster.read(ADDR_JOBS) == (1, OKAY)


def test_descriptor_ignores_unused_fields():
    params = param_words(fine_steps=4, **MARKET)
    clean = seeded_cluster()
    clean.write_params(2, params)
    noisy = seeded_cluster()
    noisy.write_params(2, params)
    value = descriptor(2, 0x1234, 40, 4)
    unused = (0xFF << 8) | (0xFFFF << 48) | (((1 << 48) - 1) << 80)
    assert noisy.submit_descriptor(value | unused) == clean.submit_descriptor(value)


def test_record_layout_and_level_totals():
    cluster = seeded_cluster()
    for level in (1, 2):
        cluster.write_params(level, param_words(fine_steps=4, **MARKET))
    first = decode_record(*cluster.submit_job(1, 0xA1, 64, 4))
    other = decode_record(*cluster.submit_job(2, 0xA2, 32, 4))
    second = decode_record(*cluster.submit_job(1, 0xA3, 128, 4))
    assert (first.level_pairs, other.level_pairs, second.level_pairs) == (32, 16, 96)
    assert second.job_pairs == 64

    beat0, beat1 = cluster.submit_job(1, 0xA4, 2, 4)
    record = decode_record(beat0, beat1)
    assert (beat0 >> 19) & 0x1F == 0 and (beat0 >> 25) & 0x7F == 0 and beat1 >> 80 == 0
    assert record.beats() == (beat0, beat1)

    # the same jobs with the totals cleared in between add up to the running totals
    again = seeded_cluster()
    again.write_params(1, param_words(fine_steps=4, **MARKET))
    again.write_params(2, param_words(fine_steps=4, **MARKET))
    part1 = decode_record(*again.submit_job(1, 0, 64, 4))
    again.submit_job(2, 0, 32, 4)
    again.clear_sums()
    part2 = decode_record(*again.submit_job(1, 0, 128, 4))
    assert second.level_sum == part1.level_sum + part2.level_sum
    assert second.level_sumsq == part1.level_sumsq + part2.level_sumsq


def test_job_needs_seeding():
    cluster = Cluster()
    with pytest.raises(RuntimeError):
        cluster.submit_job(0, 0, 2, 1)
    cluster.write(ADDR_SEED, 0x55)
    cluster.write(ADDR_CTRL, CTRL_SEED)
    assert cluster.read(ADDR_STATUS)[0] & 0xFF07 == 0xFF00 | STATUS_SEEDED
    cluster.submit_job(0, 0, 2, 1)

    cluster.write(ADDR_CTRL, CTRL_SOFT_RESET)
    assert cluster.read(ADDR_STATUS)[0] & 0xFF07 == 0
    with pytest.raises(RuntimeError):
        cluster.submit_job(0, 0, 2, 1)


def test_soft_reset_keeps_register_file():
    cluster = seeded_cluster()
    params = param_words(fine_steps=4, **MARKET)
    cluster.write_params(1, params)
    cluster.submit_job(1, 0, 16, 4)
    cluster.submit_job(9, 0, 16, 4)
    cluster.write(ADDR_CTRL, CTRL_SOFT_RESET)

    assert cluster.read(ADDR_SEED) == (SEED, OKAY)
    assert [cluster.read_param(1, word) for word in range(19)] == params
    assert cluster.read(ADDR_JOBS) == (1, OKAY) and cluster.read(ADDR_REFUSED) == (1, OKAY)
    assert cluster.read(ADDR_STATUS)[0] & STATUS_ERROR
    assert all(sums.pairs == 0 and sums.sum == 0 and sums.sumsq == 0 for sums in cluster.sums)

    cluster.write(ADDR_CTRL, CTRL_SEED)
    fresh = seeded_cluster()
    fresh.write_params(1, params)
    assert cluster.submit_job(1, 0, 16, 4) == fresh.submit_job(1, 0, 16, 4)


def test_clear_sums_command():
    cluster = seeded_cluster()
    cluster.write_params(1, param_words(fine_steps=4, **MARKET))
    cluster.submit_job(1, 0, 16, 4)
    assert cluster.write(ADDR_CTRL, CTRL_CLEAR_SUMS) == OKAY
    assert decode_record(*cluster.submit_job(1, 0, 16, 4)).level_pairs == 8
    assert all(tile.seeded for tile in cluster.tiles)


def test_register_map():
    cluster = Cluster(step_ii=3)
    assert cluster.read(ADDR_ID) == (CLUSTER_ID, OKAY)
    assert cluster.read(ADDR_STATUS) == (3 << 16, OKAY)
    assert cluster.read(ADDR_CTRL) == (0, OKAY)

    assert cluster.write(ADDR_SEED, 0xFFFFFFFF) == OKAY
    assert cluster.read(ADDR_SEED) == (0x1FFFFFFF, OKAY)
    assert cluster.write(ADDR_SEED, 0x1234, strobe=0x7) == SLVERR
    assert cluster.read(ADDR_SEED) == (0x1FFFFFFF, OKAY)

    assert cluster.write(param_address(7, 18), 0xFFFFFFFF) == OKAY
    assert cluster.read(param_address(7, 18)) == (1, OKAY)
    assert cluster.write(param_address(3, 5), 0xC0DE0001) == OKAY
    assert cluster.read_param(3, 5) == 0xC0DE0001
    assert cluster.read(param_address(2, 5)) == (0, OKAY)

    for address in (0x018, 0x3FC, param_address(0, 19), param_address(7, 31), 0x800, 0xFFC):
        assert cluster.read(address) == (0, SLVERR)
        assert cluster.write(address, 0xFFFFFFFF) == SLVERR
    assert cluster.read(param_address(3, 5)) == (0xC0DE0001, OKAY)


def test_run_tiles_requires_seeding():
    tiles = [Tile(tile_id) for tile_id in range(TILES)]
    params = param_words(fine_steps=4, **MARKET)
    with pytest.raises(RuntimeError):
        run_tiles(tiles, params, job_word(16, 4, True))
    tiles[0].seed(1)
    assert len(run_tiles(tiles, params, job_word(2, 4, True))[0]) == 2


def test_soft_reset_during_job():
    cluster = seeded_cluster()
    cluster.write_params(3, param_words(fine_steps=8, **MARKET))
    cluster.submit_job(3, 0, 16, 8)
    assert cluster.submit_job(3, 1, 16, 8, interrupted=True) is None
    assert cluster.read(ADDR_JOBS) == (2, OKAY)
    assert cluster.read(ADDR_STATUS)[0] & 0xFF07 == 0
    assert cluster.sums[3].pairs == 0
    with pytest.raises(ValueError):
        cluster.seed_command()
        cluster.submit_job(3, 2, 17, 8, interrupted=True)

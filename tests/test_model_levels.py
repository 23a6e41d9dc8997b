import math

import numpy as np
import pytest

from model import fp32
from model.cluster import Cluster, decode_record
from model.icdf import icdf
from model.mt19937 import MT19937
from model.params import BETA, param_words
from model.payoff import payoff_fixed
from model.tile import TILES, tile_pairs, tile_seed

MARKET = dict(s0=100.0, v0=0.04, r=0.03, kappa=2.0, theta=0.04, eta=0.3, rho=-0.7, maturity=1.0)
STRIKE = 100.0
FIXED_ONE = 65536.0

# level 4 runs 1,024 paths to keep the test short
SWEEP = {1: 2048, 2: 2048, 3: 2048, 4: 1024}

# 256 fine steps near ln 100 drift apart by about 1e-5 (20 ulp), so allow 128 ulp
LOG_PRICE_TOLERANCE = 2.0 ** -14


def job_normals(seed, paths, fine_steps, skipped):
    blocks = []
    for tile_id in range(TILES):
        pairs = tile_pairs(paths, tile_id)
        if pairs == 0:
            continue
        generator = MT19937(tile_seed(seed, tile_id))
        words = np.asarray(generator.words(skipped[tile_id] + 2 * pairs * fine_steps), dtype=np.uint32)
        words = words[skipped[tile_id]:]
        normals = fp32.to_float(np.asarray(icdf(words), dtype=np.uint32))
        blocks.append(np.asarray(normals, dtype=np.float64).reshape(fine_steps, pairs, 2))
        skipped[tile_id] += 2 * pairs * fine_steps
    return np.concatenate(blocks, axis=1)


def antithetic(pair_values):
    rounds, pairs = pair_values.shape
    paths = np.empty((rounds, 2 * pairs))
    paths[:, 0::2] = pair_values
    paths[:, 1::2] = -pair_values
    return paths


def reference_job(normals, fine_steps, coarse, barrier_up=None, barrier_down=None):
    m = MARKET
    h = m["maturity"] / fine_steps
    ln_up = math.log(barrier_up) if barrier_up else math.inf
    ln_down = math.log(barrier_down) if barrier_down else -math.inf
    z1 = normals[:, :, 0]
    z2 = normals[:, :, 1]
    dws = antithetic(math.sqrt(h) * z1)
    dwv = antithetic(m["eta"] * math.sqrt(h) * (m["rho"] * z1 + math.sqrt(1.0 - m["rho"] ** 2) * z2))
    paths = dws.shape[1]

    def step(x, v, increment_s, increment_v, dt):
        w = np.maximum(v, 0.0)
        s = np.sqrt(w)
        x_next = x + (m["r"] * dt - 0.5 * dt * w) + s * increment_s
        v_next = v + (m["kappa"] * m["theta"] * dt - m["kappa"] * dt * w) + s * increment_v
        up = ln_up - BETA * math.sqrt(dt) * s
        down = ln_down + BETA * math.sqrt(dt) * s
        knocked = (x_next >= up) | (x_next <= down)
        with np.errstate(invalid="ignore"):
            margin = np.fmin(np.abs(x_next - up), np.abs(x_next - down))
        return x_next, v_next, knocked, margin

    x = np.full(paths, math.log(m["s0"]))
    v = np.full(paths, m["v0"])
    xc = x.copy()
    vc = v.copy()
    ko_fine = np.zeros(paths, dtype=bool)
    ko_coarse = np.zeros(paths, dtype=bool)
    margin_fine = np.full(paths, math.inf)
    margin_coarse = np.full(paths, math.inf)
    for index in range(fine_steps):
        x, v, knocked, margin = step(x, v, dws[index], dwv[index], h)
        ko_fine |= knocked
        margin_fine = np.fmin(margin_fine, margin)
        if coarse and index % 4 == 3:
            group = slice(index - 3, index + 1)
            xc, vc, knocked, margin = step(xc, vc, dws[group].sum(axis=0), dwv[group].sum(axis=0), 4.0 * h)
            ko_coarse |= knocked
            margin_coarse = np.fmin(margin_coarse, margin)
    if not coarse:
        xc = np.zeros(paths)
    return dict(x_fine=x, x_coarse=xc, ko_fine=ko_fine, ko_coarse=ko_coarse,
                margin_fine=margin_fine, margin_coarse=margin_coarse)


def reference_pair_means(reference, coarse):
    fine = np.where(reference["ko_fine"], 0.0, np.maximum(np.exp(reference["x_fine"]) - STRIKE, 0.0))
    coarse_payoff = np.where(reference["ko_coarse"], 0.0, np.maximum(np.exp(reference["x_coarse"]) - STRIKE, 0.0))
    difference = fine - (coarse_payoff if coarse else 0.0)
    return 0.5 * (difference[0::2] + difference[1::2])


def model_paths(cluster):
    rows = [path for tile_offers in cluster.last_offers for path in tile_offers]
    return dict(x_fine=fp32.to_float(np.array([row.x_fine for row in rows], dtype=np.uint32)),
                x_coarse=fp32.to_float(np.array([row.x_coarse for row in rows], dtype=np.uint32)),
                ko_fine=np.array([row.ko_fine for row in rows], dtype=bool),
                ko_coarse=np.array([row.ko_coarse for row in rows], dtype=bool))


def path_payoffs(offers, strike, coarse):
    columns = [np.array(column) for column in zip(*offers)]
    fixed = payoff_fixed(columns[0].astype(np.uint32), columns[1].astype(np.uint32), columns[2], columns[3],
                         strike, 0, coarse)
    return np.asarray(fixed, dtype=np.float64) / FIXED_ONE


def record_statistics(record):
    mean = record.level_sum / record.level_pairs / FIXED_ONE
    variance = record.level_sumsq / FIXED_ONE / record.level_pairs - mean * mean
    return mean, variance


def run_sweep(seed, levels, **option):
    cluster = Cluster()
    cluster.write_seed(seed)
    cluster.seed_command()
    skipped = [0] * TILES
    results = {}
    for level, paths in levels.items():
        fine_steps = 4 ** level
        cluster.write_params(level, param_words(strike=STRIKE, fine_steps=fine_steps, **MARKET, **option))
        record = decode_record(*cluster.submit_job(level, 0x100 + level, paths, fine_steps))
        normals = job_normals(seed, paths, fine_steps, skipped)
        reference = reference_job(normals, fine_steps, level > 0, **option)
        offers = [path for tile_offers in cluster.last_offers for path in tile_offers]
        results[level] = dict(record=record, offers=offers, model=model_paths(cluster), reference=reference,
                              strike=cluster.read_param(level, 17))
    return results


@pytest.fixture(scope="module")
def call_sweep():
    return run_sweep(0x0ACE5, SWEEP)


@pytest.fixture(scope="module")
def barrier_sweep():
    return run_sweep(0x1B0B, {3: 1024}, barrier_up=130.0, barrier_down=80.0)


def check_paths(model, reference, coarse):
    error = np.abs(model["x_fine"] - reference["x_fine"])
    assert error.max() < LOG_PRICE_TOLERANCE, f"fine log-price off by {error.max():.3g}"
    if coarse:
        error = np.abs(model["x_coarse"] - reference["x_coarse"])
        assert error.max() < LOG_PRICE_TOLERANCE, f"coarse log-price off by {error.max():.3g}"
    else:
        assert not model["x_coarse"].any() and not model["ko_coarse"].any()

    # a knock-out may differ only on a path that came within rounding distance of a barrier
    for kind in ("fine", "coarse"):
        differ = model[f"ko_{kind}"] != reference[f"ko_{kind}"]
        assert np.all(reference[f"margin_{kind}"][differ] < LOG_PRICE_TOLERANCE), f"{kind} knock-out differs"


def test_log_prices_follow_float64(call_sweep):
    for level, result in call_sweep.items():
        check_paths(result["model"], result["reference"], level > 0)


def test_knock_outs_follow_float64(barrier_sweep):
    result = barrier_sweep[3]
    check_paths(result["model"], result["reference"], True)
    reference = result["reference"]
    assert 0.05 < reference["ko_fine"].mean() < 0.95
    assert 0.05 < reference["ko_coarse"].mean() < 0.95


@pytest.mark.parametrize("sweep", ["call_sweep", "barrier_sweep"])
def test_level_means_follow_float64(sweep, request):
    for level, result in request.getfixturevalue(sweep).items():
        record = result["record"]
        mean, _ = record_statistics(record)
        pair_means = reference_pair_means(result["reference"], level > 0)
        assert record.level_pairs == len(pair_means)
        standard_error = pair_means.std() / math.sqrt(len(pair_means))
        assert abs(mean - pair_means.mean()) < 3.0 * standard_error, f"level {level}"
        assert abs(mean - pair_means.mean()) < 1e-3, f"level {level}"


def test_variance_falls_with_level(call_sweep):
    variances = [record_statistics(call_sweep[level]["record"])[1] for level in sorted(call_sweep)]
    assert all(later < earlier for earlier, later in zip(variances, variances[1:])), variances
    assert variances[-1] < variances[0] / 16.0, variances


def test_pair_means_give_estimator_variance():
    jobs = 128
    paths = 64
    pairs = paths // 2
    cluster = Cluster()
    cluster.write_seed(0x5EED)
    cluster.seed_command()
    cluster.write_params(0, param_words(strike=STRIKE, fine_steps=1, **MARKET))
    strike = cluster.read_param(0, 17)

    job_means = []
    pair_variances = []
    payoffs = []
    for tag in range(jobs):
        cluster.clear_sums()
        record = decode_record(*cluster.submit_job(0, tag, paths, 1))
        mean, variance = record_statistics(record)
        job_means.append(mean)
        pair_variances.append(variance * pairs / (pairs - 1))
        offers = [path for tile_offers in cluster.last_offers for path in tile_offers]
        payoffs.append(path_payoffs(offers, strike, False))

    payoffs = np.array(payoffs)
    partner_correlation = np.corrcoef(payoffs[:, 0::2].ravel(), payoffs[:, 1::2].ravel())[0, 1]
    assert -0.5 < partner_correlation < -0.4

    # estimator variance from the record against the one that takes partners as independent
    from_pairs = np.mean(pair_variances) / pairs
    as_independent = np.mean(payoffs.var(axis=1, ddof=1)) / paths
    assert 1.7 < as_independent / from_pairs < 1.9

    # spread of the job means over independent jobs
    observed = np.var(job_means, ddof=1)
    assert 0.7 < observed / from_pairs < 1.4
    assert observed / as_independent < 0.8


def test_coarse_partners_correlate_positively(call_sweep):
    for level in (1, 2, 3):
        result = call_sweep[level]
        differences = path_payoffs(result["offers"], result["strike"], True)
        assert np.corrcoef(differences[0::2], differences[1::2])[0, 1] > 0.05, f"level {level}"

        # partners taken as independent would understate the variance here
        _, variance = record_statistics(result["record"])
        pairs = result["record"].level_pairs
        assert differences.var() / (2 * pairs) < variance / pairs, f"level {level}"

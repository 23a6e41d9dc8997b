from model.tile import tile_seed


def test_tile_seeds_differ_across_sixteen_clusters():
    seeds = {tile_seed(cluster_seed, tile_id) for cluster_seed in range(1, 17) for tile_id in range(8)}
    assert len(seeds) == 128


def test_tile_seed_keeps_low_29_bits_of_the_seed():
    assert tile_seed(0x1FFFFFFF, 5) == 0xFFFFFFFD
    assert tile_seed(0xE0000001, 0) == 0x00000008

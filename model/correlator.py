"""Random chain of a tile: generator, Gaussian converter, pair buffer and correlator."""

import numpy as np

from . import fp32
from .icdf import icdf
from .mt19937 import MT19937


def correlate(z1, z2, sqrt_h, corr_z1, corr_z2):
    """Increments of each pair, dws = sqrt_h * Z1 and dwv = corr_z1 * Z1 + corr_z2 * Z2."""
    dws = np.asarray(fp32.mul(sqrt_h, z1), dtype=np.uint32)
    dwv = np.asarray(fp32.add(fp32.mul(corr_z1, z1), fp32.mul(corr_z2, z2)), dtype=np.uint32)
    return dws, dwv


class RandomSource:
    """Pairs are taken strictly in stream order, so pairs left buffered at the end of a job serve the next one."""

    def __init__(self, seed):
        self.generator = MT19937(seed)

    def normals(self, pairs):
        z = icdf(self.generator.words(2 * pairs))
        return z[0::2], z[1::2]

    def job(self, pairs, sqrt_h, corr_z1, corr_z2):
        z1, z2 = self.normals(pairs)
        return correlate(z1, z2, sqrt_h, corr_z1, corr_z2)

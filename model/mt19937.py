"""MT19937 generator, giving the same word stream as the reference genrand_int32."""

import numpy as np

STATE_WORDS = 624
SHIFT_OFFSET = 397
MATRIX_A = 0x9908B0DF
UPPER_MASK = 0x80000000
LOWER_MASK = 0x7FFFFFFF
INIT_MULTIPLIER = 1812433253


def init_state(seed):
    state = [seed & 0xFFFFFFFF]
    for index in range(1, STATE_WORDS):
        previous = state[-1]
        state.append((INIT_MULTIPLIER * (previous ^ (previous >> 30)) + index) & 0xFFFFFFFF)
    return np.array(state, dtype=np.uint32)


def twist(state):
    state = state.copy()
    # each block reads words that the block before it has already replaced
    block = STATE_WORDS - SHIFT_OFFSET
    for start, stop in ((0, block), (block, 2 * block), (2 * block, STATE_WORDS - 1)):
        index = np.arange(start, stop)
        y = (state[index] & UPPER_MASK) | (state[index + 1] & LOWER_MASK)
        state[index] = state[(index + SHIFT_OFFSET) % STATE_WORDS] ^ (y >> 1) ^ np.where(y & 1, MATRIX_A, 0)

    # the last word wraps to the new word 0
    y = (int(state[-1]) & UPPER_MASK) | (int(state[0]) & LOWER_MASK)
    state[-1] = int(state[SHIFT_OFFSET - 1]) ^ (y >> 1) ^ (MATRIX_A if y & 1 else 0)
    return state


def temper(y):
    y = np.asarray(y, dtype=np.uint32)
    y = y ^ (y >> 11)
    y = y ^ ((y << 7) & np.uint32(0x9D2C5680))
    y = y ^ ((y << 15) & np.uint32(0xEFC60000))
    return y ^ (y >> 18)


class MT19937:
    def __init__(self, seed=5489):
        self.state = init_state(seed)
        self.index = STATE_WORDS

    def words(self, count):
        out = np.empty(count, dtype=np.uint32)
        filled = 0
        while filled < count:
            if self.index == STATE_WORDS:
                self.state = twist(self.state)
                self.index = 0
            take = min(count - filled, STATE_WORDS - self.index)
            out[filled:filled + take] = temper(self.state[self.index:self.index + take])
            self.index += take
            filled += take
        return out

    def next_word(self):
        return int(self.words(1)[0])

"""Pattern words.

mem_word(seed, base, address) is W(seed, base, a) of the memory engine, the
word that a fill writes and a check expects at byte address a.
lane_pattern(seed, lane) is the 504-word pattern that the host program loads
into the pattern RAM of TX lane `lane` for a session seeded with `seed`. A
checker RAM that expects TX lane n is loaded with lane_pattern(seed, n).
"""

from .regmap import PATTERN_WORDS

MASK32 = 0xFFFFFFFF


def mem_word(seed, base, address):
    offset = ((address - base) % (1 << 28)) >> 3
    x = (seed ^ offset) & MASK32
    y = (x ^ (x << 13)) & MASK32
    y ^= y >> 17
    y = (y ^ (y << 5)) & MASK32
    return ((y ^ 0x6A09E667) << 32) | x


def lane_pattern(seed, lane):
    lane_seed = (seed + lane) & MASK32
    return [mem_word(lane_seed, 0, 8 * index) for index in range(PATTERN_WORDS)]

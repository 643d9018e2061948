# ----------------------------------------------------------------------------
# swa_tables.py : table contents shared by model and RTL generator
# ----------------------------------------------------------------------------

from fractions import Fraction


def round_half_up(value):
    return int(value + Fraction(1, 2)) if value >= 0 else -int(-value + Fraction(1, 2))


# 2^(i/64) scaled by 2048, i = 0..63
EXP2_TABLE = [round(2048 * 2 ** (index / 64)) for index in range(64)]

# 1/(1 + i/128) scaled by 2^16, i = 0..128 (the last entry closes the final chord)
RECIP_BASE = [round_half_up(Fraction(1 << 23, 128 + index)) for index in range(129)]

# drop of the reciprocal across one table step
RECIP_SLOPE = [RECIP_BASE[index] - RECIP_BASE[index + 1] for index in range(128)]

assert max(EXP2_TABLE) < 4096 and EXP2_TABLE[0] == 2048
assert RECIP_BASE[0] == 65536 and max(RECIP_SLOPE) < 512

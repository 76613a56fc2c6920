from dataclasses import dataclass

FRACTION_BITS = 32
SUM_BITS = 68
BOUND_MAX = 65535


def mask(width):
    return (1 << width) - 1


def signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


@dataclass(frozen=True)
class Record:
    t0: int = 0
    greeks: tuple = (0,) * 8
    anchor_spot: int = 0
    anchor_vol: int = 0
    anchor_time: int = 0
    coefficient: int = 0
    spare: int = 0

    @classmethod
    def unpack(cls, word):
        greeks = tuple(signed(word >> (32 + 16 * k), 16) for k in range(8))
        return cls(
            t0=signed(word, 32),
            greeks=greeks,
            anchor_spot=signed(word >> 160, 24),
            anchor_vol=signed(word >> 184, 24),
            anchor_time=signed(word >> 208, 24),
            coefficient=(word >> 232) & mask(16),
            spare=(word >> 248) & mask(8),
        )

    def pack(self):
        word = self.t0 & mask(32)
        for k, greek in enumerate(self.greeks):
            word |= (greek & mask(16)) << (32 + 16 * k)
        word |= (self.anchor_spot & mask(24)) << 160
        word |= (self.anchor_vol & mask(24)) << 184
        word |= (self.anchor_time & mask(24)) << 208
        word |= (self.coefficient & mask(16)) << 232
        word |= (self.spare & mask(8)) << 248
        return word


@dataclass(frozen=True)
class Table:
    exponents: tuple = (0,) * 8
    shift_spot: int = 0
    shift_vol: int = 0
    shift_time: int = 0
    bound_exp: int = 0
    tolerance: int = 0

    @classmethod
    def from_words(cls, exponents_word, shifts_word, tolerance):
        return cls(
            exponents=tuple((exponents_word >> (4 * k)) & 15 for k in range(8)),
            shift_spot=shifts_word & 15,
            shift_vol=(shifts_word >> 4) & 15,
            shift_time=(shifts_word >> 8) & 15,
            bound_exp=(shifts_word >> 16) & 63,
            tolerance=tolerance & mask(16),
        )

    @property
    def exponents_word(self):
        word = 0
        for k, exponent in enumerate(self.exponents):
            word |= (exponent & 15) << (4 * k)
        return word

    @property
    def shifts_word(self):
        return ((self.shift_spot & 15)
                | (self.shift_vol & 15) << 4
                | (self.shift_time & 15) << 8
                | (self.bound_exp & 63) << 16)


@dataclass(frozen=True)
class Values:
    spot: int = 0
    vol: int = 0
    time: int = 0

    @classmethod
    def from_tick(cls, word):
        return cls(spot=signed(word >> 37, 24),
                   vol=signed(word >> 21, 16),
                   time=signed(word >> 5, 16))

    def tick(self, underlying):
        return ((underlying & 7) << 61
                | (self.spot & mask(24)) << 37
                | (self.vol & mask(16)) << 21
                | (self.time & mask(16)) << 5)


@dataclass(frozen=True)
class Result:
    theo: int
    bound: int
    over: bool
    moves: tuple
    m: int
    total: int


def moves(record, values):
    move_spot = sat16(values.spot - record.anchor_spot)
    move_vol = sat16(values.vol - record.anchor_vol)
    move_time = sat16(values.time - record.anchor_time)
    return move_spot, move_vol, move_time


def move_products(move_spot, move_vol, move_time):
    return (move_spot,
            move_vol,
            move_time,
            move_spot * move_spot,
            move_vol * move_vol,
            move_spot * move_vol,
            move_spot * move_time,
            move_vol * move_time)


def theo_sum(record, table, move_spot, move_vol, move_time):
    total = record.t0 << FRACTION_BITS
    products = move_products(move_spot, move_vol, move_time)
    for k in range(8):
        weight = table.exponents[k] + (16 if k < 3 else 0)
        total += (record.greeks[k] * products[k]) << weight
    assert -(1 << 65) <= total < (1 << 65)
    return total


def round_half_even(total, fraction_bits=FRACTION_BITS):
    whole = total >> fraction_bits
    rest = total & mask(fraction_bits)
    half = 1 << (fraction_bits - 1)
    if rest > half or (rest == half and whole & 1):
        whole += 1
    return whole


def remainder_bound(record, table, move_spot, move_vol, move_time):
    m = max(abs(move_spot) >> table.shift_spot,
            abs(move_vol) >> table.shift_vol,
            abs(move_time) >> table.shift_time)
    product = record.coefficient * m ** 3
    assert product < (1 << 61)
    return m, min(BOUND_MAX, product >> table.bound_exp)


def evaluate(record, values, table):
    move_spot, move_vol, move_time = moves(record, values)
    total = theo_sum(record, table, move_spot, move_vol, move_time)
    theo = saturate(round_half_even(total), 32)
    m, bound = remainder_bound(record, table, move_spot, move_vol, move_time)
    return Result(theo=theo,
                  bound=bound,
                  over=bound > table.tolerance,
                  moves=(move_spot, move_vol, move_time),
                  m=m,
                  total=total)

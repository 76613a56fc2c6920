import unittest

from gallatin_model.arith import Record, Table, Values, evaluate, round_half_even

TOP = (1 << 31) - 1
BOTTOM = -(1 << 31)


def greeks(**terms):
    values = [0] * 8
    for name, value in terms.items():
        values[int(name[1:])] = value
    return tuple(values)


def exponents(**terms):
    return greeks(**terms)


class RecordLayout(unittest.TestCase):

    def test_field_positions(self):
        record = Record(t0=-2, greeks=greeks(g3=0x1234), anchor_spot=-1,
                        anchor_vol=5, anchor_time=0x7FFFFF, coefficient=0xBEEF, spare=0xA5)
        word = record.pack()
        self.assertEqual(word & 0xFFFFFFFF, 0xFFFFFFFE)
        self.assertEqual((word >> 80) & 0xFFFF, 0x1234)
        self.assertEqual((word >> 160) & 0xFFFFFF, 0xFFFFFF)
        self.assertEqual((word >> 184) & 0xFFFFFF, 5)
        self.assertEqual((word >> 208) & 0xFFFFFF, 0x7FFFFF)
        self.assertEqual((word >> 232) & 0xFFFF, 0xBEEF)
        self.assertEqual(word >> 248, 0xA5)
        self.assertEqual(Record.unpack(word), record)

    def test_tick_fields(self):
        word = (5 << 61) | (0x800001 << 37) | (0xFFFF << 21) | (0x0003 << 5) | 0x1F
        self.assertEqual(Values.from_tick(word), Values(spot=-8388607, vol=-1, time=3))
        self.assertEqual(Values(-8388607, -1, 3).tick(5), word & ~0x1F)

    def test_register_words(self):
        table = Table.from_words(0xFEDCBA98, 0x003F0ABC, 0x1234)
        self.assertEqual(table.exponents, (8, 9, 10, 11, 12, 13, 14, 15))
        self.assertEqual((table.shift_spot, table.shift_vol, table.shift_time), (12, 11, 10))
        self.assertEqual(table.bound_exp, 63)
        self.assertEqual(table.shifts_word, 0x003F0ABC)
        self.assertEqual(table.exponents_word, 0xFEDCBA98)


class Moves(unittest.TestCase):

    def test_spot_saturates_both_ways(self):
        up = evaluate(Record(anchor_spot=-(1 << 23)), Values(spot=(1 << 23) - 1), Table())
        down = evaluate(Record(anchor_spot=(1 << 23) - 1), Values(spot=-(1 << 23)), Table())
        self.assertEqual(up.moves[0], 32767)
        self.assertEqual(down.moves[0], -32768)

    def test_vol_and_time_are_sign_extended(self):
        result = evaluate(Record(anchor_vol=-1, anchor_time=(1 << 23) - 1),
                          Values(vol=32767, time=-32768), Table())
        self.assertEqual(result.moves[1], 32767)
        self.assertEqual(result.moves[2], -32768)
        result = evaluate(Record(anchor_vol=100, anchor_time=-100), Values(vol=-5, time=5), Table())
        self.assertEqual(result.moves[1:], (-105, 105))


class Theo(unittest.TestCase):

    def test_delta_of_one(self):
        # G_0 = 2 at e_0 = 15 is 2 * 2^-1 = 1 theo unit per unit of spot
        record = Record(t0=5000, greeks=greeks(g0=2), anchor_spot=100)
        result = evaluate(record, Values(spot=1100), Table(exponents=exponents(e0=15)))
        self.assertEqual(result.theo, 6000)
        result = evaluate(record, Values(spot=-900), Table(exponents=exponents(e0=15)))
        self.assertEqual(result.theo, 4000)

    def test_second_order_weights(self):
        # 2 * 256^2 * 2^(15 - 32) = 1
        gamma = evaluate(Record(t0=10, greeks=greeks(g3=2)), Values(spot=256),
                         Table(exponents=exponents(e3=15)))
        self.assertEqual(gamma.theo, 11)
        # -4 * (1024 * -1024) * 2^(10 - 32) = 1
        vanna = evaluate(Record(greeks=greeks(g5=-4)), Values(spot=1024, vol=-1024),
                         Table(exponents=exponents(e5=10)))
        self.assertEqual(vanna.theo, 1)
        # veta 3 * 2 * 4 * 2^(0 - 32) rounds away to 0, theta -1 * 8 * 2^(15 - 16) = -4
        mixed = evaluate(Record(greeks=greeks(g2=-1, g7=3)), Values(vol=2, time=8),
                         Table(exponents=exponents(e2=15)))
        self.assertEqual(mixed.theo, -4)

    def test_ties_round_to_even(self):
        table = Table(exponents=exponents(e0=15))
        cases = [(2, 1, 1, 2), (3, 1, 1, 4), (-3, 1, 1, -2), (-4, 1, 1, -4),
                 (0, 1, 1, 0), (0, -1, 1, 0), (1, 1, 1, 2), (-1, -1, 1, -2)]
        for t0, greek, move, theo in cases:
            with self.subTest(t0=t0, greek=greek):
                result = evaluate(Record(t0=t0, greeks=greeks(g0=greek)), Values(spot=move), table)
                self.assertEqual(result.theo, theo)

    def test_rounding_off_the_tie(self):
        self.assertEqual(round_half_even((2 << 32) + (1 << 31) + 1), 3)
        self.assertEqual(round_half_even((2 << 32) + (1 << 31) - 1), 2)
        self.assertEqual(round_half_even(-(2 << 32) - (1 << 31) - 1), -3)
        self.assertEqual(round_half_even(-(2 << 32) - (1 << 31) + 1), -2)

    def test_theo_saturates_both_ways(self):
        table = Table(exponents=exponents(e0=15))
        high = evaluate(Record(t0=TOP, greeks=greeks(g0=1)), Values(spot=2), table)
        low = evaluate(Record(t0=BOTTOM, greeks=greeks(g0=1)), Values(spot=-2), table)
        tie = evaluate(Record(t0=TOP, greeks=greeks(g0=1)), Values(spot=1), table)
        self.assertEqual(high.theo, TOP)
        self.assertEqual(low.theo, BOTTOM)
        # 2^31 - 0.5 is a tie onto the even 2^31, which then saturates
        self.assertEqual(tie.theo, TOP)

    def test_largest_sum_fits(self):
        # every term negative and as large as it gets
        record = Record(t0=BOTTOM, greeks=(-32768,) * 8, anchor_spot=-32767,
                        anchor_vol=-32767, anchor_time=-32767)
        result = evaluate(record, Values(), Table(exponents=(15,) * 8))
        self.assertEqual(result.moves, (32767, 32767, 32767))
        self.assertLess(abs(result.total), 1 << 65)
        self.assertEqual(result.theo, BOTTOM)


class Bound(unittest.TestCase):

    def test_normalised_maximum(self):
        record = Record(anchor_spot=-100, anchor_vol=60, anchor_time=-7, coefficient=1)
        result = evaluate(record, Values(), Table(shift_spot=2, shift_vol=1))
        self.assertEqual(result.m, 30)
        self.assertEqual(result.bound, 27000)

    def test_m_of_32768_and_the_clamp(self):
        record = Record(anchor_spot=32768, coefficient=65535)
        self.assertEqual(evaluate(record, Values(), Table(bound_exp=45)).bound, 65535)
        self.assertEqual(evaluate(record, Values(), Table(bound_exp=46)).bound, 32767)
        self.assertEqual(evaluate(record, Values(), Table(bound_exp=63)).bound, 0)
        self.assertEqual(evaluate(record, Values(), Table(bound_exp=0)).bound, 65535)
        self.assertEqual(evaluate(record, Values(), Table(bound_exp=45)).m, 32768)

    def test_tolerance_is_strict(self):
        record = Record(anchor_spot=30, coefficient=1)
        self.assertTrue(evaluate(record, Values(), Table(tolerance=26999)).over)
        self.assertFalse(evaluate(record, Values(), Table(tolerance=27000)).over)
        self.assertFalse(evaluate(Record(anchor_spot=32768, coefficient=65535), Values(),
                                  Table(tolerance=65535)).over)


if __name__ == "__main__":
    unittest.main()

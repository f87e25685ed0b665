# ----------------------------------------------------------------------------
# test_norm_arith.py  Normalization arithmetic against double precision
# ----------------------------------------------------------------------------

import math
import random
import struct
import unittest

from sre_model import norm_arith as na

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QUIET_NAN = 0x7FC00000


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def ordered(bits):
    if bits & 0x80000000:
        return ~bits & 0xFFFFFFFF
    return bits ^ 0x80000000


def entry_of(logit_bits, token):
    key = (ordered(logit_bits) << 18) | (~token & na.TOKEN_MASK)
    return (1 << na.KEY_W) | key


def nan_entry(token):
    return (1 << na.KEY_W) | (~token & na.TOKEN_MASK)


# ----------------------------------------------------------------------------
# Double-precision reference
# ----------------------------------------------------------------------------

def reference(records, entries):
    adders = []
    for maximum, total in records:
        adds, _ = na.classify(maximum, total)
        if adds:
            adders.append((na.fp32_value(na.clamp_max(maximum)), na.fp32_value(total)))
    if not adders:
        return [0.0] * len(entries)
    m = max(value for value, _ in adders)
    z = math.fsum(total * math.exp(value - m) for value, total in adders)
    out = []
    for entry in entries:
        invalid, logit, _ = na.recover(entry)
        if invalid:
            out.append(0.0)
        else:
            out.append(min(math.exp(na.fp32_value(logit) - m) / z, 1.0))
    return out


# ----------------------------------------------------------------------------
# Random requests
# ----------------------------------------------------------------------------

def random_request(rng, peers, spread):
    records = []
    logits = []
    for _ in range(peers):
        shard = sorted((rng.gauss(0.0, spread) for _ in range(64)), reverse=True)
        shard = [struct.unpack("<f", struct.pack("<f", x))[0] for x in shard]
        maximum = shard[0]
        width = rng.choice([64, 1000, 50000])
        tail = sum(math.exp(x - maximum) for x in shard)
        tail += (width - 64) * math.exp(shard[-1] - maximum) * rng.random()
        records.append((bits_of(maximum), bits_of(tail)))
        logits.extend(shard)
    top = sorted(logits, reverse=True)[:64]
    entries = [entry_of(bits_of(x), rng.randrange(1 << 18)) for x in top]
    return records, entries


def prob_error(records, entries):
    result = na.normalize(records, entries, 1 << 20)
    expected = reference(records, entries)
    worst = 0.0
    for word, value in zip(result["entries"], expected):
        got = na.unpack(word)["prob"] / na.PROB_ONE
        worst = max(worst, abs(got - value))
    return worst, result


class ErrorBound(unittest.TestCase):

    def test_random_lists(self):
        rng = random.Random(7)
        worst = 0.0
        for trial in range(3000):
            peers = rng.randint(1, 16)
            spread = rng.choice([0.05, 0.5, 2.0, 8.0, 40.0])
            records, entries = random_request(rng, peers, spread)
            error, result = prob_error(records, entries)
            self.assertEqual(result["events"], set())
            worst = max(worst, error)
        print("\nworst absolute probability error %.3e (2^%.2f), bound 2^%.2f"
              % (worst, math.log2(worst), math.log2(na.error_bound())))
        self.assertLess(worst, na.error_bound() / 2)

    def test_dominant_entry(self):
        # One entry close to 1.0 exercises the relative error at full scale
        rng = random.Random(11)
        worst = 0.0
        for _ in range(2000):
            top = rng.uniform(-30.0, 30.0)
            gap = rng.uniform(8.0, 20.0)
            logits = [top] + [top - gap - rng.random() for _ in range(63)]
            logits = sorted((struct.unpack("<f", struct.pack("<f", x))[0] for x in logits), reverse=True)
            entries = [entry_of(bits_of(x), i) for i, x in enumerate(logits)]
            total = math.fsum(math.exp(x - logits[0]) for x in logits)
            records = [(bits_of(logits[0]), bits_of(total))]
            error, _ = prob_error(records, entries)
            worst = max(worst, error)
        print("\nworst absolute error near 1.0 %.3e (2^%.2f)" % (worst, math.log2(worst)))
        self.assertLess(worst, na.error_bound() / 2)

    def test_exp_unit(self):
        worst = 0.0
        for diff in list(range(-(1 << 26), 1, 4093)) + [0, -1, na.DIFF_MIN]:
            value, k = na.exp_unit(diff)
            self.assertTrue((1 << 22) <= value < (1 << 23))
            exact = math.exp(diff / (1 << 22))
            if exact > 1e-300:
                got = math.ldexp(value, k - 22)
                worst = max(worst, abs(got - exact) / exact)
        self.assertLess(worst, 2.0 ** -20)
        self.assertEqual(na.exp_unit(0), (1 << 22, 0))


# ----------------------------------------------------------------------------
# Special cases
# ----------------------------------------------------------------------------

class SpecialCases(unittest.TestCase):

    def setUp(self):
        rng = random.Random(3)
        self.records, self.entries = random_request(rng, 4, 2.0)

    def test_fixed_point(self):
        self.assertEqual(na.fp32_to_fixed(bits_of(1.0)), 1 << 22)
        self.assertEqual(na.fp32_to_fixed(bits_of(-2.5)), -(5 << 21) - 1)
        self.assertEqual(na.fp32_to_fixed(0x7F7FFFFF), na.FIX_MAX)
        self.assertEqual(na.fp32_to_fixed(0xFF7FFFFF), -na.FIX_MAX - 1)
        self.assertEqual(na.fp32_to_fixed(0x00000001), 0)

    def test_recover(self):
        self.assertEqual(na.recover(entry_of(bits_of(1.5), 77)), (0, bits_of(1.5), 77))
        self.assertEqual(na.recover(entry_of(bits_of(-1.5), 5))[0:2], (0, bits_of(-1.5)))
        self.assertEqual(na.recover(nan_entry(9))[0], 1)
        self.assertEqual(na.recover(entry_of(bits_of(1.0), 3) & ~(1 << na.KEY_W))[0], 1)
        self.assertEqual(na.recover_key(entry_of(bits_of(-0.5), 8) & ((1 << na.KEY_W) - 1)),
                         (0, bits_of(-0.5), 8))
        self.assertEqual(na.recover_key(0x7FFFFF << 18)[0], 1)
        self.assertEqual(na.recover_key(0x800000 << 18)[0:2], (0, 0xFF7FFFFF))

    def test_nan_keys(self):
        entries = list(self.entries)
        entries[5] = nan_entry(1234)
        result = na.normalize(self.records, entries, na.PROB_ONE)
        fields = na.unpack(result["entries"][5])
        self.assertEqual((fields["invalid"], fields["prob"], fields["token"]), (1, 0, 1234))
        previous = na.unpack(result["entries"][4])["cumulative"]
        self.assertEqual(fields["cumulative"], previous)
        self.assertEqual(result["events"], set())

    def test_inf_max_clamped(self):
        records = [(POS_INF, bits_of(3.0))] + self.records
        result = na.normalize(records, self.entries, na.PROB_ONE)
        self.assertEqual(result["events"], set())
        self.assertEqual(na.reduce_stats(records)["M"], na.FIX_MAX)

    def test_neg_inf_max_adds_zero(self):
        records = [(NEG_INF, bits_of(1e30))] + self.records
        self.assertEqual(na.normalize(records, self.entries, 0)["entries"],
                         na.normalize(self.records, self.entries, 0)["entries"])
        self.assertEqual(na.normalize(records, self.entries, 0)["events"], set())

    def test_bad_stats(self):
        for maximum, total in [(QUIET_NAN, bits_of(1.0)), (bits_of(1.0), QUIET_NAN),
                               (bits_of(1.0), POS_INF), (bits_of(1.0), bits_of(-2.0)),
                               (NEG_INF, QUIET_NAN)]:
            records = [(maximum, total)] + self.records
            result = na.normalize(records, self.entries, 0)
            self.assertEqual(result["events"], {na.EV_BAD_STATS})
            self.assertEqual(result["entries"], na.normalize(self.records, self.entries, 0)["entries"])

    def test_negative_zero_sum_is_not_bad(self):
        records = [(bits_of(1.0), 0x80000000)] + self.records
        self.assertEqual(na.normalize(records, self.entries, 0)["events"], set())

    def test_zero_sum(self):
        records = [(bits_of(1.0), 0), (NEG_INF, bits_of(2.0))]
        result = na.normalize(records, self.entries, 3)
        self.assertEqual(result["events"], {na.EV_ZERO_SUM})
        for word in result["entries"]:
            fields = na.unpack(word)
            self.assertEqual((fields["prob"], fields["cumulative"], fields["top_p"]), (0, 0, 1))

    def test_saturation(self):
        # A sum below 1 lets the top entry exceed 1.0
        records = [(bits_of(1.0), bits_of(0.25))]
        entries = [entry_of(bits_of(1.0), i) for i in range(64)]
        result = na.normalize(records, entries, 0)
        for word in result["entries"]:
            fields = na.unpack(word)
            self.assertEqual((fields["prob"], fields["cumulative"]), (na.PROB_ONE, na.PROB_ONE))

    def test_top_p_flags(self):
        result = na.normalize(self.records, self.entries, 1 << 20)
        carry = 0
        for word in result["entries"]:
            fields = na.unpack(word)
            self.assertEqual(fields["top_p"], int(carry < (1 << 20)))
            carry += fields["prob"]
            self.assertEqual(fields["cumulative"], min(carry, na.PROB_ONE))
        zero = na.normalize(self.records, self.entries, 0)
        self.assertTrue(all(na.unpack(w)["top_p"] == 0 for w in zero["entries"]))

    def test_beats(self):
        result = na.normalize(self.records, self.entries, 1 << 20)
        self.assertEqual(len(result["beats"]), 8)
        self.assertEqual(result["beats"][1] & ((1 << 64) - 1), result["entries"][8])


if __name__ == "__main__":
    unittest.main()

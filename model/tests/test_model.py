# ----------------------------------------------------------------------------
# test_model.py       Tests of the keys, merge and request model
# ----------------------------------------------------------------------------

import math
import pathlib
import random
import struct
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from sre_model import block, keys, merge, norm_arith  # noqa: E402


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_shard(rng, peer, base, spread=3.0):
    indices = rng.sample(range(8192), 64)
    entries = [(fp32(rng.gauss(0.0, spread)), i) for i in indices]
    entries.sort(key=lambda e: keys.form_key(e[0], e[1], base)[0], reverse=True)
    top = fp32_value(entries[0][0])
    total = sum(math.exp(fp32_value(l) - top) for l, _ in entries) * 1.5
    return block.Shard(peer=peer, maximum=entries[0][0], total=fp32(total), entries=entries)


class KeyTest(unittest.TestCase):

    def test_order_follows_value(self):
        rng = random.Random(1)
        values = [rng.uniform(-1e6, 1e6) for _ in range(2000)] + [0.0, 1e-40, -1e-40, 3e38, -3e38]
        pairs = sorted((fp32_value(fp32(v)), keys.ordered(fp32(v))) for v in values)
        for (a, oa), (b, ob) in zip(pairs, pairs[1:]):
            if a < b:
                self.assertLess(oa, ob)

    def test_signed_zero(self):
        self.assertEqual(keys.form_key(keys.NEG_ZERO, 7, 0), keys.form_key(0, 7, 0))
        self.assertEqual(keys.form_key(keys.NEG_ZERO, 7, 0)[1], set())

    def test_infinities(self):
        key, events = keys.form_key(keys.POS_INF, 1, 0)
        self.assertEqual(keys.key_logit(key), keys.POS_MAX)
        self.assertEqual(events, {keys.EV_INF_LOGIT})
        key, events = keys.form_key(keys.NEG_INF, 1, 0)
        self.assertEqual(keys.key_logit(key), keys.NEG_MAX)
        self.assertEqual(events, {keys.EV_INF_LOGIT})

    def test_nan_is_lowest(self):
        lowest, _ = keys.form_key(keys.NEG_MAX, 0, 0)
        for nan in (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF):
            key, events = keys.form_key(nan, 3, 0)
            self.assertLess(key, lowest)
            self.assertIsNone(keys.key_logit(key))
            self.assertEqual(events, {keys.EV_NAN_LOGIT})

    def test_token_overflow(self):
        key, events = keys.form_key(fp32(1.0), 10, (1 << 18) - 4)
        self.assertEqual(keys.key_token(key), 6)
        self.assertEqual(events, {keys.EV_ID_OVERFLOW})
        key, events = keys.form_key(fp32(1.0), 0xFFFFFFFF, 0)
        self.assertEqual(keys.key_token(key), (1 << 18) - 1)
        self.assertEqual(events, {keys.EV_ID_OVERFLOW})

    def test_recovery(self):
        rng = random.Random(2)
        for _ in range(1000):
            logit = fp32(rng.uniform(-100.0, 100.0))
            token = rng.randrange(1 << 18)
            key, _ = keys.form_key(logit, token, 0)
            self.assertEqual(keys.key_logit(key), logit if logit != keys.NEG_ZERO else 0)
            self.assertEqual(keys.key_token(key), token)
            invalid, recovered, rec_token = norm_arith.recover(keys.make_entry(key))
            self.assertEqual((invalid, recovered, rec_token), (0, logit, token))


class MergeTest(unittest.TestCase):

    def test_chain_keeps_global_top(self):
        rng = random.Random(3)
        for peers in range(1, 17):
            runs = []
            for _ in range(peers):
                run = sorted((keys.make_entry(rng.randrange(1 << 50)) for _ in range(64)), reverse=True)
                runs.append(run)
            by_lane = [[runs[p] for p in range(k, peers, 4)] for k in range(4)]
            final = merge.chain(by_lane)[-1]
            flat = sorted((e for run in runs for e in run), reverse=True)[:64]
            self.assertEqual(final, flat)

    def test_lane_without_peers_passes_upstream(self):
        run = sorted((keys.make_entry(i * 7) for i in range(64)), reverse=True)
        sent = merge.chain([[run], [], [], []])
        self.assertEqual(sent, [run, run, run, run])

    def test_duplicate_keys(self):
        entry = keys.make_entry(12345)
        run = [entry] * 64
        self.assertEqual(merge.chain([[run], [run], [], []])[-1], [entry] * 64)

    def test_sorted_check(self):
        self.assertTrue(merge.is_sorted([5, 5, 3, 1]))
        self.assertFalse(merge.is_sorted([5, 3, 4]))


class RequestTest(unittest.TestCase):

    def config(self, peers):
        return block.Config(peers, [p * 8192 for p in range(16)], 0x1CCCCD)

    def test_beats_and_fields(self):
        rng = random.Random(4)
        for peers in (1, 2, 3, 5, 16):
            config = self.config(peers)
            shards = [random_shard(rng, p, config.bases[p]) for p in range(peers)]
            result = block.request(300 + peers, shards, config)
            self.assertEqual(len(result.beats), 8)
            self.assertEqual([b[0] for b in result.beats], [(300 + peers) & 0xFF] * 8)
            self.assertEqual([b[1] for b in result.beats], [0] * 7 + [1])
            self.assertEqual(result.errors, 0)

            fields = [norm_arith.unpack(e) for e in result.entries]
            expected = sorted(((fp32_value(l), -(config.bases[s.peer] + i), config.bases[s.peer] + i)
                               for s in shards for l, i in s.entries), reverse=True)[:64]
            self.assertEqual([f["token"] for f in fields], [t for _, _, t in expected])

            carry = 0
            for f in fields:
                self.assertEqual(f["top_p"], int(carry < config.top_p))
                carry += f["prob"]
                self.assertEqual(f["cumulative"], min(carry, 1 << 21))

            total = sum(fp32_value(s.total) * math.exp(fp32_value(s.maximum) - max(
                fp32_value(t.maximum) for t in shards)) for s in shards)
            top = max(fp32_value(s.maximum) for s in shards)
            for (logit, _, _), f in zip(expected, fields):
                exact = math.exp(logit - top) / total
                self.assertLess(abs(f["prob"] / 2.0 ** 21 - exact), norm_arith.error_bound() + 2.0 ** -22)

    def test_rx_beats_round_trip(self):
        rng = random.Random(5)
        shard = random_shard(rng, 6, 0)
        beats = block.shard_beats(shard, 0x1AB)
        self.assertEqual(len(beats), 9)
        sop, header = beats[0]
        self.assertEqual(sop, 1)
        self.assertEqual(header & 0xFF, 0xAB)
        self.assertEqual((header >> 8) & 0xF, 6)
        self.assertEqual((header >> 32) & 0xFFFFFFFF, shard.maximum)
        self.assertEqual((header >> 64) & 0xFFFFFFFF, shard.total)
        entries = []
        for sop, data in beats[1:]:
            self.assertEqual(sop, 0)
            for e in range(8):
                word = (data >> (64 * e)) & ((1 << 64) - 1)
                entries.append((word & 0xFFFFFFFF, word >> 32))
        self.assertEqual(entries, shard.entries)

    def test_error_bits(self):
        rng = random.Random(6)
        config = self.config(4)

        def run(change):
            shards = [random_shard(rng, p, config.bases[p]) for p in range(4)]
            change(shards)
            return block.request(9, shards, config)

        def tag_field(shards):
            shards[1].tag_field = 3

        def peer_field(shards):
            shards[2].peer_field = 0

        def nan_max(shards):
            shards[0].maximum = 0x7FC00000

        def negative_sum(shards):
            shards[3].total = fp32(-1.0)

        def all_neg_inf(shards):
            for shard in shards:
                shard.maximum = keys.NEG_INF

        def unsorted(shards):
            entries = shards[0].entries
            entries[3], entries[4] = entries[4], entries[3]

        self.assertEqual(run(tag_field).errors, 1 << block.ERR_HEADER)
        self.assertEqual(run(peer_field).errors, 1 << block.ERR_HEADER)
        self.assertEqual(run(nan_max).errors, 1 << block.ERR_BAD_STATS)
        self.assertEqual(run(negative_sum).errors, 1 << block.ERR_BAD_STATS)
        zero = run(all_neg_inf)
        self.assertEqual(zero.errors, 1 << block.ERR_ZERO_SUM)
        self.assertTrue(all(norm_arith.unpack(e)["prob"] == 0 for e in zero.entries))
        self.assertTrue(all(norm_arith.unpack(e)["top_p"] == 1 for e in zero.entries))
        result = run(unsorted)
        self.assertEqual(result.errors, 1 << block.ERR_UNSORTED)
        self.assertFalse(result.checked)

    def test_nan_entries_are_invalid(self):
        rng = random.Random(7)
        config = self.config(1)
        shard = random_shard(rng, 0, 0)
        shard.entries = shard.entries[:60] + [(0x7FC00000, 9000 + i) for i in range(4)]
        result = block.request(0, [shard], config)
        self.assertEqual(result.errors, 1 << block.ERR_NAN_LOGIT)
        tail = [norm_arith.unpack(e) for e in result.entries[60:]]
        self.assertEqual([f["invalid"] for f in tail], [1] * 4)
        self.assertEqual([f["prob"] for f in tail], [0] * 4)
        self.assertEqual([f["token"] for f in tail], [9000, 9001, 9002, 9003])


if __name__ == "__main__":
    unittest.main()

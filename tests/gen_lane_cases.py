#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_lane_cases.py   Directed merge-lane vectors with expected lists
# ----------------------------------------------------------------------------

import random
import struct
import sys
from pathlib import Path

LIST_LEN = 64
TOKEN_W = 18
NUM_PORTS = 4

EV_NAN_LOGIT = 0
EV_INF_LOGIT = 1
EV_ID_OVERFLOW = 2
EV_HEADER = 3
EV_UNSORTED = 4
EV_CHAIN_TAG = 5

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
QUIET_NAN = 0x7FC00000

HERE = Path(__file__).resolve().parent
COMMAND = "python3 tests/gen_lane_cases.py"


# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------

def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_nan(logit):
    return (logit >> 23) & 0xFF == 0xFF and logit & 0x7FFFFF != 0


def ordered(logit):
    if logit == NEG_ZERO:
        logit = 0
    if logit == POS_INF:
        logit = 0x7F7FFFFF
    if logit == NEG_INF:
        logit = 0xFF7FFFFF
    if is_nan(logit):
        return 0
    if logit >> 31:
        return ~logit & 0xFFFFFFFF
    return logit ^ 0x80000000


def key(logit, token):
    return (ordered(logit) << TOKEN_W) | (~token & ((1 << TOKEN_W) - 1))


def entry(logit, token):
    return (1 << 50) | key(logit, token)


def logit_events(logit):
    events = 0
    if is_nan(logit):
        events |= 1 << EV_NAN_LOGIT
    if logit & 0x7FFFFFFF == POS_INF:
        events |= 1 << EV_INF_LOGIT
    return events


# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, lane, peers, bases):
        self.name = name
        self.lane = lane
        self.peers = peers
        self.bases = bases
        self.shards = []
        self.upstream = None
        self.upstream_tag = None
        self.check = True

    def peer(self, number):
        return self.lane + NUM_PORTS * number

    def token(self, number, index):
        return (self.bases[number] + index) & ((1 << TOKEN_W) - 1)

    def add_shard(self, pairs, tag=None, peer=None, maximum=None, total=None, ordered_by_key=True):
        number = len(self.shards)
        if ordered_by_key:
            pairs = sorted(pairs, key=lambda pair: key(pair[0], self.token(number, pair[1])), reverse=True)
        self.shards.append({"pairs": list(pairs), "tag": tag, "peer": peer,
                            "max": bits(1.0) if maximum is None else maximum,
                            "sum": bits(2.0) if total is None else total})

    def expected(self, tag):
        pool = []
        events = 0
        for number, shard in enumerate(self.shards):
            previous = None
            header_tag = tag if shard["tag"] is None else shard["tag"]
            header_peer = self.peer(number) if shard["peer"] is None else shard["peer"]
            if header_tag != tag or header_peer != self.peer(number):
                events |= 1 << EV_HEADER
            for logit, index in shard["pairs"]:
                events |= logit_events(logit)
                if self.bases[number] + index >= 1 << TOKEN_W:
                    events |= 1 << EV_ID_OVERFLOW
                value = key(logit, self.token(number, index))
                if previous is not None and value > previous:
                    events |= 1 << EV_UNSORTED
                previous = value
                pool.append((1 << 50) | value)
        if self.upstream is not None:
            pool += self.upstream
            if self.upstream_tag is not None and self.upstream_tag != tag:
                events |= 1 << EV_CHAIN_TAG
        return sorted(pool, reverse=True)[:LIST_LEN], events

    def write(self, out, tag):
        result, events = self.expected(tag)
        has_upstream = self.upstream is not None
        upstream_tag = tag if self.upstream_tag is None else self.upstream_tag
        check = int(self.check and not events & (1 << EV_UNSORTED))
        out.append(f"request {self.name} {tag} {len(self.shards)} {int(has_upstream)} {upstream_tag} {events:02x} {check}")
        for number, shard in enumerate(self.shards):
            header_tag = tag if shard["tag"] is None else shard["tag"]
            header_peer = self.peer(number) if shard["peer"] is None else shard["peer"]
            out.append(f"shard {header_tag} {header_peer} {shard['max']:08x} {shard['sum']:08x}")
            for logit, index in shard["pairs"]:
                out.append(f"{logit:08x} {index:08x}")
        if has_upstream:
            out.append("upstream")
            out += [f"{value:013x}" for value in self.upstream]
        out.append("expect")
        out += [f"{value:013x}" for value in result]


def sorted_upstream(pairs):
    return sorted((entry(logit, token) for logit, token in pairs), reverse=True)


def spread(rng, count, low, high):
    return [bits(rng.uniform(low, high)) for _ in range(count)]


# ----------------------------------------------------------------------------
# Key corner cases
# ----------------------------------------------------------------------------

def corner_cases(rng):
    lane, peers = 1, 16
    bases = [1000, 5000, 9000, 13000]
    cases = []

    def new(name):
        case = Case(name, lane, peers, bases)
        case.upstream_tag = None
        cases.append(case)
        return case

    # Every peer sends the same logits, so token IDs decide
    case = new("equal_logits")
    values = spread(rng, LIST_LEN, -4.0, 4.0)
    for _ in range(4):
        case.add_shard([(value, index) for index, value in enumerate(values)])
    case.upstream = sorted_upstream([(value, 200000 + index) for index, value in enumerate(values)])

    # Long runs of one logit within each shard
    case = new("ties_by_token")
    for number in range(4):
        case.add_shard([(bits([1.5, 0.25, -2.0][index % 3]), index * 7 + number) for index in range(LIST_LEN)])
    case.upstream = sorted_upstream([(bits(1.5), 100 + index) for index in range(LIST_LEN)])

    # One run wholly above the others, upstream wholly below
    case = new("run_above")
    for number in range(4):
        low, high = 10.0 - 3 * number, 11.0 - 3 * number
        case.add_shard([(value, index) for index, value in enumerate(spread(rng, LIST_LEN, low, high))])
    case.upstream = sorted_upstream([(value, 200000 + index) for index, value in enumerate(spread(rng, LIST_LEN, -9.0, -8.0))])

    # Upstream wholly above every local run
    case = new("upstream_above")
    for number in range(4):
        case.add_shard([(value, index) for index, value in enumerate(spread(rng, LIST_LEN, -1.0, 1.0))])
    case.upstream = sorted_upstream([(value, 200000 + index) for index, value in enumerate(spread(rng, LIST_LEN, 30.0, 40.0))])

    # Runs interleaved entry by entry
    case = new("interleaved")
    for number in range(4):
        case.add_shard([(bits(100.0 - 0.5 * (4 * index + number)), index) for index in range(LIST_LEN)])
    case.upstream = sorted_upstream([(bits(100.25 - 2.0 * index), 200000 + index) for index in range(LIST_LEN)])

    # Signed zeros are one value, ordered by token
    case = new("signed_zero")
    for number in range(4):
        pairs = [((NEG_ZERO if index % 2 else 0), index) for index in range(40)]
        pairs += [(value, 40 + index) for index, value in enumerate(spread(rng, 24, -3.0, -1.0))]
        case.add_shard(pairs)
    case.upstream = sorted_upstream([((NEG_ZERO if index % 3 else 0), 200000 + index) for index in range(LIST_LEN)])

    # NaN of several payloads sorts below every number
    case = new("nan")
    for number in range(4):
        pairs = [(value, index) for index, value in enumerate(spread(rng, 48, -1e30, -1e29))]
        pairs += [(rng.choice([QUIET_NAN, 0x7F800001, 0xFFC00000, 0xFFFFFFFF]), 48 + index) for index in range(16)]
        case.add_shard(pairs)
    case.upstream = sorted_upstream([(NEG_INF if index < 8 else bits(-1e29), 200000 + index) for index in range(LIST_LEN)])

    # Infinities clamp to the largest finite value of their sign and tie with it
    case = new("infinity")
    for number in range(4):
        pairs = [(POS_INF, index) for index in range(4)] + [(0x7F7FFFFF, 4 + index) for index in range(4)]
        pairs += [(value, 8 + index) for index, value in enumerate(spread(rng, 48, -2.0, 2.0))]
        pairs += [(NEG_INF, 56 + index) for index in range(4)] + [(0xFF7FFFFF, 60 + index) for index in range(4)]
        case.add_shard(pairs)
    case.upstream = sorted_upstream([(POS_INF if index < 2 else 0x7F7FFFFF, 200000 + index) for index in range(LIST_LEN)])

    # Token IDs past 2^18 keep their low bits
    overflow_bases = [(1 << TOKEN_W) - 20, 3000, (1 << TOKEN_W) - 1, 7000]
    case = Case("id_overflow", lane, peers, overflow_bases)
    for number in range(4):
        index_offset = 0xFFFFFF00 if number == 3 else 0
        case.add_shard([(value, index_offset + index) for index, value in enumerate(spread(rng, LIST_LEN, -5.0, 5.0))])
    case.upstream = sorted_upstream([(value, 30 + index) for index, value in enumerate(spread(rng, LIST_LEN, -5.0, 5.0))])
    cases.append(case)
    return cases


# ----------------------------------------------------------------------------
# Header, order and chain errors
# ----------------------------------------------------------------------------

def error_cases(rng):
    lane, peers = 2, 11
    bases = [20000, 40000, 60000, 80000]
    cases = []

    def new(name):
        case = Case(name, lane, peers, bases)
        cases.append(case)
        return case

    def random_pairs():
        return [(value, index) for index, value in enumerate(spread(rng, LIST_LEN, -8.0, 8.0))]

    def upstream():
        return sorted_upstream([(value, 150000 + index) for index, value in enumerate(spread(rng, LIST_LEN, -8.0, 8.0))])

    case = new("clean")
    for _ in range(3):
        case.add_shard(random_pairs())
    case.upstream = upstream()

    case = new("bad_tag")
    case.add_shard(random_pairs())
    case.add_shard(random_pairs(), tag=0x5A)
    case.add_shard(random_pairs())
    case.upstream = upstream()

    case = new("bad_peer")
    case.add_shard(random_pairs(), peer=3)
    case.add_shard(random_pairs())
    case.add_shard(random_pairs())
    case.upstream = upstream()

    case = new("unsorted")
    case.add_shard(random_pairs())
    pairs = random_pairs()
    case.add_shard(pairs)
    shard = case.shards[1]["pairs"]
    shard[10], shard[11] = shard[11], shard[10]
    case.add_shard(random_pairs())
    case.upstream = upstream()

    case = new("after_unsorted")
    for _ in range(3):
        case.add_shard(random_pairs())
    case.upstream = upstream()

    case = new("chain_tag")
    for _ in range(3):
        case.add_shard(random_pairs())
    case.upstream = upstream()
    case.upstream_tag = 0xC3

    case = new("after_chain_tag")
    for _ in range(3):
        case.add_shard(random_pairs())
    case.upstream = upstream()
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write(path, cases):
    out = [f"// generated by {COMMAND}; do not edit"]
    config = None
    tag = 0
    for case in cases:
        if (case.lane, case.peers, tuple(case.bases)) != config:
            config = (case.lane, case.peers, tuple(case.bases))
            out.append(f"config {case.lane} {case.peers} " + " ".join(f"{base:05x}" for base in case.bases))
            tag = 0
        case.write(out, tag)
        tag += 1
    path.write_text("\n".join(out) + "\n")


def main():
    folder = HERE / "cases"
    folder.mkdir(exist_ok=True)
    write(folder / "lane_corners.txt", corner_cases(random.Random(11)))
    write(folder / "lane_errors.txt", error_cases(random.Random(12)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

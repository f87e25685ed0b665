#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py        Top-level testbench vector files
# ----------------------------------------------------------------------------

import math
import pathlib
import random
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from sre_model import block, keys  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
CASES = ROOT / "tests" / "cases"

# ----------------------------------------------------------------------------
# File layout, shared with the testbench
# ----------------------------------------------------------------------------

WORD_DIGITS = 132
CFG_PEERS = 0
CFG_TOP_P = 1
CFG_TOP_P_ALT = 2
CFG_REQUESTS = 3
CFG_RX_BEATS = 4
CFG_EG_BEATS = 8
CFG_ERRORS = 9
CFG_START_TAG = 10
CFG_HAS_ALT = 11
CFG_BASE = 16
REQ_REGION = 0x100
RX_REGION = 0x1000
EG_REGION = 0x5000
ALT_REGION = 0x6000
REGION_WORDS = 0x1000

SHARD_SIZE = 8192


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def sort_entries(entries, base):
    def rank(entry):
        key, _ = keys.form_key(entry[0], entry[1], base)
        return key
    return sorted(entries, key=rank, reverse=True)


def random_shard(rng, peer, base, spread=3.0, ties=0):
    indices = rng.sample(range(SHARD_SIZE), 64)
    logits = [fp32(rng.gauss(0.0, spread)) for _ in range(64)]
    for _ in range(ties):
        i, j = rng.sample(range(64), 2)
        logits[j] = logits[i]
    entries = sort_entries(list(zip(logits, indices)), base)
    return finish_shard(rng, peer, entries)


def finish_shard(rng, peer, entries):
    numbers = [fp32_value(l) for l, _ in entries if not keys.is_nan(l)]
    numbers = [max(min(v, 3.0e38), -3.0e38) for v in numbers]
    top = max(numbers) if numbers else 0.0
    total = sum(math.exp(v - top) for v in numbers if v - top > -80.0)
    total *= 1.0 + rng.uniform(0.01, 0.5)
    maximum = entries[0][0] if entries[0][0] == keys.POS_INF else fp32(top)
    return block.Shard(peer=peer, maximum=maximum, total=fp32(total), entries=entries)


def random_request(rng, config, ties=2):
    spread = rng.choice((1.5, 3.0, 5.0, 8.0))
    return [random_shard(rng, p, config.bases[p], spread, ties) for p in range(config.peers)]


def spread_bases(peers=block.MAX_PEERS):
    return [p * SHARD_SIZE for p in range(peers)] + [0] * (block.MAX_PEERS - peers)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def port_streams(requests, start_tag):
    streams = [[] for _ in range(block.NUM_PORTS)]
    for r, shards in enumerate(requests):
        tag = (start_tag + r) & 0xFF
        for shard in sorted(shards, key=lambda s: s.peer):
            streams[block.port_of(shard.peer)].extend(block.shard_beats(shard, tag))
    return streams


def eg_word(beat):
    tag, last, data = beat
    return (tag << 513) | (last << 512) | data


def write_case(name, config, requests, start_tag=0, alt_top_p=None):
    results = [block.request(start_tag + r, shards, config) for r, shards in enumerate(requests)]
    streams = port_streams(requests, start_tag)
    beats = [b for result in results for b in result.beats]
    errors = 0
    for result in results:
        errors |= result.errors

    words = {}
    words[CFG_PEERS] = config.peers
    words[CFG_TOP_P] = config.top_p
    words[CFG_TOP_P_ALT] = config.top_p if alt_top_p is None else alt_top_p
    words[CFG_REQUESTS] = len(requests)
    for k, stream in enumerate(streams):
        words[CFG_RX_BEATS + k] = len(stream)
        assert len(stream) <= REGION_WORDS
    words[CFG_EG_BEATS] = len(beats)
    words[CFG_ERRORS] = errors
    words[CFG_START_TAG] = start_tag
    words[CFG_HAS_ALT] = int(alt_top_p is not None)
    for p in range(block.MAX_PEERS):
        words[CFG_BASE + p] = config.bases[p]
    for r, result in enumerate(results):
        words[REQ_REGION + r] = (int(result.checked) << 8) | result.errors

    for k, stream in enumerate(streams):
        for i, (sop, data) in enumerate(stream):
            words[RX_REGION * (k + 1) + i] = (sop << 512) | data
    for i, beat in enumerate(beats):
        words[EG_REGION + i] = eg_word(beat)

    # Every list must show the rewritten top-p in its flags
    if alt_top_p is not None:
        alt_config = block.Config(config.peers, config.bases, alt_top_p)
        for r, shards in enumerate(requests):
            result = block.request(start_tag + r, shards, alt_config)
            assert result.beats != results[r].beats
            for i, beat in enumerate(result.beats):
                words[ALT_REGION + r * block.EG_BEATS + i] = eg_word(beat)

    lines = [f"// Generated by {COMMAND}: do not edit"]
    previous = None
    for address in sorted(words):
        if previous is None or address != previous + 1:
            lines.append(f"@{address:x}")
        lines.append(f"{words[address]:0{WORD_DIGITS}x}")
        previous = address
    (CASES / f"top_{name}.hex").write_text("\n".join(lines) + "\n")
    return results


# ----------------------------------------------------------------------------
# Directed requests
# ----------------------------------------------------------------------------

def special_shard(rng, peer, base, specials, tail=False):
    """A random shard whose first or last entries hold the given logits."""
    shard = random_shard(rng, peer, base, ties=0)
    entries = list(shard.entries)
    count = len(specials)
    used = {index for _, index in entries}
    free = [i for i in range(SHARD_SIZE) if i not in used]
    picks = [(logit, free[n]) for n, logit in enumerate(specials)]
    if tail:
        entries = entries[:64 - count] + picks
    else:
        entries = picks + entries[count:]
    entries = sort_entries(entries, base)
    return finish_shard(rng, peer, entries)


def error_requests(rng, config):
    requests = []
    bases = config.bases

    requests.append(random_request(rng, config))

    # Signed zero tie across two entries
    shards = random_request(rng, config)
    entries = [(0x80000000, 5), (0x00000000, 9)] + [(fp32(-1.0 - i * 0.01), 100 + i) for i in range(62)]
    shards[1] = finish_shard(rng, 1, sort_entries(entries, bases[1]))
    requests.append(shards)

    # NaN logits at the end of a shard
    shards = random_request(rng, config)
    shards[2] = special_shard(rng, 2, bases[2], [0x7FC00000, 0xFFC00001, 0x7F800001], tail=True)
    requests.append(shards)

    # Positive infinity first
    shards = random_request(rng, config)
    shards[3] = special_shard(rng, 3, bases[3], [0x7F800000])
    requests.append(shards)

    # Negative infinity last
    shards = random_request(rng, config)
    shards[4] = special_shard(rng, 4, bases[4], [0xFF800000], tail=True)
    requests.append(shards)

    # Token ID of 2^18 or more
    shards = random_request(rng, config)
    entries = list(shards[5].entries)
    entries[10] = (entries[10][0], (1 << 18) - bases[5] + 3)
    entries[20] = (entries[20][0], 0xFFFFFFFF)
    shards[5] = finish_shard(rng, 5, sort_entries(entries, bases[5]))
    requests.append(shards)

    # Header tag and peer fields
    shards = random_request(rng, config)
    shards[6].tag_field = 0x5A
    requests.append(shards)
    shards = random_request(rng, config)
    shards[7].peer_field = 2
    requests.append(shards)

    # Header maxima
    for maximum in (0x7F800000, 0xFF800000, 0x7FC00000):
        shards = random_request(rng, config)
        shards[1].maximum = maximum
        requests.append(shards)

    # Bad sums
    for total in (0x7FC00000, 0x7F800000, fp32(-2.5)):
        shards = random_request(rng, config)
        shards[3].total = total
        requests.append(shards)

    # Every peer adds zero
    shards = random_request(rng, config)
    for shard in shards:
        shard.maximum = 0xFF800000
    requests.append(shards)
    shards = random_request(rng, config)
    for shard in shards:
        shard.total = 0x7FC00000
    requests.append(shards)

    # A shard whose keys rise, so only its beats and tag are checked
    shards = random_request(rng, config)
    entries = list(shards[2].entries)
    entries[30], entries[31] = entries[31], entries[30]
    if entries[30][0] == entries[31][0]:
        entries[30] = (fp32(fp32_value(entries[31][0]) + 1.0), entries[30][1])
    shards[2] = finish_shard(rng, 2, entries)
    requests.append(shards)

    requests.append(random_request(rng, config))
    return requests


def band_shard(rng, peer, base, low, width=1.0):
    """A shard whose logits all lie in [low, low + width)."""
    indices = rng.sample(range(SHARD_SIZE), 64)
    logits = [fp32(low + rng.uniform(0.0, width)) for _ in range(64)]
    return finish_shard(rng, peer, sort_entries(list(zip(logits, indices)), base))


def band_requests(rng, config):
    """Requests whose shards lie in bands that do not overlap, so that in every
    merge of a lane one run lies wholly above the other and is used up before
    the merge ends: lower peers above higher ones, the reverse, and bands that
    alternate, between random requests."""
    requests = [random_request(rng, config)]
    for order in ("falling", "rising", "alternating", "falling", "rising"):
        shards = []
        for p in range(config.peers):
            if order == "falling":
                rank = p
            elif order == "rising":
                rank = config.peers - 1 - p
            else:
                rank = p if (p // block.NUM_PORTS) % 2 == 0 else config.peers + p
            shards.append(band_shard(rng, p, config.bases[p], 4.0 - 1.5 * rank))
        requests.append(shards)
        requests.append(random_request(rng, config))
    return requests


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def main():
    CASES.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261223)

    full = block.Config(16, spread_bases(), 0x133333)
    write_case("workload", full, [random_request(rng, full) for _ in range(40)])
    write_case("traffic", full, [random_request(rng, full) for _ in range(24)])

    tag = 0
    for peers, top_p in ((1, 0x100000), (2, 0x180000), (3, 0x0CCCCD), (5, 0x1F0000), (16, 0x200000)):
        config = block.Config(peers, [p * 16000 + 7 for p in range(16)], top_p)
        write_case(f"peers{peers}", config, [random_request(rng, config) for _ in range(6)], tag)
        tag += 6

    skewed = block.Config(16, spread_bases(), 0x180000)
    write_case("skew", skewed, [random_request(rng, skewed, ties=6) for _ in range(14)])

    top_p = block.Config(16, spread_bases(), 0x0CCCCD)
    alt_config = block.Config(16, top_p.bases, 0x1E6666)
    requests = []
    while len(requests) < 16:
        shards = random_request(rng, top_p)
        r = len(requests)
        if block.request(r, shards, top_p).beats != block.request(r, shards, alt_config).beats:
            requests.append(shards)
    write_case("top_p", top_p, requests, alt_top_p=alt_config.top_p)

    errors = block.Config(8, spread_bases(8), 0x1A0000)
    write_case("errors", errors, error_requests(rng, errors))

    small = block.Config(4, [p * 3 for p in range(16)], 0x1C0000)
    write_case("short", small, [random_request(rng, small) for _ in range(3)])

    # Eleven peers give lanes 0 to 2 three shards each and lane 3 two
    bands = block.Config(11, [p * 9000 + 11 for p in range(16)], 0x1B0000)
    write_case("bands", bands, band_requests(random.Random(20261224), bands))


if __name__ == "__main__":
    main()

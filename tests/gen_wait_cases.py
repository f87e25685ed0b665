#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_wait_cases.py   Top vectors for PEERS and BASE written over waiting shards
# ----------------------------------------------------------------------------

import random
import sys

from gen_cases import (CASES, CFG_BASE, CFG_EG_BEATS, CFG_ERRORS, CFG_HAS_ALT, CFG_PEERS,
                       CFG_REQUESTS, CFG_RX_BEATS, CFG_START_TAG, CFG_TOP_P, CFG_TOP_P_ALT,
                       EG_REGION, ALT_REGION, REGION_WORDS, REQ_REGION, RX_REGION, SHARD_SIZE,
                       WORD_DIGITS, eg_word, random_request, random_shard)
from sre_model import block

COMMAND = "python3 tests/gen_wait_cases.py"

# ----------------------------------------------------------------------------
# File layout beyond that of gen_cases.py, shared with the testbench
# ----------------------------------------------------------------------------

CFG_PRE_PEERS = 12
CFG_LEAD_REQUESTS = 13
CFG_LEAD_MARK = 32
CFG_WAIT_MARK = 36
CFG_FILL_MARK = 40
CFG_PRE_BASE = 48

SHARD_BEATS = 1 + block.SHARD_DATA_BEATS
TOP_P = 0x1A0000


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def write_wait_case(name, pre, new, lead, main, start_tag, wait, fill=None, dropped=None, free_peers=()):
    """Lead requests run under pre, then the ports send the beats of wait
    while the block is disabled, the registers take the values of new, the
    ports send fill, enable is set and the rest follows. wait and fill give
    beats of each port's stream of main requests, dropped gives each port's
    shard of the first main tag that no peer of new owns. The base of each
    peer in free_peers may be the pre one in the first main list."""
    fill = fill or [0] * block.NUM_PORTS
    dropped = dropped or [None] * block.NUM_PORTS
    first = (start_tag + len(lead)) & 0xFF

    lead_results = [block.request(start_tag + r, shards, pre) for r, shards in enumerate(lead)]
    main_results = [block.request(first + r, shards, new) for r, shards in enumerate(main)]
    results = lead_results + main_results

    alternates = [r.beats for r in results]
    if free_peers:
        bases = list(new.bases)
        for peer in free_peers:
            bases[peer] = pre.bases[peer]
        alt_config = block.Config(new.peers, bases, new.top_p)
        alt = block.request(first, main[0], alt_config)
        assert alt.beats != main_results[0].beats
        alternates[len(lead)] = alt.beats

    streams = [[] for _ in range(block.NUM_PORTS)]
    marks = {CFG_LEAD_MARK: [], CFG_WAIT_MARK: [], CFG_FILL_MARK: []}
    for k in range(block.NUM_PORTS):
        for r, shards in enumerate(lead):
            for shard in sorted(shards, key=lambda s: s.peer):
                if block.port_of(shard.peer) == k:
                    streams[k].extend(block.shard_beats(shard, start_tag + r))
        marks[CFG_LEAD_MARK].append(len(streams[k]))
        if dropped[k] is not None:
            assert k >= new.peers and wait[k] == 0
            streams[k].extend(block.shard_beats(dropped[k], first))
        main_start = len(streams[k])
        for r, shards in enumerate(main):
            for shard in sorted(shards, key=lambda s: s.peer):
                if block.port_of(shard.peer) == k:
                    streams[k].extend(block.shard_beats(shard, first + r))
        marks[CFG_WAIT_MARK].append(main_start + wait[k])
        marks[CFG_FILL_MARK].append(main_start + wait[k] + fill[k])
        assert len(streams[k]) <= REGION_WORDS
        assert wait[k] + fill[k] <= SHARD_BEATS

    errors = 0
    for result in results:
        errors |= result.errors
    assert errors == 0, f"case {name} sets ERRORS {errors:02x}"
    beats = [b for result in results for b in result.beats]

    words = {}
    words[CFG_PEERS] = new.peers
    words[CFG_TOP_P] = new.top_p
    words[CFG_TOP_P_ALT] = new.top_p
    words[CFG_REQUESTS] = len(results)
    for k, stream in enumerate(streams):
        words[CFG_RX_BEATS + k] = len(stream)
    words[CFG_EG_BEATS] = len(beats)
    words[CFG_ERRORS] = errors
    words[CFG_START_TAG] = start_tag & 0xFF
    words[CFG_HAS_ALT] = int(bool(free_peers))
    words[CFG_PRE_PEERS] = pre.peers
    words[CFG_LEAD_REQUESTS] = len(lead)
    for offset, values in marks.items():
        for k, value in enumerate(values):
            words[offset + k] = value
    for p in range(block.MAX_PEERS):
        words[CFG_BASE + p] = new.bases[p]
        words[CFG_PRE_BASE + p] = pre.bases[p]
    for r, result in enumerate(results):
        words[REQ_REGION + r] = (int(result.checked) << 8) | result.errors
    for k, stream in enumerate(streams):
        for i, (sop, data) in enumerate(stream):
            words[RX_REGION * (k + 1) + i] = (sop << 512) | data
    for i, beat in enumerate(beats):
        words[EG_REGION + i] = eg_word(beat)
    for r, list_beats in enumerate(alternates):
        for i, beat in enumerate(list_beats):
            words[ALT_REGION + r * block.EG_BEATS + i] = eg_word(beat)

    lines = [f"// Generated by {COMMAND}: do not edit"]
    previous = None
    for address in sorted(words):
        if previous is None or address != previous + 1:
            lines.append(f"@{address:x}")
        lines.append(f"{words[address]:0{WORD_DIGITS}x}")
        previous = address
    (CASES / f"top_{name}.hex").write_text("\n".join(lines) + "\n")
    return len(results)


def requests(rng, config, count):
    return [random_request(rng, config) for _ in range(count)]


def spaced_bases():
    return [p * 0x4000 for p in range(block.MAX_PEERS)]


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

def directed(rng):
    bases = spaced_bases()

    # P grows from 4 to 8 over one waiting shard on every port
    pre = block.Config(4, bases, TOP_P)
    new = block.Config(8, bases, TOP_P)
    write_wait_case("wait_grow", pre, new, requests(rng, pre, 1), requests(rng, new, 3), 0,
                    wait=[SHARD_BEATS] * 4)

    # P shrinks from 8 to 4 over one waiting shard on port 0
    pre = block.Config(8, bases, TOP_P)
    new = block.Config(4, bases, TOP_P)
    write_wait_case("wait_shrink", pre, new, requests(rng, pre, 1), requests(rng, new, 4), 0,
                    wait=[SHARD_BEATS, 0, 0, 0])

    # P falls from 4 to 2, so the shards waiting on ports 2 and 3 are dropped
    pre = block.Config(4, bases, TOP_P)
    new = block.Config(2, bases, TOP_P)
    dropped = [None, None] + [random_shard(rng, k, bases[k]) for k in (2, 3)]
    write_wait_case("wait_lost", pre, new, requests(rng, pre, 1), requests(rng, new, 3), 0,
                    wait=[SHARD_BEATS, SHARD_BEATS, 0, 0], dropped=dropped)

    # BASE[0] written after the header and three data beats
    pre = block.Config(1, [0] * block.MAX_PEERS, TOP_P)
    new = block.Config(1, [0x20000] + [0] * (block.MAX_PEERS - 1), TOP_P)
    write_wait_case("wait_split", pre, new, requests(rng, pre, 1), requests(rng, new, 3), 0,
                    wait=[4, 0, 0, 0], fill=[5, 0, 0, 0], free_peers=(0,))


# ----------------------------------------------------------------------------
# Rounds of random peer counts and bases
# ----------------------------------------------------------------------------

ROUND_PEERS = (7, 16, 3, 9, 1, 12, 5, 2)


def random_bases(rng):
    return [rng.randrange(0, (1 << 18) - SHARD_SIZE) for _ in range(block.MAX_PEERS)]


def rounds(rng):
    """Each round runs a lead request under the peer count in force, drains,
    and writes the next count and bases over the waiting first shard of each
    port. One waiting peer of a round takes a new base, so that its list has
    one alternative, and the others keep theirs."""
    pre = block.Config(ROUND_PEERS[0], random_bases(rng), TOP_P)
    tag = 0
    for number, peers in enumerate(ROUND_PEERS[1:]):
        waiting = [k for k in range(block.NUM_PORTS) if k < pre.peers and k < peers]
        bases = random_bases(rng)
        for k in waiting:
            bases[k] = pre.bases[k]
        free_peers = ()
        if waiting:
            changed = rng.choice(waiting)
            while bases[changed] == pre.bases[changed]:
                bases[changed] = rng.randrange(0, (1 << 18) - SHARD_SIZE)
            free_peers = (changed,)
        new = block.Config(peers, bases, TOP_P)

        wait = [0] * block.NUM_PORTS
        dropped = [None] * block.NUM_PORTS
        for k in range(min(pre.peers, block.NUM_PORTS)):
            if k < peers:
                wait[k] = SHARD_BEATS
            else:
                dropped[k] = random_shard(rng, k, pre.bases[k])
        # One port has only part of its shard in when the registers are written
        if waiting:
            wait[rng.choice(waiting)] = rng.randrange(1, SHARD_BEATS)

        lead = requests(rng, pre, 1)
        main = requests(rng, new, 2)
        tag += write_wait_case(f"wait_round{number}", pre, new, lead, main, tag, wait,
                               dropped=dropped, free_peers=free_peers)
        pre = new


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    directed(random.Random(20261226))
    rounds(random.Random(20261227))


if __name__ == "__main__":
    sys.exit(main())

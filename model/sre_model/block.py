# ----------------------------------------------------------------------------
# block.py            Whole-request model from shards to egress beats
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from . import keys
from . import merge

MAX_PEERS = 16
NUM_PORTS = 4
BEAT_ENTRIES = 8
SHARD_DATA_BEATS = 8
EG_BEATS = 8
TOP_P_ONE = 1 << 21

# ERRORS register bits
ERR_NAN_LOGIT = 0
ERR_INF_LOGIT = 1
ERR_ID_OVERFLOW = 2
ERR_HEADER = 3
ERR_UNSORTED = 4
ERR_CHAIN_TAG = 5
ERR_BAD_STATS = 6
ERR_ZERO_SUM = 7

REGISTER_ID = 0x53524501


@dataclass
class Shard:
    peer: int
    maximum: int
    total: int
    entries: list
    tag_field: int = None
    peer_field: int = None


@dataclass
class Config:
    peers: int = MAX_PEERS
    bases: list = field(default_factory=lambda: [0] * MAX_PEERS)
    top_p: int = TOP_P_ONE


@dataclass
class Result:
    tag: int
    beats: list
    errors: int
    checked: bool
    entries: list


def port_of(peer):
    return peer % NUM_PORTS


def port_peers(port, peers):
    return [p for p in range(port, peers, NUM_PORTS)]


# ----------------------------------------------------------------------------
# Receive beats
# ----------------------------------------------------------------------------

def header_beat(shard, tag):
    tag_field = tag if shard.tag_field is None else shard.tag_field
    peer_field = shard.peer if shard.peer_field is None else shard.peer_field
    data = (tag_field & 0xFF) | ((peer_field & 0xF) << 8)
    data |= (shard.maximum & 0xFFFFFFFF) << 32
    data |= (shard.total & 0xFFFFFFFF) << 64
    return data


def data_beats(shard):
    beats = []
    for b in range(SHARD_DATA_BEATS):
        data = 0
        for e in range(BEAT_ENTRIES):
            logit, index = shard.entries[b * BEAT_ENTRIES + e]
            data |= ((index << 32) | logit) << (64 * e)
        beats.append(data)
    return beats


def shard_beats(shard, tag):
    """Return the shard as (sop, data) beats."""
    return [(1, header_beat(shard, tag))] + [(0, d) for d in data_beats(shard)]


# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

def shard_keys(shard, config):
    events = set()
    out = []
    base = config.bases[shard.peer]
    for logit, index in shard.entries:
        key, key_events = keys.form_key(logit, index, base)
        events |= key_events
        out.append(key)
    return out, events


def header_events(shard, tag):
    events = set()
    if shard.tag_field is not None and shard.tag_field != (tag & 0xFF):
        events.add(keys.EV_HEADER)
    if shard.peer_field is not None and shard.peer_field != shard.peer:
        events.add(keys.EV_HEADER)
    return events


def lane_lists(shards, config, tag):
    """Return (lists sent by each lane, lane events, every shard sorted)."""
    events = set()
    runs_by_lane = [[] for _ in range(NUM_PORTS)]
    sorted_all = True
    for shard in sorted(shards, key=lambda s: s.peer):
        run_keys, key_events = shard_keys(shard, config)
        events |= key_events
        events |= header_events(shard, tag)
        if not merge.is_sorted(run_keys):
            events.add(keys.EV_UNSORTED)
            sorted_all = False
        runs_by_lane[port_of(shard.peer)].append(merge.run_of(run_keys))
    return merge.chain(runs_by_lane), events, sorted_all


# ----------------------------------------------------------------------------
# Normalization and egress
# ----------------------------------------------------------------------------

def normalize(final_list, shards, top_p):
    """Return (egress entries, normalization events) from the norm arithmetic."""
    from . import norm_arith
    return norm_arith.egress_entries(final_list, [(s.maximum, s.total) for s in shards], top_p)


def egress_beats(tag, entries):
    beats = []
    for b in range(EG_BEATS):
        data = 0
        for e in range(BEAT_ENTRIES):
            data |= entries[b * BEAT_ENTRIES + e] << (64 * e)
        beats.append((tag & 0xFF, int(b == EG_BEATS - 1), data))
    return beats


def errors_of(lane_events, norm_events):
    bits = 0
    for event in lane_events:
        bits |= 1 << event
    for event in norm_events:
        bits |= 1 << (ERR_BAD_STATS + event)
    return bits


def request(tag, shards, config):
    """Model one request: shards of peers 0..P-1 to its egress beats."""
    assert sorted(s.peer for s in shards) == list(range(config.peers))
    lists, lane_events, checked = lane_lists(shards, config, tag)
    entries, norm_events = normalize(lists[-1], shards, config.top_p)
    return Result(tag & 0xFF, egress_beats(tag, entries), errors_of(lane_events, norm_events),
                  checked, entries)

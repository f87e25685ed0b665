# ----------------------------------------------------------------------------
# merge.py            Top-64 selection and the lane chain
# ----------------------------------------------------------------------------

from .keys import make_entry

LIST_LEN = 64
NUM_PORTS = 4
EMPTY_ENTRY = 0


def is_sorted(keys):
    return all(keys[i] >= keys[i + 1] for i in range(len(keys) - 1))


def top_list(entries, length=LIST_LEN):
    """Highest entries first, padded with empty entries to the list length."""
    kept = sorted(entries, reverse=True)[:length]
    return kept + [EMPTY_ENTRY] * (length - len(kept))


def merge_two(first, second):
    return top_list(list(first) + list(second))


def run_of(keys):
    return [make_entry(key) for key in keys]


def lane_local(runs):
    """Merge up to four runs as a tree: (0, 1), (2, 3), then the two results."""
    runs = list(runs)
    if not runs:
        return None
    pairs = []
    for i in range(0, len(runs), 2):
        pairs.append(merge_two(runs[i], runs[i + 1]) if i + 1 < len(runs) else top_list(runs[i]))
    while len(pairs) > 1:
        pairs = [merge_two(pairs[0], pairs[1])] + pairs[2:]
    return pairs[0]


def chain(runs_by_lane):
    """Return the list that each lane sends downstream, lane 0 first."""
    upstream = [EMPTY_ENTRY] * LIST_LEN
    sent = []
    for runs in runs_by_lane:
        local = lane_local(runs)
        if local is not None:
            upstream = merge_two(local, upstream)
        sent.append(list(upstream))
    return sent

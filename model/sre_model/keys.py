# ----------------------------------------------------------------------------
# keys.py             Key formation and recovery
# ----------------------------------------------------------------------------

TOKEN_W = 18
KEY_W = 32 + TOKEN_W
ENTRY_W = KEY_W + 1
TOKEN_MASK = (1 << TOKEN_W) - 1

# Lane status events
EV_NAN_LOGIT = 0
EV_INF_LOGIT = 1
EV_ID_OVERFLOW = 2
EV_HEADER = 3
EV_UNSORTED = 4
EV_CHAIN_TAG = 5

# FP32 codes
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_MAX = 0x7F7FFFFF
NEG_MAX = 0xFF7FFFFF

# Ordered values below this come from NaN alone
ORDERED_MIN_NUMBER = 0x00800000


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def ordered(bits):
    if bits & 0x80000000:
        return ~bits & 0xFFFFFFFF
    return bits ^ 0x80000000


def unordered(value):
    if value & 0x80000000:
        return value ^ 0x80000000
    return ~value & 0xFFFFFFFF


def form_key(logit, local_index, base):
    """Return (key, events) for one received entry."""
    events = set()

    if is_nan(logit):
        order = 0
        events.add(EV_NAN_LOGIT)
    else:
        if logit == NEG_ZERO:
            logit = 0
        elif logit == POS_INF:
            logit = POS_MAX
            events.add(EV_INF_LOGIT)
        elif logit == NEG_INF:
            logit = NEG_MAX
            events.add(EV_INF_LOGIT)
        order = ordered(logit)

    token = base + local_index
    if token > TOKEN_MASK:
        events.add(EV_ID_OVERFLOW)
    token &= TOKEN_MASK

    key = (order << TOKEN_W) | (~token & TOKEN_MASK)
    return key, events


def make_entry(key):
    return (1 << KEY_W) | key


def entry_valid(entry):
    return (entry >> KEY_W) & 1


def entry_key(entry):
    return entry & ((1 << KEY_W) - 1)


def key_token(key):
    return ~key & TOKEN_MASK


def key_order(key):
    return key >> TOKEN_W


def key_logit(key):
    """Return the FP32 logit of a key, or None for a NaN entry."""
    order = key_order(key)
    if order < ORDERED_MIN_NUMBER:
        return None
    return unordered(order)

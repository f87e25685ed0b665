# ----------------------------------------------------------------------------
# norm_arith.py       Bit-exact normalization arithmetic
# ----------------------------------------------------------------------------

import math

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

TOKEN_W = 18
KEY_W = 32 + TOKEN_W
TOKEN_MASK = (1 << TOKEN_W) - 1
ORDERED_MIN_NUMBER = 0x00800000

LIST_LEN = 64
BEAT_ENTRIES = 8
EG_BEATS = LIST_LEN // BEAT_ENTRIES

EV_BAD_STATS = 0
EV_ZERO_SUM = 1

PROB_FRAC = 21
PROB_ONE = 1 << PROB_FRAC
PROB_MASK = (1 << 22) - 1

# Logits and maxima as signed fixed point, 22 fraction bits
FIX_FRAC = 22
FIX_W = 38
FIX_MAX = (1 << (FIX_W - 1)) - 1

# Exponent argument d = logit - M, clamped to [-256, 256)
DIFF_W = 31
DIFF_MIN = -(1 << (DIFF_W - 1))
DIFF_MAX = (1 << (DIFF_W - 1)) - 1

# log2(e) as U1.28
LOG2E_FRAC = 28
LOG2E = round(math.log2(math.e) * (1 << LOG2E_FRAC))

# 2^f = T1[f(21:16)] * T2[f(15:10)] * (1 + ln2 * f(9:0))
MANT_FRAC = 22
EXP_HIGH = [round(2.0 ** (i / 64) * (1 << MANT_FRAC)) for i in range(64)]
EXP_MID = [round(2.0 ** (i / 4096) * (1 << MANT_FRAC)) for i in range(64)]
LN2_Q12 = round(math.log(2) * (1 << 12))

# Rescaled sum accumulator: guard bits below the largest sum exponent
SUM_GUARD = 40
ACC_W = 70
TERM_SHIFT_MAX = 127

# Reciprocal: R = floor((2^47 - 1) / Zm), Zm in [2^23, 2^24), R in [2^23, 2^24)
Z_FRAC = 23
RECIP_NUM = (1 << 47) - 1


# ----------------------------------------------------------------------------
# FP32 fields
# ----------------------------------------------------------------------------

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def fp32_sign(bits):
    return (bits >> 31) & 1


def fp32_fields(bits):
    """Return (mantissa with hidden bit, unbiased exponent) of a finite value."""
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0:
        return fraction, -126
    return fraction | (1 << 23), field - 127


def fp32_value(bits):
    mantissa, exponent = fp32_fields(bits)
    value = math.ldexp(mantissa, exponent - 23)
    return -value if fp32_sign(bits) else value


def fp32_to_fixed(bits):
    """Signed fixed point with 22 fraction bits, saturated.

    The magnitude is truncated, and a negative value is its one's complement,
    which lies at most one step below the exact value.
    """
    field = (bits >> 23) & 0xFF
    mantissa = (bits & 0x7FFFFF) | (1 << 23)
    if field == 0:
        magnitude = 0
    else:
        shift = field - 128
        if shift >= 14:
            magnitude = FIX_MAX
        elif shift >= 0:
            magnitude = mantissa << shift
        else:
            magnitude = mantissa >> -shift
    return ~magnitude if fp32_sign(bits) else magnitude


# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------

def unordered(value):
    if value & 0x80000000:
        return value ^ 0x80000000
    return ~value & 0xFFFFFFFF


def recover_key(key):
    """Return (invalid, logit bits, token) of a 50-bit key; NaN keys are invalid."""
    order = (key >> TOKEN_W) & 0xFFFFFFFF
    token = ~key & TOKEN_MASK
    return int(order < ORDERED_MIN_NUMBER), unordered(order), token


def recover(entry):
    """Return (invalid, logit bits, token) of a 51-bit chain entry {valid, key}."""
    invalid, logit, token = recover_key(entry & ((1 << KEY_W) - 1))
    valid = (entry >> KEY_W) & 1
    return int(invalid or not valid), logit, token


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

def clamp_diff(diff):
    return max(DIFF_MIN, min(DIFF_MAX, diff))


def exp_unit(diff):
    """Return (E, k) with exp(diff * 2^-22) ~ E * 2^(k - 22), E in [2^22, 2^23)."""
    t = (diff * LOG2E + (1 << (LOG2E_FRAC - 1))) >> LOG2E_FRAC
    k = t >> MANT_FRAC
    f = t & ((1 << MANT_FRAC) - 1)
    high = EXP_HIGH[(f >> 16) & 0x3F]
    mid = EXP_MID[(f >> 10) & 0x3F]
    low = f & 0x3FF
    product = (high * mid + (1 << 21)) >> MANT_FRAC
    slope = (low * LN2_Q12 + (1 << 9)) >> 10
    value = product + ((product * slope + (1 << 23)) >> 24)
    return value, k


# ----------------------------------------------------------------------------
# Statistics reduction
# ----------------------------------------------------------------------------

def classify(maximum, total):
    """Return (adds, bad) for one statistics record."""
    bad = fp32_is_nan(maximum) or fp32_is_nan(total) or fp32_is_inf(total)
    bad = bad or (fp32_sign(total) and (total & 0x7FFFFFFF) != 0)
    neg_inf = maximum == 0xFF800000
    zero = (total & 0x7FFFFFFF) == 0
    return (not bad) and (not neg_inf) and (not zero), bad


def clamp_max(maximum):
    if maximum == 0x7F800000:
        return 0x7F7FFFFF
    return maximum


def reduce_stats(records):
    """Reduce (max, sum) FP32 records to the list parameters.

    Returns a dict with M (fixed point), recip (R, 24 bits), z_exp (e_z),
    zero_sum and bad_stats.  1/Z ~ R * 2^(-24 - e_z).
    """
    bad_stats = False
    adders = []
    for maximum, total in records:
        adds, bad = classify(maximum, total)
        bad_stats = bad_stats or bad
        if adds:
            adders.append((fp32_to_fixed(clamp_max(maximum)), total))

    result = {"M": 0, "recip": 0, "z_exp": 0, "zero_sum": True, "bad_stats": bad_stats}
    if not adders:
        return result

    m_fix = max(fixed for fixed, _ in adders)
    anchor = max(fp32_fields(total)[1] for _, total in adders)

    acc = 0
    for fixed, total in adders:
        value, k = exp_unit(clamp_diff(fixed - m_fix))
        mantissa, exponent = fp32_fields(total)
        scaled = (mantissa * value + (1 << 21)) >> MANT_FRAC
        shift = min(anchor - exponent - k, TERM_SHIFT_MAX)
        acc += (scaled << SUM_GUARD) >> shift

    result["M"] = m_fix
    if acc == 0:
        return result

    position = acc.bit_length() - 1
    if position >= Z_FRAC:
        z_mant = acc >> (position - Z_FRAC)
    else:
        z_mant = acc << (Z_FRAC - position)
    result["z_exp"] = position + anchor - 23 - SUM_GUARD
    result["recip"] = RECIP_NUM // z_mant
    result["zero_sum"] = False
    return result


# ----------------------------------------------------------------------------
# Probabilities
# ----------------------------------------------------------------------------

def probability(value, k, recip, z_exp):
    """U1.21 probability from exp = value * 2^(k-22) and 1/Z = recip * 2^(-24-z_exp)."""
    top = (value * recip) >> 22
    shift = z_exp + 3 - k
    if shift <= 2:
        return PROB_ONE
    if shift >= 26:
        return 0
    return min(((top >> (shift - 1)) + 1) >> 1, PROB_ONE)


def egress_entries(entries, records, top_p):
    """Return (64 egress entries, set of events) for one list."""
    params = reduce_stats(records)
    events = set()
    if params["bad_stats"]:
        events.add(EV_BAD_STATS)
    if params["zero_sum"]:
        events.add(EV_ZERO_SUM)

    out = []
    carry = 0
    for entry in entries:
        invalid, logit, token = recover(entry)
        if invalid or params["zero_sum"]:
            prob = 0
        else:
            diff = clamp_diff(fp32_to_fixed(logit) - params["M"])
            value, k = exp_unit(diff)
            prob = probability(value, k, params["recip"], params["z_exp"])
        flag = int(carry < top_p)
        carry += prob
        cumulative = min(carry, PROB_ONE)
        word = token | (flag << 18) | (invalid << 19) | (prob << 20) | (cumulative << 42)
        out.append(word)
    return out, events


def egress_beats(entries):
    beats = []
    for b in range(EG_BEATS):
        data = 0
        for e in range(BEAT_ENTRIES):
            data |= entries[b * BEAT_ENTRIES + e] << (64 * e)
        beats.append(data)
    return beats


def normalize(records, keys64, top_p):
    """Return {'beats', 'entries', 'events'} for 64 chain entries of one tag.

    records: (max, sum) FP32 bit patterns of the P peers, any order.
    keys64: 64 chain entries of 51 bits ({valid, key}), highest first.
    top_p: U1.21.
    """
    assert len(keys64) == LIST_LEN
    entries, events = egress_entries(keys64, records, top_p)
    return {"beats": egress_beats(entries), "entries": entries, "events": events}


def unpack(word):
    """Fields of one 64-bit egress entry."""
    return {
        "token": word & TOKEN_MASK,
        "top_p": (word >> 18) & 1,
        "invalid": (word >> 19) & 1,
        "prob": (word >> 20) & PROB_MASK,
        "cumulative": (word >> 42) & PROB_MASK,
    }


def error_bound():
    """Largest absolute error of one probability against exact arithmetic.

    It holds for logits and maxima below 2^15 in magnitude, Z of at least 1
    and every contributing sum below 2^30.  It is the sum, in units of 2^-22,
    of the logit conversion (1), the exponent rounding and log2(e) constant
    (0.5), the exponential tables and products (1.6), the same three for Z
    with its maxima, terms, mantissa and reciprocal (4.3), the product of E
    and 1/Z (0.5) and the final rounding (1).
    """
    return 9.0 * 2.0 ** -22

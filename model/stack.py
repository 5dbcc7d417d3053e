# ============================================================================
# stack.py
# Stack extraction and hop reduction
# ============================================================================

from dataclasses import dataclass

MAX_HOPS = 8
BEAT_BYTES = 64
WINDOW_BYTES = 2 * BEAT_BYTES
NO_SAMPLE = 0xFFFF
SAMPLE_MAX = 0xFFFE
TIME_SHIFT = 10
TIME_MASK = 0x7FFF

LAT_BIT = 13
OCC_BIT = 12
UTIL_BIT = 8

MASK_UTIL = 0b001
MASK_OCC = 0b010
MASK_LAT = 0b100


@dataclass(frozen=True)
class Header:
    offset: int
    hops: int
    bitmap: int
    dest: int
    path: int
    time: int


@dataclass(frozen=True)
class Record:
    dest: int
    path: int
    mask: int
    util: int
    occ: int
    lat: int
    time: int


def saturate(value):
    return min(value, SAMPLE_MAX)


def popcount(value):
    return bin(value).count("1")


def hop_length(bitmap):
    return 4 * popcount(bitmap & 0xFFFF)


def word_index(bitmap, bit):
    return popcount((bitmap & 0xFFFF) >> (bit + 1))


def field_mask(bitmap):
    mask = 0
    if bitmap >> UTIL_BIT & 1:
        mask |= MASK_UTIL
    if bitmap >> OCC_BIT & 1:
        mask |= MASK_OCC
    if bitmap >> LAT_BIT & 1:
        mask |= MASK_LAT
    return mask


def stored_time(ingress_ns):
    return (ingress_ns >> TIME_SHIFT) & TIME_MASK


# Checks
def malformed_reason(header, beats, max_hops=MAX_HOPS):
    if header.hops == 0:
        return "hops_zero"
    if header.hops > max_hops:
        return "hops_over_max"
    if header.bitmap & 0xFFFF == 0:
        return "bitmap_zero"
    end = header.offset + header.hops * hop_length(header.bitmap)
    if end > WINDOW_BYTES:
        return "window_overrun"
    if beats == 1 and end > BEAT_BYTES:
        return "one_beat_overrun"
    if beats == 2 and end <= BEAT_BYTES:
        return "two_beat_short"
    return None


# Field samples of one hop
def hop_samples(window, start, bitmap):
    def word(bit):
        at = start + 4 * word_index(bitmap, bit)
        return int.from_bytes(window[at:at + 4], "big")

    util = saturate(word(UTIL_BIT)) if bitmap >> UTIL_BIT & 1 else NO_SAMPLE
    occ = saturate(word(OCC_BIT) & 0xFFFFFF) if bitmap >> OCC_BIT & 1 else NO_SAMPLE
    lat = saturate(word(LAT_BIT)) if bitmap >> LAT_BIT & 1 else NO_SAMPLE
    return util, occ, lat


def reduce_hops(samples, mask):
    util = max(s[0] for s in samples) if mask & MASK_UTIL else NO_SAMPLE
    occ = max(s[1] for s in samples) if mask & MASK_OCC else NO_SAMPLE
    lat = saturate(sum(s[2] for s in samples)) if mask & MASK_LAT else NO_SAMPLE
    return util, occ, lat


def extract(header, beat0, beat1=None, max_hops=MAX_HOPS):
    """Return a Record, or the malformed reason as a string."""
    beats = 1 if beat1 is None else 2
    reason = malformed_reason(header, beats, max_hops)
    if reason:
        return reason

    window = bytes(beat0) + bytes(beat1 if beat1 is not None else bytes(BEAT_BYTES))
    length = hop_length(header.bitmap)
    samples = [hop_samples(window, header.offset + h * length, header.bitmap)
               for h in range(header.hops)]
    mask = field_mask(header.bitmap)
    util, occ, lat = reduce_hops(samples, mask)
    return Record(header.dest & 0x1FF, header.path & 7, mask, util, occ, lat,
                  stored_time(header.time))


# Beat protocol
def split_beats(cycles):
    """Group per-cycle beats into stacks.

    Each cycle is a dict with valid, last, data (64 bytes) and the header
    fields. Returns (header, beat0, beat1, reason) for each stack, with reason
    set for a beat-protocol error.
    """
    stacks = []
    i = 0
    while i < len(cycles):
        beat = cycles[i]
        if not beat.get("valid"):
            i += 1
            continue
        header = Header(beat["offset"], beat["hops"], beat["bitmap"],
                        beat["dest"], beat["path"], beat["time"])
        if beat["last"]:
            stacks.append((header, beat["data"], None, None))
            i += 1
            continue
        follow = cycles[i + 1] if i + 1 < len(cycles) else {"valid": 0}
        if not follow.get("valid"):
            stacks.append((header, beat["data"], None, "missing_beat1"))
            i += 1
        elif not follow["last"]:
            stacks.append((header, beat["data"], follow["data"], "beat1_not_last"))
            i += 2
        else:
            stacks.append((header, beat["data"], follow["data"], None))
            i += 2
    return stacks


# Beat construction for directed cases
def build_window(offset, hop_words, fill=0xEE):
    window = bytearray([fill] * WINDOW_BYTES)
    at = offset
    for hop in hop_words:
        for word in hop:
            for byte in word.to_bytes(4, "big"):
                if at < WINDOW_BYTES:
                    window[at] = byte
                at += 1
    return bytes(window[:BEAT_BYTES]), bytes(window[BEAT_BYTES:])


def beat_value(data):
    """512-bit pipe_data value with byte 0 in bits 511:504."""
    return int.from_bytes(bytes(data), "big")

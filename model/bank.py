# ============================================================================
# bank.py
# Metric bank entry update, score and sweep decisions
# ============================================================================

from dataclasses import dataclass, replace

from model.stack import MASK_LAT, MASK_OCC, MASK_UTIL, NO_SAMPLE, TIME_MASK

WRAP = 1 << 15
HALF_WRAP = 1 << 14
AGE_CLAMP = 1 << 13
DEFAULT_WEIGHTS = (0x20,) * 16
DEFAULT_SHIFTS = (0, 1, 2)
DEFAULT_AGE_LIMIT = 0x1FFF


@dataclass(frozen=True)
class Entry:
    valid: int = 0
    time: int = 0
    lat: int = 0
    occ: int = 0
    util: int = 0

    def pack(self):
        return (self.valid << 63 | (self.time & TIME_MASK) << 48
                | self.lat << 32 | self.occ << 16 | self.util)

    @staticmethod
    def unpack(word):
        return Entry(word >> 63 & 1, word >> 48 & TIME_MASK, word >> 32 & 0xFFFF,
                     word >> 16 & 0xFFFF, word & 0xFFFF)


# Addressing
def entry_index(dest, path):
    return (dest & 0x7F) << 3 | (path & 7)


def macro_of(index):
    return index & 3


def row_of(index):
    return index >> 2


# Average
def weight_index(elapsed):
    if elapsed == 0:
        return 0
    return min(elapsed.bit_length(), 15)


def blend(old, sample, weight):
    # Python's >> on a negative product floors, as the arithmetic shift does
    return old + ((weight * (sample - old)) >> 8)


def update_entry(old, record, weights=DEFAULT_WEIGHTS):
    if old.valid:
        diff = (record.time - old.time) % WRAP
        if diff >= HALF_WRAP:
            elapsed, time = 0, old.time
        else:
            elapsed, time = diff, record.time
    else:
        elapsed, time = 0, record.time
    weight = weights[weight_index(elapsed)]

    def field(present, old_value, sample):
        if not present:
            return old_value if old.valid else NO_SAMPLE
        if not old.valid or old_value == NO_SAMPLE:
            return sample
        return blend(old_value, sample, weight)

    return Entry(1, time,
                 field(record.mask & MASK_LAT, old.lat, record.lat),
                 field(record.mask & MASK_OCC, old.occ, record.occ),
                 field(record.mask & MASK_UTIL, old.util, record.util))


# Score
def score(entry, shifts=DEFAULT_SHIFTS):
    shift_util, shift_occ, shift_lat = shifts
    penalty = (entry.util >> shift_util) + (entry.occ >> shift_occ) + (entry.lat >> shift_lat)
    raw = 255 - min(255, penalty >> 8)
    return max(1, raw)


# Sweep
def age(entry_time, now):
    value = (now - entry_time) % WRAP
    return 0 if value >= HALF_WRAP else value


def sweep_decision(entry, now, ageout_enable=False, age_limit=DEFAULT_AGE_LIMIT):
    """Return (action, new entry) with action ageout, clamp or none."""
    if not entry.valid:
        return "none", entry
    entry_age = age(entry.time, now)
    if ageout_enable and entry_age > age_limit:
        return "ageout", replace(entry, valid=0)
    if entry_age >= AGE_CLAMP:
        return "clamp", replace(entry, time=(now - AGE_CLAMP) % WRAP)
    return "none", entry


class Bank:
    def __init__(self):
        self.entries = {}

    def read(self, dest, path):
        return self.entries.get(entry_index(dest, path), Entry())

    def write(self, dest, path, entry):
        self.entries[entry_index(dest, path)] = entry

# ============================================================================
# top.py
# Crossbar ownership and score shard best-path pick
# ============================================================================


def owner(dest):
    return (dest >> 7) & 3


def best_path(scores):
    """Highest score wins, lowest path on a tie; all zero gives (0, 0)."""
    best = 0
    for path in range(1, 8):
        if scores[path] > scores[best]:
            best = path
    return best, scores[best]


def row_word(scores):
    return sum((value & 0xFF) << (8 * path) for path, value in enumerate(scores))


class Shard:
    def __init__(self, index):
        self.index = index
        self.rows = {}
        self.reports = 0

    def apply(self, local_dest, path, value):
        row = self.rows.setdefault(local_dest, [0] * 8)
        row[path] = value
        self.reports += 1
        best, best_score = best_path(row)
        return (self.index << 7 | local_dest), best, best_score

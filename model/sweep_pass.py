# ============================================================================
# sweep_pass.py
# Slot-level estimate of the typical sweep pass
# ============================================================================

import argparse
import random

MACROS = 4
ROWS = 256
SWEEP_WAIT = 16


def pass_cycles(load, seed):
    """Cycles for one pass with no age-outs, updates on random macros."""
    rng = random.Random(seed)
    rows = [0] * MACROS
    skips = [0] * MACROS
    pointer = 0
    slot = 0
    last_issue = -2
    last_update = False

    while min(rows) < ROWS:
        update_macro = rng.randrange(MACROS) if rng.random() < load else None
        macro = pointer

        if rows[macro] >= ROWS:
            pointer = (pointer + 1) % MACROS
        elif slot - last_issue >= 2:
            # A macro at its wait is swept in a forced slot after a slot that
            # took an update; otherwise the round-robin stays on it
            if skips[macro] >= SWEEP_WAIT and last_update:
                update_macro = None
            # A cancelled operation is no issue, so the next slot may try again
            if update_macro == macro:
                if skips[macro] < SWEEP_WAIT:
                    skips[macro] += 1
                    pointer = (pointer + 1) % MACROS
            else:
                rows[macro] += 1
                skips[macro] = 0
                last_issue = slot
                pointer = (macro + 1) % MACROS
        last_update = update_macro is not None
        slot += 1

    return 2 * slot


def main(argv=None):
    parser = argparse.ArgumentParser(description="Estimate the typical sweep pass")
    parser.add_argument("--load", type=float, default=0.5, help="updates per slot")
    parser.add_argument("--runs", type=int, default=20)
    args = parser.parse_args(argv)

    results = [pass_cycles(args.load, seed) for seed in range(args.runs)]
    print(f"load {args.load:.2f} updates per slot: mean {sum(results) / len(results):.0f} cycles, "
          f"range {min(results)} to {max(results)}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())

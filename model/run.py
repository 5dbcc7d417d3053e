# ============================================================================
# run.py
# Runs one directed case through the reference model
# ============================================================================

import argparse
import json
import sys

from model.bank import (DEFAULT_AGE_LIMIT, DEFAULT_SHIFTS, DEFAULT_WEIGHTS, Bank,
                        score, sweep_decision, update_entry)
from model.stack import (BEAT_BYTES, MAX_HOPS, Header, beat_value, build_window,
                         extract, hop_length, stored_time)
from model.top import Shard, owner

COUNTER_NAMES = ("stacks", "records", "malformed", "updates", "ageouts")


def number(value):
    if isinstance(value, str):
        return int(value.replace("_", ""), 0)
    return int(value)


class Block:
    def __init__(self, config):
        self.weights = list(DEFAULT_WEIGHTS)
        self.shifts = DEFAULT_SHIFTS
        self.age_limit = DEFAULT_AGE_LIMIT
        self.ageout_enable = False
        self.max_hops = number(config.get("max_hops", MAX_HOPS))
        self.banks = [Bank() for _ in range(4)]
        self.shards = [Shard(d) for d in range(4)]
        self.counters = [dict.fromkeys(COUNTER_NAMES, 0) for _ in range(4)]
        self.lines = []
        self.configure(config)

    def configure(self, config):
        if "weights" in config:
            self.weights = [number(w) & 0xFF for w in config["weights"]]
            if len(self.weights) != 16:
                raise ValueError("weights needs 16 values")
        if "score_shift" in config:
            self.shifts = tuple(number(s) & 0x1F for s in config["score_shift"])
        if "age_limit" in config:
            self.age_limit = number(config["age_limit"]) & 0x1FFF
        if "ageout_enable" in config:
            self.ageout_enable = bool(number(config["ageout_enable"]))

    def emit(self, text):
        self.lines.append(text)

    # Score into the shard of partition d
    def report(self, part, local_dest, path, value):
        self.emit(f"score     part={part} dest=0x{local_dest:02x} path={path} value={value}")
        dest, best, best_score = self.shards[part].apply(local_dest, path, value)
        self.emit(f"report    port={part} dest=0x{dest:03x} path={best} score={best_score}")

    def entry_line(self, part, dest, path, entry):
        self.emit(f"entry     part={part} dest=0x{dest:03x} path={path} valid={entry.valid} "
                  f"time=0x{entry.time:04x} lat=0x{entry.lat:04x} occ=0x{entry.occ:04x} "
                  f"util=0x{entry.util:04x}")

    def stack(self, event, show_beats):
        pipe = number(event.get("pipe", 0))
        header = Header(number(event.get("offset", 0)), number(event["hops"]),
                        number(event["bitmap"]), number(event["dest"]),
                        number(event["path"]), number(event["time"]))
        hop_words = [[number(w) for w in hop] for hop in event.get("hop_words", [])]
        beat0, beat1 = build_window(header.offset, hop_words, number(event.get("fill", 0xEE)))
        last = [number(x) for x in event.get("last", self.default_last(header))]

        self.counters[pipe]["stacks"] += 1
        if show_beats:
            self.emit(f"beat      pipe={pipe} beat=0 last={last[0]} data=0x{beat_value(beat0):0128x}")
            if len(last) > 1:
                self.emit(f"beat      pipe={pipe} beat=1 last={last[1]} data=0x{beat_value(beat1):0128x}")

        if last == [0]:
            result = "missing_beat1"
        elif last == [0, 0]:
            result = "beat1_not_last"
        else:
            result = extract(header, beat0, beat1 if len(last) == 2 else None, self.max_hops)
        if isinstance(result, str):
            self.counters[pipe]["malformed"] += 1
            self.emit(f"malformed pipe={pipe} reason={result}")
            return

        record = result
        self.counters[pipe]["records"] += 1
        self.emit(f"record    pipe={pipe} dest=0x{record.dest:03x} path={record.path} "
                  f"mask=0b{record.mask:03b} util=0x{record.util:04x} occ=0x{record.occ:04x} "
                  f"lat=0x{record.lat:04x} time=0x{record.time:04x}")

        part = owner(record.dest)
        bank = self.banks[part]
        entry = update_entry(bank.read(record.dest, record.path), record, self.weights)
        bank.write(record.dest, record.path, entry)
        self.counters[part]["updates"] += 1
        self.entry_line(part, record.dest, record.path, entry)
        self.report(part, record.dest & 0x7F, record.path, score(entry, self.shifts))

    @staticmethod
    def default_last(header):
        end = header.offset + header.hops * hop_length(header.bitmap)
        return [1] if end <= BEAT_BYTES else [0, 1]

    def sweep(self, event):
        dest, path = number(event["dest"]), number(event["path"])
        now = stored_time(number(event["timestamp"]))
        part = owner(dest)
        bank = self.banks[part]
        action, entry = sweep_decision(bank.read(dest, path), now, self.ageout_enable,
                                       self.age_limit)
        self.emit(f"sweep     part={part} dest=0x{dest:03x} path={path} now=0x{now:04x} "
                  f"action={action}")
        if action == "none":
            return
        bank.write(dest, path, entry)
        self.entry_line(part, dest, path, entry)
        if action == "ageout":
            self.counters[part]["ageouts"] += 1
            self.report(part, dest & 0x7F, path, 0)

    def finish(self):
        for part, counts in enumerate(self.counters):
            fields = " ".join(f"{name}={counts[name]}" for name in COUNTER_NAMES)
            self.emit(f"counters  part={part} {fields} reports={self.shards[part].reports}")


def run_case(case, show_beats=False):
    block = Block(case.get("config", {}))
    for event in case["events"]:
        if "stack" in event:
            block.stack(event["stack"], show_beats)
        elif "sweep" in event:
            block.sweep(event["sweep"])
        elif "config" in event:
            block.configure(event["config"])
        else:
            raise ValueError(f"unknown event {sorted(event)}")
    block.finish()
    return block.lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a case through the reference model")
    parser.add_argument("case", help="case file (JSON)")
    parser.add_argument("--beats", action="store_true", help="also print the pipe beats")
    parser.add_argument("--check", action="store_true",
                        help="compare with the case's expected lines and fail on a difference")
    args = parser.parse_args(argv)

    with open(args.case) as handle:
        case = json.load(handle)
    lines = run_case(case, args.beats)
    print("\n".join(lines))

    if args.check:
        expected = case.get("expected")
        if expected is None:
            print("no expected lines in the case", file=sys.stderr)
            return 1
        if lines != expected:
            print("differs from the expected lines", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

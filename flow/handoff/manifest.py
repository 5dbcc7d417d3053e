#!/usr/bin/env python3
# ============================================================================
# manifest.py
# List the hand-off files of one revision
# ============================================================================
"""usage: manifest.py FOLDER REVISION PERIOD_PS SOURCE=COPY... -- CHECK_LOG...

Writes FOLDER/MANIFEST.txt: the revision, the databases that the views were
made from (each flow result with the size and SHA-256 of the copy that was
read), every file in FOLDER with its size and SHA-256, and the summary lines
of the read-back checks.
"""

import datetime
import hashlib
import pathlib
import sys

CONTENTS = [
    ("dargaville.gds", "merged layout of the top, partitions and kit cells included"),
    ("dargaville.lef", "abstract of the top"),
    ("dargaville_slow.lib", "timing view of the top, SS 0.63 V 100 C, func mode"),
    ("dargaville_typical.lib", "timing view of the top, TT, func mode"),
    ("dargaville_fast.lib", "timing view of the top, FF, func mode"),
    ("dargaville.v", "final netlist of the top"),
    ("telemetry_pipe.v", "final netlist of the partition"),
    ("dargaville_func.sdc", "constraints, func mode"),
    ("dargaville_shift.sdc", "constraints, shift mode"),
]
for level in ("dargaville", "telemetry_pipe"):
    for corner in ("slow", "typical", "fast"):
        CONTENTS.append((f"{level}_{corner}.spef", f"parasitics of {level}, {corner} corner"))

# Revisions with spare cells add their maps
SPARE_MAPS = [
    ("dargaville_spares.csv", "spare cells of the top: instance, cell, group, clock, place"),
    ("telemetry_pipe_spares.csv", "spare cells of the partition: instance, cell, group, clock, place"),
]


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def main(argv):
    if len(argv) < 5 or "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    folder, revision, period = pathlib.Path(argv[1]), argv[2], argv[3]
    sources = [pair.split("=", 1) for pair in argv[4:split]]
    if any(len(pair) != 2 for pair in sources):
        sys.exit("manifest.py: sources are given as SOURCE=COPY")
    logs = [pathlib.Path(name) for name in argv[split + 1:]]

    present = {path.name for path in folder.iterdir() if path.name != "MANIFEST.txt"}
    contents = CONTENTS + [entry for entry in SPARE_MAPS if entry[0] in present]
    missing = [name for name, _ in contents if name not in present]
    if missing:
        sys.exit(f"manifest.py: {folder}: missing {' '.join(missing)}")
    unlisted = sorted(present - {name for name, _ in contents})
    if unlisted:
        sys.exit(f"manifest.py: {folder}: files not in the hand-off list: {' '.join(unlisted)}")

    lines = [
        f"Dargaville-INT hand-off, revision {revision.upper()}",
        f"Core clock clk: {period} ps in func mode, 10 ns in shift mode",
        "APB clock pclk: 10 ns in both modes",
        "",
        "Made from (copies taken at the start of the run)",
        f"  {'Flow result':<34} {'Bytes':>12}  {'SHA-256':<64}  Copied",
    ]
    for source, copy in sources:
        copy = pathlib.Path(copy)
        lines.append(f"  {source:<34} {copy.stat().st_size:>12,}  {digest(copy)}  {stamp(copy)}")

    lines += ["", "Files", f"  {'File':<28} {'Bytes':>12}  {'SHA-256':<64}  Contents"]
    total = 0
    for name, description in contents:
        path = folder / name
        size = path.stat().st_size
        total += size
        lines.append(f"  {name:<28} {size:>12,}  {digest(path)}  {description}")
    lines.append(f"  {'total':<28} {total:>12,}")

    lines += ["", "Read-back checks"]
    for log in logs:
        for line in log.read_text().splitlines():
            if line.startswith("CHECK "):
                lines.append("  " + line[len("CHECK "):])

    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)

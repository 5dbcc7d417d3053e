#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content stamp of a flow stage's inputs
# ============================================================================
"""Write a hash of file contents and settings, touching the stamp only on change.

usage: stamp.py STAMP [FILE ...] [-- WORD ...]

Make compares the stamp's date, so a stage reruns only when the content of
its inputs or its settings changed, not when a file was merely rewritten.
"""

import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    rest = argv[2:]
    if "--" in rest:
        split = rest.index("--")
        files, words = rest[:split], rest[split + 1:]
    else:
        files, words = rest, []

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name}: no such file")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)

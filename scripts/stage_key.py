#!/usr/bin/env python3
"""Stage key from input content"""

import hashlib
import pathlib
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stage_key.py KEY_FILE [FILE ...] [-- SETTING ...]")
    key_path = pathlib.Path(argv[1])
    words = argv[2:]
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]
    else:
        files, settings = words, []

    # List every input with its digest, then every setting
    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage key: input {name} is missing")
        lines.append(f"file {name} {file_digest(path)}")
    lines.extend(f"setting {word}" for word in settings)
    text = "\n".join(lines) + "\n"

    # Rewrite the key only when it changes, so that make follows content, not dates
    old = key_path.read_text() if key_path.is_file() else None
    if old == text:
        return
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(text)
    print(f"stage key: {key_path.stem} inputs changed")


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3
"""Write a stage key: the sha256 of its input files and settings.

The key file is rewritten only when the digest changes, so make sees a new
date only when some input's content or a setting has changed.
"""
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py KEY [NAME=VALUE ...] [FILE ...]")
    key = Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not Path(item).exists():
            lines.append(item)
            digest.update(b"setting\0" + item.encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: input {item} is missing")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {item}")
        digest.update(b"file\0" + item.encode() + b"\0" + file_digest.encode())
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()

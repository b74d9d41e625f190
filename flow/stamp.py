#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes, so that make
reruns a stage on a changed input and never on a new date alone."""
import hashlib
import os
import sys


# Name build outputs from the build folder, so that a build folder can be moved
def relative_name(item):
    out = os.environ.get("FLOW_OUT", "").rstrip("/")
    if out and item.startswith(out + "/"):
        return "$FLOW_OUT/" + item[len(out) + 1:]
    return item


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [--setting NAME=VALUE ...]")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    lines = []
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            digest.update(item.encode())
            lines.append(f"setting {item}")
            continue
        if not os.path.isfile(item):
            sys.exit(f"stamp: missing input {item}")
        file_digest = hashlib.sha256()
        with open(item, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                file_digest.update(block)
        name = relative_name(item)
        digest.update(name.encode() + b"\0" + file_digest.digest())
        lines.append(f"{file_digest.hexdigest()}  {name}")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as file:
            old = file.read()
    name = os.path.basename(stamp)
    if old == text:
        print(f"stamp: {name} unchanged")
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as file:
        file.write(text)
    print(f"stamp: {name} inputs changed")


if __name__ == "__main__":
    main()

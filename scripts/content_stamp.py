#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="hash a stage's inputs into a stamp file")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[], help="a NAME=VALUE that the stage depends on")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for setting in arguments.setting:
        digest.update(f"setting {setting}\n".encode())
    for path in arguments.inputs:
        if not path.is_file():
            sys.exit(f"content_stamp: missing input {path}")
        digest.update(f"file {path}\n".encode())
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    # The stamp keeps its date while the content is the same, so make redoes a stage only on new content.
    if arguments.stamp.is_file() and arguments.stamp.read_text() == text:
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="design description of the patched copy, its paths under the copy")
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    copy = arguments.copy.rstrip("/")
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"eco_design: missing file {path}")
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()

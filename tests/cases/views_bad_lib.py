#!/usr/bin/env python3
import pathlib
import re
import sys

# A copy of a written timing model with out_valid's clock-to-output 30 ps late, which the views
# check must find.
SHIFT = 30.0


def main():
    source, target = (pathlib.Path(name) for name in sys.argv[1:3])
    text = source.read_text()
    start = text.index('pin("out_valid")')
    end = text.index("\n    pin(", start + 1)
    block = text[start:end]

    def later(found):
        values = ",".join(f"{float(value) + SHIFT:g}" for value in found.group(2).split(","))
        return f"{found.group(1)}{values}\""

    moved, count = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*values\(")([^"]+)"', later, block)
    moved = re.sub(r'(\\\n ")([^"]+)"', later, moved)
    if count == 0:
        sys.exit(f"views_bad_lib: no clock-to-output table at out_valid in {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + moved + text[end:])
    print(f"views_bad_lib: {count} tables at out_valid moved {SHIFT:g} ps later, in {target}")


if __name__ == "__main__":
    main()

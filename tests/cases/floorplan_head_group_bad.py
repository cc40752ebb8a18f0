#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a placed DEF with the head holds of two streams on different lanes swapped.")
    parser.add_argument("def_path")
    parser.add_argument("out", help="DEF to write")
    parser.add_argument("--streams", nargs=2, type=int, default=[7, 8])
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()

    # Both head holds keep their master and orientation, so that only their groups are wrong.
    places = {}
    for stream in args.streams:
        pattern = re.compile(r"(- g_stream\\\[%d\\\]\.u_head_hold\.u_head_store\.u_macro fakeram7_256x32 \+ \w+ )(\( -?\d+ -?\d+ \) \w+)" % stream)
        match = pattern.search(text)
        if not match:
            sys.exit(f"floorplan_head_group_bad: no head hold of stream {stream} in {args.def_path}")
        places[stream] = (pattern, match.group(2))
    first, second = args.streams
    for stream, other in ((first, second), (second, first)):
        pattern, _ = places[stream]
        text = pattern.sub(lambda match: match.group(1) + places[other][1], text, count=1)
    print(f"floorplan_head_group_bad: head holds of streams {first} and {second} swapped")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

# A routed DEF whose last head hold has its clock pin taken off the gated clock net, so that no tree
# reaches it. The clock trees measurement must fail on that pin.
HEAD_HOLD = re.compile(r"^\s*- (g_stream\\\[(\d+)\\\]\.u_head_hold\.u_head_store\.u_macro) fakeram7_256x32 ", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a routed DEF with one head hold's clock pin left unconnected.")
    parser.add_argument("def_path")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()

    heads = [(int(found.group(2)), found.group(1)) for found in HEAD_HOLD.finditer(text)]
    if not heads:
        sys.exit(f"clock_trees_unclocked_macro: no head hold in {args.def_path}")
    stream, name = max(heads)
    connection = f" ( {name} clk )"
    if text.count(connection) != 1:
        sys.exit(f"clock_trees_unclocked_macro: {name} clk is on {text.count(connection)} nets, not one")
    with open(args.out, "w") as handle:
        handle.write(text.replace(connection, ""))
    print(f"clock_trees_unclocked_macro: the head hold of stream {stream} has no clock net")


if __name__ == "__main__":
    main()

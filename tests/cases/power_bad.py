#!/usr/bin/env python3
import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a power check's output folder.")
    parser.add_argument("folder")
    parser.add_argument("out")
    args = parser.parse_args()
    report = os.path.join(args.folder, "report.json")
    instances = os.path.join(args.folder, "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.isfile(path):
            sys.exit(f"power_bad: {path} does not exist")

    # The instance table cut in the middle of a row
    cut = os.path.join(args.out, "cut_row")
    os.makedirs(os.path.join(cut, "power"), exist_ok=True)
    shutil.copy(report, cut)
    with open(instances) as source, open(os.path.join(cut, "power", "instances.tsv"), "w") as copy:
        for number, line in enumerate(source):
            if number == 1000:
                copy.write("\t".join(line.split("\t")[:3]) + "\n")
                break
            copy.write(line)

    # The report alone, without the instance table
    alone = os.path.join(args.out, "no_instances")
    os.makedirs(alone, exist_ok=True)
    shutil.copy(report, alone)


if __name__ == "__main__":
    main()

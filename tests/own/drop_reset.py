#!/usr/bin/env python3
import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="the RTL folder")
    parser.add_argument("output", help="the folder of the copy")
    parser.add_argument("--file", default="top/record_merge.sv")
    parser.add_argument("--line", default="out_valid <= 1'b0;", help="the reset assignment to remove")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.output, ignore_errors=True)
    shutil.copytree(arguments.rtl, arguments.output)
    path = os.path.join(arguments.output, arguments.file)
    with open(path) as file:
        lines = file.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == arguments.line]
    if len(found) != 1:
        print(f"{arguments.line!r} is in {path} {len(found)} times, once expected")
        return 1
    del lines[found[0]]
    with open(path, "w") as file:
        file.writelines(lines)
    print(f"{path}: removed {arguments.line!r} from line {found[0] + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

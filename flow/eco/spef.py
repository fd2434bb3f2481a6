#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description="a SPEF file without the nets that an edit touched")
    parser.add_argument("spef")
    parser.add_argument("nets", help="file of net names to leave out, one a line")
    parser.add_argument("existing", help="table of the nets that the layout holds, a name first on each line")
    parser.add_argument("out")
    args = parser.parse_args()
    leave_out = {plain(line.strip()) for line in open(args.nets) if line.strip()}
    existing = {plain(line.split("\t")[0].rstrip("\n")) for line in open(args.existing) if line.strip()}
    names = {}
    kept = dropped = 0
    skipping = False
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = plain(names.get(token, token))
                skipping = name in leave_out or name not in existing
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif line.startswith("*") and not skipping and line[1:2].isdigit() and kept == 0 and dropped == 0:
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = name
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit(f"{args.spef}: no net read")
    print(f"{args.out}: {kept} nets kept, {dropped} left out, of which {len(leave_out)} were named")


if __name__ == "__main__":
    main()

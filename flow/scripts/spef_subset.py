#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_subset.py  A SPEF without the nets that an ECO changed
# ------------------------------------------------------------------
#
# Usage: spef_subset.py SPEF NET_LIST OUTPUT
#
# Copies SPEF to OUTPUT and leaves out the *D_NET section of every net
# named in NET_LIST (one name a line, as the database spells it, escapes
# included). The routed ECO reads the result back after each repair, so
# that every net whose pins did not change has its sign-off parasitics
# again, while the changed nets keep their placement estimates. Names of
# both files are compared with their escapes removed. Until eco-p14b the
# list's names were compared as the database spells them
# (beat_data\[236\]), so no changed bus bit was left out. Exits with 1 on
# a file that does not parse.

import os
import sys

# Sections that end the name map
MAP_ENDS = ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE", "*D_NET", "*R_NET")


def unescape(name):
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        else:
            out.append(char)
    return "".join(out)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_subset.py SPEF NET_LIST OUTPUT")
    spef_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as handle:
        dropped_names = {unescape(line.strip()) for line in handle if line.strip()}

    name_map = {}
    sections = 0
    dropped = 0
    skipping = False
    in_map = False
    with open(spef_path) as src, open(out_path + ".tmp", "w") as dst:
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith(MAP_ENDS):
                in_map = False
            if in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"spef_subset: unparsed name map line: {line.rstrip()}")
                name_map[fields[0]] = unescape(fields[1])
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_subset: unparsed net line: {line.rstrip()}")
                name = name_map.get(fields[1], unescape(fields[1]))
                sections += 1
                skipping = name in dropped_names
                if skipping:
                    dropped += 1
            if not skipping:
                dst.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if skipping:
        sys.exit("spef_subset: the last *D_NET section has no *END")
    if sections == 0:
        sys.exit(f"spef_subset: no *D_NET section in {spef_path}")
    os.replace(out_path + ".tmp", out_path)
    print(f"spef_subset: {sections - dropped} of {sections} nets kept, {dropped} left out")


if __name__ == "__main__":
    main()

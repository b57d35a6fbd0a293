#!/usr/bin/env python3
# Usage: power_names.py NETLIST SPEF OUT_NETLIST OUT_SPEF OUT_PHYSICAL

import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
PORT_BIT = re.compile(r"[A-Za-z_][A-Za-z0-9_]*\[[0-9]+\]$")
ESCAPED = re.compile(r"\\(\S+)(?=\s)")
PHYSICAL = re.compile(r"\s*(\w+)\s+(\S+)\s*\(\s*\)\s*;\s*$")


def plain_name(name, taken):
    base = re.sub(r"[^A-Za-z0-9_]", "_", name)
    if not re.match(r"[A-Za-z_]", base):
        base = "n" + base
    new = base
    suffix = 0
    while new in taken:
        suffix += 1
        new = f"{base}_{suffix}"
    taken.add(new)
    return new


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST
# Flattened names keep '/', '.', '[' and '$', and the SAIF reader splits
# instance scopes on '/'. Every escaped name becomes letters, digits and '_',
# and the SPEF gets the same names. Cells without pins (fill and taps) are
# dropped, since they have neither activity nor a Liberty view.
def rename_netlist(source, target, physical_list):
    with open(source) as stream:
        text = stream.read()
    taken = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", ESCAPED.sub(" ", text)))
    names = {}

    def replace(match):
        old = match.group(1)
        if old not in names:
            names[old] = plain_name(old, taken)
        return names[old]

    physical = {}
    kept = []
    for line in text.splitlines(keepends=True):
        found = PHYSICAL.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire"):
            physical[found.group(1)] = physical.get(found.group(1), 0) + 1
            continue
        kept.append(line)
    with open(target, "w") as output:
        output.write(ESCAPED.sub(replace, "".join(kept)))
    with open(physical_list, "w") as output:
        output.writelines(f"{master}\n" for master in sorted(physical))
    return names, taken, sum(physical.values())


# PARASITICS
# Only the name map holds instance and net names, and ports keep theirs.
def rename_spef(source, target, names, taken):
    renamed = 0
    missing = 0
    in_map = False
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"\*[A-Z]", line):
                in_map = False
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    raw = fields[1]
                    if not (PLAIN.match(raw) or PORT_BIT.match(raw)):
                        name = unescape(raw)
                        if name in names:
                            line = f"{fields[0]} {names[name]}\n"
                            renamed += 1
                        else:
                            names[name] = plain_name(name, taken)
                            line = f"{fields[0]} {names[name]}\n"
                            missing += 1
            output.write(line)
    return renamed, missing


def main():
    netlist, spef, out_netlist, out_spef, out_physical = sys.argv[1:6]
    names, taken, physical = rename_netlist(netlist, out_netlist, out_physical)
    renamed, missing = rename_spef(spef, out_spef, names, taken)
    print(f"power_names: {netlist}, {len(names)} names made plain, {physical} cells without pins left out")
    print(f"power_names: {spef}, {renamed} names renamed, {missing} not in the netlist")


if __name__ == "__main__":
    main()

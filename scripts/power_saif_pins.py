#!/usr/bin/env python3
# Usage: power_saif_pins.py NET_SAIF PIN_SAIF TOP_NETLIST PARTITION_NETLIST

import re
import sys

TOP = "lemhi_dpd"
PARTITION = "dpd_branch"
PARTITIONS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def read_saif(path):
    """Header fields and the nets of every scope, keyed by the scope path."""
    with open(path) as stream:
        items = tokens(stream.read())
    header = {}
    scopes = {}
    path_stack = []
    position = 0
    while position < len(items):
        item = items[position]
        if item == "(" and position + 1 < len(items):
            keyword = items[position + 1]
            if keyword in ("DURATION", "TIMESCALE"):
                end = items.index(")", position)
                header[keyword] = " ".join(items[position + 2:end])
                position = end + 1
                continue
            if keyword == "INSTANCE":
                path_stack.append(items[position + 2])
                scopes.setdefault("/".join(path_stack), {})
                position += 3
                continue
            if keyword == "NET":
                position += 2
                nets = scopes["/".join(path_stack)]
                while items[position] == "(":
                    name = items[position + 1].replace("\\", "")
                    position += 2
                    states = {}
                    while items[position] == "(":
                        states[items[position + 1]] = int(items[position + 2])
                        position += 4
                    nets[name] = states
                    position += 1
                position += 1
                continue
            if keyword == "SAIFILE":
                position += 2
                continue
            end = items.index(")", position)
            position = end + 1
            continue
        if item == ")":
            if path_stack:
                path_stack.pop()
        position += 1
    return header, scopes


def read_cells(path):
    """Cell instances of each module: (instance, cell, [(pin, net)])."""
    with open(path) as stream:
        text = stream.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        cells = []
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = []
            for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){},]*?)\s*\)", found.group(3)):
                if value.startswith("{"):
                    # A macro's bus pin, most significant bit first
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    connections += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                elif value:
                    connections.append((pin, value))
            cells.append((found.group(2), found.group(1), connections))
        modules[match.group(1)] = cells
    return modules


def states_text(states):
    return " ".join(f"({state} {states[state]})" for state in ("T0", "T1", "TX", "TC") if state in states)


# OpenSTA's read_saif annotates only the pins of the instance that a scope
# names, so the nets of a module scope reach no cell. Each cell instance gets
# a scope of its own, with its net's counts on every connected pin. The caller
# closes the scope.
def write_scope(output, name, indent, nets, cells, skip, counts):
    output.write(f"{indent}(INSTANCE {name}\n")
    if nets:
        output.write(f"{indent} (NET\n")
        for net, states in nets.items():
            escaped = net.replace("[", "\\[").replace("]", "\\]")
            output.write(f"{indent}  ({escaped} {states_text(states)})\n")
        output.write(f"{indent} )\n")
    for instance, cell, pins in cells:
        if cell in skip:
            continue
        entries = [(pin, nets[net]) for pin, net in pins if net in nets]
        counts[0] += len(entries)
        counts[1] += len(pins) - len(entries)
        if not entries:
            continue
        output.write(f"{indent} (INSTANCE {instance}\n{indent}  (NET\n")
        for pin, states in entries:
            output.write(f"{indent}   ({pin} {states_text(states)})\n")
        output.write(f"{indent}  )\n{indent} )\n")


def main():
    net_saif, pin_saif, top_netlist, partition_netlist = sys.argv[1:5]
    header, scopes = read_saif(net_saif)
    top_cells = read_cells(top_netlist)[TOP]
    partition_cells = read_cells(partition_netlist)[PARTITION]
    dut = "lemhi_tb/dut"
    if dut not in scopes:
        sys.exit(f"power_saif_pins: no scope {dut} in {net_saif}")
    counts = [0, 0]
    with open(pin_saif, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        timescale = re.match(r"(\d+)\s*(\w+)", header["TIMESCALE"])
        output.write(f"(TIMESCALE {timescale.group(1)} {timescale.group(2)})\n")
        output.write(f"(DURATION {header['DURATION']})\n")
        output.write("(INSTANCE lemhi_tb\n")
        write_scope(output, "dut", " ", scopes[dut], top_cells, {PARTITION}, counts)
        for partition in PARTITIONS:
            scope = f"{dut}/{partition}"
            if scope not in scopes:
                sys.exit(f"power_saif_pins: no scope {scope} in {net_saif}")
            write_scope(output, partition, "  ", scopes[scope], partition_cells, set(), counts)
            output.write("  )\n")
        output.write(" )\n)\n)\n")
    print(f"power_saif_pins: {counts[0]} pins given their net's activity, {counts[1]} on nets without activity")


if __name__ == "__main__":
    main()

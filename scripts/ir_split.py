#!/usr/bin/env python3
# Usage: ir_split.py dpd_branch=RUN_FOLDER lemhi_dpd=RUN_FOLDER [spread=FIGURES]
#
# With spread=, the top's figure for each rail is that of the spread model of
# scripts/ir_top_spread.sh (its figures.tsv), which spreads each partition's
# current over the partition's supply straps where signoff's ir check puts it
# in at the partition's centre; signoff's figure is printed beside it.

import hashlib
import json
import os
import re
import sys

SHARES = {"dpd_branch": 1.0, "lemhi_dpd": 2.0}
LIMIT = 3.0

failures = []


def fail(text):
    print(f"ir_split: FAIL {text}")
    failures.append(text)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# DROP OF ONE LEVEL
# The figure is signoff's static drop of each rail, from the items of its ir
# check. A run on another database than the one now in the build folder no
# longer describes the design.
def level_drops(level, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{level}, no signoff report {path}")
        return None
    with open(path) as stream:
        report = json.load(stream)
    if report.get("top") != level:
        fail(f"{level}, {path} is a run of {report.get('top')}")
        return None
    for database, recorded in report.get("inputs", {}).items():
        if database.endswith(".odb"):
            if not os.path.isfile(database):
                fail(f"{level}, the run's database {database} is gone")
            elif digest(database) != recorded:
                fail(f"{level}, {database} has changed since the run in {folder}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{level}, the run in {folder} has no ir check")
        return None
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"([0-9.]+) %", item.get("text", ""))
        if found and figure:
            drops[found.group(1)] = float(figure.group(1))
    if not drops:
        fail(f"{level}, no drop figure in the ir check of {path}")
        return None
    return drops


def spread_drops(path, tool):
    if not os.path.isfile(path):
        fail(f"lemhi_dpd, no spread figures {path}")
        return None
    drops = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["rail", "model", "drop_pct"]:
        fail(f"lemhi_dpd, {path} has no header rail, model, drop_pct")
        return None
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unparsed line in {path}: {line}")
            continue
        net, model, pct = fields
        try:
            value = float(pct)
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
            continue
        if model == "spread":
            drops[net] = value
    for net in sorted(tool or {}):
        if net not in drops:
            fail(f"lemhi_dpd, {path} has no spread figure for {net}")
        else:
            print(f"ir_split: lemhi_dpd {net} signoff {tool[net]:.3f}%, spread model {drops[net]:.3f}%")
    return drops or None


def judge(level, drops):
    share = SHARES[level]
    for net, drop in sorted(drops.items()):
        if drop > share:
            fail(f"{level} {net} {drop:.3f}% above its share of {share:.0f}%")
        else:
            print(f"ir_split: {level} {net} {drop:.3f}% within its share of {share:.0f}%")


def main():
    folders = {}
    spread = None
    for argument in sys.argv[1:]:
        level, _, folder = argument.partition("=")
        if level == "spread" and folder:
            spread = folder
            continue
        if level not in SHARES or not folder:
            sys.exit(f"ir_split: unknown argument {argument}")
        folders[level] = folder
    for level in SHARES:
        if level not in folders:
            fail(f"no run folder given for {level}")

    drops = {level: level_drops(level, folder) for level, folder in folders.items()}
    if spread is not None and drops.get("lemhi_dpd"):
        drops["lemhi_dpd"] = spread_drops(spread, drops["lemhi_dpd"])
    for level in SHARES:
        if drops.get(level):
            judge(level, drops[level])

    # SUM
    # A partition's cells see the top's drop at its pins plus their own.
    if all(drops.get(level) for level in SHARES):
        for net in sorted(drops["dpd_branch"]):
            if net not in drops["lemhi_dpd"]:
                fail(f"lemhi_dpd has no figure for {net}")
                continue
            total = drops["dpd_branch"][net] + drops["lemhi_dpd"][net]
            print(f"ir_split: {net} {total:.3f}% in all (limit {LIMIT:.0f}%)")
            if total > LIMIT:
                fail(f"{net} {total:.3f}% above {LIMIT:.0f}%")

    if failures:
        sys.exit(1)
    print("ir_split: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the [power] sources of a sign-off configuration: both ends of each met5 strap of the supply nets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict


def fail(message):
    sys.exit(f"power_sources: {message}")


def special_wires(path, nets):
    """DEF units, the die box and {net: [(layer, width, x0, y0, x1, y1)]} of the two-point special wires."""
    units, die, wires = None, None, defaultdict(list)
    with open(path) as stream:
        text = stream.read()
    if match := re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M):
        units = int(match[1])
    if match := re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M):
        die = tuple(map(int, match.groups()))
    if units is None or die is None:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    section = re.search(r"^\s*SPECIALNETS\b.*?;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    for statement in section[1].split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        if net not in nets:
            continue
        # each ROUTED or NEW segment: layer, width, optional + SHAPE, then its points
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", segment)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if not head or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires[net].append((head[1], int(head[2]), int(x0), int(y0), int(x1), int(y1)))
    return units, die, wires


def strap_ends(wires, layer, die, reach):
    """West and east feed points {y: [(x, y)]} of the horizontal straps on the layer that reach the die's sides."""
    rows = defaultdict(list)
    for on, width, x0, y0, x1, y1 in wires:
        if on == layer and y0 == y1 and x0 != x1 and width > 0:
            rows[(y0, width)].append((min(x0, x1), max(x0, x1)))
    ends = {}
    for (y, width), spans in sorted(rows.items()):
        # collinear pieces that touch make one strap
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        points = []
        if merged[0][0] - die[0] <= reach:
            points.append((merged[0][0] + width // 2, y))
        if die[2] - merged[-1][1] <= reach:
            points.append((merged[-1][1] - width // 2, y))
        if points:
            ends[y] = points
    return ends


def listed_sources(path):
    """{net: {(layer, x, y)}} of the [power] sources of a sign-off configuration, rounded to the nanometre."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    return {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in points} for net, points in sources.items()}


def compare(generated, path, feed):
    """Fails unless the configuration's sources equal the generated ones, or are absent where every strap is fed."""
    listed = listed_sources(path)
    if feed == "whole-straps":
        if listed:
            fail(f"{path} lists feed points for {', '.join(sorted(listed))}, but the level feeds every strap over its length")
        print(f"power_sources: {path} lists no feed points, so sign-off feeds every strap over its length")
        return
    failures = 0
    for net, points in generated.items():
        found = listed.get(net, set())
        missing, stale = points - found, found - points
        if missing or stale:
            failures += 1
            example = sorted(stale or missing)[0]
            print(f"power_sources: {net} in {path}: {len(stale)} points not on the floorplan, {len(missing)} of its "
                  f"{len(points)} points missing (first: {example[0]} at {example[1]:.3f}, {example[2]:.3f} um)")
        else:
            print(f"power_sources: {net} in {path}: all {len(points)} points as on the floorplan")
    for net in sorted(set(listed) - set(generated)):
        failures += 1
        print(f"power_sources: {path} lists feed points for {net}, which the floorplan does not feed")
    if failures:
        fail(f"{path} does not match the floorplan; run make power-sources and copy its [power] table")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--nets", nargs="+", default=["VPWR", "VGND"])
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="largest distance in um between a strap's end and the die side that it feeds from")
    parser.add_argument("--source-name", help="the DEF's name in the generated comment (default: DEF as given)")
    parser.add_argument("--compare", metavar="CONFIG",
                        help="compare with the [power] sources of a sign-off configuration instead of writing them")
    parser.add_argument("--feed", choices=["strap-ends", "whole-straps"], default="strap-ends",
                        help="how the level is fed: at the strap ends as listed, or over every strap (none listed)")
    args = parser.parse_args()

    units, die, wires = special_wires(args.def_file, set(args.nets))
    reach = round(args.reach * units)
    lines = []
    generated = {}
    for net in args.nets:
        if not wires.get(net):
            fail(f"{net} has no special wiring in {args.def_file}")
        ends = strap_ends(wires[net], args.layer, die, reach)
        if not ends:
            fail(f"{net} has no {args.layer} strap that reaches the west or east side of the die within {args.reach:g} um")
        sides = {("west" if x - die[0] < die[2] - x else "east") for points in ends.values() for x, _ in points}
        if sides != {"west", "east"}:
            fail(f"{net} has {args.layer} straps only on the {' and '.join(sorted(sides))} side")
        generated[net] = {(args.layer, round(x / units, 3), round(y / units, 3))
                          for points in ends.values() for x, y in points}
        count = sum(len(points) for points in ends.values())
        lines.append(f"# {net}: {len(ends)} straps, {count} points")
        lines.append(f"sources.{net} = [")
        for y, points in sorted(ends.items()):
            lines.append("    " + ", ".join(f'["{args.layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in points) + ",")
        lines.append("]")

    if args.compare:
        compare(generated, args.compare, args.feed)
        return

    name = args.source_name or args.def_file
    print(f"# feed points at both ends of every {args.layer} strap on the die's west and east sides, written by")
    print(f"# scripts/power_sources.py from {name}")
    print("[power]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

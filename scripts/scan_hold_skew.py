#!/usr/bin/env python3
"""Hold buffers on the scan paths against the clock skew and hold slack that a timing table gives each SI pin."""

import argparse
import math
import statistics
from collections import Counter, defaultdict

import layout_data
from layout_data import CheckError

# Capture minus launch arrival, ps
BINS = [(None, -10), (-10, 0), (0, 10), (10, 20), (20, 40), (40, None)]


def bin_label(low, high):
    if low is None:
        return f"below {high}"
    if high is None:
        return f"{low} and up"
    return f"{low} to {high}"


def read_hold_buffers(path):
    """Hold buffers on each end pin, from the added-cell table."""
    buffers = Counter()
    with layout_data.opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:10] != ["instance", "master", "kind", "detail", "stage", "start", "start_unit", "end_unit",
                           "ends", "end_pins"]:
            raise CheckError(f"{path}: not a table of added cells")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, 10 expected")
            if fields[2] != "hold repair":
                continue
            for pin in fields[9].split():
                if pin != "...":
                    buffers[pin] += 1
    if not buffers:
        raise CheckError(f"{path}: no hold buffer")
    return buffers


def read_timing(path):
    """Clock arrival of every register clock pin and the worst hold path of every endpoint, in ps."""
    arrivals = {}
    holds = {}
    with layout_data.opened(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    raise CheckError(f"{path}:{number}: unparsed sink row")
                arrivals[fields[2]] = float(fields[3]) * 1e3
            elif fields[0] == "slack" and fields[1:3] == ["min", "hold"]:
                if len(fields) != 7:
                    raise CheckError(f"{path}:{number}: unparsed hold row")
                holds[fields[5]] = (float(fields[4]) * 1e3, fields[6])
    if not arrivals or not holds:
        raise CheckError(f"{path}: no clock arrivals or no hold slacks")
    return arrivals, holds


def read_locations(path):
    """Placed origin of every component of a DEF, um."""
    locations = {}
    units = None
    inside = False
    with layout_data.opened(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and "(" in words:
                at = words.index("(")
                locations[layout_data.clean(words[1])] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
    if units is None or not locations:
        raise CheckError(f"{path}: no units or no placed component")
    return locations


def launch_kind(startpoint):
    if "/" not in startpoint:
        return "port"
    return "lockup latch" if startpoint.startswith("scan_lockup_") else "flop"


def read_delays(path):
    """Slack and hold-buffer delay at each scan-in pin, in ps, from scripts/scan_hold_delay.tcl."""
    delays = {}
    with layout_data.opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ps", "hold_buffers", "hold_delay_ps"]:
            raise CheckError(f"{path}: not a table of hold-buffer delays")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise CheckError(f"{path}:{number}: {len(fields)} fields, 5 expected")
            if fields[2] == "none":
                continue
            delays[fields[0].replace("\\", "")] = (fields[1], float(fields[2]), int(fields[3]), float(fields[4]))
    return delays


def without_buffers(delays, margin):
    """Rows of slack estimated without the hold buffers, and the buffers a margin would still need."""
    rows = []
    for start in ("flop", "lockup latch"):
        paths = [(slack, buffers, delay) for startpoint, slack, buffers, delay in delays.values()
                 if buffers and launch_kind(startpoint) == start]
        if not paths:
            continue
        estimates = [slack - delay for slack, _, delay in paths]
        needed = [0, 0]
        for slack, buffers, delay in paths:
            for index, target in enumerate((0.0, margin)):
                needed[index] += min(buffers, math.ceil(max(0.0, target - (slack - delay)) / (delay / buffers)))
        rows.append([start, len(paths), sum(buffers for _, buffers, _ in paths),
                     f"{statistics.median(delay / buffers for _, buffers, delay in paths):.1f}",
                     sum(1 for value in estimates if value < 0), sum(1 for value in estimates if 0 <= value < margin),
                     sum(1 for value in estimates if value >= margin), *needed])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="added-cell table of scripts/added_cells.py")
    parser.add_argument("--timing", required=True, help="timing table with clock sinks and hold slacks of one corner")
    parser.add_argument("--delays", help="hold-buffer delays of scripts/scan_hold_delay.tcl, for the estimate without them")
    parser.add_argument("--margin", type=float, default=15.0, help="hold margin of the flow's repair, ps")
    parser.add_argument("--def", dest="placed", help="placed DEF, for the distance from launch to capture")
    args = parser.parse_args()

    buffers = read_hold_buffers(args.cells)
    arrivals, holds = read_timing(args.timing)

    groups = defaultdict(list)
    unresolved = []
    for endpoint, (slack, startpoint) in holds.items():
        if not endpoint.endswith("/SI"):
            continue
        start = launch_kind(startpoint)
        if start == "port":
            groups[("port", "-")].append((slack, buffers[endpoint]))
            continue
        launch, _, launch_pin = startpoint.rpartition("/")
        capture = endpoint.rpartition("/")[0]
        if launch_pin not in ("QN", "Q") or f"{launch}/CLK" not in arrivals or f"{capture}/CLK" not in arrivals:
            unresolved.append(f"{startpoint} to {endpoint}")
            continue
        skew = arrivals[f"{capture}/CLK"] - arrivals[f"{launch}/CLK"]
        for low, high in BINS:
            if (low is None or skew >= low) and (high is None or skew < high):
                groups[(start, bin_label(low, high))].append((slack, buffers[endpoint]))
                break

    header = ["launch", "skew ps", "SI pins", "buffered", "hold buffers", "worst unbuffered", "median unbuffered",
              "worst buffered", "median buffered"]
    rows = []
    order = [(start, bin_label(low, high)) for start in ("flop", "lockup latch") for low, high in BINS]
    for start, label in order + [("port", "-")]:
        paths = groups.get((start, label))
        if not paths:
            continue
        plain = [slack for slack, count in paths if count == 0]
        buffered = [slack for slack, count in paths if count > 0]
        rows.append([start, label, len(paths), len(buffered), sum(count for _, count in paths),
                     f"{min(plain):+.1f}" if plain else "-", f"{statistics.median(plain):+.1f}" if plain else "-",
                     f"{min(buffered):+.1f}" if buffered else "-",
                     f"{statistics.median(buffered):+.1f}" if buffered else "-"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    if args.placed:
        locations = read_locations(args.placed)
        distances = []
        for endpoint, (_, startpoint) in holds.items():
            if endpoint.endswith("/SI") and launch_kind(startpoint) != "port":
                launch = locations.get(startpoint.rpartition("/")[0])
                capture = locations.get(endpoint.rpartition("/")[0])
                if launch is None or capture is None:
                    unresolved.append(f"{startpoint} to {endpoint} not in {args.placed}")
                    continue
                distances.append(abs(launch[0] - capture[0]) + abs(launch[1] - capture[1]))
        distances.sort()
        if distances:
            print("")
            print(f"Launch to capture, um, {len(distances)} SI pins: median {statistics.median(distances):.1f}, "
                  f"90% within {distances[int(0.9 * len(distances))]:.1f}, "
                  f"99% within {distances[int(0.99 * len(distances))]:.1f}, largest {distances[-1]:.1f}")

    if args.delays:
        delays = read_delays(args.delays)
        header = ["launch", "SI pins", "hold buffers", "ps a buffer", "below 0", f"0 to {args.margin:g}",
                  f"{args.margin:g} and up", "needed for 0", f"needed for {args.margin:g}"]
        rows = without_buffers(delays, args.margin)
        if not rows:
            print(f"scan hold skew: FAIL (no buffered scan-in pin in {args.delays})")
            return 1
        print("")
        print("Buffered SI pins by slack estimated without their hold buffers (slack less their cell delay), ps")
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        print("  ".join(title.ljust(width) for title, width in zip(header, widths)))
        for row in rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        ports = sum(1 for startpoint, _, buffers, _ in delays.values() if buffers and launch_kind(startpoint) == "port")
        print(f"{ports} buffered SI pins launched from a port left out")

    if unresolved:
        print(f"scan hold skew: FAIL ({len(unresolved)} SI paths without both clock arrivals, such as {unresolved[0]})")
        return 1
    print(f"scan hold skew: {sum(len(paths) for paths in groups.values())} SI pins")
    return 0


if __name__ == "__main__":
    layout_data.run("scan hold skew", main)

#!/usr/bin/env python3
"""Flow against sign-off slack on the worst endpoints, by path class."""

import argparse
import math
import os
import sys

MEMORY_MASTER = "fakeram_256x128"
SIDES = {"max": "setup", "min": "hold"}
CHECKS = {
    "max": {"setup", "output setup", "recovery"},
    "min": {"hold", "output hold", "removal"},
}
CLASSES = ["port", "memory", "scan", "register"]


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_signoff(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    ends = {"max": {}, "min": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]]:
                    raise ValueError
                slack = float(fields[4])
                if not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed slack row: {line.rstrip()}")
            endpoint = plain(fields[5])
            if endpoint in ends[fields[1]]:
                raise ReadError(f"{path}:{number}: endpoint {endpoint} listed twice")
            ends[fields[1]][endpoint] = (slack, plain(fields[6]))
    for side in ends:
        if not ends[side]:
            raise ReadError(f"{path}: no {SIDES[side]} slack rows")
    return ends


def read_flow(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    header = "mode corner side check endpoint endpoint_master startpoint startpoint_master slack_ns".split()
    ends = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise ReadError(f"{path}:1: not a flow slack dump")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                mode, corner, side, check, endpoint, end_master, startpoint, start_master, slack = fields
                if side not in CHECKS or check not in CHECKS[side] or not endpoint or not startpoint:
                    raise ValueError
                slack = float(slack)
                if not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed row: {line.rstrip()}")
            view = ends.setdefault((mode, corner), {"max": {}, "min": {}})
            endpoint = plain(endpoint)
            if endpoint in view[side]:
                raise ReadError(f"{path}:{number}: endpoint {endpoint} listed twice")
            view[side][endpoint] = (slack, plain(startpoint), end_master, start_master)
    return ends


def path_class(endpoint, end_master, start_master):
    if start_master == "port" or end_master == "port":
        return "port"
    if MEMORY_MASTER in (end_master, start_master):
        return "memory"
    if endpoint.endswith("/SI"):
        return "scan"
    return "register"


def statistics(deltas):
    return {
        "count": len(deltas),
        "min": min(deltas),
        "max": max(deltas),
        "mean": sum(deltas) / len(deltas),
        "optimism": max(0.0, -min(deltas)),
    }


def hold_target(rows, signoff, flow, margin_ps):
    """Smallest whole ps of flow hold slack at which every compared end, repaired to it with its difference
    kept, would leave margin_ps at sign-off, and the ends now below it"""
    optimism = max([0.0] + [-row["delta_ps"] for row in rows])
    target = max(math.floor(margin_ps), math.ceil(round(margin_ps + optimism, 6)))
    if target > 100:
        return None, None
    return target, sum(1 for name in signoff if name in flow and 1e3 * flow[name][0] < target)


def compare(mode, corner, side, signoff, flow, worst, expected_only, margin_ps):
    flow_only = [name for name in flow if name not in signoff]
    explained = {name for name in flow_only if mode in expected_only and flow[name][1] in expected_only[mode]}
    unexplained = len(flow_only) - len(explained)
    signoff_only = [name for name in signoff if name not in flow]

    chosen = sorted(signoff, key=lambda name: signoff[name][0])[:worst]
    by_flow = sorted((name for name in flow if name not in explained), key=lambda name: flow[name][0])
    chosen = list(dict.fromkeys(chosen + by_flow[:worst]))
    rows = []
    missing = 0
    for name in chosen:
        if name not in signoff or name not in flow:
            missing += 1
            continue
        flow_slack, startpoint, end_master, start_master = flow[name]
        signoff_slack, signoff_start = signoff[name]
        rows.append({
            "endpoint": name,
            "startpoint": startpoint,
            "signoff_startpoint": signoff_start,
            "class": path_class(name, end_master, start_master),
            "flow_ps": 1e3 * flow_slack,
            "signoff_ps": 1e3 * signoff_slack,
            "delta_ps": 1e3 * (signoff_slack - flow_slack),
        })
    return {
        "mode": mode,
        "corner": corner,
        "side": side,
        "signoff_ends": len(signoff),
        "flow_ends": len(flow),
        "signoff_only": len(signoff_only),
        "flow_only": unexplained,
        "explained": len(explained),
        "chosen": len(chosen),
        "missing": missing,
        "rows": rows,
        "target": hold_target(rows, signoff, flow, margin_ps) if side == "min" and margin_ps is not None else None,
    }


def format_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(headers, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="slack dump of the flow's timer")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--views", default="func:SS,func:FF,shift:SS,shift:FF",
                        help="mode and corner pairs to compare")
    parser.add_argument("--worst", type=int, default=300, help="worst ends taken from each list")
    parser.add_argument("--max-unmatched", type=float, default=0.5,
                        help="largest share, in percent, of the ends of either list that the other lacks")
    parser.add_argument("--expected-flow-only", action="append", default=[], metavar="MODE:STARTPOINT",
                        help="flow-only ends from this startpoint are expected in this mode")
    parser.add_argument("--hold-margin", type=float,
                        help="hold slack in ps that every end must keep at sign-off; the report gives the flow target")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pairs", help="every compared end, as tab-separated rows")
    args = parser.parse_args()

    expected_only = {}
    for item in args.expected_flow_only:
        mode, _, startpoint = item.partition(":")
        expected_only.setdefault(mode, set()).add(startpoint)

    views = [tuple(item.split(":")) for item in args.views.split(",")]
    try:
        flow = read_flow(args.flow)
        results = []
        for mode, corner in views:
            signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"))
            if (mode, corner) not in flow:
                raise ReadError(f"{args.flow}: no {mode} {corner} ends")
            for side in ("max", "min"):
                results.append(compare(mode, corner, side, signoff[side], flow[(mode, corner)][side],
                                       args.worst, expected_only, args.hold_margin))
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    lines = ["Sign-off minus flow slack, ps, on the worst ends of either list", ""]
    faults = []
    match_rows = []
    for result in results:
        name = f"{result['mode']} {result['corner']} {SIDES[result['side']]}"
        for kind in ("signoff_only", "flow_only"):
            total = result["signoff_ends"] if kind == "signoff_only" else result["flow_ends"] - result["explained"]
            share = 100.0 * result[kind] / max(total, 1)
            if share > args.max_unmatched:
                faults.append(f"{name}: {result[kind]} of {total} ends ({share:.2f}%) are in one list only "
                              f"({'sign-off' if kind == 'signoff_only' else 'flow'} only), above {args.max_unmatched}%")
        if result["missing"]:
            faults.append(f"{name}: {result['missing']} of the {result['chosen']} worst ends are in one list only")
        match_rows.append([name, result["signoff_ends"], result["flow_ends"], result["explained"],
                           result["signoff_only"], result["flow_only"], result["chosen"]])
    lines += format_table(["view", "sign-off ends", "flow ends", "flow, expected only", "sign-off only",
                           "flow only", "compared"], match_rows)
    lines.append("")

    table = []
    for result in results:
        name = f"{result['mode']} {result['corner']} {SIDES[result['side']]}"
        groups = [("all", result["rows"])] + [(kind, [row for row in result["rows"] if row["class"] == kind])
                                              for kind in CLASSES]
        for kind, rows in groups:
            if not rows:
                continue
            stats = statistics([row["delta_ps"] for row in rows])
            worst_flow = min(row["flow_ps"] for row in rows)
            worst_signoff = min(row["signoff_ps"] for row in rows)
            table.append([name, kind, stats["count"], f"{stats['min']:+.1f}", f"{stats['max']:+.1f}",
                          f"{stats['mean']:+.1f}", f"{stats['optimism']:.1f}", f"{worst_flow:+.1f}",
                          f"{worst_signoff:+.1f}"])
    lines += format_table(["view", "class", "ends", "min", "max", "mean", "flow optimism", "worst flow",
                           "worst sign-off"], table)
    lines.append("")

    lines.append("Largest flow optimism in each view")
    for result in results:
        if not result["rows"]:
            continue
        row = min(result["rows"], key=lambda row: row["delta_ps"])
        lines.append(f"{result['mode']} {result['corner']} {SIDES[result['side']]}: {row['endpoint']} from "
                     f"{row['startpoint']}, flow {row['flow_ps']:+.1f}, sign-off {row['signoff_ps']:+.1f}")
    lines.append("")

    if args.hold_margin is not None:
        lines.append(f"Flow hold target for {args.hold_margin:.1f} ps at sign-off on every compared end, if a repaired end "
                     "keeps its difference")
        for result in results:
            if result["target"] is None:
                continue
            target, below = result["target"]
            name = f"{result['mode']} {result['corner']}"
            if target is None:
                lines.append(f"{name}: none up to 100 ps")
            else:
                lines.append(f"{name}: {target} ps, {below} ends below it in the flow")
        lines.append("")

    if args.pairs:
        with open(args.pairs, "w") as handle:
            columns = ["mode", "corner", "side", "class", "endpoint", "startpoint", "signoff_startpoint",
                       "flow_ps", "signoff_ps", "delta_ps"]
            handle.write("\t".join(columns) + "\n")
            for result in results:
                for row in result["rows"]:
                    values = [result["mode"], result["corner"], SIDES[result["side"]], row["class"], row["endpoint"],
                              row["startpoint"], row["signoff_startpoint"], f"{row['flow_ps']:.2f}",
                              f"{row['signoff_ps']:.2f}", f"{row['delta_ps']:.2f}"]
                    handle.write("\t".join(values) + "\n")

    if faults:
        lines += [f"FAIL: {fault}" for fault in faults]
    else:
        lines.append(f"PASS: every view matched within {args.max_unmatched}% of its ends")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of one design, by layer."""

import argparse
import re
import sys


class ReadError(Exception):
    pass


LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")


def read_nets(path, section):
    """Each net of a NETS or SPECIALNETS section as its wiring: a sorted
    tuple of segments, each the words of one ROUTED/FIXED/COVER/NEW run."""
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    nets = {}
    declared = None
    inside = False
    statement = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if len(words) == 3 and words[0] == section and words[2] == ";":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise ReadError(f"{path}:{number}: unterminated net in {section}")
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise ReadError(f"{path}:{number}: unparsed statement in {section}")
                nets[statement[1]] = wiring(statement[2:-1])
                statement = []
        else:
            raise ReadError(f"{path}: no complete {section} section")
    if declared != len(nets):
        raise ReadError(f"{path}: {section} declares {declared} nets and holds {len(nets)}")
    return nets


def wiring(words):
    segments = []
    current = None
    for word in words + ["+"]:
        if word in ("+", "NEW"):
            if current:
                segments.append(tuple(current))
            current = None
            if word == "NEW":
                current = []
            continue
        if word in ("ROUTED", "FIXED", "COVER") and current is None:
            current = []
            continue
        if current is not None:
            current.append(word)
    return tuple(sorted(segments))


def layers(segments):
    found = set()
    for segment in segments:
        for word in segment:
            if LAYER.match(word):
                found.add(word)
    return found


def compare(start, final):
    changed = {}
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before == after:
            continue
        if before is None:
            kind = "added"
        elif after is None:
            kind = "removed"
        else:
            kind = "rewired"
        old = set(before or ())
        new = set(after or ())
        changed[name] = (kind, sorted(layers(old ^ new)))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--expect", help="file of the nets that may change, one a line; any other fails")
    parser.add_argument("--report", help="write the changed nets here")
    args = parser.parse_args()

    try:
        start = read_nets(args.start, "NETS")
        final = read_nets(args.final, "NETS")
        start_special = read_nets(args.start, "SPECIALNETS")
        final_special = read_nets(args.final, "SPECIALNETS")
        expected = None
        if args.expect:
            try:
                with open(args.expect) as handle:
                    expected = {line.strip() for line in handle if line.strip()}
            except OSError as error:
                raise ReadError(f"cannot read {args.expect}: {error.strerror}")
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    changed = compare(start, final)
    special = compare(start_special, final_special)
    by_layer = {}
    lines = []
    for name, (kind, touched) in changed.items():
        for layer in touched:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        lines.append(f"{kind:8s} {name}  {' '.join(touched)}")
    for name, (kind, touched) in special.items():
        lines.append(f"{kind:8s} {name} (special)  {' '.join(touched)}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"signal nets: {len(start)} before, {len(final)} after, {len(changed)} with other wiring")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in
                                   sorted(by_layer.items(), key=lambda item: (len(item[0]), item[0]))))
    print(f"special nets with other wiring: {len(special)}")

    if expected is None:
        return 0
    unexpected = sorted(set(changed) - expected)
    if special:
        print(f"FAIL: the supply wiring changed on {', '.join(sorted(special))}")
        return 1
    if unexpected:
        print(f"FAIL: {len(unexpected)} nets changed that the edit did not touch: {', '.join(unexpected[:20])}")
        return 1
    print(f"PASS: only the {len(changed)} nets that the edit touched changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

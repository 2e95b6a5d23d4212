#!/usr/bin/env python3
"""Puts the wiring of the nets that the ECO routed into the edited DEF, whose other nets keep theirs."""

import argparse
import sys


class SpliceError(Exception):
    pass


def net_statements(lines, path):
    """Spans of the NETS section and of each net statement in it, by net name."""
    begin = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == "NETS" and words[2] == ";":
            begin = number
        elif words[:2] == ["END", "NETS"] and begin is not None:
            end = number
            break
    if begin is None or end is None:
        raise SpliceError(f"{path}: no complete NETS section")
    statements = {}
    first = None
    for number in range(begin + 1, end):
        words = lines[number].split()
        if first is None:
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise SpliceError(f"{path}:{number + 1}: unparsed line in NETS")
            first = number
            name = words[1]
        if words and words[-1] == ";":
            statements[name] = (first, number + 1)
            first = None
    if first is not None:
        raise SpliceError(f"{path}: unterminated net statement in NETS")
    return begin, end, statements


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def connections(lines, span):
    words = " ".join(lines[span[0]:span[1]]).split()
    pins = []
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pins.append((words[index + 1], words[index + 2]))
        if word == "+":
            break
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, help="the edited DEF, the chosen nets without wiring")
    parser.add_argument("--routed", required=True, help="the DEF of the session that routed the chosen nets")
    parser.add_argument("--nets", required=True, help="the chosen nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        edit = read_lines(args.edit)
        routed = read_lines(args.routed)
        names = [line.strip() for line in read_lines(args.nets) if line.strip()]
        if not names:
            raise SpliceError(f"{args.nets} names no net")
        begin, end, edit_nets = net_statements(edit, args.edit)
        _, _, routed_nets = net_statements(routed, args.routed)
        replacement = {}
        for name in names:
            if name not in edit_nets:
                raise SpliceError(f"net {name} is not in {args.edit}")
            if name not in routed_nets:
                raise SpliceError(f"net {name} is not a signal net of {args.routed}")
            if connections(edit, edit_nets[name]) != connections(routed, routed_nets[name]):
                raise SpliceError(f"net {name} joins other pins in {args.routed}")
            span = routed_nets[name]
            text = routed[span[0]:span[1]]
            if "ROUTED" not in " ".join(text).split():
                raise SpliceError(f"net {name} has no wiring in {args.routed}")
            replacement[name] = text
        # The held nets are special there, with their wiring under SPECIALNETS
        chosen = set(names)
        for name, (first, last) in routed_nets.items():
            if name not in chosen and "ROUTED" in " ".join(routed[first:last]).split():
                raise SpliceError(f"{args.routed} has signal wiring on {name}, which was not chosen")
    except SpliceError as error:
        print(f"ERROR: {error}")
        return 2

    spans = sorted((edit_nets[name], name) for name in names)
    out = []
    position = 0
    for (first, last), name in spans:
        out.extend(edit[position:first])
        out.extend(replacement[name])
        position = last
    out.extend(edit[position:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spliced the wiring of {len(names)} nets into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

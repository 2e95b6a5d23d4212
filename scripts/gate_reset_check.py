#!/usr/bin/env python3
"""Proves that every clock gate is enabled while its clock domain's synchronous reset is asserted."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

PROOF_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_reset_proof.py")


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with top and RTL files")
    parser.add_argument("--source-root", default=".", help="folder that the RTL file names are relative to")
    parser.add_argument("--gate-cell", required=True, help="clock gate cell, a prefix when it ends in *")
    parser.add_argument("--box", action="append", default=[], metavar="MODULE=FILE",
                        help="cell or macro read as a black box from the ports in FILE")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="root clock net and its synchronous reset net (active low)")
    parser.add_argument("--scan-enable", required=True, help="scan enable input, held at 0")
    parser.add_argument("--out", required=True, help="folder for the job, the tool log and each gate's proof")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for the whole run")
    parser.add_argument("--proof-seconds", type=int, default=60, help="seconds for one gate's proof")
    parser.add_argument("--shown-nets", type=int, default=16, help="nets shown in a counterexample")
    return parser.parse_args()


def pairs(values, option):
    result = {}
    for value in values:
        name, separator, other = value.partition("=")
        if not separator or not name or not other:
            raise CheckError(f"{option} {value} is not NAME=VALUE")
        result[name] = other
    return result


def write_job(args):
    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {args.design}: {error}")
    files = [os.path.abspath(os.path.join(args.source_root, name)) for name in design["files"]]
    boxes = pairs(args.box, "--box")
    domains = pairs(args.domain, "--domain")
    if not domains:
        raise CheckError("no clock domain given")
    for path in files + list(boxes.values()):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.startswith("gate_") or name == "gates.json":
            os.remove(os.path.join(args.out, name))
    job = {
        "top": design["top"],
        "files": files,
        "defines": [f"{name}={value}" for name, value in (design.get("defines") or {}).items()],
        "boxes": list(boxes),
        "box_files": [os.path.abspath(path) for path in boxes.values()],
        "gate_cell": args.gate_cell,
        "domains": domains,
        "scan_enable": args.scan_enable,
        "out": os.path.abspath(args.out),
        "proof_seconds": args.proof_seconds,
        "shown_nets": args.shown_nets,
    }
    path = os.path.join(args.out, "job.json")
    with open(path, "w") as handle:
        json.dump(job, handle, indent=1)
    return job, path


def run_tool(args, job_path):
    log = os.path.join(args.out, "yosys.log")
    environment = dict(os.environ, GATE_RESET_JOB=os.path.abspath(job_path), TMPDIR="/tmp")
    command = [args.yosys, "-q", "-l", log, "-y", PROOF_SCRIPT]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the proof run did not finish in {args.timeout:g} s, log in {log}")
    except OSError as error:
        raise CheckError(f"cannot run {args.yosys}: {error.strerror}")
    if result.returncode != 0:
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        message = next((line for line in lines if "ERROR" in line or "Error" in line), lines[-1] if lines else "")
        raise CheckError(f"the proof run exited {result.returncode}: {message.strip()} (log in {log})")


# Proof log
# A result counts only when the log shows the proof that was asked for: the
# reset and scan enable held at 0 and the enable to be proven 1.
def read_proof(gate, reset, scan_enable):
    try:
        with open(gate["log"]) as handle:
            text = handle.read()
    except OSError:
        raise CheckError(f"no proof log for {gate['cell']}")
    expected = [
        f"Import set-constraint: \\{reset} = 1'0",
        f"Import set-constraint: \\{scan_enable} = 1'0",
        f"Import proof-constraint: \\{gate['enable']} = 1'1",
    ]
    for line in expected:
        if line not in text:
            raise CheckError(f"the proof of {gate['cell']} lacks '{line}', log in {gate['log']}")

    verdicts = re.findall(r"^SAT proof finished - (no model found: SUCCESS|model found: FAIL)!$", text, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"no verdict in the proof of {gate['cell']}, log in {gate['log']}")
    if verdicts[0].endswith("SUCCESS"):
        return "PROVEN", None

    values = []
    table = text.split("Signal Name", 1)
    if len(table) == 2:
        for line in table[1].splitlines()[2:]:
            words = line.split()
            if len(words) != 4 or not words[0].startswith("\\"):
                break
            name = "ENA" if words[0][1:] == gate["enable"] else words[0][1:]
            values.append(f"{name}={words[3]}")
    if not values:
        raise CheckError(f"the proof of {gate['cell']} failed without a readable counterexample, log in {gate['log']}")
    return "FAILED", "counterexample: " + " ".join(values)


def main():
    args = parse_arguments()
    start = time.monotonic()
    try:
        job, job_path = write_job(args)
        run_tool(args, job_path)
        try:
            with open(os.path.join(args.out, "gates.json")) as handle:
                gates = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"the proof run left no gate list: {error}")

        # Results
        results = []
        for gate in gates:
            if gate["clock"] is None:
                results.append((gate, "-", "FAILED", f"clock net {gate['clock_net']} is not the root clock of a listed domain"))
                continue
            verdict, note = read_proof(gate, job["domains"][gate["clock"]], args.scan_enable)
            results.append((gate, gate["clock"], verdict, note))
    except CheckError as error:
        print(f"ERROR: {error}")
        return 2
    seconds = time.monotonic() - start

    if not results:
        print(f"FAIL: no {args.gate_cell} cell in {job['top']}")
        return 1

    width = max(len(gate["cell"]) for gate, _, _, _ in results)
    print(f"{'gate':{width}}  domain  result")
    for gate, domain, verdict, note in results:
        print(f"{gate['cell']:{width}}  {domain:6}  {verdict}")
        if note:
            print(f"{'':{width}}  {note}")

    failed = [gate for gate, _, verdict, _ in results if verdict != "PROVEN"]
    if failed:
        print(f"FAIL: {len(failed)} of {len(results)} clock gates not proven enabled in reset ({seconds:.1f} s)")
        return 1
    print(f"PASS: {len(results)} clock gates proven enabled while their domain's reset is asserted "
          f"and {args.scan_enable} is 0 ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

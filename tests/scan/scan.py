#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


# CELLS
def cells(args):
    defined = set()
    for path in args.defined:
        defined.update(MODULE.findall(open(path).read()))
    icg_model = open(args.icg).read()
    icg_name = MODULE.search(icg_model).group(1)

    used = set()
    for path in args.netlists:
        for line in open(path):
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            used.add(match.group(1))

    models = []
    missing = []
    for master in sorted(used):
        if master in defined:
            continue
        if master.startswith("ICG"):
            models.append(icg_model.replace(icg_name, master))
        else:
            missing.append(master)
    if missing:
        print(f"FAIL: no model for {', '.join(missing)}")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(models))
    print(f"{len(models)} clock gate models added, since read_liberty leaves them out")
    return 0


# CHAINS
def read_chains(path):
    chains = {}
    totals = {}
    unchained = []
    others = []
    block_clocks = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            index = int(words[1])
            chains[index] = {
                "end": words[2],
                "flops": int(words[3]),
                "inversions": int(words[4]),
                "clocks": [] if words[5] == "-" else words[5].split(","),
                "segments": [] if words[6] == "-" else words[6].split(","),
                "note": " ".join(words[7:]),
            }
        elif words[0] == "clock":
            totals[words[1]] = int(words[2])
        elif words[0] == "unchained":
            unchained.append((words[1], words[2]))
        elif words[0] == "other":
            others.append(" ".join(words[1:]))
        elif words[0] == "block":
            block_clocks[(words[1], words[2])] = words[3]
    return chains, totals, unchained, others, block_clocks


def expected(chains, partition, block_clocks):
    """Length, clocks and notes of each chain through the partitions, and whether its output is
    inverted, since every SDFH passes on QN."""
    result = {}
    for index, chain in chains.items():
        length = chain["flops"]
        parity = (chain["flops"] + chain["inversions"]) % 2
        clocks = set(chain["clocks"])
        notes = [chain["note"]] if chain["note"] else []
        if chain["end"] != f"scan_out[{index}]":
            notes.append(f"ends at {chain['end']}")
        for segment in chain["segments"]:
            instance, inner = segment.split(":")
            inner = int(inner)
            if partition is None or inner not in partition[0]:
                notes.append(f"no partition chain for {segment}")
                continue
            if index != 12 * int(instance.removeprefix("u_vault")) + inner:
                notes.append(f"carries {segment}")
            part = partition[0][inner]
            length += part["flops"]
            parity ^= (part["flops"] + part["inversions"]) % 2
            for clock in part["clocks"]:
                clocks.add(block_clocks.get((instance, clock), f"{instance}/{clock}"))
            if part["note"]:
                notes.append(f"{segment}: {part['note']}")
        result[index] = (length, parity, clocks, notes)
    return result


def read_log(path, width):
    """Bits of every chain in each clock's pass, as integers with bit t for cycle t."""
    passes = defaultdict(lambda: {"cycles": 0, "in": [0] * width, "out": [0] * width})
    for line in open(path):
        clock, cycle, bits_in, bits_out = line.split()
        cycle = int(cycle)
        record = passes[clock]
        record["cycles"] = max(record["cycles"], cycle + 1)
        for chain in range(width):
            position = width - 1 - chain
            if bits_in[position] == "1":
                record["in"][chain] |= 1 << cycle
            if bits_out[position] == "1":
                record["out"][chain] |= 1 << cycle
    return passes


def measure(record, chain, overlap):
    """Shortest delay and polarity with which the chain's output repeats its input."""
    cycles = record["cycles"]
    bits_in = record["in"][chain]
    bits_out = record["out"][chain]
    for delay in range(0, cycles - overlap + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((bits_out >> delay) ^ bits_in) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None


def moves(record, chain):
    bits = record["out"][chain]
    full = (1 << record["cycles"]) - 1
    return bits not in (0, full)


def read_plan(entries):
    """Clock of each chain and whether it is a partition's, from FIRST-LAST:CLOCK[:partition]."""
    plan = {}
    for entry in entries:
        span, clock, *kind = entry.split(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            plan[index] = (clock, kind == ["partition"])
    return plan


def judge(args):
    chains, totals, unchained, others, block_clocks = read_chains(args.chains)
    partition = read_chains(args.partition) if args.partition else None
    passes = read_log(args.log, len(chains))
    plan = expected(chains, partition, block_clocks)
    lines = []
    failures = 0

    # PORT PLAN
    # The chain count, each chain's clock and which chains pass through a partition are fixed by
    # the interface, so a netlist that traces cleanly but is numbered otherwise still fails. A miss
    # joins the chain's notes, which fail it below.
    if args.plan:
        wanted = read_plan(args.plan)
        if sorted(wanted) != sorted(chains):
            lines.append(f"FAIL {len(chains)} chains traced, the interface has {len(wanted)}")
            failures += 1
        for index in sorted(set(wanted) & set(chains)):
            clock, through_partition = wanted[index]
            length, parity, clocks, notes = plan[index]
            segments = len(chains[index]["segments"])
            if clocks != {clock}:
                notes.append(f"clocked by {','.join(sorted(clocks)) or 'nothing'}, not {clock}")
            if through_partition and (segments != 1 or chains[index]["flops"]):
                notes.append("not a partition chain alone")
            if not through_partition and segments:
                notes.append("passes through a partition")

    # EACH CHAIN
    lines.append(f"{'chain':>5}  {'clock':<10} {'length':>6} {'expected':>8}  {'output':<9} verdict")
    for index in sorted(chains):
        length, parity, clocks, notes = plan[index]
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        verdict = "pass"
        measured = None
        if len(clocks) != 1:
            verdict = "mixes clocks" if clocks else "no clock"
        elif clock not in passes:
            verdict = f"{clock} never pulsed"
        else:
            measured = measure(passes[clock], index, args.overlap)
            if measured is None:
                verdict = "broken"
            elif measured[0] != length:
                verdict = "wrong length"
            elif measured[1] != parity:
                verdict = "wrong polarity"
            if any(moves(record, index) for name, record in passes.items() if name != clock):
                verdict = "mixes clocks"
        if verdict == "pass" and length >= args.limit:
            verdict = f"over {args.limit - 1} flops"
        if verdict == "pass" and notes:
            verdict = "; ".join(notes)
        shown = "-" if measured is None else str(measured[0])
        output = "-" if measured is None else ("inverted" if measured[1] else "true")
        clock_name = clock or ",".join(sorted(clocks)) or "-"
        lines.append(f"{index:>5}  {clock_name:<10} {shown:>6} {length:>8}  {output:<9} {verdict.upper() if verdict == 'pass' else 'FAIL ' + verdict}")
        failures += verdict != "pass"

    # BALANCE AND COVER
    # The level's own chains of one clock share its flops evenly, and every scan flop is on one.
    own = defaultdict(list)
    for index, chain in chains.items():
        if not chain["segments"] and len(chain["clocks"]) == 1:
            own[chain["clocks"][0]].append(chain["flops"])
    for clock, total in sorted(totals.items()):
        lengths = own.get(clock, [])
        count = len(lengths)
        low = total // count if count else 0
        even = count and sum(lengths) == total and all(low <= length <= low + 1 for length in lengths)
        verdict = "PASS" if even else "FAIL"
        failures += not even
        lines.append(f"{verdict} {clock}: {total} scan flops on {count} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")
    for name, clock in unchained:
        lines.append(f"FAIL unchained scan flop {name} ({clock})")
        failures += 1
    for name in others:
        lines.append(f"outside the chains: {name}")

    lines.append(f"{'FAIL' if failures else 'PASS'} {len(chains)} chains, {failures} failures")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.report:
        open(args.report, "w").write(report)
    return 1 if failures else 0


# BROKEN COPY
def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def instance_span(text, name):
    header = re.compile(r"^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    match = header.search(text)
    if not match:
        raise SystemExit(f"FAIL: instance {name} not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def scan_input(text, span):
    block = text[span[0]:span[1]]
    match = re.search(r"\.SI\(([^()]*)\)", block)
    if not match:
        raise SystemExit(f"FAIL: no SI pin in {block[:80]}")
    return span[0] + match.start(1), span[0] + match.end(1), match.group(1)


def break_chains(args):
    order = defaultdict(list)
    for line in open(args.order):
        chain, name = line.split(maxsplit=1)
        order[int(chain)].append(name.strip())
    text = open(args.netlist).read()
    edits = []

    # A skip: one flop takes the scan input of the flop ahead of it, so the chain is one shorter.
    skip = order[args.skip]
    previous = scan_input(text, instance_span(text, skip[args.position - 1]))
    current = scan_input(text, instance_span(text, skip[args.position]))
    edits.append((current[0], current[1], previous[2]))

    # A tie: one flop's scan input is held low, so nothing upstream reaches the output.
    tied = scan_input(text, instance_span(text, order[args.tie][args.position]))
    edits.append((tied[0], tied[1], "1'b0"))

    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    open(args.out, "w").write(text)
    print(f"chain {args.skip} skips {skip[args.position - 1]}, chain {args.tie} is tied low at "
          f"{order[args.tie][args.position]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cells")
    command.add_argument("--icg", required=True)
    command.add_argument("--defined", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlists", nargs="+")

    command = commands.add_parser("judge")
    command.add_argument("--chains", required=True)
    command.add_argument("--partition")
    command.add_argument("--log", required=True)
    command.add_argument("--report")
    command.add_argument("--plan", nargs="+")
    command.add_argument("--limit", type=int, default=500)
    command.add_argument("--overlap", type=int, default=64)

    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--skip", type=int, default=3)
    command.add_argument("--tie", type=int, default=7)
    command.add_argument("--position", type=int, default=100)

    args = parser.parse_args()
    return {"cells": cells, "judge": judge, "break": break_chains}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())

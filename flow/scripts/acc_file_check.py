#!/usr/bin/env python3
# =============================================================================
# acc_file_check.py : accumulator-file cells and timing exceptions
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FILE_PREFIX = "u_acc_file."
FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(L|R|SL)$")
LIBRARY_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^(DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
EXCEPTION = re.compile(r"^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay"
                       r"|set_disable_timing|set_clock_groups)\b")
OBJECTS = re.compile(r"\[get_(clocks|pins|cells|ports|nets)\s+\{([^}]*)\}\]")


def cells(netlist):
    types = Counter()
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            types[(match.group(1), match.group(2).lstrip("\\").startswith(FILE_PREFIX))] += 1
    return types


def chain_heads(path):
    """First flop of each tile chain, from the tile's scan_chains.txt."""
    heads = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not line.startswith("#") and len(fields) >= 3 and fields[1] == "1":
            heads.append(fields[2].replace("\\", ""))
    if not heads:
        sys.exit(f"acc_file_check: no chain in {path}")
    return heads


def touches(line, file_clocks, heads):
    """Whether an exception can cover a path of the file, whose paths all
    launch and capture on the file's clocks."""
    names = {"clocks": {"from": None, "to": None}, "other": [], "options": set()}
    # Each object belongs to the option last written before it, also inside
    # "-from [list [get_ports a] [get_ports b]]".
    option = ""
    tokens = []
    for token in re.finditer(r"(?<![\w{])(-[a-z_]+)|" + OBJECTS.pattern, line):
        if token.group(1):
            option = token.group(1)
        else:
            tokens.append((option, token.group(2), token.group(3)))
    for option, kind, objects in tokens:
        if kind == "clocks" and option in ("-from", "-to"):
            names["clocks"][option[1:]] = set(objects.split())
        elif kind != "clocks":
            names["other"].extend(objects.split())
            names["options"].add(option)
    if names["other"]:
        # A path from a chain input ends on the chain's first flop, a top flop
        # or the head of a tile chain, so it misses the file when no tile
        # chain starts there. Any other pin, cell, port or net exception
        # counts, because a name check can't place it.
        from_chain_inputs = names["options"] == {"-from"} and all(
            re.fullmatch(r"scan_in\[\d+\]", name) for name in names["other"])
        return not (from_chain_inputs and heads is not None
                    and not any(head.startswith(FILE_PREFIX) for head in heads))
    return all(clocks is None or clocks & file_clocks for clocks in names["clocks"].values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="tile sign-off netlist")
    parser.add_argument("--sdc", nargs="+", required=True,
                        help="LABEL=FILE, sign-off's applied constraints of a level and mode")
    parser.add_argument("--tile-chains", help="tile scan_chains.txt, for exceptions from chain inputs")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = 0
    heads = chain_heads(arguments.tile_chains) if arguments.tile_chains else None

    # Cells of the file and the library of every cell
    if not Path(arguments.netlist).is_file():
        sys.exit(f"acc_file_check: cannot read {arguments.netlist}")
    types = cells(arguments.netlist)
    in_file = Counter({cell: count for (cell, inside), count in types.items() if inside})
    flops = sum(count for cell, count in in_file.items() if FLOP.match(cell))
    gates = sum(count for cell, count in in_file.items() if CLOCK_GATE.match(cell))
    lines.append(f"cells named {FILE_PREFIX}*: {flops} flops, {gates} clock gates")
    for cell, count in sorted(in_file.items()):
        if not (FLOP.match(cell) or CLOCK_GATE.match(cell)):
            lines.append(f"FAIL {cell} x{count} in the file")
            failures += 1
    if flops != 16 * 32 or gates != 16:
        lines.append("FAIL the file should have 512 entry flops and 16 clock gates")
        failures += 1
    for (cell, _inside), count in sorted(types.items()):
        if not LIBRARY_CELL.match(cell) or LATCH.match(cell):
            lines.append(f"FAIL {cell} x{count}: not a library gate or flop")
            failures += 1
    lines.append(f"cell types in the netlist: {len({cell for cell, _ in types})}, "
                 "all library gates, flops and clock gates" if not failures else "")

    # Exceptions of each level and mode
    for item in arguments.sdc:
        label, sdc = item.split("=", 1)
        if not Path(sdc).is_file():
            sys.exit(f"acc_file_check: cannot read {sdc}")
        found = 0
        # write_sdc breaks long commands with a backslash
        text = Path(sdc).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            if not EXCEPTION.match(line):
                continue
            found += 1
            if FILE_PREFIX in line or touches(line, {arguments.clock}, heads):
                lines.append(f"FAIL {label}: {line}")
                failures += 1
        lines.append(f"{label}: {found} exceptions, none on the file's paths"
                     if not any(line.startswith(f"FAIL {label}:") for line in lines) else "")

    lines.append("PASS" if not failures else f"FAIL: {failures}")
    text = "\n".join(line for line in lines if line) + "\n"
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

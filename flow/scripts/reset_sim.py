#!/usr/bin/env python3
# =============================================================================
# reset_sim.py : four-state reset check of the tile and the top
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

MODELS = ["tb/models/ICGx2_ASAP7_75t_L.sv", "tb/models/fakeram7_256x32.sv"]

TOOL_SECONDS = 600
THREADS      = 2

# Control outputs of each level, from the interface document (sections 1 and
# 7.1). The benches report each one by name, and the report must match these
# lists exactly. Data outputs are checked only while their valid is 1, and
# scan_out is left out.
LEVELS = {
    "abw_tile": {
        "design":  "designs/abw_tile.json",
        "bench":   "tests/reset/abw_tile_reset_tb.sv",
        "control": ["res_in_ready", "res_out_valid", "res_out_last"],
        "data":    ["res_out_data"],
    },
    "serchio_abw": {
        "design":  "designs/serchio_abw.json",
        "bench":   "tests/reset/serchio_abw_reset_tb.sv",
        "control": ["op_ready", "fd_valid", "dr_valid", "gr_out_valid", "ring_out_valid"],
        "data":    ["fd_data", "dr_data", "gr_out_data", "ring_out_data"],
    },
}

# The top is elaborated with its tiles as black boxes, and the tile netlist is
# simulated 16 times. A flat top takes Icarus minutes to compile.
TILE = "abw_tile"


class CheckError(Exception):
    pass


def run(command, log_path):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TOOL_SECONDS)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran longer than {TOOL_SECONDS} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log_path}")


def project_file(name):
    path = os.path.join(PROJECT_DIR, name)
    if not os.path.isfile(path):
        raise CheckError(f"missing file {name}")
    return path


# =============================================================================
# Elaboration
# =============================================================================

def break_commands(top, register):
    # The register's flop gets its synchronous reset folded into an $sdff,
    # whose reset input is then tied inactive.
    cell = f"{register}_reset_break"
    return [
        f"cd {top}",
        f"select -set reset_break w:{register} %ci1:+$dff[Q] t:$dff %i",
        "select -assert-count 1 @reset_break",
        "opt_dff -nodffe @reset_break",
        f"select -set reset_break w:{register} %ci1:+$sdff[Q] t:$sdff %i",
        "select -assert-count 1 @reset_break",
        "rename -wire -suffix _reset_break @reset_break",
        "setparam -set SRST_POLARITY 0 @reset_break",
        f"connect -port {cell} SRST 1'1",
        "cd ..",
    ]


def elaborate(top, sources, netlist, work, blackbox_tile=False, register=None):
    models = " ".join(project_file(model) for model in MODELS)
    options = f"-j {THREADS}"
    if blackbox_tile:
        options += f" --blackboxed-module {TILE}"

    commands = [
        f"read_verilog -sv -lib {models}",
        f"read_slang {options} {' '.join(sources)} --top {top}",
        f"hierarchy -top {top}",
        "proc",
        "opt_clean",
    ]

    # read_slang hands the black-boxed tile the genvar of its lane loop as a
    # parameter. The tile has no parameters, so the stray one is removed.
    if blackbox_tile:
        commands.append(f"setparam -unset l t:{TILE}")

    if register:
        commands += break_commands(top, register)

    # Registers must start unknown, so no init value may reach the netlist.
    commands += [
        "select -assert-none a:init",
        f"write_verilog -noattr {netlist}",
    ]

    script = os.path.join(work, f"{top}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    run(["yosys", "-s", script], os.path.join(work, f"{top}.yosys.log"))

    with open(netlist) as handle:
        if re.search(rf"^\s*{TILE} #\(", handle.read(), re.MULTILINE):
            raise CheckError(f"{netlist} passes parameters to {TILE}")


# =============================================================================
# Simulation and report
# =============================================================================

def simulate(level, work, idle_data, register):
    config = LEVELS[level]
    with open(project_file(config["design"])) as handle:
        design = json.load(handle)
    sources = [project_file(name) for name in design["files"]]
    bench = project_file(config["bench"])
    top = design["top"]

    netlists = [os.path.join(work, f"{top}.v")]
    if top == TILE:
        elaborate(top, sources, netlists[0], work, register=register)
    else:
        elaborate(top, sources, netlists[0], work, blackbox_tile=True, register=register)
        netlists.append(os.path.join(work, f"{TILE}.v"))
        elaborate(TILE, sources, netlists[1], work)

    bench_top = os.path.splitext(os.path.basename(bench))[0]
    image = os.path.join(work, f"{bench_top}.vvp")
    models = [project_file(model) for model in MODELS]
    run(["iverilog", "-g2012", "-o", image, "-s", bench_top, bench] + netlists + models,
        os.path.join(work, "iverilog.log"))

    plusargs = ["+idle_data_zero"] if idle_data == "zero" else []
    log_path = os.path.join(work, "vvp.log")
    run(["vvp", "-n", image] + plusargs, log_path)
    with open(log_path) as handle:
        return handle.read()


def evaluate(level, output):
    config = LEVELS[level]
    counts = {"control": {}, "data": {}}
    for kind, name, samples, unknown in re.findall(
            r"^(control|data) (\w+) samples (\d+) unknown (\d+)$", output, re.MULTILINE):
        counts[kind][name] = (int(samples), int(unknown))

    summary = re.search(r"^reset check: (\d+) control outputs, (\d+) unknown$", output,
                        re.MULTILINE)
    if not summary:
        raise CheckError("no summary line in the simulation output")

    for kind in ("control", "data"):
        if sorted(counts[kind]) != sorted(config[kind]):
            raise CheckError(f"bench reports {kind} outputs {sorted(counts[kind])}, "
                             f"expected {sorted(config[kind])}")

    if int(summary.group(1)) != len(config["control"]):
        raise CheckError(f"bench checked {summary.group(1)} control outputs, "
                         f"expected {len(config['control'])}")

    never = [name for name, (samples, _) in counts["control"].items() if samples == 0]
    if never:
        raise CheckError(f"never sampled: {' '.join(never)}")

    unknown = sum(unknown for kind in counts.values() for _, unknown in kind.values())
    if unknown != int(summary.group(2)):
        raise CheckError("unknown counts do not add up to the summary")

    details = re.findall(r"^unknown .*$", output, re.MULTILINE)
    return unknown, details


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Check that no control output is X or Z after reset.")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS),
                        help="level to check, repeatable (default: both)")
    parser.add_argument("--work", default=os.path.join(PROJECT_DIR, "build", "reset_sim"),
                        help="build folder")
    parser.add_argument("--idle-data", choices=["unknown", "zero"], default="unknown",
                        help="value of idle data inputs (default: unknown)")
    parser.add_argument("--break-reset", metavar="REGISTER",
                        help="remove the synchronous reset of one register of the "
                             "level's own netlist, named as in that netlist (a top "
                             "register lies outside the tiles), to show the check fails")
    args = parser.parse_args()

    levels = args.level or ["abw_tile", "serchio_abw"]
    if args.break_reset and len(levels) != 1:
        parser.error("--break-reset needs exactly one --level")

    failed = False
    for level in levels:
        work = os.path.join(args.work, level + ("_break" if args.break_reset else ""))
        os.makedirs(work, exist_ok=True)
        count = len(LEVELS[level]["control"])
        try:
            output = simulate(level, work, args.idle_data, args.break_reset)
            unknown, details = evaluate(level, output)
        except CheckError as error:
            print(f"{level}: {count} control outputs, check failed to run: {error}")
            failed = True
            continue

        for line in details:
            print(f"  {line}")
        result = "pass" if unknown == 0 else "FAIL"
        print(f"{level}: {count} control outputs checked, {unknown} unknown samples, {result}")
        failed = failed or unknown != 0

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py : shift random patterns through every scan chain
# =============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Cycles shifted beyond the longest chain, so every output is checked on
# fresh data for a while.
EXTRA_CYCLES = 32

# Checks per task in the bench, to keep each generated C++ function small.
CHECKS_PER_TASK = 500

# Every flop is checked after each of the last eight edges. Two flops swapped
# in a chain file then hold equal bits at all of them with a chance of 2^-8.
CHECKED_EDGES = 8


class ScanError(Exception):
    pass


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ScanError(f"{command[0]} failed with status {result.returncode}, see {log_path}")


# =============================================================================
# Netlist and cell models
# =============================================================================

def write_netlist(odb_path, verilog_path, work):
    if not os.path.isfile(odb_path):
        raise ScanError(f"no database {odb_path}")
    script = os.path.join(work, os.path.basename(verilog_path) + ".tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{odb_path}}}\n")
        tcl.write(f"write_verilog {{{verilog_path}}}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", script],
        verilog_path + ".log")


def write_cell_models(path, work):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = glob.glob(os.path.join(
                PLATFORM_DIR, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {group} {vt} library in {PLATFORM_DIR}")
            libraries.append(sorted(found)[-1])
    commands = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {path}"],
        os.path.join(work, "cells.log"))


# Yosys leaves out the clock gates, whose function is a state table. The
# latch is open while the clock is low, so the enable is taken at the
# rising edge.
ICG_MODEL = """\
module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

"""

# Cells without logic (taps, fill, decap) get empty modules.
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def write_extra_models(path, netlists, models):
    known = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M))
    used = set()
    defined = set()
    for netlist in netlists:
        text = open(netlist).read()
        used.update(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", text, re.M))
        defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
    with open(path, "w") as out:
        for name in sorted(used - known - defined):
            if name.startswith("ICG"):
                out.write(ICG_MODEL.format(name=name))
            elif PHYSICAL_CELLS.match(name):
                out.write(f"module {name} ();\nendmodule\n\n")
            else:
                raise ScanError(f"no simulation model for {name}")


def scan_flops(netlist):
    names = re.findall(r"^\s+SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s", open(netlist).read(), re.M)
    return {name.lstrip("\\") for name in names}


# =============================================================================
# Chain files
# =============================================================================

def read_chains(path):
    if not os.path.isfile(path):
        raise ScanError(f"no chain file {path}")
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit()
                or fields[3] not in ("0", "1")):
            raise ScanError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
        chain, order, name, parity = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        entries = chains.setdefault(chain, [])
        if order != len(entries):
            raise ScanError(f"{path}:{number}: order {order} out of sequence")
        entries.append((name.replace("\\", ""), parity))
    if not chains:
        raise ScanError(f"{path}: no chains")
    for chain, entries in chains.items():
        if (len(entries) < 3 or not entries[0][0].startswith("scan_in[")
                or not entries[-1][0].startswith("scan_out[")):
            raise ScanError(f"{path}: chain {chain} does not run from scan_in to scan_out")
    return chains


def expand(chains, tile_chains):
    """Returns each chain as its ports and its flops in shift order, each flop
    with its hierarchical path and the inversion parity of its output."""
    expanded = {}
    for chain, entries in sorted(chains.items()):
        flops = []
        tile_parity = 0
        for name, parity in entries[1:-1]:
            if "/" not in name:
                flops.append(([name], parity ^ tile_parity))
                continue
            tile, pin = name.split("/")
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if tile_chains is None or match is None or int(match.group(1)) not in tile_chains:
                raise ScanError(f"chain {chain}: no tile chain for {name}")
            tile_entries = tile_chains[int(match.group(1))]
            for flop, flop_parity in tile_entries[1:-1]:
                flops.append(([tile, flop], parity ^ tile_parity ^ flop_parity))
            tile_parity ^= tile_entries[-1][1]
        output, parity = entries[-1]
        expanded[chain] = (entries[0][0], output, parity ^ tile_parity, flops)
    return expanded


# =============================================================================
# Bench
# =============================================================================

def escaped(name):
    return "\\" + name + " "


def port_bit(name):
    match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", name)
    return int(match.group(2))


def write_bench(path, design, clocks, chains, seed):
    width = max(max(port_bit(c[0]), port_bit(c[1])) for c in chains.values()) + 1
    cycles = max(len(c[3]) for c in chains.values()) + EXTRA_CYCLES
    lines = []
    emit = lines.append

    emit("// " + "=" * 77)
    emit("// scan_shift_tb.sv : shift bench written by scan_shift_sim.py")
    emit("// " + "=" * 77)
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"  localparam int CYCLES = {cycles};")
    emit("")
    emit("  logic clock = 1'b0;")
    emit(f"  logic [{width - 1}:0] scan_in = '0;")
    emit(f"  logic [{width - 1}:0] scan_out;")
    emit(f"  bit stream [{width}][CYCLES];")
    emit("  int errors = 0;")
    emit("")
    clock_pins = "".join(f"    .{clock} (clock),\n" for clock in clocks)
    emit(f"  {design} dut (\n{clock_pins}    .scan_en  (1'b1),\n"
         "    .scan_in  (scan_in),\n    .scan_out (scan_out)\n  );")
    emit("")
    emit("  task automatic check(input bit actual, input bit expected, input string what);")
    emit("    if (actual !== expected) begin")
    emit("      if (errors < 20) $display(\"MISMATCH %s: %b, expected %b\", what, actual, expected);")
    emit("      errors++;")
    emit("    end")
    emit("  endtask")
    emit("")

    # Flop p of a chain holds the bit shifted in p edges before, inverted by
    # its parity. The tiles are compiled apart and are seen at their ports
    # only, since their own run checks each of their flops.
    checks = []
    for chain, (_, _, _, flops) in sorted(chains.items()):
        for position, (hierarchy, parity) in enumerate(flops, 1):
            if len(hierarchy) > 1:
                continue
            reference = "dut." + ".".join(escaped(part) for part in hierarchy) + ".QN"
            checks.append(f"    check({reference}, stream[{chain}][edges - {position}] ^ 1'b{parity}, "
                          f"\"chain {chain} flop {position} {'/'.join(hierarchy)}\");")
    tasks = 0
    for first in range(0, len(checks), CHECKS_PER_TASK):
        emit(f"  task automatic check_flops_{tasks}(input int edges);")
        lines.extend(checks[first:first + CHECKS_PER_TASK])
        emit("  endtask")
        emit("")
        tasks += 1

    emit("  initial begin")
    emit(f"    void'($urandom({seed}));")
    emit("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for chain in sorted(chains):
        emit(f"      stream[{chain}][cycle] = 1'($urandom);")
        emit(f"      scan_in[{port_bit(chains[chain][0])}] = stream[{chain}][cycle];")
    emit("      #5 clock = 1'b1;")
    emit("      #5 clock = 1'b0;")
    for chain, (_, output, parity, flops) in sorted(chains.items()):
        length = len(flops)
        emit(f"      if (cycle + 1 >= {length})")
        emit(f"        check(scan_out[{port_bit(output)}], stream[{chain}][cycle + 1 - {length}] ^ 1'b{parity}, "
             f"$sformatf(\"chain {chain} output, cycle %0d\", cycle));")
    emit(f"      if (cycle + 1 > CYCLES - {CHECKED_EDGES}) begin")
    for task in range(tasks):
        emit(f"        check_flops_{task}(cycle + 1);")
    emit("      end")
    emit("    end")
    lengths = ", ".join(f"{chain}:{len(c[3])}" for chain, c in sorted(chains.items()))
    emit(f"    $display(\"chain lengths {lengths}, {len(checks)} flops checked, %0d cycles\", CYCLES);")
    emit("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    emit("    else $display(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="stitched database of the level")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--tile-odb", help="stitched tile database, for the top")
    parser.add_argument("--tile-chains", help="tile chain file, for the top")
    parser.add_argument("--work", required=True, help="folder for netlists, bench and build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.join(args.work, "netlist.v")
    write_netlist(os.path.abspath(args.odb), netlist, args.work)
    design = re.search(r"^module\s+(\w+)", open(netlist).read(), re.M).group(1)
    netlists = [netlist]
    chains = read_chains(args.chains)

    # Every scan flop of the level sits in exactly one chain.
    listed = [name for entries in chains.values() for name, _ in entries[1:-1] if "/" not in name]
    if sorted(listed) != sorted(scan_flops(netlist)) or len(set(listed)) != len(listed):
        raise ScanError(f"{args.chains} does not list each scan flop of {design} exactly once")

    tile_chains = None
    if args.tile_odb or args.tile_chains:
        if not (args.tile_odb and args.tile_chains):
            raise ScanError("--tile-odb and --tile-chains go together")
        tile_netlist = os.path.join(args.work, "tile_netlist.v")
        write_netlist(os.path.abspath(args.tile_odb), tile_netlist, args.work)
        netlists.append(tile_netlist)
        tile_chains = read_chains(args.tile_chains)

    models = os.path.join(args.work, "cells.v")
    write_cell_models(models, args.work)
    extra = os.path.join(args.work, "extra_cells.sv")
    write_extra_models(extra, netlists, models)

    expanded = expand(chains, tile_chains)
    clocks = [clock for clock in ("clk", "ring_clk")
              if re.search(rf"^\s*input\s+{clock}\s*;", open(netlist).read(), re.M)]
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, design, clocks, expanded, args.seed)

    # Sixteen flat copies of the tile took Verilator over twenty minutes, so
    # the tile is verilated once as a block of its own.
    sources = [bench] + netlists + [models, extra]
    options = []
    if tile_chains is not None:
        config = os.path.join(args.work, "tile_block.vlt")
        with open(config, "w") as vlt:
            vlt.write("`verilator_config\nhier_block -module \"abw_tile\"\n")
        sources = [config] + sources
        options = ["--hierarchical"]
    if design == "serchio_abw":
        sources.append(os.path.join(PROJECT_DIR, "tb", "models", "fakeram7_256x32.sv"))
    object_dir = os.path.join(args.work, "obj_dir")
    verilate = ["verilator", "--main", "--exe", "--timing", "--top-module", "scan_shift_tb",
                "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                "-CFLAGS", "-O1", "--Mdir", object_dir] + options + sources
    if tile_chains is None:
        run(verilate + ["--build"], os.path.join(args.work, "verilator.log"))
    else:
        # The block's makefile verilates the tile in one rule with two
        # targets, which a parallel build can run twice at once, the second
        # run overwriting headers that the first is compiling. Verilation
        # therefore runs on its own, and the parallel build finds it done.
        run(verilate, os.path.join(args.work, "verilator.log"))
        hier_make = ["make", "-C", object_dir, "-f", "Vscan_shift_tb_hier.mk"]
        run(hier_make + ["Vabw_tile/Vabw_tile.mk"], os.path.join(args.work, "verilator_tile.log"))
        run(hier_make + ["-j", str(args.jobs), "hier_build"],
            os.path.join(args.work, "verilator_build.log"))

    result = subprocess.run([os.path.join(args.work, "obj_dir", "Vscan_shift_tb")],
                            capture_output=True, text=True)
    with open(os.path.join(args.work, "sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    print(result.stdout, end="")
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        raise ScanError(f"scan shift simulation of {design} failed")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"scan_shift_sim: {error}", file=sys.stderr)
        sys.exit(1)

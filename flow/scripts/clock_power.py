# =============================================================================
# clock_power.py : clock power by part and clock-gate duty
# =============================================================================

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

import odb
import openroad

ODB_MAGIC  = b"EHTABDAN"
TABLE_ROWS = 30

# Clock cells by instance name, in the order of the table. The tree
# builder's names come first, then those of the project's own tree scripts.
# Clock gates go by their cell, and a cell that fits nothing goes last.
PARTS = [
    ("tree buffers",           r"^(clkbuf_|clkinv_|delaybuf_)"),
    ("tree dummy loads",       r"^clkload\d+$"),
    ("balancing buffers",      r"^(clock_balance_|balance_)\d+$"),
    ("tile and SRAM branches", r"^(tile_clock_|sram_clock)"),
    ("sink split buffers",     r"^sink_split_\d+$"),
]
GATES  = "clock gates"
OTHERS = "other clock cells"
SHOWN  = {"tree buffers", "balancing buffers", GATES}
GATE_CELL = re.compile(r"^ICGx")

TSV_HEADER    = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP_LINE    = re.compile(r"^GROUP (\w+) (\S+)$")
WORKLOAD      = re.compile(r"on the run (.+), mode (\S+), corner (\S+)$")


def fail(message):
    sys.exit(f"clock_power: {message}")


def readable(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if not os.access(path, os.R_OK):
        fail(f"{path} is not readable")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a number")
    return value


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of a sign-off run that holds its power check")
parser.add_argument("--odb", required=True, help="the level's final database")
parser.add_argument("--report", required=True)
parser.add_argument("--run", default="", help="name of the build that the sign-off run judged")
arguments = parser.parse_args()

# A failed run must not leave an earlier report in place.
if os.path.exists(arguments.report):
    os.remove(arguments.report)

# Inputs
report_json   = readable(os.path.join(arguments.signoff, "report.json"))
instances_tsv = readable(os.path.join(arguments.signoff, "power", "instances.tsv"))
clocks_log    = readable(os.path.join(arguments.signoff, "power", "clocks.log"))
power_tcl     = readable(os.path.join(arguments.signoff, "power", "power.tcl"))
activity_tcl  = readable(os.path.join(arguments.signoff, "activity", "activity.tcl"))

# =============================================================================
# Sign-off figures
# =============================================================================

with open(report_json) as stream:
    try:
        verdict = json.load(stream)
    except json.JSONDecodeError as error:
        fail(f"{report_json}: {error}")
power_check = verdict.get("checks", {}).get("power")
if power_check is None:
    fail(f"{report_json} holds no power check")
figures = verdict.get("figures", {})
for key in ("power_mw", "clock_power_mw"):
    if key not in figures:
        fail(f"{report_json} has no {key}, and its power check's status is {power_check.get('status')}")
level_mw = figures["power_mw"]
clock_mw = figures["clock_power_mw"]
if not level_mw > 0 or not clock_mw > 0:
    fail(f"{report_json} gives {level_mw} mW for the level and {clock_mw} mW for the clock")
workload = next((WORKLOAD.search(item.get("text", "")) for item in power_check.get("items", [])
                 if item.get("name") == "total"), None)
if workload is None:
    fail(f"{report_json}: the power check's item 'total' names no run, mode and corner")

# =============================================================================
# Instance power and groups
# =============================================================================

power = {}
with open(instances_tsv) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != TSV_HEADER:
        fail(f"{instances_tsv}: the header {header} is not {TSV_HEADER}")
    for count, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(TSV_HEADER):
            fail(f"{instances_tsv} line {count} is not parsed: {line.strip()!r}")
        where = f"{instances_tsv} line {count}"
        power[fields[0]] = [number(field, where) for field in fields[2:]]
if not power:
    fail(f"{instances_tsv} lists no instance")

# Cell groups, among the tool's own lines
groups = {}
with open(clocks_log) as stream:
    for line in stream:
        if line.startswith("GROUP"):
            match = GROUP_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{clocks_log}: line not parsed: {line.strip()!r}")
            groups[match.group(2)] = match.group(1)
if "clock" not in groups.values():
    fail(f"{clocks_log} names no clock cell")

# =============================================================================
# Activity
# =============================================================================

# Each value line holds a pin as the timer names it, with '/' made '.', its
# transitions a second and the fraction of time at 1. The annotation loop
# after the values is not read.
activity = {}
with open(activity_tcl) as stream:
    for count, line in enumerate(stream, 1):
        if line.startswith("foreach"):
            break
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        if not match:
            fail(f"{activity_tcl} line {count} is not parsed: {line.strip()[:120]!r}")
        where = f"{activity_tcl} line {count}"
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (number(match.group(2), where),
                                                             number(match.group(3), where))
if not activity:
    fail(f"{activity_tcl} holds no activity")

# =============================================================================
# Database, Liberty and parasitics
# =============================================================================

# Liberty and parasitics are the ones that sign-off's power session read.
tech = openroad.Tech()
design = openroad.Design(tech)
with open(power_tcl) as stream:
    settings = [line for line in stream if line.startswith("set ::so::")]
design.evalTclString("namespace eval ::so {}\n" + "".join(settings))
for key in ("libs", "spef"):
    if design.evalTclString(f"info exists ::so::{key}") != "1":
        fail(f"{power_tcl} does not set ::so::{key}")
libraries = [path for path in design.evalTclString("join $::so::libs \\n").splitlines() if path]
spef = design.evalTclString("set ::so::spef")
if not libraries or not spef:
    fail(f"{power_tcl} names no Liberty or no parasitics")

design.evalTclString("suppress_message STA 1212")
for library in libraries:
    tech.readLiberty(readable(library))

# read_db aborts the whole process on a file that is not a database, so the
# file's header is checked first.
with open(readable(arguments.odb), "rb") as stream:
    if stream.read(len(ODB_MAGIC)) != ODB_MAGIC:
        fail(f"{arguments.odb} is not an OpenROAD database")
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    fail(f"{arguments.odb} holds no block")

# Sign-off writes '*DIVIDER |' when flat names hold a slash, and the reader
# has to split names the same way.
with open(readable(spef)) as stream:
    divider = next((line.split()[1] for line in stream if line.startswith("*DIVIDER")), None)
if divider is None:
    fail(f"{spef} has no *DIVIDER line")
design.evalTclString(f"sta::set_path_divider {{{divider}}}")
design.evalTclString(f"read_spef {{{spef}}}")
design.evalTclString("sta::set_path_divider /")

timing = openroad.Timing(design)
scene = timing.cmdCorner()

# =============================================================================
# Clock cells by part
# =============================================================================

def absent(names, source, known, where):
    missing = sorted(set(names) - set(known))
    if missing:
        fail(f"{len(missing)} instances of {source} are not in {where}, the first {missing[0]}")


instances = {plain(instance.getName()): instance for instance in block.getInsts()}
absent(instances, arguments.odb, power, instances_tsv)
absent(power, instances_tsv, instances, arguments.odb)
absent(groups, clocks_log, instances, arguments.odb)


def is_macro(instance):
    master = instance.getMaster()
    return master.isBlock() or master.getType().startswith("PAD")


# Sign-off counts macros apart from the clock, whatever their outputs carry.
clock_cells = {name for name, group in groups.items()
               if group == "clock" and not is_macro(instances[name])}


def part_of(name):
    if GATE_CELL.match(instances[name].getMaster().getName()):
        return GATES
    return next((part for part, pattern in PARTS if re.match(pattern, name)), OTHERS)


parts = {name: part_of(name) for name in clock_cells}

listed_mw = 1e3 * sum(power[name][3] for name in clock_cells)
if abs(listed_mw - clock_mw) > 1e-4 * clock_mw:
    fail(f"the clock cells of {clocks_log} sum to {listed_mw:.4f} mW in {instances_tsv}, "
         f"and clock_power_mw is {clock_mw:.4f}")

# =============================================================================
# Register clock pins
# =============================================================================

def clock_pin(instance):
    pins = [term for term in instance.getITerms()
            if term.getMTerm().getSigType() == "CLOCK" and term.getNet() is not None]
    if len(pins) != 1:
        fail(f"register {plain(instance.getName())} ({instance.getMaster().getName()}) "
             f"has {len(pins)} connected clock pins")
    return pins[0]


registers = {name: clock_pin(instance) for name, instance in instances.items()
             if design.isSequential(instance.getMaster()) and not is_macro(instance)
             and not GATE_CELL.match(instance.getMaster().getName())}
if not registers:
    fail(f"{arguments.odb} has no register")

# Register share of the leaf nets
leaves = defaultdict(list)
for term in registers.values():
    leaves[term.getNet().getName()].append(term)

# A leaf net's switching power stands with its driver. The registers' share
# is their clock pins' part of the net's load, pins and wire together.
pin_share = defaultdict(float)
loose = 0
for net_name, terms in leaves.items():
    net = terms[0].getNet()
    driver = net.getFirstOutput()
    driver_name = plain(driver.getInst().getName()) if driver is not None else None
    if driver_name not in clock_cells:
        loose += len(terms)
        continue
    outputs = [term for term in driver.getInst().getITerms()
               if term.isOutputSignal() and term.getNet() is not None]
    if len(outputs) != 1:
        fail(f"clock cell {driver_name} drives {len(outputs)} nets, so its switching power can't be split")
    load = timing.getNetCap(net, scene, timing.Max)
    pins = sum(timing.getPortCap(term, scene, timing.Max) for term in net.getITerms() if term.isInputSignal())
    if load <= pins:
        fail(f"net {net_name} has no wire capacitance, so {spef} does not cover it")
    register_load = sum(timing.getPortCap(term, scene, timing.Max) for term in terms)
    pin_share[driver_name] += power[driver_name][1] * register_load / load

# =============================================================================
# Gates above the registers
# =============================================================================

def driver_of(net):
    term = net.getFirstOutput()
    if term is not None:
        return term.getInst()
    ports = [port for port in net.getBTerms() if port.getIoType() in ("INPUT", "INOUT")]
    if not ports:
        fail(f"clock net {net.getName()} has no driver")
    return ports[0]


# The nearest clock gate above a net, or its clock port where no gate is.
sources = {}


def source_of(net, depth=0):
    name = net.getName()
    if name in sources:
        return sources[name]
    if depth > 100:
        fail(f"the clock above net {name} runs in a loop")
    driver = driver_of(net)
    if isinstance(driver, odb.dbBTerm):
        found = ("port", driver.getName())
    elif GATE_CELL.match(driver.getMaster().getName()):
        found = ("gate", plain(driver.getName()))
    elif design.isBuffer(driver.getMaster()) or design.isInverter(driver.getMaster()):
        inputs = [term for term in driver.getITerms() if term.isInputSignal() and term.getNet() is not None]
        found = source_of(inputs[0].getNet(), depth + 1)
    else:
        fail(f"the clock of net {name} comes from {plain(driver.getName())} "
             f"({driver.getMaster().getName()}), neither a buffer, an inverter, a clock gate nor a port")
    sources[name] = found
    return found


def gate_input(gate):
    return source_of(instances[gate].findITerm("CLK").getNet())


def port_of(kind, name):
    while kind == "gate":
        kind, name = gate_input(name)
    return name


# Registers by gate, and clock edges at their pins
gated = defaultdict(list)
ungated = defaultdict(int)
clocked = []
for name, term in registers.items():
    kind, source = source_of(term.getNet())
    if kind == "gate":
        gated[source].append(name)
    else:
        ungated[source] += 1
    pin = activity.get(f"{name}.{term.getMTerm().getName()}")
    port = activity.get(port_of(kind, source))
    if pin and port and port[0] > 0:
        clocked.append(pin[0] / port[0])

# ENA's fraction of time at 1 is also its fraction of cycles, because the
# workload runs without cell delays. Passed is GCLK's rate over CLK's.
gate_rows = []
for gate, members in gated.items():
    enable, clock, output = (activity.get(f"{gate}.{pin}") for pin in ("ENA", "CLK", "GCLK"))
    duty = enable[1] if enable else None
    passed = output[0] / clock[0] if clock and output and clock[0] > 0 else None
    gate_rows.append((gate, instances[gate].getMaster().getName(), len(members), duty, passed))
gate_rows.sort(key=lambda row: (-row[2], row[0]))


def weighted(column):
    rows = [row for row in gate_rows if row[column] is not None]
    count = sum(row[2] for row in rows)
    return (sum(row[2] * row[column] for row in rows) / count if count else None), count


mean_duty, duty_count = weighted(3)
mean_passed, _ = weighted(4)
gated_count = sum(len(members) for members in gated.values())

# =============================================================================
# Report
# =============================================================================

def fraction(value):
    return "missing" if value is None else f"{value:.3f}"


def percent(watts):
    return f"{100e3 * watts / level_mw:>8.1f} {100e3 * watts / clock_mw:>8.1f}"


# Title
lines = [f"Clock power of {verdict.get('name', block.getName())}"
         + (f", run {arguments.run}" if arguments.run else ""),
         f"Sign-off folder {os.path.abspath(arguments.signoff)}",
         f"Workload {workload.group(1)}, mode {workload.group(2)}, corner {workload.group(3)}: "
         f"{level_mw:.3f} mW in all, {clock_mw:.3f} mW clock ({100 * clock_mw / level_mw:.1f}%)",
         ""]

lines += ["1 Clock power by part",
          "",
          "Clock cells are those whose output carries a clock in sign-off's power session, the",
          "cells of clock_power_mw. A cell's row holds its internal and leakage power and the",
          "switching power of the net that it drives, less the register clock pins' share of that",
          "net. The share column gives what was moved, and the register row holds it all. Powers",
          "are in mW.",
          ""]
header = (f"{'part':<24} {'cells':>6} {'internal':>9} {'switching':>10} {'leakage':>8} {'total':>8} "
          f"{'% level':>8} {'% clock':>8} {'share':>7}")
lines += [header, "-" * len(header)]
totals = [0, 0.0, 0.0, 0.0, 0.0]
for part in [part for part, _ in PARTS] + [GATES, OTHERS]:
    names = [name for name, found in parts.items() if found == part]
    if not names and part not in SHOWN:
        continue
    moved = sum(pin_share[name] for name in names)
    row = [len(names),
           sum(power[name][0] for name in names),
           sum(power[name][1] for name in names) - moved,
           sum(power[name][2] for name in names),
           sum(power[name][3] for name in names) - moved]
    totals = [total + value for total, value in zip(totals, row)]
    lines.append(f"{part:<24} {row[0]:>6} {1e3 * row[1]:>9.3f} {1e3 * row[2]:>10.3f} {1e3 * row[3]:>8.4f} "
                 f"{1e3 * row[4]:>8.3f} {percent(row[4])} {1e3 * moved:>7.3f}")
moved = sum(pin_share.values())
lines.append(f"{'register clock pins':<24} {len(registers) - loose:>6} {'':>9} {1e3 * moved:>10.3f} {'':>8} "
             f"{1e3 * moved:>8.3f} {percent(moved)}")
totals[2] += moved
totals[4] += moved
lines += ["-" * len(header),
          f"{'clock':<24} {totals[0]:>6} {1e3 * totals[1]:>9.3f} {1e3 * totals[2]:>10.3f} "
          f"{1e3 * totals[3]:>8.4f} {1e3 * totals[4]:>8.3f} {percent(totals[4])}",
          "",
          "The register row counts the registers that a clock cell drives. Their share of a leaf",
          "net is the net's switching power times their clock pins' capacitance over the net's",
          "load (every pin and the extracted wire) at the power corner. The tree's dummy loads",
          "drive nothing, and the switching power of their input pins is in the rows of the",
          "cells that drive them."]
others = sorted(name for name, part in parts.items() if part == OTHERS)
if others:
    lines.append(f"Other clock cells: {', '.join(others[:8])}{' and more' if len(others) > 8 else ''}.")
if loose:
    lines.append(f"{loose} registers are clocked from nets that no clock cell drives, so their pins' "
                 "share is in no cell's power.")

internal = sum(power[name][0] for name in registers)
whole = sum(power[name][3] for name in registers)
lines += ["",
          "2 Register power",
          "",
          "The registers' own power is part of sign-off's sequential figure and not of the clock.",
          "Their internal power covers every arc of the cell: clock edges, data and scan inputs,",
          "and output changes. Their switching power is that of the nets that they drive.",
          "",
          f"{'figure':<44} {'mW':>8} {'% level':>8} {'% clock':>8}",
          f"{'register internal power':<44} {1e3 * internal:>8.3f} {percent(internal)}",
          f"{'register power in all':<44} {1e3 * whole:>8.3f} {percent(whole)}",
          f"{'register internal power of clock edges':<44} {'missing':>8}",
          "",
          "The internal power of clock edges alone is missing, because instances.tsv gives one",
          "internal figure for each register and the clock pin's part of it is not separable.",
          ""]

lines += ["3 Registers behind clock gates",
          "",
          "The enable duty is the fraction of the workload in which a gate's ENA is 1, from the",
          "power run's own activity. The run has no cell delays, so this is also the fraction of",
          "cycles in which the gate is enabled. Passed is the gate's GCLK toggle rate over its",
          "CLK toggle rate, the fraction of cycles that reach its registers.",
          ""]
registers_count = len(registers)
lines.append(f"{'registers':<40} {registers_count:>8}")
lines.append(f"{'behind a clock gate':<40} {gated_count:>8} {100 * gated_count / registers_count:>7.1f}%")
for port, count in sorted(ungated.items()):
    lines.append(f"{'not gated, on ' + port:<40} {count:>8} {100 * count / registers_count:>7.1f}%")
lines.append(f"{'clock gates':<40} {len(gate_rows):>8}")
lines.append(f"{'enable duty, mean over gated registers':<40} {fraction(mean_duty):>8}"
             + (f"  ({duty_count} of {gated_count} registers)" if duty_count != gated_count else ""))
lines.append(f"{'clock passed, mean over gated registers':<40} {fraction(mean_passed):>8}")
lines.append(f"{'clock edges at every register':<40} "
             + (f"{sum(clocked) / len(clocked):>8.3f}  (mean of {len(clocked)}, against the clock port)"
                if clocked else f"{'missing':>8}  (no register clock pin has activity)"))
lines += ["", f"The gates with the most registers, at most {TABLE_ROWS}, are listed below.", ""]
header = f"{'gate':<52} {'cell':<18} {'registers':>9} {'ENA duty':>9} {'passed':>7}"
lines += [header, "-" * len(header)]
for gate, cell, count, duty, passed in gate_rows[:TABLE_ROWS]:
    above = gate_input(gate)
    lines.append(f"{gate:<52} {cell:<18} {count:>9} {fraction(duty):>9} {fraction(passed):>7}"
                 + (f"  behind {above[1]}" if above[0] == "gate" else ""))
rest = gate_rows[TABLE_ROWS:]
if rest:
    lines.append(f"{f'{len(rest)} more gates':<52} {'':<18} {sum(row[2] for row in rest):>9}")
lines += ["-" * len(header),
          f"{f'{len(gate_rows)} gates':<52} {'':<18} {gated_count:>9} {fraction(mean_duty):>9} {fraction(mean_passed):>7}"]
lacking = [row[0] for row in gate_rows if row[3] is None]
if lacking:
    lines.append(f"The ENA duty of {len(lacking)} gates is missing, since {activity_tcl} has no "
                 f"activity for their ENA pin: {', '.join(lacking[:5])}.")

text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write(text)
print(text, end="")

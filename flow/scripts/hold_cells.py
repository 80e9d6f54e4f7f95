# =============================================================================
# hold_cells.py : hold repair cells per level, by path class
# =============================================================================

import argparse
import collections
import os
import sys

import odb

TILE_MASTER = "abw_tile"
CLASSES     = ["input port", "tile interface", "scan shift", "function"]
ODB_MAGIC   = b"EHTABDAN"


def fail(message):
    sys.exit(f"hold_cells: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--label")
arguments = parser.parse_args()

# A failed run must not leave an earlier report in place.
if os.path.exists(arguments.report):
    os.remove(arguments.report)

# =============================================================================
# Database
# =============================================================================

# read_db aborts the whole process on a file that is not a database, so the
# file's header is checked first.
path = arguments.odb
if not os.path.exists(path):
    fail(f"{path} does not exist")
if not os.path.isfile(path):
    fail(f"{path} is not a file")
if not os.access(path, os.R_OK):
    fail(f"{path} is not readable")
if os.path.getsize(path) == 0:
    fail(f"{path} is empty")
with open(path, "rb") as stream:
    if stream.read(len(ODB_MAGIC)) != ODB_MAGIC:
        fail(f"{path} is not an OpenROAD database")

database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{path} holds no block")
block = chip.getBlock()
level = block.getName()

# =============================================================================
# Netlist walks
# =============================================================================

buffer_masters = {}


def signal_pins(instance, direction):
    return [iterm for iterm in instance.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


def is_buffer(instance):
    master = instance.getMaster()
    name = master.getName()
    if name not in buffer_masters:
        directions = [mterm.getIoType() for mterm in master.getMTerms()
                      if mterm.getSigType() not in ("POWER", "GROUND")]
        buffer_masters[name] = (not master.isBlock() and len(directions) == 2
                                and directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1)
    return buffer_masters[name]


def output_net(instance):
    return signal_pins(instance, "OUTPUT")[0].getNet()


def input_net(instance):
    return signal_pins(instance, "INPUT")[0].getNet()


# A tile's scan_in pin leads straight to its own chain, so it counts as a
# scan input as well as a tile pin.
def sink_kind(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.getName() == TILE_MASTER:
        return {"tile", "scan"} if pin.startswith("scan_in") else {"tile"}
    if master.getName().startswith("SDFH") and pin == "SI":
        return {"scan"}
    return set()


# Each net's summary is (endpoint reached, every endpoint a scan input, some
# endpoint on a tile), taken over the buffer and inverter tree that it feeds.
summaries = {}


def summarize(net, trail):
    if net is None:
        return (False, True, False)
    key = net.getId()
    if key in summaries:
        return summaries[key]
    if key in trail:
        raise LookupError(f"buffer loop through net {net.getName()}")
    trail.add(key)
    reached, all_scan, any_tile = False, True, False
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        instance = iterm.getInst()
        if is_buffer(instance):
            branch = summarize(output_net(instance), trail)
            reached |= branch[0]
            all_scan &= branch[1]
            any_tile |= branch[2]
            continue
        kinds = sink_kind(iterm)
        reached = True
        all_scan &= "scan" in kinds
        any_tile |= "tile" in kinds
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            continue
        if bterm.getIoType() != "OUTPUT":
            raise LookupError(f"port {bterm.getName()} is {bterm.getIoType()}")
        reached = True
        all_scan &= bterm.getName().startswith("scan_out")
    trail.discard(key)
    summaries[key] = (reached, all_scan, any_tile)
    return summaries[key]


def source(net):
    while True:
        if net is None:
            raise LookupError("input pin unconnected")
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) + len(ports) != 1:
            raise LookupError(f"net {net.getName()} has {len(drivers) + len(ports)} drivers")
        if ports:
            return "port"
        instance = drivers[0].getInst()
        if not is_buffer(instance):
            return "tile" if instance.getMaster().getName() == TILE_MASTER else "cell"
        net = input_net(instance)


# =============================================================================
# Hold cells
# =============================================================================

hold_cells = [instance for instance in block.getInsts() if instance.getName().startswith("hold")]

class_counts = collections.Counter()
master_counts = collections.defaultdict(collections.Counter)
overlap_counts = collections.Counter()
unclassified = []
for instance in hold_cells:
    if not is_buffer(instance):
        unclassified.append(f"{instance.getName()}: "
                            f"{instance.getMaster().getName()} is not a single-input cell")
        continue
    try:
        origin = source(input_net(instance))
        if output_net(instance) is None:
            raise LookupError("output pin unconnected")
        reached, all_scan, any_tile = summarize(output_net(instance), set())
        if not reached:
            raise LookupError("output reaches no endpoint")
    except LookupError as error:
        unclassified.append(f"{instance.getName()}: {error}")
        continue

    conditions = []
    if origin == "port":
        conditions.append("input port")
    if origin == "tile" or any_tile:
        conditions.append("tile interface")
    if all_scan:
        conditions.append("scan shift")
    path_class = conditions[0] if conditions else "function"
    class_counts[path_class] += 1
    master_counts[instance.getMaster().getName()][path_class] += 1
    overlap_counts[(" + ".join(conditions) or "none", path_class)] += 1

if unclassified:
    for line in unclassified[:20]:
        print(f"unclassified  {line}")
    fail(f"{len(unclassified)} of {len(hold_cells)} hold cells in {path} cannot be classified")

# =============================================================================
# Report
# =============================================================================

total = len(hold_cells)
lines = [f"hold cells of {level}",
         f"  database  {os.path.abspath(path)}"]
if arguments.label:
    lines.append(f"  run       {arguments.label}")
lines += [f"  total     {total}", ""]

lines.append(f"{'class':<16} {'cells':>7} {'share %':>8}")
for path_class in CLASSES:
    share = 100.0 * class_counts[path_class] / total if total else 0.0
    lines.append(f"{path_class:<16} {class_counts[path_class]:>7} {share:>8.1f}")
lines.append(f"{'total':<16} {total:>7}")
lines.append("")

lines.append(f"{'master':<22}" + "".join(f" {path_class:>14}" for path_class in CLASSES)
             + f" {'total':>7}")
for master in sorted(master_counts):
    counts = master_counts[master]
    lines.append(f"{master:<22}" + "".join(f" {counts[path_class]:>14}" for path_class in CLASSES)
                 + f" {sum(counts.values()):>7}")
lines.append(f"{'total':<22}" + "".join(f" {class_counts[path_class]:>14}" for path_class in CLASSES)
             + f" {total:>7}")
lines.append("")

# A cell counts in the first class that it meets, and this table shows the
# others that it also meets.
lines.append(f"{'conditions met':<44} {'cells':>7}  class")
ranked = sorted(overlap_counts.items(), key=lambda item: (CLASSES.index(item[0][1]), item[0][0]))
for (conditions, path_class), count in ranked:
    lines.append(f"{conditions:<44} {count:>7}  {path_class}")
if not overlap_counts:
    lines.append(f"{'none':<44} {0:>7}  function")

text = "\n".join(lines) + "\n"
print(text, end="")
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write(text)

# =============================================================================
# check_floorplan.py : floorplan targets against the placed tile and settings
# =============================================================================

import argparse
import os
import re
import sys

import odb

UTILIZATION       = 58.0
UTILIZATION_SLACK = 1.0
TILE_TOP_LAYER    = "M5"
TOP_TOP_LAYER     = "M7"
TILE_ORIENT       = "R0"
CHANNEL_LIMIT     = 12.0

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock(), db.getTech()


def overlap(box, rect):
    return (box.xMin() < rect.xMax() and rect.xMin() < box.xMax()
            and box.yMin() < rect.yMax() and rect.yMin() < box.yMax())


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


# =============================================================================
# Settings
# =============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--tile-results", required=True)
parser.add_argument("--top-results", required=True)
parser.add_argument("tile_config")
parser.add_argument("top_config")
arguments = parser.parse_args()

tile_settings = read_config(arguments.tile_config)
top_settings = read_config(arguments.top_config)

check(float(tile_settings.get("TILE_UTILIZATION", "0")) == UTILIZATION,
      f"tile utilization setting is {tile_settings.get('TILE_UTILIZATION')}%, target {UTILIZATION:g}%")
check(tile_settings.get("MAX_ROUTING_LAYER") == TILE_TOP_LAYER,
      f"tile top routing layer is {tile_settings.get('MAX_ROUTING_LAYER')}, target {TILE_TOP_LAYER}")
check(top_settings.get("MAX_ROUTING_LAYER") == TOP_TOP_LAYER,
      f"top routing layer is {top_settings.get('MAX_ROUTING_LAYER')}, target {TOP_TOP_LAYER}")

# =============================================================================
# Tile at floorplan
# =============================================================================

block, tech = read_block(os.path.join(arguments.tile_results, "2_1_floorplan.odb"))
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()) / dbu / dbu
utilization = 100 * cell_area / core_area
check(abs(utilization - float(tile_settings.get("TILE_UTILIZATION", "0"))) <= UTILIZATION_SLACK,
      f"tile utilization at floorplan is {utilization:.2f}% "
      f"({cell_area:.0f} of {core_area:.0f} um2)")

# =============================================================================
# Placed tile
# =============================================================================

block, tech = read_block(os.path.join(arguments.tile_results, "3_3_place_gp.odb"))
die = block.getDieArea()
top_level = layer_level(tech, TILE_TOP_LAYER)
off_edge = []
too_high = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() != die.yMax() and box.yMin() != die.yMin():
                off_edge.append(bterm.getName())
            if box.getTechLayer().getRoutingLevel() > top_level:
                too_high.append(bterm.getName())
check(not off_edge, f"tile pins only on the north and south edges ({len(off_edge)} elsewhere"
      + (f", e.g. {off_edge[:3]})" if off_edge else ")"))
check(not too_high, f"tile pins at or below {TILE_TOP_LAYER} ({len(too_high)} above)")

# =============================================================================
# Tiles at the top
# =============================================================================

top_stages = ["3_5_place_dp.odb", "3_3_place_gp.odb", "2_floorplan.odb", "2_2_floorplan_macro.odb"]
top_odb = next((os.path.join(arguments.top_results, name) for name in top_stages
                if os.path.exists(os.path.join(arguments.top_results, name))), None)
if top_odb is None:
    # Until the top is placed, its floorplan script's settings stand in.
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import top_floorplan
    print(f"note: no placed top in {arguments.top_results}, checking the floorplan settings")
    check(top_floorplan.TILE_ORIENT == TILE_ORIENT,
          f"tile orientation setting is {top_floorplan.TILE_ORIENT}")
    check(max(top_floorplan.CHANNEL_X, top_floorplan.CHANNEL_LIMIT) <= CHANNEL_LIMIT,
          f"channel settings at most {CHANNEL_LIMIT:g} um (side {top_floorplan.CHANNEL_X} um, "
          f"limit {top_floorplan.CHANNEL_LIMIT} um)")
else:
    block, tech = read_block(top_odb)
    dbu = block.getDbUnitsPerMicron()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "abw_tile"]
    turned = [inst.getName() for inst in tiles if inst.getOrient() != TILE_ORIENT]
    check(tiles and not turned, f"{len(tiles)} tiles in {TILE_ORIENT} ({len(turned)} not)")

    boxes = [inst.getBBox() for inst in tiles]
    columns = sorted({box.xMin() for box in boxes})
    rows = sorted({box.yMin() for box in boxes})
    side_gaps = [(right - left) / dbu - boxes[0].getDX() / dbu
                 for left, right in zip(columns, columns[1:])]
    row_gaps = [(upper - lower) / dbu - boxes[0].getDY() / dbu
                for lower, upper in zip(rows, rows[1:])]
    # The middle gap between tile rows is the spine, not a channel.
    channel_gaps = row_gaps[:len(row_gaps) // 2] + row_gaps[len(row_gaps) // 2 + 1:]
    widest = max(side_gaps + channel_gaps)
    check(widest <= CHANNEL_LIMIT + 1e-6,
          f"channels between tiles at most {CHANNEL_LIMIT:g} um (widest {widest:.2f} um, "
          f"in {os.path.basename(top_odb)})")

# =============================================================================
# SRAM at the top
# =============================================================================

if top_odb is not None:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import top_floorplan
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    check(len(srams) == 1, f"one SRAM at the top ({len(srams)} found)")
    for sram in srams:
        box = sram.getBBox()
        check(sram.getOrient() == top_floorplan.SRAM_ORIENT,
              f"SRAM in {sram.getOrient()}, pins facing the scheduler need {top_floorplan.SRAM_ORIENT}")
        check(box.xMin() == core.xMin(), "SRAM flush with the west core edge "
              f"({(box.xMin() - core.xMin()) / dbu:.3f} um off)")
        halo = int(round(top_floorplan.MACRO_HALO * dbu))
        keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and inst.isPlaced()
                     and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
                     and overlap(inst.getBBox(), keep_out)]
        check(not intruders, f"no cell within the SRAM keep-out of {top_floorplan.MACRO_HALO:g} um "
              f"({len(intruders)} inside)")

# =============================================================================
# Scan chains
# =============================================================================

def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"check_floorplan: unparsed chain line: {line.rstrip()}")
        chains.setdefault(int(fields[0]), []).append(fields[2])
    return chains


for level, results, expected in (("tile", arguments.tile_results, 2),
                                 ("top", arguments.top_results, 9)):
    path = os.path.join(results, "scan_chains.txt")
    if level == "top" and top_odb is None:
        print("note: no placed top, so its chains are not checked")
        continue
    check(os.path.exists(path), f"{level} scan chain file present")
    if not os.path.exists(path):
        continue
    chains = read_chains(path)
    check(len(chains) == expected, f"{level} has {len(chains)} scan chains, target {expected}")
    flops = {number: [name for name in names[1:-1] if "/" not in name]
             for number, names in chains.items()}
    ends = [number for number, names in flops.items()
            if names and re.search(r"stage1_q", names[-1])]
    check(not ends, f"no {level} chain ends on a synchronizer's first stage ({ends})")
    domain_lengths = {}
    for number, names in flops.items():
        domain = "ring" if level == "top" and number == 8 else "core"
        domain_lengths.setdefault(domain, []).append(len(names))
    for domain, lengths in domain_lengths.items():
        check(max(lengths) - min(lengths) <= 2,
              f"{level} {domain}-clock chains balanced ({min(lengths)} to {max(lengths)} own flops)")

print(f"{len(failures)} floorplan violations")
sys.exit(1 if failures else 0)

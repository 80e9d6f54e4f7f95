# =============================================================================
# top_floorplan.py : top outline, macros, pass-bus regions and pins
# =============================================================================

import math
import os
import re
import sys

import odb

# =============================================================================
# Settings
# =============================================================================

ROW_HEIGHT     = 0.270
HEIGHT_STEP    = 0.540
WIDTH_STEP     = 0.432
DIE_MARGIN     = 2.160

TILE_ROWS      = 4
TILE_MASTER    = "abw_tile"
TILE_ORIENT    = "R0"
CHANNEL_LIMIT  = 12.0
CHANNEL_X      = 2.160   # tile sides carry no pins
SRAM_MASTER    = "fakeram7_256x32"
SRAM_ORIENT    = "MY"    # pins on the east side, facing the scheduler
MACRO_HALO     = 2.160

BAND_DENSITY   = 0.50
REGION_DENSITY = 0.40

# Horizontal wiring on M4 and M6 at half their tracks
M4_PITCH       = 0.048
M5_PITCH       = 0.048
M6_PITCH       = 0.064
TRACKS_PER_UM  = 0.5 * (1 / M4_PITCH + 1 / M6_PITCH)

PIN_WIDTHS     = {"M4": 0.024, "M5": 0.024, "M6": 0.032}
PIN_LENGTH     = 0.240


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def bus_order(names):
    return sorted(names, key=split_name)


# =============================================================================
# Queries
# =============================================================================

def leaf_prefix(name):
    return re.split(r"[./]", name)[0]


def cell_area(block, prefix):
    dbu = block.getDbUnitsPerMicron()
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or leaf_prefix(inst.getName()) != prefix:
            continue
        total += master.getWidth() * master.getHeight() / dbu / dbu
    return total


def driver_prefix(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return leaf_prefix(iterm.getInst().getName())
    return None


def tie_value(iterm):
    # A strap input is tied to a constant, and its net's driver says which.
    net = iterm.getNet()
    for other in net.getITerms() if net else []:
        master = other.getInst().getMaster().getName()
        if other.isOutputSignal() and master.startswith("TIEHI"):
            return 1
        if other.isOutputSignal() and master.startswith("TIELO"):
            return 0
    return None


def tile_position(inst):
    row = 0
    column = 0
    known = True
    for bit in range(2):
        row_bit = tie_value(inst.findITerm(f"ctl_tile_row[{bit}]"))
        column_bit = tie_value(inst.findITerm(f"ctl_tile_col[{bit}]"))
        if row_bit is None or column_bit is None:
            known = False
            break
        row |= row_bit << bit
        column |= column_bit << bit
    if known:
        return row, column
    match = re.search(r"tile_row\[(\d+)\].*tile_col\[(\d+)\]", inst.getName())
    return int(match.group(1)), int(match.group(2))


# =============================================================================
# Plan
# =============================================================================

def plan(block):
    dbu = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())
    tiles = [inst for inst in insts if inst.getMaster().getName() == TILE_MASTER]
    srams = [inst for inst in insts if inst.getMaster().getName() == SRAM_MASTER]
    if not tiles or len(srams) != 1:
        sys.exit(f"top_floorplan: found {len(tiles)} tiles and {len(srams)} SRAMs")

    tile_master = tiles[0].getMaster()
    tile_width = tile_master.getWidth() / dbu
    tile_height = tile_master.getHeight() / dbu
    columns = len(tiles) // TILE_ROWS
    sram = srams[0]
    sram_width = sram.getMaster().getWidth() / dbu
    sram_height = sram.getMaster().getHeight() / dbu

    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    passing = bus_order([name for name in ports if name.startswith("gr_in_")])
    tile_pins = [mterm.getName() for mterm in tile_master.getMTerms()
                 if mterm.getSigType() not in ("POWER", "GROUND")]
    north_pins = [name for name in tile_pins if not name.startswith(("res_out_", "scan_out"))]
    row_pins = [name for name in tile_pins if name.startswith("row_data")]
    header_pins = [name for name in tile_pins if name.startswith("ctl_hdr_")]
    chain_pins = [name for name in tile_pins if name.startswith("res_out_")]

    # Owners of the bands, found from what they drive
    control = leaf_prefix(sram.getName())
    broadcast = driver_prefix(tiles[0].findITerm("col_data[0]").getNet())
    drain = driver_prefix(ports["dr_data[0]"].getNet())

    array_width = columns * tile_width + (columns - 1) * CHANNEL_X

    # Every north pin of a lower tile needs an M6 jog from its bus track above
    # the channel, and two jogs share a track.
    channel_y = snap_up(len(north_pins) / 2 * M6_PITCH, HEIGHT_STEP)
    channel_y = min(channel_y, snap_down(CHANNEL_LIMIT, HEIGHT_STEP))

    # The spine holds the mirrored pass-bus pins, alternating on M4 and M6
    # two tracks apart, and the bus itself on the same layers.
    pin_span = math.ceil(len(passing) / 2) * 2 * M6_PITCH
    wire_span = len(passing) / TRACKS_PER_UM
    spine = snap_up(max(pin_span, wire_span) + 2 * MACRO_HALO, HEIGHT_STEP)

    # The north band spreads the row and header buses across the array, and
    # the south band gathers the column result chains into the drain.
    north_wires = TILE_ROWS * len(row_pins) + len(header_pins)
    north = (north_wires / TRACKS_PER_UM
             + cell_area(block, broadcast) / (array_width * BAND_DENSITY))
    north = snap_up(north + MACRO_HALO, HEIGHT_STEP)
    south_wires = columns * len(chain_pins)
    south = (south_wires / TRACKS_PER_UM
             + cell_area(block, drain) / (array_width * BAND_DENSITY))
    south = snap_up(south + MACRO_HALO, HEIGHT_STEP)

    core_height = (south + TILE_ROWS * tile_height + 2 * channel_y + spine + north)
    core_height = snap_up(core_height, HEIGHT_STEP)

    # The west band holds the SRAM against the core edge and the control logic
    # beside its pins.
    west = (sram_width + 2 * MACRO_HALO
            + cell_area(block, control) / (core_height * BAND_DENSITY))
    west = snap_up(west, WIDTH_STEP)
    east = snap_up(2 * MACRO_HALO, WIDTH_STEP)
    core_width = snap_up(west + array_width + east, WIDTH_STEP)

    # Tile rows from the south: rows 3 and 2, the spine, rows 1 and 0
    row_y = {}
    y = south
    for row in (3, 2):
        row_y[row] = y
        y += tile_height + channel_y
    y += spine - channel_y
    spine_y = (row_y[2] + tile_height, y)
    for row in (1, 0):
        row_y[row] = y
        y += tile_height + channel_y

    origin = DIE_MARGIN
    placements = []
    for inst in tiles:
        row, column = tile_position(inst)
        x = origin + west + column * (tile_width + CHANNEL_X)
        placements.append((inst.getName(), x, origin + row_y[row], TILE_ORIENT))
    sram_y = snap_down(origin + core_height - north - sram_height, ROW_HEIGHT)
    placements.append((sram.getName(), origin, sram_y, SRAM_ORIENT))

    return {
        "dbu": dbu, "ports": ports, "passing": passing,
        "die": (core_width + 2 * origin, core_height + 2 * origin),
        "core": (origin, origin, origin + core_width, origin + core_height),
        "west": west, "array": (origin + west, origin + west + array_width),
        "spine": (origin + spine_y[0], origin + spine_y[1]),
        "sram": (sram_y, sram_y + sram_height),
        "channels": (CHANNEL_X, channel_y), "placements": placements,
        "bands": {"north": north, "south": south, "spine": spine, "west": west},
    }


# =============================================================================
# Output
# =============================================================================

def pass_regions(block, geometry):
    # Stage registers near a quarter and three quarters of the width balance
    # the pin-to-flop paths against the full-cycle hop between the stages.
    # Synthesis names the second stage's registers after the module outputs,
    # so every pass-bus cell outside stage 1 counts as stage 2.
    dbu = geometry["dbu"]
    die_width = geometry["die"][0]
    spine_low, spine_high = geometry["spine"]
    passing = [inst for inst in block.getInsts() if leaf_prefix(inst.getName()) == "u_pass_bus"]
    first = [inst for inst in passing if re.match(r"u_pass_bus[./\\]+stage1_", inst.getName())]
    first_names = {inst.getName() for inst in first}
    second = [inst for inst in passing if inst.getName() not in first_names]
    stages = (("stage1", 0.25, first), ("stage2", 0.75, second))
    lines = []
    for stage, fraction, members in stages:
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in members) / dbu / dbu
        height = spine_high - spine_low - 2 * MACRO_HALO
        width = snap_up(area / (height * REGION_DENSITY), WIDTH_STEP)
        left = snap_down(fraction * die_width - width / 2, WIDTH_STEP)
        box = [round(value * dbu) for value in
               (left, spine_low + MACRO_HALO, left + width, spine_high - MACRO_HALO)]
        lines.append(f"\n# Pass-bus {stage}: {len(members)} cells near {fraction:.2f} W")
        lines.append(f"set region [odb::dbRegion_create $block pass_{stage}]")
        lines.append("$region setRegionType EXCLUSIVE")
        lines.append(f"odb::dbBox_create $region {box[0]} {box[1]} {box[2]} {box[3]}")
        lines.append(f"set group [odb::dbGroup_create $region pass_{stage}]")
        for inst in members:
            lines.append(f"$group addInst [$block findInst {{{inst.getName()}}}]")
    return lines


def edge_pins(names, edge, layer_pitches, start, stop, die, spacing_limit=4):
    # Pins spread evenly between start and stop along one edge, on the tracks
    # of each layer in turn, each as wide as its layer's minimum.
    lines = []
    layers = list(layer_pitches)
    per_layer = math.ceil(len(names) / len(layers))
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        pitch = layer_pitches[layer]
        width = PIN_WIDTHS[layer]
        tracks = int((stop - start) / pitch)
        spacing = max(1, min(spacing_limit, tracks // max(per_layer, 1)))
        used = per_layer * spacing
        offset = start + (tracks - used) // 2 * pitch
        position = offset + (index // len(layers)) * spacing * pitch
        if edge == "north":
            location, size = (position, die[1] - PIN_LENGTH / 2), (width, PIN_LENGTH)
        elif edge == "south":
            location, size = (position, PIN_LENGTH / 2), (width, PIN_LENGTH)
        elif edge == "west":
            location, size = (PIN_LENGTH / 2, position), (PIN_LENGTH, width)
        else:
            location, size = (die[0] - PIN_LENGTH / 2, position), (PIN_LENGTH, width)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")
    return lines


def main():
    results = os.environ["RESULTS_DIR"]
    out_dir = os.environ["FLOORPLAN_DIR"]

    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(results, "1_synth.odb"))
    block = db.getChip().getBlock()
    geometry = plan(block)
    die = geometry["die"]
    core = geometry["core"]
    ports = geometry["ports"]
    os.makedirs(out_dir, exist_ok=True)

    with open(os.path.join(out_dir, "outline.mk"), "w") as outline:
        outline.write(f"# bands {geometry['bands']}, channels {geometry['channels']}\n")
        outline.write(f"export DIE_AREA  = 0 0 {die[0]:.3f} {die[1]:.3f}\n")
        outline.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")

    # =========================================================================
    # Macros and regions
    # =========================================================================

    lines = ["set block [ord::get_db_block]", "", "# Tiles and SRAM"]
    for name, x, y, orient in geometry["placements"]:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orient}")

    lines += pass_regions(block, geometry)
    with open(os.path.join(out_dir, "macros.tcl"), "w") as macros:
        macros.write("\n".join(lines) + "\n")

    # =========================================================================
    # Pins
    # =========================================================================

    def named(*prefixes):
        return bus_order([name for name in ports if name.startswith(prefixes)])

    west_band_end = core[0] + geometry["west"]
    array_start, array_end = geometry["array"]
    spine_low, spine_high = geometry["spine"]
    sram_low, _ = geometry["sram"]
    vertical = {"M5": M5_PITCH}
    horizontal = {"M4": M4_PITCH, "M6": M6_PITCH}

    lines = ["# North edge: descriptors over the west band, operands over the array"]
    lines += edge_pins(named("fd_"), "north", vertical, core[0], west_band_end, die)
    lines += edge_pins(named("clk", "rst_n", "op_"), "north", vertical, array_start, array_end, die)
    lines.append("\n# South edge: drain")
    lines += edge_pins(named("dr_"), "south", vertical, array_start, array_end, die)
    lines.append("\n# West and east edges: pass bus at the spine, each output level with its input")
    lines += edge_pins(geometry["passing"], "west", horizontal, spine_low, spine_high, die, 2)
    outputs = [name.replace("gr_in_", "gr_out_") for name in geometry["passing"]]
    lines += edge_pins(outputs, "east", horizontal, spine_low, spine_high, die, 2)
    lines.append("\n# West edge: ring between the SRAM and the spine, scan below the spine")
    lines += edge_pins(named("ring_"), "west", {"M4": M4_PITCH}, spine_high + MACRO_HALO,
                       sram_low - MACRO_HALO, die)
    lines += edge_pins(named("scan_"), "west", {"M4": M4_PITCH}, core[1],
                       spine_low - MACRO_HALO, die)

    placed = {re.search(r"-pin_name \{(.*?)\}", line).group(1)
              for line in lines if line.startswith("place_pin")}
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"top_floorplan: no edge for ports {missing}")
    with open(os.path.join(out_dir, "pins.tcl"), "w") as pins:
        pins.write("\n".join(lines) + "\n")

    print(f"top_floorplan: die {die[0]:.1f} x {die[1]:.1f} um, bands {geometry['bands']}, "
          f"channels {geometry['channels']}")


if __name__ == "__main__":
    main()

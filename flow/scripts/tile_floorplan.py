# =============================================================================
# tile_floorplan.py : tile outline and pin plan from the netlist
# =============================================================================

import math
import os
import re
import sys

import odb

# =============================================================================
# Grid
# =============================================================================

WIDTH_STEP  = 0.432   # common multiple of the site and the M3 to M5 pitches
HEIGHT_STEP = 0.540   # two rows, so the core ends on the rail it starts with
MARGIN_X    = 0.432
MARGIN_Y    = 1.080   # room for the pins to turn before the M5 straps

PIN_LAYER   = "M5"
PIN_OFFSET  = 0.012
PIN_PITCH   = 0.048
PIN_WIDTH   = 0.024
PIN_LENGTH  = 0.240
GROUP_GAP   = 8       # free tracks between pin groups
MAX_SPACING = 4       # tracks from pin to pin

# =============================================================================
# Pin groups
# =============================================================================

# North edge from west to east. Each south pin sits straight below its north
# partner, so the result and scan chains step from one tile row to the next
# in a vertical hop.
NORTH_GROUPS = [
    ("control", r"scan_in|scan_en|rst_n|ctl_round|ctl_first|ctl_last|ctl_tile_row|ctl_tile_col"),
    ("row",     r"row_data"),
    ("clock",   r"clk"),
    ("column",  r"col_data"),
    ("header",  r"ctl_hdr_\w+"),
    ("result",  r"res_in_valid|res_in_last|res_in_data|res_in_ready"),
]

SOUTH_PARTNERS = [
    (r"scan_out\[(\d+)\]", r"scan_in[\1]"),
    (r"res_out_(valid|last|ready)$", r"res_in_\1"),
    (r"res_out_data\[(\d+)\]", r"res_in_data[\1]"),
]


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def group_order(names, pattern_text):
    # Bits of a bus stay together and in order, and buses follow the pattern.
    patterns = pattern_text.split("|")
    chosen = []
    for pattern in patterns:
        bits = [name for name in names if re.fullmatch(pattern, split_name(name)[0])]
        chosen += sorted(bits, key=lambda name: split_name(name))
    return chosen


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def tile_columns(project_dir):
    package = open(os.path.join(project_dir, "rtl", "abw_pkg.sv")).read()
    return int(re.search(r"TILE_COLS\s*=\s*(\d+)", package).group(1))


def main():
    synth_odb = os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb")
    out_dir = os.environ["FLOORPLAN_DIR"]
    project_dir = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
    utilization = float(os.environ.get("TILE_UTILIZATION", "58")) / 100.0

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # =========================================================================
    # Outline
    # =========================================================================

    # Each flop is counted at the size of the scan flop that replaces it
    # after the floorplan, so the core holds 58% with scan in.
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not (master.getType() == "CORE" or master.getType().startswith("CORE_")):
            continue
        scan_name = re.sub(r"^DFFHQN(x\d+)_", r"SDFH\1_", master.getName())
        if scan_name != master.getName():
            master = db.findMaster(scan_name)
            if master is None:
                sys.exit(f"tile_floorplan: no scan flop {scan_name}")
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu

    # Four tile rows by TILE_COLS columns give an array 4/TILE_COLS times as
    # wide as high. TILE_ASPECT stretches that further, because the top's
    # north band, spine and south band add more height than its west band
    # adds width.
    aspect = 4.0 / tile_columns(project_dir) * float(os.environ.get("TILE_ASPECT", "1.0"))
    core_target = cell_area / utilization
    core_width = snap_up(math.sqrt(core_target * aspect), WIDTH_STEP)
    core_height = snap_up(core_target / core_width, HEIGHT_STEP)

    # Once the outline is frozen, it holds and the utilization follows.
    frozen = os.environ.get("TILE_FROZEN_OUTLINE", "").split()
    if frozen:
        core_width = float(frozen[0]) - 2 * MARGIN_X
        core_height = float(frozen[1]) - 2 * MARGIN_Y
        for size, step in ((core_width, WIDTH_STEP), (core_height, HEIGHT_STEP)):
            if abs(size / step - round(size / step)) > 1e-6:
                sys.exit(f"tile_floorplan: frozen core size {size:.3f} um is off the {step} um grid")

    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "outline.mk"), "w") as outline:
        outline.write(f"# cell area {cell_area:.1f} um2, utilization "
                      f"{100 * cell_area / (core_width * core_height):.2f}%\n")
        outline.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        outline.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} "
                      f"{MARGIN_X + core_width:.3f} {MARGIN_Y + core_height:.3f}\n")

    # =========================================================================
    # Pins
    # =========================================================================

    ports = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]

    north = []
    for _, pattern in NORTH_GROUPS:
        north.append(group_order(ports, pattern))

    south = {}
    for name in ports:
        for pattern, partner in SOUTH_PARTNERS:
            if re.fullmatch(pattern, name):
                south[name] = re.sub(pattern, partner, name)

    placed = [name for group in north for name in group] + list(south)
    missing = sorted(set(ports) - set(placed))
    if missing:
        sys.exit(f"tile_floorplan: no edge for ports {missing}")

    tracks = int((die_width - 2 * MARGIN_X) / PIN_PITCH)
    slots = sum(len(group) for group in north)
    spacing = min(MAX_SPACING, (tracks - GROUP_GAP * (len(north) - 1)) // slots)
    if spacing < 2:
        sys.exit(f"tile_floorplan: {slots} pins do not fit on a {die_width:.1f} um edge")

    used = slots * spacing + GROUP_GAP * (len(north) - 1)
    track = int((MARGIN_X - PIN_OFFSET) / PIN_PITCH) + (tracks - used) // 2
    x_of = {}
    for group in north:
        for name in group:
            x_of[name] = PIN_OFFSET + track * PIN_PITCH
            track += spacing
        track += GROUP_GAP

    with open(os.path.join(out_dir, "pins.tcl"), "w") as pins:
        pins.write("# North edge\n")
        for group in north:
            for name in group:
                pins.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                           f"-location {{{x_of[name]:.3f} {die_height - PIN_LENGTH / 2:.3f}}} "
                           f"-pin_size {{{PIN_WIDTH} {PIN_LENGTH}}} -force_to_die_boundary\n")
        pins.write("\n# South edge, each pin below its partner\n")
        for name, partner in south.items():
            pins.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                       f"-location {{{x_of[partner]:.3f} {PIN_LENGTH / 2:.3f}}} "
                       f"-pin_size {{{PIN_WIDTH} {PIN_LENGTH}}} -force_to_die_boundary\n")

    print(f"tile_floorplan: {cell_area:.1f} um2 of cells, core {core_width:.3f} x "
          f"{core_height:.3f} um, {slots} north pins every {spacing} tracks")


main()

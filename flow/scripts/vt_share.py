# =============================================================================
# vt_share.py : SLVT share of placed standard cells per level
# =============================================================================

import argparse
import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 32.0

# Taps, fillers and decaps carry no logic. Macros are not standard cells.
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}
PLACED         = {"PLACED", "FIRM", "LOCKED", "COVER"}
FLAVORS        = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_flavors(path):
    if not os.path.isfile(path):
        sys.exit(f"vt_share: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"vt_share: {path} holds no design")
    block = database.getChip().getBlock()

    counts = {flavor: 0 for flavor in FLAVORS.values()}
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in PHYSICAL_TYPES:
            continue
        if instance.getPlacementStatus() not in PLACED:
            sys.exit(f"vt_share: {instance.getName()} in {path} is not placed")
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if not match:
            sys.exit(f"vt_share: no Vt flavor in the cell name {master.getName()}")
        counts[FLAVORS[match.group(1)]] += 1
    return block.getName(), counts


# =============================================================================
# Levels
# =============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
parser.add_argument("databases", nargs="+")
arguments = parser.parse_args()

print(f"{'level':<14} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'total':>8} {'SLVT %':>7} {'limit %':>8}  result")
failed = False
for path in arguments.databases:
    level, counts = count_flavors(path)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: {path} has no placed standard cell")
    share = 100.0 * counts["SLVT"] / total
    passed = share <= arguments.limit
    failed |= not passed
    print(f"{level:<14} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} {total:>8}"
          f" {share:>7.2f} {arguments.limit:>8.1f}  {'pass' if passed else 'FAIL'}")

sys.exit(1 if failed else 0)

# =============================================================================
# timing_triage.py : group failing setup endpoints by unit
# =============================================================================

# Run inside ORFS:  make ... run RUN_SCRIPT=flow/scripts/timing_triage.py
#                   TRIAGE_STAGE=4_cts TRIAGE_LIMIT=2000

import collections
import os
import re

import openroad
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

stage = os.environ.get("TRIAGE_STAGE", "3_3_place_gp")
limit = int(os.environ.get("TRIAGE_LIMIT", "2000"))
sdc = "3_place.sdc" if stage.startswith("3") else f"{stage}.sdc"
if not os.path.exists(os.path.join(os.environ["RESULTS_DIR"], sdc)):
    sdc = "2_floorplan.sdc"

tcl(f"source $::env(SCRIPTS_DIR)/load.tcl; load_design {stage}.odb {sdc}")
if stage.startswith("4") or stage.startswith("5"):
    tcl("set_propagated_clock [all_clocks]")
tcl("estimate_parasitics -placement")

# ============================================================================
# Worst path per endpoint
# ============================================================================

# report_checks prints instead of returning, so go through a file
listing = os.path.join(os.environ["REPORTS_DIR"], f"triage_{stage}.txt")
tcl(
    f"report_checks -path_delay max -group_path_count {limit} "
    f"-endpoint_path_count 1 -slack_max 0 -format end > {listing}"
)
with open(listing) as handle:
    text = handle.read()

def unit(pin):
    name = pin.replace("\\", "")
    parts = re.split(r"[./]", name)
    return parts[0] if len(parts) > 1 else "(port)"

def block(pin):
    name = pin.replace("\\", "")
    parts = re.split(r"[./]", name)
    return ".".join(parts[:2]) if len(parts) > 2 else unit(pin)

by_unit = collections.Counter()
by_block = collections.defaultdict(list)
rows = 0
for line in text.splitlines():
    fields = line.replace("(VIOLATED)", "").split()
    if len(fields) < 4 or fields[0] in ("Endpoint", "max_delay/setup"):
        continue
    if fields[1] in ("(output)", "(input)"):
        fields = [fields[0] + "/port"] + fields[2:]
    try:
        slack = float(fields[-1])
    except ValueError:
        raise SystemExit(f"timing_triage: unparsed line: {line}")
    rows += 1
    by_unit[unit(fields[0])] += 1
    by_block[block(fields[0])].append(slack)

if rows == 0 and "No paths" not in text:
    raise SystemExit("timing_triage: no endpoint line parsed")

summary = os.path.join(os.environ["REPORTS_DIR"], f"triage_{stage}_summary.txt")
tcl(f"report_worst_slack -max > {summary}")
tcl(f"report_tns >> {summary}")
tcl(f"report_worst_slack -min >> {summary}")
with open(summary) as handle:
    figures = re.findall(r"(worst slack|tns) (max|min) (-?[\d.]+)", handle.read())
if len(figures) != 3:
    raise SystemExit("timing_triage: slack summary not found")
for name, kind, value in figures:
    label = {"max": "setup", "min": "hold"}[kind] if name == "worst slack" else "setup tns"
    print(f"{label:12s} {float(value):9.2f} ps")

print(f"failing setup endpoints (first {limit}): {rows}")
print(f"{'block':48s} {'count':>6s} {'worst ps':>9s} {'sum ps':>10s}")
for name, slacks in sorted(by_block.items(), key=lambda item: min(item[1])):
    print(f"{name:48s} {len(slacks):6d} {min(slacks):9.1f} {sum(slacks):10.1f}")

# ============================================================================
# Worst paths in detail
# ============================================================================

print(tcl("report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1"))

import argparse
import collections
import json
import os
import statistics
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--table", help="per-master table to write (tab-separated)")
parser.add_argument("--work", default=".", help="folder for the per-round exemplars and counts")
parser.add_argument("--markers", help="database that holds the router's markers of a first pass")
parser.add_argument("--round", type=int, help=argparse.SUPPRESS)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")


def signal_terms(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


# The access points are read back by id because odb's Python interface does not wrap the per-pin lists
# (dbMPin::getPinAccess). Ids run from 1 without gaps, and reading past the last one crashes.
def access_points_by_pin():
    count = collections.Counter()
    ap_id = 1
    while True:
        point = odb.dbAccessPoint.getAccessPoint(block, ap_id)
        if not point.isValid():
            return count
        ap_id += 1
        mpin = point.getMPin()
        if mpin:
            count[f"{mpin.getMaster().getName()}/{mpin.getMTerm().getName()}"] += 1


# ONE ROUND OF EXEMPLARS
# Each master keeps one instance per access class, so every access point found belongs to that class.
if args.round is not None:
    exemplars = json.load(open(os.path.join(args.work, f"exemplars{args.round}.json")))
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        if master.isBlock() or inst.getName() in exemplars or master.getName().startswith("TAPCELL"):
            continue
        odb.dbInst.destroy(inst)
    design.evalTclString("pin_access")
    json.dump(access_points_by_pin(), open(os.path.join(args.work, f"points{args.round}.json"), "w"))
    sys.exit(0)

# MARKED DATABASE
if args.markers:
    marked = odb.dbDatabase.create()
    odb.read_db(marked, args.markers)
    marked_block = marked.getChip().getBlock()
    router = marked_block.findMarkerCategory("DRC")
    if router is None or router.getMarkerCount() == 0:
        sys.exit(f"pin_access: {args.markers} holds no router markers")

# ACCESS CLASSES
design.evalTclString("pin_access -verbose 1")
totals = access_points_by_pin()
classes = collections.defaultdict(dict)
inst_class = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not master.isCore() or not signal_terms(master):
        continue
    index = inst.getPinAccessIdx()
    classes[master.getName()].setdefault(index, inst.getName())
    inst_class[inst.getName()] = (master.getName(), index)

rounds = max(len(indices) for indices in classes.values())
class_points = {}
for number in range(rounds):
    exemplars = {}
    for master, indices in classes.items():
        ordered = sorted(indices.items())
        if number < len(ordered):
            exemplars[ordered[number][1]] = [master, ordered[number][0]]
    json.dump(exemplars, open(os.path.join(args.work, f"exemplars{number}.json"), "w"))
    subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                    sys.argv[0], args.database, "--work", args.work, "--round", str(number)], check=True,
                   stdout=subprocess.DEVNULL)
    points = json.load(open(os.path.join(args.work, f"points{number}.json")))
    for master, index in exemplars.values():
        for term in signal_terms(block.getDb().findMaster(master)):
            class_points[(master, index, term.getName())] = points.get(f"{master}/{term.getName()}", 0)

# The classes must add up to what the full pass found, pin by pin.
summed = collections.Counter()
for (master, index, term), points in class_points.items():
    summed[f"{master}/{term}"] += points
mismatch = [pin for pin in set(summed) | {pin for pin in totals if pin.split("/")[0] in classes}
            if summed[pin] != totals.get(pin, 0)]
if mismatch:
    sys.exit(f"pin_access: {len(mismatch)} pins differ between the classes and the full pass, e.g. {mismatch[:3]}")

# MARKERS BY MASTER
# Each router marker goes to the nearest cell in its row, within two sites. Masters are read from the marked
# database itself, so it can come from another placement than DATABASE.
def walk(category):
    yield from category.getMarkers()
    for child in category.getMarkerCategories():
        yield from walk(child)


markers = collections.Counter()
low_markers = collections.Counter()
counted = collections.Counter()
unmatched = 0
if args.markers:
    row_height = round(0.27 * dbu)
    rows = collections.defaultdict(list)
    for inst in marked_block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore() or not signal_terms(master):
            continue
        counted[master.getName()] += 1
        rows[inst.getBBox().yMin() // row_height].append(inst)
    for marker in walk(router):
        box = marker.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        best = None
        for inst in rows[y // row_height]:
            cell = inst.getBBox()
            distance = max(cell.xMin() - x, x - cell.xMax(), 0)
            if best is None or distance < best[0]:
                best = (distance, inst)
        if best is None or best[0] > 2 * round(0.054 * dbu):
            unmatched += 1
            continue
        master = best[1].getMaster().getName()
        markers[master] += 1
        layer = marker.getTechLayer()
        if layer and layer.getName() in ("M1", "V1", "M2"):
            low_markers[master] += 1

# TABLE
stats = {}
for inst_name, (master, index) in inst_class.items():
    row = stats.setdefault(master, {"insts": 0, "points": []})
    row["insts"] += 1
    row["points"].extend(class_points[(master, index, term.getName())]
                         for term in signal_terms(block.getDb().findMaster(master)))
with open(args.table, "w") as table:
    table.write("master\tinsts\tpins\tap_min\tap_mean\tpins_1ap\tpins_2ap\tmarked_insts\tmarkers\tmarkers_m1_m2\tper_inst\n")
    for master, row in sorted(stats.items(), key=lambda item: (-markers[item[0]], -item[1]["insts"])):
        points = row["points"]
        pins = len(points) // row["insts"]
        rate = f"{markers[master] / counted[master]:.3f}" if counted[master] else "-"
        table.write(f"{master}\t{row['insts']}\t{pins}\t{min(points)}\t{statistics.mean(points):.2f}\t"
                    f"{sum(1 for value in points if value == 1)}\t{sum(1 for value in points if value == 2)}\t"
                    f"{counted[master]}\t{markers[master]}\t{low_markers[master]}\t{rate}\n")
missing = {master: count for master, count in markers.items() if master not in stats}
if missing:
    print(f"pin_access: markers on masters absent from {args.database}: {missing}")
print(f"pin_access: {len(inst_class)} cells in {sum(len(item) for item in classes.values())} access classes, "
      f"{rounds} rounds, {sum(markers.values())} markers on cells, {unmatched} on none")

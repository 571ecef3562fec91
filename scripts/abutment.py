#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
import traceback

try:
    import klayout.db as kdb
    import klayout.rdb as krdb
except ImportError as error:
    print(f"{error}: run with a Python that has the klayout module")
    print("FAIL")
    sys.exit(1)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
BUILD = os.path.join(ROOT, "build/mvref")

# The kit's stream-out puts the DEF die area on 235/0 and the net name of every routed shape in
# property 1. Shapes inside cells and vias carry no name.
OUTLINE = (235, 0)
NET_PROPERTY = 1

# CONDUCTING LAYERS
# Every datatype of a layer counts, so pin shapes (datatype 251) are metal here. The DRC deck
# reads datatype 0 only and never sees them.
LAYERS = {"GATE": 7, "LIG": 16, "LISD": 17, "V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25,
          "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65,
          "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95, "PAD": 96}
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
         "M8", "V8", "M9", "V9", "PAD"]
JOINS = [("GATE", "LIG"), ("LIG", "V0"), ("LISD", "V0"), ("V0", "M1")] + list(zip(STACK, STACK[1:]))


class Failure(Exception):
    pass


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def read_die(path):
    if not os.path.exists(path):
        raise Failure(f"DEF {path} does not exist")
    units = None
    points = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                text = line
                while ";" not in text:
                    text += next(stream, ";")
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                break
    if units is None or not points:
        raise Failure(f"no UNITS or DIEAREA in {path}")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise Failure(f"DIEAREA of {path} is not a rectangle: {points}")
    return kdb.DBox(xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)


def load(path, top_name):
    if not os.path.exists(path):
        raise Failure(f"GDS {path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        if not layout.has_cell(top_name):
            raise Failure(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def layer_indexes(layout, number):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]


def write_cell(layout, cell, path):
    options = kdb.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)


# SHORTS
def conductor(layout, cell, number, box):
    region = kdb.Region()
    for index in layer_indexes(layout, number):
        region.insert(kdb.RecursiveShapeIterator(layout, cell, index, box))
    return region.merged()


def nets_at(layout, cell, number, area):
    names = set()
    touch = area.sized(1)
    for index in layer_indexes(layout, number):
        iterator = kdb.RecursiveShapeIterator(layout, cell, index, touch.bbox())
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(iterator.trans())
                if not (kdb.Region(polygon) & touch).is_empty():
                    names.add(shape.property(NET_PROPERTY))
            iterator.next()
    return names


def find_shorts(layout, cell, window, mirror, supplies):
    own = {name: conductor(layout, cell, number, window) for name, number in LAYERS.items()}
    other = {name: region.transformed(mirror) for name, region in own.items()}
    pairs = [(name, name) for name in LAYERS] + JOINS + [(upper, lower) for lower, upper in JOINS]
    back = mirror.inverted()
    shorts = []
    accepted = []
    for first, second in pairs:
        # Shapes on one layer count when they touch, shapes on layers joined by a via when they overlap.
        contact = (own[first].sized(1) if first == second else own[first]) & other[second]
        for polygon in contact.each_merged():
            area = kdb.Region(polygon)
            names = nets_at(layout, cell, LAYERS[first], area)
            names |= nets_at(layout, cell, LAYERS[second], area.transformed(back))
            record = (first, second, polygon.bbox(), names)
            if len(names) == 1 and next(iter(names)) in supplies:
                accepted.append(record)
            else:
                shorts.append(record)
    return own, shorts, accepted


# DRC
def start_deck(deck, job):
    if os.path.exists(job["report"]):
        os.remove(job["report"])
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={job['gds']}", "-rd", f"report_file={job['report']}"]
    job["stream"] = open(job["log"], "w")
    job["started"] = time.time()
    try:
        job["process"] = subprocess.Popen(command, stdout=job["stream"], stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise Failure("klayout is not installed")


def finish_deck(job):
    job["stream"].close()
    job["seconds"] = time.time() - job["started"]
    code = job["process"].returncode
    with open(job["log"]) as stream:
        text = stream.read()
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b", line)]
    if code != 0 or errors or not os.path.exists(job["report"]):
        raise Failure(f"the DRC deck failed on {job['gds']} (exit {code}, {job['log']}):\n"
                      + "\n".join((errors or text.splitlines())[-20:]))


def run_decks(deck, jobs, cores, timeout):
    deadline = time.time() + timeout
    waiting = list(jobs)
    running = []
    try:
        while waiting or running:
            while waiting and len(running) < cores:
                running.append(waiting.pop(0))
                start_deck(deck, running[-1])
            time.sleep(1)
            for job in [job for job in running if job["process"].poll() is not None]:
                running.remove(job)
                finish_deck(job)
            if time.time() > deadline:
                raise Failure(f"the DRC runs went on past {timeout} s")
    finally:
        for job in running:
            job["process"].kill()
            job["process"].wait()
            job["stream"].close()


# Edge pairs and edges become their boxes, because the polygon of a pair of coincident edges has
# no area.
def marker_polygon(value, dbu):
    if value.is_polygon():
        return value.polygon().to_itype(dbu)
    if value.is_box():
        return kdb.Polygon(value.box().to_itype(dbu))
    if value.is_edge_pair():
        return kdb.Polygon(value.edge_pair().to_itype(dbu).bbox().enlarged(1))
    if value.is_edge():
        return kdb.Polygon(value.edge().to_itype(dbu).bbox().enlarged(1))
    if value.is_path():
        return value.path().to_itype(dbu).polygon()
    return None


# A tile keeps the markers whose centre lies in its own band, so the markers along its clipped
# edges, which the neighbouring tile sees whole, are dropped.
def read_markers(job, dbu, markers):
    database = krdb.ReportDatabase("")
    database.load(job["report"])
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != database.top_cell_name:
            raise Failure(f"{job['report']} holds markers in cell {cell}, so their places are not known")
        category = database.category_by_id(item.category_id()).path()
        for value in item.each_value():
            polygon = marker_polygon(value, dbu)
            if polygon is None:
                continue
            centre = polygon.bbox().center().y
            if job["bottom"] <= centre < job["top"] or (job["last"] and centre == job["top"]):
                markers.setdefault(category, []).append(polygon)


def new_markers(pair, single, mirror, tolerance):
    found = {}
    for category, polygons in sorted(pair.items()):
        known = kdb.Region(single.get(category, []))
        known = (known + known.transformed(mirror)).sized(tolerance)
        candidates = kdb.Region(polygons)
        candidates.merged_semantics = False
        extra = candidates.not_inside(known)
        if not extra.is_empty():
            found[category] = list(extra.each())
    return found


def main():
    parser = argparse.ArgumentParser(description="DRC and shorts at the seam of a macro abutted to its mirror image.")
    parser.add_argument("--gds", default=os.path.join(BUILD, "6_final.gds"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(BUILD, "orfs/results/asap7/mvref/base/6_final.def"),
                        help="DEF whose DIEAREA gives the die box")
    parser.add_argument("--top", help="top cell (default: the only top cell of the GDS)")
    parser.add_argument("--deck", default=os.path.join(FLOW_HOME, "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--window", type=float, default=5.0, help="um on each side of the seam")
    parser.add_argument("--tile", type=float, default=50.0, help="um of window height in one DRC run")
    parser.add_argument("--border", type=float, default=2.0, help="um that a DRC run sees beyond its tile")
    parser.add_argument("--gap", type=float, default=0.0, help="um between the east edges (negative overlaps)")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"], help="nets that may meet across the seam")
    parser.add_argument("--work", default=os.path.join(BUILD, "reports/abutment"))
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=14400, help="seconds for all DRC runs")
    args = parser.parse_args()

    # The deck asks for eight threads. The check and its DRC runs are held to the given cores by
    # affinity, because a routed flow may be running on the same machine.
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:args.cores])

    started = time.time()
    if not os.path.exists(args.deck):
        raise Failure(f"DRC deck {args.deck} does not exist")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # DIE BOX
    layout, top = load(args.gds, args.top)
    dbu = layout.dbu
    die = read_die(args.def_file).to_itype(dbu)
    print(f"die      {microns(die.left, dbu)} {microns(die.bottom, dbu)} {microns(die.right, dbu)} "
          f"{microns(die.top, dbu)} um, DIEAREA of {args.def_file}")
    outline = layout.find_layer(*OUTLINE)
    if outline is not None and not top.shapes(outline).is_empty():
        drawn = kdb.Region(top.shapes(outline)).bbox()
        if drawn != die:
            raise Failure(f"the outline on {OUTLINE[0]}/{OUTLINE[1]} of the GDS ({drawn}) is not the DEF's DIEAREA ({die})")
        print(f"outline  {OUTLINE[0]}/{OUTLINE[1]} of {top.name} matches the DIEAREA")
    else:
        print(f"outline  {top.name} has no shape on {OUTLINE[0]}/{OUTLINE[1]}, DEF only")
    outside = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != OUTLINE and not top.bbox(index).empty() and top.bbox(index).right > die.right:
            outside.append(f"{info} to {microns(top.bbox(index).right, dbu)} um")

    # PAIR
    gap = round(args.gap / dbu)
    mirror = kdb.Trans(kdb.Trans.M90, 2 * die.right + gap, 0)
    pair = layout.create_cell(f"{top.name}_pair")
    pair.insert(kdb.CellInstArray(top.cell_index(), kdb.Trans()))
    pair.insert(kdb.CellInstArray(top.cell_index(), mirror))
    pair_path = os.path.join(args.work, "abutment_pair.gds")
    write_cell(layout, pair, pair_path)
    print(f"pair     {pair_path}, mirror image from x {microns(die.right + gap, dbu)} "
          f"to {microns(2 * die.right + gap - die.left, dbu)} um")

    # SEAM WINDOW
    reach = round(args.window / dbu)
    if gap <= -reach:
        raise Failure(f"an overlap of {-args.gap} um does not leave a window")
    window = kdb.Box(die.right - reach, die.bottom, die.right + gap + reach, die.top)
    print(f"window   x {microns(window.left, dbu)} to {microns(window.right, dbu)} um, full height")

    # SHORTS ACROSS THE SEAM
    own, shorts, accepted = find_shorts(layout, top, window, mirror, set(args.supplies))
    clearances = [(die.right - region.bbox().right, name) for name, region in own.items() if not region.is_empty()]
    if clearances:
        nearest = min(clearances)
        print(f"east     nearest conductor {nearest[1]} at {microns(nearest[0], dbu)} um from the east edge")
    print(f"shorts   {len(shorts)} contacts between the instances, {len(accepted)} of one supply net accepted")
    for first, second, box, names in shorts[:20] + accepted[:20]:
        listed = ", ".join(sorted(name or "unnamed" for name in names))
        verdict = "accepted" if (first, second, box, names) in accepted else "short"
        print(f"  {verdict:8s} {first}/{second} at x {microns(box.center().x, dbu)} y {microns(box.center().y, dbu)}, "
              f"nets {listed}")
    for line in outside:
        print(f"outside  shapes past the east edge: {line}")

    # DRC TILES
    # The window is cut into bands, because the deck's latch-up rule grows with the square of the
    # height that one run sees. Each band is flattened, because on a hierarchy the deck reports a
    # marker inside a cell at one of the cell's placements only, which can differ between runs.
    height = round(args.tile / dbu)
    border = round(args.border / dbu)
    bands = [(bottom, min(bottom + height, die.top)) for bottom in range(die.bottom, die.top, height)]
    jobs = []
    for name, cell in (("single", top), ("pair", pair)):
        for number, (bottom, band_top) in enumerate(bands):
            tile = kdb.Box(window.left, bottom - border, window.right, band_top + border)
            clipped = layout.cell(layout.clip(cell.cell_index(), tile))
            clipped.name = f"{name}_{number:02d}"
            clipped.flatten(-1, True)
            stem = os.path.join(args.work, f"{name}_{number:02d}")
            write_cell(layout, clipped, stem + ".gds")
            layout.delete_cell(clipped.cell_index())
            jobs.append({"name": name, "gds": stem + ".gds", "report": stem + ".lyrdb", "log": stem + ".log",
                         "bottom": bottom, "top": band_top, "last": number == len(bands) - 1})
    drc_started = time.time()
    run_decks(args.deck, jobs, args.cores, args.timeout)
    markers = {"single": {}, "pair": {}}
    for job in jobs:
        read_markers(job, dbu, markers[job["name"]])
    for name, found in markers.items():
        seconds = sum(job["seconds"] for job in jobs if job["name"] == name)
        print(f"drc      {name:6s} {sum(len(polygons) for polygons in found.values()):6d} markers in {len(found)} rules, "
              f"{len(bands)} tiles, {seconds:.0f} s")
    print(f"drc      {time.time() - drc_started:.0f} s on {args.cores} cores")

    added = new_markers(markers["pair"], markers["single"], mirror, max(1, round(0.002 / dbu)))
    print(f"drc      {sum(len(polygons) for polygons in added.values())} markers in the pair that neither instance has alone")
    for category, polygons in added.items():
        box = polygons[0].bbox()
        print(f"  {category:24s} {len(polygons):5d}  first at x {microns(box.center().x, dbu)} y {microns(box.center().y, dbu)}")

    print(f"time     {time.time() - started:.0f} s")
    if added or shorts or outside:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(error)
        print("FAIL")
        sys.exit(1)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

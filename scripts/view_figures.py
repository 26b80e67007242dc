#!/usr/bin/env python3
"""Print the figures of a run's hand-off views that the integration guide and the views record quote.

Usage: scripts/view_figures.py RUN_DIR

Reads RUN_DIR/views (crg.lef, crg_<corner>.lib, crg_<corner>.spef, crg_<mode>.sdc, crg.v,
crg_lvs.v) and the views_check logs in RUN_DIR/logs. It prints the size of every view, the pins of
the abstract by edge, layer and port with their centre range, the supply straps, the arcs and clock
tree paths of each timing model, the nets of each SPEF, the kinds of line of each SDC, and what
views_check reported. A view or log that is missing, or a line of a model or an abstract that it
cannot read, ends the script with exit 1.
"""

import os
import re
import sys
from collections import Counter, defaultdict

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(message):
    print(f"view_figures: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def sizes(views):
    names = ["crg.gds", "crg.lef", "crg.v", "crg_lvs.v"]
    names += [f"crg_{c}.lib" for c in CORNERS] + [f"crg_{c}.spef" for c in CORNERS]
    names += [f"crg_{m}.sdc" for m in MODES]
    print("== sizes (bytes)")
    for name in names:
        print(f"{name:16s} {os.path.getsize(need(os.path.join(views, name))):>14,d}")


def abstract(views):
    text = open(need(os.path.join(views, "crg.lef"))).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail("no SIZE in crg.lef")
    width, height = float(size.group(1)), float(size.group(2))
    print(f"== abstract: {width} x {height} um")
    pins = re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S)
    if not pins:
        fail("no PIN in crg.lef")
    groups = defaultdict(list)
    edges = Counter()
    for name, body in pins:
        use = re.search(r"USE (\w+)", body)
        rects = re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", body)
        if not use or not rects:
            fail(f"pin {name} has no USE or no RECT")
        if use.group(1) in ("POWER", "GROUND"):
            for layer, block in rects:
                boxes = [tuple(map(float, r.split())) for r in re.findall(r"RECT\s+([^;]*);", block)]
                xs = sorted(round((b[0] + b[2]) / 2, 3) for b in boxes)
                widths = sorted({round(b[2] - b[0], 3) for b in boxes})
                ys = sorted({(b[1], b[3]) for b in boxes})
                print(f"supply {name}: {layer}, {len(boxes)} straps of {widths} um, left edges "
                      f"{sorted(round(b[0], 3) for b in boxes)}, y {ys}")
            continue
        layer, block = rects[0]
        box = tuple(map(float, re.search(r"RECT\s+([^;]*);", block).group(1).split()))
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if box[0] <= 0.0:
            edge, place = "west", y
        elif box[2] >= width:
            edge, place = "east", y
        elif box[1] <= 0.0:
            edge, place = "south", x
        elif box[3] >= height:
            edge, place = "north", x
        else:
            fail(f"pin {name} is not on an edge")
        edges[(edge, layer)] += 1
        base = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, layer, base)].append(place)
    for (edge, layer), count in sorted(edges.items()):
        print(f"edge {edge:5s} {layer}: {count} pins")
    for (edge, layer, base), places in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        print(f"  {edge:5s} {layer} {base:16s} {len(places):4d} pins {min(places):8.3f} to {max(places):8.3f}")


def models(views):
    print("== timing models")
    for corner in CORNERS:
        text = open(need(os.path.join(views, f"crg_{corner}.lib"))).read()
        kinds = Counter(re.findall(r"timing_type : (\w+);", text))
        if not kinds:
            fail(f"no arcs in crg_{corner}.lib")
        print(f"{corner}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        for pin, body in re.findall(r'pin\("(\w+)"\) \{\n(.*?)\n    \}', text, re.S):
            paths = {}
            for kind, rise in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", body):
                paths[kind] = float(rise)
            if paths:
                if set(paths) != {"min", "max"}:
                    fail(f"{pin} in crg_{corner}.lib lacks a min or max clock tree path")
                print(f"  {pin:9s} clock tree path rise min {paths['min']:7.1f} max {paths['max']:7.1f} ps")


def parasitics(views):
    print("== SPEF")
    for corner in CORNERS:
        count = 0
        with open(need(os.path.join(views, f"crg_{corner}.spef"))) as channel:
            for line in channel:
                if line.startswith("*D_NET"):
                    count += 1
        if not count:
            fail(f"no nets in crg_{corner}.spef")
        print(f"{corner}: {count} nets")


def constraints(views):
    print("== SDC")
    for mode in MODES:
        kinds = Counter()
        with open(need(os.path.join(views, f"crg_{mode}.sdc"))) as channel:
            commands = channel.read().replace("\\\n", " ").splitlines()
            for line in commands:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "set_false_path" and "-hold" in words:
                    key = "set_false_path -hold"
                kinds[key] += 1
        print(f"{mode}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def netlists(views):
    print("== netlists")
    for name in ("crg.v", "crg_lvs.v"):
        masters = Counter()
        with open(need(os.path.join(views, name))) as channel:
            for line in channel:
                match = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", line)
                if match:
                    masters[match.group(1)] += 1
        fill = sum(count for master, count in masters.items() if master.startswith(("FILLER", "DECAP")))
        taps = sum(count for master, count in masters.items() if master.startswith("TAPCELL"))
        print(f"{name}: {sum(masters.values())} instances, {fill} fill, {taps} tap")


def checks(run_dir):
    print("== views_check")
    for corner in CORNERS:
        log = open(need(os.path.join(run_dir, "logs", f"views_check_{corner}.log"))).read()
        lines = [line for line in log.splitlines() if line.startswith("views: ")]
        if not any("loads against the netlist" in line for line in lines):
            fail(f"views_check at {corner} did not pass")
        for line in lines:
            if "port bits match" in line or "paths through the model" in line:
                print(f"{corner}: {line[7:]}")


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/view_figures.py RUN_DIR")
    run_dir = sys.argv[1]
    views = os.path.join(run_dir, "views")
    sizes(views)
    abstract(views)
    models(views)
    parasitics(views)
    constraints(views)
    netlists(views)
    checks(run_dir)


if __name__ == "__main__":
    main()

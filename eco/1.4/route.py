# crg ECO: route the changed nets, with keep-outs

# The method of release 1.3 (eco/route.py): the changed nets are routed in a scratch session
# read from the DEF, in which every other signal net is held as special wiring, and only their
# wires are copied back into the patched database. The router checks no corner spacing against
# special wiring, so eco/1.4/drc.tcl checks the result in the patched database, and each
# corner that it finds becomes a keep-out of the next round here (keepouts.txt).
# A net that only loses pins is not routed: it keeps its wire, cut back to the pins that it
# keeps, so that its wire does not change where it passes held wiring.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

eco_dir = os.environ["ECO_DIR"]
threads = int(os.environ.get("THREADS", "4"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = [{"LVT": "L", "RVT": "R", "SLVT": "SL"}[vt] for vt in os.environ["ASAP7_USE_VT"].split()]
top_layer = os.environ.get("ECO_TOP_LAYER", "M4")
end_iterations = int(os.environ.get("ECO_ROUTE_ITERATIONS", "40"))


def fail(message):
    print(f"eco route: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"eco route: {message}", flush=True)


# Read the patched DEF into a scratch session
tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for flavour in flavours:
    tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64"):
    tech.readLef(os.path.join(platform, "lef", f"{macro}.lef"))
design = Design(tech)
design.readDef(os.path.join(eco_dir, "1_patched.def"))
design.evalTclString(f"set_thread_count {threads}")
block = design.getBlock()

# Read the changed nets
# A net listed with "branch" keeps its wire and gains the pins listed, so only a branch from its
# wire to those pins is routed.
# A net listed with "trim" loses pins, so its wire is cut back to the pins that it keeps.
changed = []
branches = {}
trims = []
for line in open(os.path.join(eco_dir, "changed_nets.txt")):
    fields = line.split()
    if not fields:
        continue
    if len(fields) == 3 and fields[1] == "branch":
        branches.setdefault(fields[0], []).append(fields[2])
    elif len(fields) == 2 and fields[1] == "trim":
        trims.append(fields[0])
    elif len(fields) == 1:
        changed.append(fields[0])
    else:
        fail(f"line '{line.strip()}' of changed_nets.txt is not understood")
for name in trims:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        fail(f"trimmed net {name} is not in the DEF or has no wire")
for name in changed + list(branches):
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the DEF")
    if name in changed and net.getWire() is not None:
        fail(f"changed net {name} still has a wire")
    if name in branches and net.getWire() is None:
        fail(f"branch net {name} has no wire")

# Cut the wire of each trimmed net back to the pins that it keeps
# The routing statements of the net's DEF entry are split at every point where another
# statement meets them, so that the wire becomes a graph of pieces and vias. A node that touches
# a pin of the net as the patch leaves it is kept; every other end of the graph is cut, until
# none is left. The kept pieces lie inside the old wire, and they must still join every pin.
token_pattern = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def def_entries(text):
    nets_start = text.index("\nNETS ")
    entries = {}
    for entry in re.split(r"\n(?=\s*- )", text[nets_start:text.index("\nEND NETS", nets_start)]):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            entries[match.group(1)] = entry
    return entries


def trim_route(net, entry, tech, owner_block, new_pins):
    if "+ ROUTED" not in entry:
        fail(f"{net.getName()} has no routing in the DEF")
    statements = re.split(r"\+ ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1].rsplit(";", 1)[0])
    pieces = []      # (layer, (x1, y1, ext1), (x2, y2, ext2))
    vias = []        # (layer, name, x, y, other layer)
    rects = []       # (layer, x, y, rect text)
    for statement in statements:
        tokens = token_pattern.findall(statement)
        if not tokens:
            continue
        layer = tokens[0][7]
        if tech.findLayer(layer) is None:
            fail(f"{net.getName()}: layer {layer} is unknown")
        point = None
        for token in tokens[1:]:
            if token[0]:
                x = point[0] if token[0] == "*" else int(token[0])
                y = point[1] if token[1] == "*" else int(token[1])
                new = (x, y, token[2])
                if point is not None:
                    pieces.append((layer, point, new))
                point = new
            elif token[3]:
                if point is None:
                    fail(f"{net.getName()}: a patch without a point")
                rects.append((layer, point[0], point[1], " ".join(token[3:7])))
            elif token[7]:
                via = tech.findVia(token[7]) or owner_block.findVia(token[7])
                if via is None or point is None:
                    fail(f"{net.getName()}: via {token[7]} is unknown or has no point")
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                if layer not in (bottom, top):
                    fail(f"{net.getName()}: via {token[7]} does not touch {layer}")
                other = top if layer == bottom else bottom
                vias.append((layer, token[7], point[0], point[1], other))
                layer = other
                point = (point[0], point[1], "")
            else:
                fail(f"{net.getName()}: token {token} is not understood")
    # Nodes of each layer, the ends of pieces and the points of vias and patches
    nodes = {}
    for layer, a, b in pieces:
        nodes.setdefault(layer, set()).update({a[:2], b[:2]})
    for layer, name, x, y, other in vias:
        nodes.setdefault(layer, set()).add((x, y))
        nodes.setdefault(other, set()).add((x, y))
    for layer, x, y, text in rects:
        nodes.setdefault(layer, set()).add((x, y))
    # Crossings of two pieces on one layer are nodes too
    for index, (layer, a, b) in enumerate(pieces):
        for other_layer, c, d in pieces[index + 1:]:
            if other_layer != layer:
                continue
            for p, q, r, t in ((a, b, c, d), (c, d, a, b)):
                if p[0] == q[0] and r[1] == t[1]:
                    x, y = p[0], r[1]
                    if min(p[1], q[1]) <= y <= max(p[1], q[1]) and min(r[0], t[0]) <= x <= max(r[0], t[0]):
                        nodes[layer].add((x, y))
    # Split the pieces at the nodes that lie on them
    edges = []       # (node, node, piece text or via index)
    for layer, a, b in pieces:
        if a[0] != b[0] and a[1] != b[1]:
            fail(f"{net.getName()}: a diagonal piece on {layer}")
        inner = sorted(p for p in nodes[layer]
                       if min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]))
        if (a[0], a[1]) != inner[0]:
            inner.reverse()
            a, b = b, a
        if (a[0], a[1]) != inner[0] or (b[0], b[1]) != inner[-1]:
            fail(f"{net.getName()}: piece on {layer} is not split cleanly")
        for index in range(len(inner) - 1):
            start = inner[index] + ((a[2],) if index == 0 else ("",))
            end = inner[index + 1] + ((b[2],) if index == len(inner) - 2 else ("",))
            edges.append(((layer,) + inner[index], (layer,) + inner[index + 1], ("piece", layer, start, end)))
    for layer, name, x, y, other in vias:
        edges.append(((layer, x, y), (other, x, y), ("via", layer, name, x, y)))
    # Nodes that touch a pin that the net keeps
    pin_boxes = []
    for iterm in net.getITerms():
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" in new_pins:
            continue
        boxes = [(shape[0].getName(), shape[1]) for shape in iterm.getGeometries()]
        pin_boxes.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", boxes))
    for bterm in net.getBTerms():
        boxes = [(box.getTechLayer().getName(), box.getBox()) for pin in bterm.getBPins() for box in pin.getBoxes()]
        pin_boxes.append((bterm.getName(), boxes))
    all_nodes = {(layer,) + point for layer, points in nodes.items() for point in points}
    touched = {}
    for node in all_nodes:
        for pin, boxes in pin_boxes:
            for layer, box in boxes:
                if layer == node[0] and box.xMin() <= node[1] <= box.xMax() and box.yMin() <= node[2] <= box.yMax():
                    touched.setdefault(node, set()).add(pin)
    missing = [pin for pin, boxes in pin_boxes if not any(pin in pins for pins in touched.values())]
    if missing:
        fail(f"{net.getName()}: the old wire touches no node of the pins {' '.join(missing)}")
    # Cut the ends that touch no kept pin
    alive = set(range(len(edges)))

    def prune():
        cut = True
        while cut:
            cut = False
            degree = {}
            for index in alive:
                for node in edges[index][:2]:
                    degree[node] = degree.get(node, 0) + 1
            for index in sorted(alive):
                a, b = edges[index][:2]
                if (degree[a] == 1 and a not in touched) or (degree[b] == 1 and b not in touched):
                    alive.discard(index)
                    cut = True
                    degree[a] -= 1
                    degree[b] -= 1
    prune()
    # Where the wire passes over a pin that it loses, the pin's new net has no way in, so the
    # pieces that meet there are cut too; the parts that this leaves are joined again by a
    # bridge that the router draws between a piece of each part (the anchors).
    freed = set()
    for index, edge in enumerate(edges):
        if edge[2][0] == "via" and edge[0][0] == "M1" and edge[0] not in touched:
            freed.add(edge[1])
    alive_nodes = {node for index in alive for node in edges[index][:2]}
    cut_points = sorted(freed & alive_nodes)
    for index in sorted(alive):
        if edges[index][0] in cut_points or edges[index][1] in cut_points:
            alive.discard(index)
    prune()
    kept_nodes = {node for index in alive for node in edges[index][:2]}
    if not kept_nodes and len(pin_boxes) > 1:
        fail(f"{net.getName()}: nothing is left to join {len(pin_boxes)} pins")
    parent = {node: node for node in kept_nodes}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node
    for index in alive:
        a, b = edges[index][:2]
        parent[root(a)] = root(b)
    parts = {}
    for index in alive:
        parts.setdefault(root(edges[index][0]), []).append(index)
    joined = {pin for node in kept_nodes if node in touched for pin in touched[node]}
    if kept_nodes and joined != {pin for pin, boxes in pin_boxes}:
        fail(f"{net.getName()}: the cut wire misses the pins {' '.join(sorted({pin for pin, boxes in pin_boxes} - joined))}")
    anchors = []
    if len(parts) > 1:
        if not cut_points:
            fail(f"{net.getName()}: the cut wire falls into {len(parts)} parts")
        for part in parts.values():
            if not any(node in touched for index in part for node in edges[index][:2]):
                fail(f"{net.getName()}: a part of the cut wire touches no pin")
            candidates = [index for index in part if edges[index][2][0] == "piece" and edges[index][2][1] in ("M2", "M3", "M4")]
            if not candidates:
                fail(f"{net.getName()}: a part of the cut wire has no piece on M2 to M4")

            def reach(index):
                (layer, x1, y1), (layer, x2, y2) = edges[index][:2]
                return min(abs((x1 + x2) // 2 - point[1]) + abs((y1 + y2) // 2 - point[2]) for point in cut_points)
            anchors.append(min(candidates, key=reach))
    # Write the kept pieces, vias and patches as routing statements
    # The scratch session holds all but the anchors; the database takes them all.
    def point_text(p):
        return f"( {p[0]} {p[1]} {p[2]} )" if p[2] else f"( {p[0]} {p[1]} )"
    texts = []
    held_texts = []
    anchor_boxes = []
    for index in sorted(alive):
        item = edges[index][2]
        if item[0] == "piece":
            layer, start, end = item[1:]
            text = f"{layer} {point_text(start)} {point_text(end)}"
            if index in anchors:
                half = tech.findLayer(layer).getWidth() // 2
                anchor_boxes.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                     max(start[0], end[0]) + half, max(start[1], end[1]) + half))
            else:
                held_texts.append(text)
        else:
            layer, name, x, y = item[1:]
            text = f"{layer} ( {x} {y} ) {name}"
            held_texts.append(text)
        texts.append(text)
    for layer, x, y, text in rects:
        if (layer, x, y) in kept_nodes:
            texts.append(f"{layer} ( {x} {y} ) RECT ( {text} )")
            held_texts.append(texts[-1])
    kept_pieces = sum(1 for index in alive if edges[index][2][0] == "piece")
    kept_vias = len(alive) - kept_pieces
    say(f"{net.getName()}: wire cut back to {len(pin_boxes)} pins, {kept_pieces} of {sum(1 for edge in edges if edge[2][0] == 'piece')} "
        f"pieces and {kept_vias} of {len(vias)} vias kept, cut at {len(cut_points)} pins that it passes, {len(parts)} parts")
    for layer, x1, y1, x2, y2 in anchor_boxes:
        say(f"{net.getName()}: anchor of a bridge on {layer} at ({x1 / 1000:.3f} {y1 / 1000:.3f}) ({x2 / 1000:.3f} {y2 / 1000:.3f}) um")

    def routing(lines):
        return "+ ROUTED " + "\n      NEW ".join(lines) + " ;" if lines else ""
    return routing(texts), routing(held_texts), anchor_boxes


def encode_route(net, text, tech, owner_block):
    statements = re.split(r"\+ ROUTED|\bNEW\b", text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0])
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    counts = {"points": 0, "vias": 0, "rects": 0}
    for statement in statements:
        tokens = token_pattern.findall(statement)
        if not tokens:
            continue
        layer_name = tokens[0][7]
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"{net.getName()}: layer {layer_name} is unknown")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for token in tokens[1:]:
            if token[0]:
                x = x if token[0] == "*" else int(token[0])
                y = y if token[1] == "*" else int(token[1])
                if token[2]:
                    encoder.addPoint(x, y, int(token[2]))
                else:
                    encoder.addPoint(x, y)
                counts["points"] += 1
            elif token[3]:
                encoder.addRect(int(token[3]), int(token[4]), int(token[5]), int(token[6]))
                counts["rects"] += 1
            elif token[7]:
                via = tech.findVia(token[7]) or owner_block.findVia(token[7])
                if via is None:
                    fail(f"{net.getName()}: via {token[7]} is unknown")
                if isinstance(via, odb.dbTechVia):
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
                counts["vias"] += 1
    encoder.end()
    return counts


patched_def = open(os.path.join(eco_dir, "1_patched.def")).read()
patched_entries = def_entries(patched_def)
trimmed = {}
held_trims = {}
bridges = {}
for name in trims:
    net = block.findNet(name)
    trimmed[name], held_trims[name], anchor_boxes = trim_route(net, patched_entries[name], block.getDb().getTech(), block,
                                                               set(branches.get(name, [])))
    odb.dbWire_destroy(net.getWire())
    if held_trims[name]:
        encode_route(net, held_trims[name], block.getDb().getTech(), block)
    if anchor_boxes:
        bridge = odb.dbNet_create(block, name + "_eco_bridge")
        for count, (layer, x1, y1, x2, y2) in enumerate(anchor_boxes):
            terminal = odb.dbBTerm_create(bridge, f"{name}_eco_anchor_{count}")
            terminal.setIoType("INPUT")
            pin = odb.dbBPin_create(terminal)
            odb.dbBox_create(pin, block.getDb().getTech().findLayer(layer), x1, y1, x2, y2)
            pin.setPlacementStatus("FIRM")
        bridges[name] = bridge.getName()

# Keep the wires of the changed nets that met no marker in the last round
# eco/1.4/drc.tcl lists in unsettled.txt the changed nets that its check in place found in a
# marker. A changed net routed whole that is not listed keeps the wire that the last round gave
# it (last_routes.txt, written at the end of each round), is held like the other nets, and is
# not routed again, so that each round only routes again the nets that met a marker.
settled = {}
unsettled_file = os.path.join(eco_dir, "unsettled.txt")
last_file = os.path.join(eco_dir, "last_routes.txt")
if os.path.exists(unsettled_file):
    if not os.path.exists(last_file):
        fail("unsettled.txt is there but the last round's routes are not")
    unsettled = {line.split()[0] for line in open(unsettled_file) if line.split()}
    last_entries = def_entries("\nNETS 0 ;\n" + open(last_file).read() + "\nEND NETS\n")
    for name in list(changed):
        if name in unsettled:
            continue
        if name not in last_entries or "+ ROUTED" not in last_entries[name]:
            fail(f"{name} has no routing in the last round's routes")
        settled[name] = last_entries[name]
        encode_route(block.findNet(name), settled[name], block.getDb().getTech(), block)
        changed.remove(name)
    say(f"{len(settled)} changed nets keep the last round's wire, {len(changed)} are routed again")

# Hold every other signal net as special wiring
# A branch net is held too, but for its wire segment nearest the new pin, which becomes the
# pin of a scratch net that the router joins to the new pin.
start = time.time()
held = 0
shapes = 0
routed_names = {name: name for name in changed}
routed_names.update(bridges)
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    segments = []
    vias = []
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                vias.append((shape.getTechVia() or shape.getVia(), path_shape.point.getX(), path_shape.point.getY()))
            else:
                segments.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    anchor = None
    branch_pins = []
    for pin_name in branches.get(net.getName(), []):
        iterm = block.findITerm(pin_name)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            fail(f"branch pin {pin_name} is not on {net.getName()}")
        branch_pins.append(iterm)
    if branch_pins and net.getName() not in bridges:
        box = branch_pins[0].getInst().getBBox()
        pin_x, pin_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        candidates = [segment for segment in segments if segment[0].getName() in ("M2", "M3", "M4")]
        if not candidates:
            fail(f"branch net {net.getName()} has no wire on M2 to M4")
        anchor = min(candidates, key=lambda segment: abs((segment[1] + segment[3]) // 2 - pin_x) + abs((segment[2] + segment[4]) // 2 - pin_y))
    swire = odb.dbSWire_create(net, "ROUTED")
    for via, x, y in vias:
        odb.dbSBox_create(swire, via, x, y, "NONE")
    for segment in segments:
        if segment is not anchor:
            odb.dbSBox_create(swire, *segment, "NONE")
    shapes += len(vias) + len(segments)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    if branch_pins and net.getName() in bridges:
        # The new pins join the bridge of the cut wire.
        bridge_net = block.findNet(bridges[net.getName()])
        for iterm in branch_pins:
            iterm.disconnect()
            iterm.connect(bridge_net)
        say(f"{net.getName()}: the bridge also joins {' '.join(branches[net.getName()])}")
    if anchor is not None:
        branch_net = odb.dbNet_create(block, net.getName() + "_eco_branch")
        for iterm in branch_pins:
            iterm.disconnect()
            iterm.connect(branch_net)
        terminal = odb.dbBTerm_create(branch_net, net.getName() + "_eco_anchor")
        terminal.setIoType("INPUT")
        pin = odb.dbBPin_create(terminal)
        odb.dbBox_create(pin, *anchor)
        pin.setPlacementStatus("FIRM")
        routed_names[net.getName()] = branch_net.getName()
        say(f"{net.getName()}: branch from its {anchor[0].getName()} segment at "
            f"({anchor[1] / 1000:.3f} {anchor[2] / 1000:.3f}) ({anchor[3] / 1000:.3f} {anchor[4] / 1000:.3f}) um "
            f"to {' '.join(branches[net.getName()])}")

# Hold the patch rectangles of those nets too
# The path iterator skips the RECT statements of a wire, so they are read from the DEF.
nets_start = patched_def.index("\nNETS ")
rect_pattern = re.compile(r"(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = 0
for entry in re.split(r"\n(?=\s*- )", patched_def[nets_start:patched_def.index("\nEND NETS", nets_start)]):
    match = re.match(r"\s*- (\S+)", entry)
    if match and match.group(1) in held_trims:
        entry = f"- {match.group(1)} " + held_trims[match.group(1)]
    if match and match.group(1) in settled:
        entry = settled[match.group(1)]
    if not match or match.group(1) in changed or "RECT" not in entry:
        continue
    net = block.findNet(match.group(1))
    if net is None or not net.isSpecial():
        fail(f"net {match.group(1)} of the DEF is not held")
    swire = net.getSWires()[0]
    for layer_name, x, y, x1, y1, x2, y2 in rect_pattern.findall(entry):
        layer = block.getDb().getTech().findLayer(layer_name)
        if layer is None:
            fail(f"{net.getName()}: layer {layer_name} is unknown")
        x, y = int(x), int(y)
        odb.dbSBox_create(swire, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2), "NONE")
        patches += 1
say(f"held {held} nets as special wiring, {shapes} shapes and {patches} patch rectangles, in {time.time() - start:.0f} s")

# Keep the changed nets away from the corners found in earlier rounds
keepouts = 0
keepout_file = os.path.join(eco_dir, "keepouts.txt")
if os.path.exists(keepout_file):
    for line in open(keepout_file):
        fields = line.split()
        if not fields:
            continue
        layer = block.getDb().getTech().findLayer(fields[0])
        if layer is None or len(fields) != 5:
            fail(f"keep-out line '{line.strip()}' is not a layer and four coordinates")
        odb.dbObstruction_create(block, layer, *[int(field) for field in fields[1:]])
        keepouts += 1
say(f"{keepouts} keep-outs")

# Route the changed nets on M2 to the top layer of the patch
# Only these nets are still regular signal nets, so the routers see nothing else to route.
design.evalTclString(f"set_routing_layers -signal M2-{top_layer}")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {eco_dir}/route_drc.rpt -verbose 1 -droute_end_iter {end_iterations}")

# Report the markers on the changed nets
# A branch net and its own held wire are two nets in this session, so the router marks their
# joint as a short or a spacing error that is none in the patched database. Every other marker
# on a changed net is judged again by eco/1.4/drc.tcl in the patched database, which turns it
# into a keep-out of the next round.
markers = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n", open(os.path.join(eco_dir, "route_drc.rpt")).read())
routed = set(routed_names.values())
joints = 0
others = 0
for kind, sources in markers:
    names = [name.split(":", 1)[1] for name in sources.split() if name.startswith("net:")]
    owners = {name[:-len("_eco_branch")] if name.endswith(("_eco_branch", "_eco_bridge")) else name for name in names}
    if routed.isdisjoint(names):
        continue
    if len(names) == 2 and len(owners) == 1 and not owners.isdisjoint(set(branches) | set(bridges)):
        joints += 1
    else:
        others += 1
        say(f"{kind.strip()} on {' and '.join(names)}")
say(f"{len(markers)} markers, {joints} of them joints of branches, {others} other on changed nets")
for name, routed in routed_names.items():
    if block.findNet(routed).getWire() is None:
        fail(f"changed net {routed} has no wire after routing")
design.writeDef(os.path.join(eco_dir, "2_scratch.def"))

# Read the new wires back from the scratch DEF
# The wire decoder cannot hand back a patch rectangle through the Python interface, so the
# routing statements of the DEF are copied instead.
scratch_def = open(os.path.join(eco_dir, "2_scratch.def")).read()
nets_start = scratch_def.index("\nNETS ")
nets_text = scratch_def[nets_start:scratch_def.index("\nEND NETS", nets_start)]
routes = {}
for entry in re.split(r"\n(?=\s*- )", nets_text):
    match = re.match(r"\s*- (\S+)", entry)
    if match and match.group(1) in routed_names.values():
        routes[match.group(1)] = entry
for routed in routed_names.values():
    if routed not in routes or "+ ROUTED" not in routes[routed]:
        fail(f"{routed} has no routing in the scratch DEF")

# Keep the whole-routed nets' wires of this round for the next
with open(last_file, "w") as channel:
    for name in changed:
        channel.write(routes[name].strip() + "\n")
    for name, text in settled.items():
        channel.write(text.strip() + "\n")

# Copy the new wires into the patched database
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, os.path.join(eco_dir, "1_patched.odb"))
patched_block = patched_db.getChip().getBlock()
patched_tech = patched_db.getTech()


# Cut the trimmed nets' wires as in the scratch session
for name in trims:
    target = patched_block.findNet(name)
    if target is None or target.getWire() is None:
        fail(f"trimmed net {name} is not in the patched database or has no wire")
    before = target.getWire().getLength() / 1000
    odb.dbWire_destroy(target.getWire())
    after = 0.0
    if trimmed[name]:
        encode_route(target, trimmed[name], patched_tech, patched_block)
        after = target.getWire().getLength() / 1000
    say(f"{name}: {before:.2f} um of wire before, {after:.2f} um kept")

for name, text in settled.items():
    target = patched_block.findNet(name)
    if target is None or target.getWire() is not None:
        fail(f"settled net {name} is not in the patched database or already has a wire")
    counts = encode_route(target, text, patched_tech, patched_block)
    say(f"{name}: the last round's wire, {counts['points']} points, {counts['vias']} vias, {counts['rects']} patches, "
        f"{target.getWire().getLength() / 1000:.2f} um")

for name, routed in routed_names.items():
    target = patched_block.findNet(name)
    if target is None:
        fail(f"{name} is not in the patched database")
    if name in changed and target.getWire() is not None:
        fail(f"{name} already has a wire in the patched database")
    before = target.getWire().getLength() / 1000 if name in branches or name in bridges else 0.0
    counts = encode_route(target, routes[routed], patched_tech, patched_block)
    scratch_length = block.findNet(routed).getWire().getLength() / 1000
    copied_length = target.getWire().getLength() / 1000 - before
    say(f"{name}: {counts['points']} points, {counts['vias']} vias, {counts['rects']} patches, "
        f"{scratch_length:.2f} um routed, {copied_length:.2f} um copied")
    if abs(scratch_length - copied_length) > 0.001:
        fail(f"{name} was copied with another length")

odb.write_db(patched_db, os.path.join(eco_dir, "2_routed.odb"))
say(f"wrote {eco_dir}/2_routed.odb")

# crg ECO: route the changed nets, with keep-outs

# The method of release 1.3 (eco/route.py): the changed nets are routed in a scratch session
# read from the DEF, in which every other signal net is held as special wiring, and only their
# wires are copied back into the patched database. The router checks no corner spacing against
# special wiring, so eco/1.4/drc.tcl checks the result in the patched database, and each
# corner that it finds becomes a keep-out of the next round here (keepouts.txt).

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
# A net listed with "branch" keeps its wire and gains one pin, so only a branch from its wire
# to that pin is routed.
changed = []
branches = {}
for line in open(os.path.join(eco_dir, "changed_nets.txt")):
    fields = line.split()
    if not fields:
        continue
    if len(fields) == 3 and fields[1] == "branch":
        branches[fields[0]] = fields[2]
    else:
        changed.append(fields[0])
for name in changed + list(branches):
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the DEF")
    if name in changed and net.getWire() is not None:
        fail(f"changed net {name} still has a wire")
    if name in branches and net.getWire() is None:
        fail(f"branch net {name} has no wire")

# Hold every other signal net as special wiring
# A branch net is held too, but for its wire segment nearest the new pin, which becomes the
# pin of a scratch net that the router joins to the new pin.
start = time.time()
held = 0
shapes = 0
routed_names = {name: name for name in changed}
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
    if net.getName() in branches:
        iterm = block.findITerm(branches[net.getName()])
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            fail(f"branch pin {branches[net.getName()]} is not on {net.getName()}")
        box = iterm.getInst().getBBox()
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
    if anchor is not None:
        branch_net = odb.dbNet_create(block, net.getName() + "_eco_branch")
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
            f"to {branches[net.getName()]}")

# Hold the patch rectangles of those nets too
# The path iterator skips the RECT statements of a wire, so they are read from the DEF.
patched_def = open(os.path.join(eco_dir, "1_patched.def")).read()
nets_start = patched_def.index("\nNETS ")
rect_pattern = re.compile(r"(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = 0
for entry in re.split(r"\n(?=\s*- )", patched_def[nets_start:patched_def.index("\nEND NETS", nets_start)]):
    match = re.match(r"\s*- (\S+)", entry)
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
    owners = {name[:-len("_eco_branch")] if name.endswith("_eco_branch") else name for name in names}
    if routed.isdisjoint(names):
        continue
    if len(names) == 2 and len(owners) == 1 and not owners.isdisjoint(branches):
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

# Copy the new wires into the patched database
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, os.path.join(eco_dir, "1_patched.odb"))
patched_block = patched_db.getChip().getBlock()
patched_tech = patched_db.getTech()
token_pattern = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def encode_route(net, text):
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
        layer = patched_tech.findLayer(layer_name)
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
                via = patched_tech.findVia(token[7]) or patched_block.findVia(token[7])
                if via is None:
                    fail(f"{net.getName()}: via {token[7]} is unknown")
                if isinstance(via, odb.dbTechVia):
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
                counts["vias"] += 1
    encoder.end()
    return counts


for name, routed in routed_names.items():
    target = patched_block.findNet(name)
    if target is None:
        fail(f"{name} is not in the patched database")
    if name in changed and target.getWire() is not None:
        fail(f"{name} already has a wire in the patched database")
    before = target.getWire().getLength() / 1000 if name in branches else 0.0
    counts = encode_route(target, routes[routed])
    scratch_length = block.findNet(routed).getWire().getLength() / 1000
    copied_length = target.getWire().getLength() / 1000 - before
    say(f"{name}: {counts['points']} points, {counts['vias']} vias, {counts['rects']} patches, "
        f"{scratch_length:.2f} um routed, {copied_length:.2f} um copied")
    if abs(scratch_length - copied_length) > 0.001:
        fail(f"{name} was copied with another length")

odb.write_db(patched_db, os.path.join(eco_dir, "2_routed.odb"))
say(f"wrote {eco_dir}/2_routed.odb")

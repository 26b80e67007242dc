#!/usr/bin/env python3
"""ECO picture"""

import os
import sys

from floorplan_picture import Canvas, macro_label, spread, text_width
from placement_picture import write_png

PLAN_SCALE = 14.0
INSET_WIDTH = 560
INSET_HEIGHT = 400
INSET_MARGIN_UM = 0.4
GUTTER = 280
AXIS = 64
TOP = 120
BOTTOM = 80
COLUMN_GAP = 60
LINE = 22

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
INK = (40, 40, 40)
GREY = (120, 120, 120)
CONTEXT = (214, 214, 214)
MACRO = (236, 236, 236)
MACRO_EDGE = (175, 175, 175)
USED = (245, 150, 0)
JOINED = (20, 20, 20)
UNUSED = (225, 190, 120)
LEADER = (150, 150, 150)

LAYERS = {
    'M1': (0, 160, 160),
    'M2': (40, 90, 225),
    'M3': (220, 45, 45),
    'M4': (30, 150, 50),
    'M5': (235, 140, 0),
    'M6': (150, 60, 190),
    'M7': (140, 90, 40),
}
SHOWN_LAYERS = ['M1', 'M2', 'M3', 'M4']
ROLE_ORDER = {'used': 0, 'joined': 1, 'unused': 2}


def fail(message):
    print('eco_picture: FAIL %s' % message)
    sys.exit(1)


def read_dump(path):
    if not os.path.isfile(path):
        fail('%s is missing' % path)
    dump = {'cells': [], 'wires': [], 'vias': [], 'nets': [], 'groups': []}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'cell':
                    role, kind, master, name = fields[1:5]
                    box = tuple(float(v) for v in fields[5:9])
                    dump['cells'].append((role, kind, master, name.replace('\\', ''), box))
                elif fields[0] == 'wire':
                    dump['wires'].append((fields[1], fields[2], tuple(float(v) for v in fields[3:7])))
                elif fields[0] == 'via':
                    net, via, bottom, top, x, y = fields[1:7]
                    dump['vias'].append((net, via, bottom, top, float(x), float(y)))
                elif fields[0] == 'net':
                    dump['nets'].append((fields[1], int(fields[2]), float(fields[3]), int(fields[4])))
                elif fields[0] == 'group':
                    dump['groups'].append(fields[1])
                elif fields[0] == 'window':
                    dump['window'] = tuple(float(v) for v in fields[1:5])
                elif fields[0] == 'database':
                    dump['database'] = fields[1]
                else:
                    raise ValueError
            except ValueError:
                fail('line %d of %s cannot be read: %s' % (number, path, line.strip()))
    for key in ('window', 'database'):
        if key not in dump:
            fail('%s has no %s line' % (path, key))
    if not dump['wires'] and not dump['vias']:
        fail('%s holds no wire of a changed net' % path)
    if not any(cell[0] == 'used' for cell in dump['cells']):
        fail('%s holds no used spare cell' % path)
    return dump


class View:
    """Map a box in microns onto a pixel box, y upwards, and clip to it."""

    def __init__(self, box, left, top, scale):
        self.box = box
        self.left = left
        self.top = top
        self.scale = scale
        self.right = left + (box[2] - box[0]) * scale
        self.bottom = top + (box[3] - box[1]) * scale

    def x(self, x):
        return self.left + (x - self.box[0]) * self.scale

    def y(self, y):
        return self.top + (self.box[3] - y) * self.scale

    def inside(self, x, y):
        return self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]

    def clip(self, box):
        x0, y0 = max(box[0], self.box[0]), max(box[1], self.box[1])
        x1, y1 = min(box[2], self.box[2]), min(box[3], self.box[3])
        return (x0, y0, x1, y1) if x0 <= x1 and y0 <= y1 else None

    def rect(self, box, least=0.0):
        """Pixel rectangle of a box, grown to least pixels on each side and clipped, or None."""
        x0, y0, x1, y1 = self.x(box[0]), self.y(box[3]), self.x(box[2]), self.y(box[1])
        for low, high, axis in ((x0, x1, 0), (y0, y1, 1)):
            if high - low < least:
                middle = 0.5 * (low + high)
                low, high = middle - 0.5 * least, middle + 0.5 * least
            if axis == 0:
                x0, x1 = low, high
            else:
                y0, y1 = low, high
        x0, x1 = max(x0, self.left), min(x1, self.right)
        y0, y1 = max(y0, self.top), min(y1, self.bottom)
        if x1 <= x0 or y1 <= y0:
            return None
        return x0, y0, x1, y1


def centre(box):
    return 0.5 * (box[0] + box[2]), 0.5 * (box[1] + box[3])


def draw_context(canvas, view, cells):
    for role, kind, master, name, box in cells:
        if role != 'context':
            continue
        shape = view.rect(box)
        if shape is None:
            continue
        if kind == 'BLOCK':
            canvas.fill(*shape, MACRO)
            canvas.frame(*shape, MACRO_EDGE)
        else:
            canvas.frame(*shape, CONTEXT)


def draw_change(canvas, view, cells, least):
    change = [cell for cell in cells if cell[0] in ROLE_ORDER]
    for role, kind, master, name, box in sorted(change, key=lambda cell: -ROLE_ORDER[cell[0]]):
        shape = view.rect(box, least)
        if shape is None:
            continue
        if role == 'used':
            canvas.fill(*shape, USED)
            canvas.frame(*shape, BLACK)
        elif role == 'joined':
            canvas.frame(*shape, JOINED, 2)
        else:
            canvas.frame(*shape, UNUSED)


def draw_macro_names(canvas, view, cells):
    for role, kind, master, name, box in cells:
        if kind != 'BLOCK':
            continue
        shape = view.rect(box)
        if shape is None:
            continue
        label = macro_label(name)
        x, y = 0.5 * (shape[0] + shape[2]), 0.5 * (shape[1] + shape[3])
        if text_width(label) + 8 < shape[2] - shape[0]:
            canvas.text(x - text_width(label) / 2, y - 7, label, MACRO_EDGE)


def draw_wires(canvas, view, dump, least, via_size):
    # Draw the layers from the bottom up, then the vias over them
    for layer in sorted({wire[1] for wire in dump['wires']}):
        for net, wire_layer, box in dump['wires']:
            if wire_layer != layer:
                continue
            shape = view.rect(box, least)
            if shape:
                canvas.fill(*shape, LAYERS.get(layer, GREY))
    half = via_size / 2.0
    for net, via, bottom, top, x, y in dump['vias']:
        if not view.inside(x, y):
            continue
        px, py = view.x(x), view.y(y)
        canvas.fill(px - half - 1, py - half - 1, px + half + 1, py + half + 1, BLACK)
        canvas.fill(px - half, py - half, px + half, py + half, LAYERS.get(top, GREY))


def draw_ticks(canvas, view, step):
    box = view.box
    canvas.frame(view.left - 1, view.top - 1, view.right + 1, view.bottom + 1, INK)
    value = int(box[0] / step) * step + step
    while value < box[2]:
        x = view.x(value)
        canvas.fill(x - 1, view.bottom, x + 1, view.bottom + 8, INK)
        label = '%g' % value
        canvas.text(x - text_width(label) / 2, view.bottom + 14, label, INK)
        value += step
    value = int(box[1] / step) * step + step
    while value < box[3]:
        y = view.y(value)
        canvas.fill(view.left - 8, y - 1, view.left, y + 1, INK)
        label = '%g' % value
        canvas.fill(view.left - 18 - text_width(label), y - 10, view.left - 10, y + 12, WHITE)
        canvas.text(view.left - 14 - text_width(label), y - 7, label, INK)
        value += step
    unit = 'x, y in \u00b5m'
    canvas.text(view.right - text_width(unit), view.bottom + 44, unit, GREY)


def draw_plan_labels(canvas, view, cells, labelled=('used', 'joined')):
    """Name the cells of the change in the gutters, joined to them by leader lines."""
    middle = 0.5 * (view.box[0] + view.box[2])
    sides = {'left': [], 'right': []}
    for role, kind, master, name, box in cells:
        if role not in labelled:
            continue
        x, y = centre(box)
        if not view.inside(x, y):
            continue
        sides['left' if x < middle else 'right'].append((view.y(y), view.x(x), role, name, master))
    height = 2 * LINE + 4
    for side, labels in sides.items():
        if not labels:
            continue
        labels.sort()
        places = spread([label[0] for label in labels], [height] * len(labels), 6)

        # Keep the labels within the plot height
        shift = max(0.0, view.top + height / 2 - min(places)) - max(0.0, max(places) - view.bottom + height / 2)
        places = [place + shift for place in places]
        for (anchor_y, anchor_x, role, name, master), place in zip(labels, places):
            top = place - height / 2 + 2
            if side == 'left':
                edge = view.left - AXIS
                text_x = edge - 10 - max(text_width(name), text_width(master))
                canvas.line(anchor_x, anchor_y, view.left, place, LEADER, 1)
                canvas.line(view.left, place, edge - 4, place, LEADER, 1)
            else:
                edge = view.right + 12
                text_x = edge + 10
                canvas.line(anchor_x, anchor_y, view.right, place, LEADER, 1)
                canvas.line(view.right, place, edge + 4, place, LEADER, 1)
            canvas.text(text_x, top, name, USED if role == 'used' else BLACK)
            canvas.text(text_x, top + LINE, master, GREY)


def draw_net_names(canvas, view, dump, taken):
    """Name each net beside one of its longer segments in view, clear of the other names."""
    named = []
    for net, pins, length, patches in dump['nets']:
        segments = [view.clip(box) for wire_net, layer, box in dump['wires'] if wire_net == net]
        segments = [box for box in segments if box]
        segments.sort(key=lambda box: -max(box[2] - box[0], box[3] - box[1]))
        size = text_width(net)
        spot = None
        for box in segments[:8]:
            if max(box[2] - box[0], box[3] - box[1]) * view.scale < 40:
                break
            x, y = view.x(centre(box)[0]), view.y(centre(box)[1])
            if box[2] - box[0] > box[3] - box[1]:
                places = [(x - size / 2, y - 26), (x - size / 2, y + 10)]
            else:
                places = [(x + 10, y - 7), (x - 10 - size, y - 7)]
            for x0, y0 in places:
                label = (x0 - 3, y0 - 3, x0 + size + 3, y0 + 17)
                if label[0] < view.left or label[2] > view.right or label[1] < view.top or label[3] > view.bottom:
                    continue
                if any(label[0] < other[2] and other[0] < label[2] and label[1] < other[3] and other[1] < label[3]
                       for other in taken):
                    continue
                spot = label
                break
            if spot:
                break
        if spot is None:
            continue
        named.append(net)
        taken.append(spot)
        canvas.fill(*spot, WHITE)
        canvas.frame(*spot, LEADER)
        canvas.text(spot[0] + 3, spot[1] + 3, net, BLACK)
    return named


def swatch(canvas, x, y, role):
    if role == 'used':
        canvas.fill(x, y, x + 30, y + 16, USED)
        canvas.frame(x, y, x + 30, y + 16, BLACK)
    elif role == 'joined':
        canvas.frame(x, y, x + 30, y + 16, JOINED, 2)
    elif role == 'unused':
        canvas.frame(x, y, x + 30, y + 16, UNUSED)
    elif role == 'macro':
        canvas.fill(x, y, x + 30, y + 16, MACRO)
        canvas.frame(x, y, x + 30, y + 16, MACRO_EDGE)
    else:
        canvas.frame(x, y, x + 30, y + 16, CONTEXT)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: eco_picture.py DUMP PNG')
    dump_path, png = sys.argv[1:]
    dump = read_dump(dump_path)
    window = dump['window']

    # Give the plan room for the cell labels beside it
    # A change along one row gives a flat window, and its labels would then run off the top.
    # A large change names only its spare cells in the plan, since hundreds of joined cells would
    # stretch it far beyond the change.
    labelled = ('used', 'joined')
    if len([cell for cell in dump['cells'] if cell[0] in labelled]) > 60:
        labelled = ('used',)
    labels = len([cell for cell in dump['cells'] if cell[0] in labelled])
    height = max(window[3] - window[1], 3.2 * labels)
    middle = 0.5 * (window[1] + window[3])
    window = (window[0], middle - 0.5 * height, window[2], middle + 0.5 * height)
    roles = {}
    for cell in dump['cells']:
        roles[cell[0]] = roles.get(cell[0], 0) + 1
    print('eco_picture: %d nets, %d wire segments, %d vias, %s from %s' % (
        len(dump['nets']), len(dump['wires']), len(dump['vias']),
        ', '.join('%d %s cells' % (roles[role], role) for role in sorted(roles)), dump['database']))

    # Lay out the plan on the left and the spare group with the legend on the right
    plan_height = (window[3] - window[1]) * PLAN_SCALE
    # Widen the gutters to the longest label
    gutter = max([GUTTER] + [max(text_width(cell[2]), text_width(cell[3])) + 30
                             for cell in dump['cells'] if cell[0] in labelled])
    plan = View(window, gutter + AXIS, TOP, PLAN_SCALE)
    column = int(plan.right + gutter + COLUMN_GAP)

    # Frame the spare groups of the used cells with a small margin
    group = [cell for cell in dump['cells'] if cell[0] in ('used', 'unused')]
    inset_box = (min(cell[4][0] for cell in group) - INSET_MARGIN_UM, min(cell[4][1] for cell in group) - INSET_MARGIN_UM,
                 max(cell[4][2] for cell in group) + INSET_MARGIN_UM, max(cell[4][3] for cell in group) + INSET_MARGIN_UM)
    inset_scale = min(INSET_WIDTH / (inset_box[2] - inset_box[0]), INSET_HEIGHT / (inset_box[3] - inset_box[1]))
    inset = View(inset_box, column, TOP + 36, inset_scale)
    numbered = sorted([cell for cell in dump['cells'] if cell[0] != 'context' and inset.inside(*centre(cell[4]))],
                      key=lambda cell: (ROLE_ORDER[cell[0]], cell[3]))
    used_layers = sorted({layer for net, layer, box in dump['wires']} | set(SHOWN_LAYERS))
    legend_height = 36 + (inset.bottom - inset.top) + 30 + LINE * len(numbered) + 60 + 26 * 5 + 60 \
        + 26 * (2 * len(used_layers) - 1) + 60 + LINE * (len(dump['nets']) + 2)
    width = int(column + INSET_WIDTH + 40)
    height = int(max(TOP + plan_height + BOTTOM, TOP + legend_height + 40))
    canvas = Canvas(width, height)

    # Draw the plan
    draw_context(canvas, plan, dump['cells'])
    draw_macro_names(canvas, plan, dump['cells'])
    draw_wires(canvas, plan, dump, 2, 4)

    # Draw the cells of the change over the wires, which would hide them at this scale
    draw_change(canvas, plan, dump['cells'], 7)
    frame = plan.rect(inset_box)
    canvas.frame(frame[0] - 2, frame[1] - 2, frame[2] + 2, frame[3] + 2, BLACK, 2)
    taken = [(frame[0] - 4, frame[1] - 4, frame[2] + 4, frame[3] + 4)]
    for role, kind, master, name, box in dump['cells']:
        if role in ('used', 'joined'):
            taken.append(plan.rect(box, 5) or (0, 0, 0, 0))
    named = draw_net_names(canvas, plan, dump, taken)
    draw_plan_labels(canvas, plan, dump['cells'], labelled)
    draw_ticks(canvas, plan, 10)
    print('eco_picture: plan %.1f x %.1f \u00b5m at %g pixels per \u00b5m, nets named %s' % (
        window[2] - window[0], window[3] - window[1], PLAN_SCALE, ', '.join(named)))

    # Draw the spare group enlarged, with a number on every cell of the change
    heading = 'Spare group %s, framed in the plan' % ', '.join(dump['groups'])
    canvas.text(column, TOP, heading, BLACK)
    draw_context(canvas, inset, dump['cells'])
    draw_change(canvas, inset, dump['cells'], 0)
    draw_wires(canvas, inset, dump, 3, 8)
    for number, (role, kind, master, name, box) in enumerate(numbered, 1):
        x, y = inset.x(centre(box)[0]), inset.y(centre(box)[1])
        label = str(number)
        canvas.fill(x - text_width(label) / 2 - 3, y - 10, x + text_width(label) / 2 + 3, y + 10, WHITE)
        canvas.text(x - text_width(label) / 2, y - 7, label, BLACK if role != 'unused' else GREY)
    taken = []
    for role, kind, master, name, box in numbered:
        x, y = inset.x(centre(box)[0]), inset.y(centre(box)[1])
        taken.append((x - 16, y - 12, x + 16, y + 12))
    named = draw_net_names(canvas, inset, dump, taken)
    canvas.frame(inset.left - 2, inset.top - 2, inset.right + 2, inset.bottom + 2, INK, 2)
    print('eco_picture: spare group %.2f x %.2f \u00b5m at %.0f pixels per \u00b5m, %d cells numbered, nets named %s' % (
        inset_box[2] - inset_box[0], inset_box[3] - inset_box[1], inset_scale, len(numbered), ', '.join(named)))

    # List the numbered cells
    y = inset.bottom + 20
    for number, (role, kind, master, name, box) in enumerate(numbered, 1):
        swatch(canvas, column, y, role)
        canvas.text(column + 40, y, '%2d' % number, INK)
        canvas.text(column + 80, y, name, USED if role == 'used' else INK)
        canvas.text(column + 80 + text_width(name) + 16, y, master, GREY)
        y += LINE

    # Write the legend
    y += 40
    canvas.text(column, y, 'Cells', BLACK)
    y += 30
    for role, text in (('used', 'spare cell put to use'), ('joined', 'other cell on a changed net'),
                       ('unused', 'unused spare cell of the group'), ('context', 'other cell'),
                       ('macro', 'SRAM macro')):
        swatch(canvas, column, y, role)
        canvas.text(column + 40, y, text, INK)
        y += 26
    y += 34
    canvas.text(column, y, 'Wires of the changed nets', BLACK)
    y += 30
    for layer in used_layers:
        canvas.fill(column, y + 5, column + 30, y + 10, LAYERS.get(layer, GREY))
        count = sum(1 for net, wire_layer, box in dump['wires'] if wire_layer == layer)
        canvas.text(column + 40, y, '%s  %d segments' % (layer, count), INK)
        y += 26
    for lower, upper in zip(used_layers, used_layers[1:]):
        canvas.fill(column + 10, y + 2, column + 20, y + 12, BLACK)
        canvas.fill(column + 11, y + 3, column + 19, y + 11, LAYERS.get(upper, GREY))
        count = sum(1 for via in dump['vias'] if via[2] == lower and via[3] == upper)
        canvas.text(column + 40, y, 'via %s to %s  %d' % (lower, upper, count), INK)
        y += 26
    y += 34
    canvas.text(column, y, 'Changed nets', BLACK)
    y += 30
    # Put the figures clear of the longest name
    offset = max(200, max(text_width(net[0]) for net in dump['nets']) + 24)
    for net, pins, length, patches in dump['nets']:
        canvas.text(column, y, net, INK)
        canvas.text(column + offset, y, '%d pins, %.1f \u00b5m' % (pins, length), GREY)
        y += LINE
    patches = sum(net[3] for net in dump['nets'])
    if patches:
        y += 10
        canvas.text(column, y, '%d patch rectangles are not drawn' % patches, GREY)

    # Write the title
    database = dump['database']
    # Name the run folder from build/ on, so that the title holds no machine folder
    folder = os.path.dirname(database) or '.'
    if '/build/' in folder:
        folder = 'build/' + folder.split('/build/', 1)[1]
    title = 'crg metal-only ECO, %s (%s)' % (folder, os.path.basename(database))
    canvas.text(24, 20, title, BLACK, 3)
    spares = ', '.join(cell[3] for cell in dump['cells'] if cell[0] == 'used')
    canvas.text(24, 60, 'Spare cells %s wired in, %d nets routed again' % (spares, len(dump['nets'])), GREY)

    write_png(png, width, height, canvas.rows())
    print('eco_picture: %d x %d pixels written to %s' % (width, height, png))


if __name__ == '__main__':
    main()

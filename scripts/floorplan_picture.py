#!/usr/bin/env python3
"""Floorplan picture"""

import argparse
import os
import re
import sys

from placement_picture import write_png

SCALE = 4.2
BIN_UM = 2.0
MARGIN_LEFT = 190
MARGIN_RIGHT = 190
MARGIN_TOP = 130
MARGIN_BOTTOM = 90
LEGEND_WIDTH = 370
LINE = 20

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
INK = (40, 40, 40)
GREY = (120, 120, 120)
MACRO = (52, 56, 66)
PIN = (30, 30, 30)
SPARE = (255, 230, 0)
UNNAMED = (205, 205, 205)

# Unit colours, largest units first
# The REG maps make up more than half of u_mapper, so they get their own colour.
SPLITS = ['u_mapper.g_map']
UNIT_NAMES = {'u_mapper.g_map': 'u_mapper.g_map (maps)', 'u_mapper': 'u_mapper (other)'}
PALETTE = [
    (120, 170, 230), (140, 205, 150), (245, 180, 95), (215, 150, 215), (235, 130, 130),
    (225, 215, 95), (120, 200, 205), (190, 160, 120), (170, 170, 230), (230, 170, 190),
    (160, 220, 90), (250, 140, 200),
]

CLOCKS = [
    ('clk_core', (200, 0, 0)),
    ('clk_div2', (0, 110, 0)),
    ('clk_div4', (0, 40, 200)),
    ('clk_fh', (150, 0, 170)),
    ('hclk', (0, 0, 0)),
]

# Macro roles by instance name
ROLES = [
    ('u_desc_store.', 'desc', 'descriptor store'),
    ('u_mapper.u_store.', 'quad', 'quadruplet store'),
    ('u_window.', 'window', 'window bank'),
]

# 5 x 9 glyphs, one row of five bits a byte, rows 7 and 8 below the baseline
FONT = {
    ' ': '00000000000000', '!': '04040404040004', '"': '0a0a0000000000', '#': '0a0a1f0a1f0a0a',
    '%': '18190204081303', '&': '0c12140815120d', "'": '04040000000000', '(': '02040808080402',
    ')': '08040202020408', '*': '0004150e150400', '+': '0004041f040400', ',': '0000000000060204',
    '-': '0000001f000000', '.': '00000000000606', '/': '00010204081000', ':': '00060600060600',
    ';': '00060600060204', '<': '02040810080402', '=': '00001f001f0000', '>': '08040201020408',
    '?': '0e110102040004', '0': '0e11131519110e', '1': '040c040404040e', '2': '0e11010204081f',
    '3': '1f02040201110e', '4': '02060a121f0202', '5': '1f101e0101110e', '6': '0608101e11110e',
    '7': '1f010204080808', '8': '0e11110e11110e', '9': '0e11110f01020c', 'A': '0e1111111f1111',
    'B': '1e11111e11111e', 'C': '0e11101010110e', 'D': '1c12111111121c', 'E': '1f10101e10101f',
    'F': '1f10101e101010', 'G': '0e11101711110f', 'H': '1111111f111111', 'I': '0e04040404040e',
    'J': '0702020202120c', 'K': '11121418141211', 'L': '1010101010101f', 'M': '111b1515111111',
    'N': '11111915131111', 'O': '0e11111111110e', 'P': '1e11111e101010', 'Q': '0e11111115120d',
    'R': '1e11111e141211', 'S': '0f10100e01011e', 'T': '1f040404040404', 'U': '1111111111110e',
    'V': '11111111110a04', 'W': '1111111515150a', 'X': '11110a040a1111', 'Y': '1111110a040404',
    'Z': '1f01020408101f', '[': '0e08080808080e', ']': '0e02020202020e', '_': '000000000000001f',
    'a': '00000e010f110f', 'b': '1010161911111e', 'c': '00000e1010110e', 'd': '01010d1311110f',
    'e': '00000e111f100e', 'f': '0609081c080808', 'g': '00000f1111110f010e', 'h': '10101619111111',
    'i': '04000c0404040e', 'j': '02000602020202120c', 'k': '10101214181412', 'l': '0c04040404040e',
    'm': '00001a15151111', 'n': '00001619111111', 'o': '00000e1111110e', 'p': '00001e1111111e1010',
    'q': '00000f1111110f0101', 'r': '00001619101010', 's': '00000e100e011e', 't': '08081c08080906',
    'u': '0000111111130d', 'v': '00001111110a04', 'w': '0000111115150a', 'x': '0000110a040a11',
    'y': '0000111111110f010e', 'z': '00001f0204081f', '|': '04040404040404',
    '\u00b5': '0000111111131d1010', '\u00d7': '0000110a040a11', '\u2265': '0804020408001f',
}
GLYPH_ROWS = 9


def glyph(char):
    code = FONT.get(char, FONT['?'])
    rows = [int(code[k:k + 2], 16) for k in range(0, len(code), 2)]
    return rows + [0] * (GLYPH_ROWS - len(rows))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b'\xff' * (width * height * 3))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, int(round(x0))), min(self.width, int(round(x1)))
        y0, y1 = max(0, int(round(y0))), min(self.height, int(round(y1)))
        if x1 <= x0 or y1 <= y0:
            return
        span = bytes(rgb) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def line(self, x0, y0, x1, y1, rgb, thickness):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        half = thickness / 2.0
        for k in range(steps + 1):
            x = x0 + (x1 - x0) * k / steps
            y = y0 + (y1 - y0) * k / steps
            self.fill(x - half, y - half, x + half, y + half, rgb)

    def text(self, x, y, string, rgb, size=2, vertical=False):
        """Draw text with its top left corner at x, y, or its bottom left corner when vertical."""
        advance = 6 * size
        for index, char in enumerate(string):
            for row, bits in enumerate(glyph(char)):
                for column in range(5):
                    if not bits & (0x10 >> column):
                        continue
                    if vertical:
                        px = x + row * size
                        py = y - index * advance - (column + 1) * size
                    else:
                        px = x + index * advance + column * size
                        py = y + row * size
                    self.fill(px, py, px + size, py + size, rgb)

    def rows(self):
        stride = self.width * 3
        return [self.pixels[y * stride:(y + 1) * stride] for y in range(self.height)]


def text_width(string, size=2):
    return 6 * size * len(string) - size


def read_dump(path):
    floorplan = {'cells': [], 'pins': [], 'clocks': [], 'database': '?'}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == 'cell':
                kind, master, name = fields[1:4]
                box = tuple(float(v) for v in fields[4:8])
                floorplan['cells'].append((kind, master, name.replace('\\', ''), box))
            elif fields[0] == 'pin':
                floorplan['pins'].append((fields[1], fields[2], tuple(float(v) for v in fields[3:7])))
            elif fields[0] == 'clock':
                clock, name, parent = fields[1:4]
                floorplan['clocks'].append((clock, name.replace('\\', ''), parent.replace('\\', ''),
                                            float(fields[4]), float(fields[5]), int(fields[6])))
            elif fields[0] in ('die', 'core'):
                floorplan[fields[0]] = tuple(float(v) for v in fields[1:5])
            elif fields[0] == 'database':
                floorplan['database'] = fields[1]
            else:
                sys.exit('floorplan_picture: unknown line in %s: %s' % (path, line.strip()))
    for key in ('die', 'core'):
        if key not in floorplan:
            sys.exit('floorplan_picture: %s has no %s line' % (path, key))
    if not floorplan['cells'] or not floorplan['pins'] or not floorplan['clocks']:
        sys.exit('floorplan_picture: %s lacks cells, pins or clock trees' % path)
    return floorplan


def unit_of(name):
    for split in SPLITS:
        if name.startswith(split):
            return split
    if '.' not in name:
        return None
    return name.split('.')[0]


def macro_label(name):
    for prefix, short, _ in ROLES:
        if name.startswith(prefix):
            return short + ' ' + '.'.join(re.findall(r'\[(\d+)\]', name))
    return name.split('.')[0]


def trunks(clocks, share):
    """Keep the clock cells whose branch carries at least share of the clock's sinks."""
    children = {}
    sinks = {}
    roots = {}
    for clock, name, parent, x, y, count in clocks:
        key = (clock, name)
        sinks[key] = count
        if parent == '-':
            roots[clock] = key
        else:
            children.setdefault((clock, parent), []).append(key)

    # Count the sinks below every cell, across the gate of a divided clock
    totals = {}

    def total(key):
        if key not in totals:
            count = sinks[key] + sum(total(child) for child in children.get(key, []))
            for clock, root in roots.items():
                if root != key and root[1] == key[1]:
                    count += total(root)
            totals[key] = count
        return totals[key]

    # Take the share from the sinks of the clock itself, without those of a divided clock
    own = {}
    for clock, name, parent, x, y, count in clocks:
        own[clock] = own.get(clock, 0) + count
    kept = {}
    for clock, root in roots.items():
        total(root)
        kept[clock] = [key for key in totals if key[0] == clock and totals[key] >= share * own[clock]]
    return kept, own


def pin_runs(floorplan, clock_names):
    """Sort the signal pins by edge into runs, with every clock port a run of its own."""
    die = floorplan['die']
    edges = {'west': [], 'east': [], 'south': [], 'north': []}
    for name, direction, (x0, y0, x1, y1) in floorplan['pins']:
        if direction == 'INOUT':
            continue
        x, y = 0.5 * (x0 + x1), 0.5 * (y0 + y1)
        gaps = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        edge = min(gaps, key=gaps.get)
        edges[edge].append((y if edge in ('west', 'east') else x, name))
    runs = []
    for edge, pins in edges.items():
        pins.sort()
        current = []
        for position, name in pins:
            if name in clock_names:
                runs.append((edge, [(position, name)]))
                continue
            if current and position - current[-1][0] > 3.0:
                runs.append((edge, current))
                current = []
            current.append((position, name))
        if current:
            runs.append((edge, current))

    # Join two runs of the same bus that a clock port splits
    joined = [(edge, run) for edge, run in runs if run[0][1] in clock_names]
    last = None
    for edge, run in sorted(runs, key=lambda item: (item[0], item[1][0][0])):
        if run[0][1] in clock_names:
            continue
        if last and last[0] == edge and prefixes(last[1]) == prefixes(run) and run[0][0] - last[1][-1][0] < 15.0:
            last[1].extend(run)
        else:
            last = (edge, run)
            joined.append(last)
    return joined


def prefixes(run):
    return {re.sub(r'\[\d+\]$', '', name).split('_')[0] for position, name in run}


def pin_label(run, width):
    """Name a run of pins by its port prefixes, with a count, in lines of at most width characters."""
    groups = {}
    for position, name in run:
        port = re.sub(r'\[\d+\]$', '', name)
        groups.setdefault(port.split('_')[0], []).append(port)
    names = [prefix + '_*' if len(set(ports)) > 1 else ports[0] for prefix, ports in groups.items()]
    if len(run) > 1:
        names[-1] += ' (%d)' % len(run)
    lines = ['']
    for index, name in enumerate(names):
        piece = name + (',' if index < len(names) - 1 else '')
        if lines[-1] and len(lines[-1]) + 1 + len(piece) > width:
            lines.append(piece)
        else:
            lines[-1] = (lines[-1] + ' ' + piece).strip()
    return lines


def spread(places, sizes, gap):
    """Move label centres apart along an edge until no two overlap."""
    order = sorted(range(len(places)), key=lambda index: places[index])
    for _ in range(200):
        moved = False
        for first, second in zip(order, order[1:]):
            overlap = 0.5 * (sizes[first] + sizes[second]) + gap - (places[second] - places[first])
            if overlap > 0.5:
                places[first] -= 0.5 * overlap
                places[second] += 0.5 * overlap
                moved = True
        if not moved:
            break
    return places


def draw_pins(canvas, floorplan, px, py, clock_colours):
    die = floorplan['die']
    runs = pin_runs(floorplan, clock_colours)
    labels = {edge: [] for edge in ('west', 'east', 'south', 'north')}
    for edge, run in runs:
        rgb = clock_colours.get(run[0][1], PIN)
        reach, thickness = (16, 3) if run[0][1] in clock_colours else (10, 2)

        # Draw a tick out of the die for every pin
        for position, name in run:
            if edge == 'west':
                canvas.fill(px(die[0]) - reach, py(position) - 1, px(die[0]), py(position) - 1 + thickness, rgb)
            elif edge == 'east':
                canvas.fill(px(die[2]), py(position) - 1, px(die[2]) + reach, py(position) - 1 + thickness, rgb)
            elif edge == 'south':
                canvas.fill(px(position) - 1, py(die[1]), px(position) - 1 + thickness, py(die[1]) + reach, rgb)
            else:
                canvas.fill(px(position) - 1, py(die[3]) - reach, px(position) - 1 + thickness, py(die[3]), rgb)
        middle = 0.5 * (run[0][0] + run[-1][0])
        anchor = py(middle) if edge in ('west', 'east') else px(middle)
        lines = pin_label(run, 14 if edge in ('west', 'east') else 24)
        labels[edge].append([anchor, lines, rgb])

    # Place the labels beside their runs, apart from each other
    for edge, items in labels.items():
        if not items:
            continue
        across = edge in ('west', 'east')
        sizes = [LINE * len(lines) if across else max(text_width(line) for line in lines) for _, lines, _ in items]
        places = spread([anchor for anchor, _, _ in items], sizes, 8 if across else 24)
        for (anchor, lines, rgb), place in zip(items, places):
            tall = LINE * len(lines) - 4
            for index, line in enumerate(lines):
                if edge == 'west':
                    x, y = px(die[0]) - 26 - text_width(line), place - tall / 2 + LINE * index
                elif edge == 'east':
                    x, y = px(die[2]) + 26, place - tall / 2 + LINE * index
                elif edge == 'south':
                    x, y = place - text_width(line) / 2, py(die[1]) + 30 + LINE * index
                else:
                    x, y = place - text_width(line) / 2, py(die[3]) - 26 - tall + LINE * index
                canvas.text(x, y, line, rgb if rgb != PIN else INK)

            # Join a moved label to its run
            if abs(place - anchor) > 4:
                if edge == 'west':
                    canvas.line(px(die[0]) - 12, anchor, px(die[0]) - 22, place, GREY, 1)
                elif edge == 'east':
                    canvas.line(px(die[2]) + 12, anchor, px(die[2]) + 22, place, GREY, 1)
                elif edge == 'south':
                    canvas.line(anchor, py(die[1]) + 12, place, py(die[1]) + 26, GREY, 1)
                else:
                    canvas.line(anchor, py(die[3]) - 12, place, py(die[3]) - 22, GREY, 1)


def main():
    parser = argparse.ArgumentParser(description='Draw the floorplan of a placed or routed block.')
    parser.add_argument('dump', help='text written by scripts/dump_floorplan.tcl')
    parser.add_argument('png', help='picture to write')
    parser.add_argument('--trunk-share', type=float, default=0.02,
                        help='draw a clock branch when it carries at least this share of its clock sinks')
    parser.add_argument('--spares', metavar='PREFIX',
                        help='mark the instances whose names start with PREFIX (spare cells: spare_)')
    arguments = parser.parse_args()

    floorplan = read_dump(arguments.dump)
    die = floorplan['die']
    print('floorplan_picture: %d cells, %d pins, %d clock cells from %s' % (
        len(floorplan['cells']), len(floorplan['pins']), len(floorplan['clocks']), floorplan['database']))

    die_width = (die[2] - die[0]) * SCALE
    die_height = (die[3] - die[1]) * SCALE
    width = int(MARGIN_LEFT + die_width + MARGIN_RIGHT + LEGEND_WIDTH)
    height = int(MARGIN_TOP + die_height + MARGIN_BOTTOM)
    canvas = Canvas(width, height)

    def px(x):
        return MARGIN_LEFT + (x - die[0]) * SCALE

    def py(y):
        return MARGIN_TOP + (die[3] - y) * SCALE

    # Sum the cell area in every bin, by unit for named cells
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    density = [[0.0] * columns for _ in range(rows)]
    votes = [[{} for _ in range(columns)] for _ in range(rows)]
    unit_area = {}
    macros = []
    spares = []
    for kind, master, name, (x0, y0, x1, y1) in floorplan['cells']:
        if arguments.spares and name.startswith(arguments.spares):
            spares.append((0.5 * (x0 + x1), 0.5 * (y0 + y1)))
        if kind == 'BLOCK':
            macros.append((name, master, (x0, y0, x1, y1)))
            continue
        if kind != 'CORE' or 'TAPCELL' in master or 'FILLER' in master or 'DECAP' in master:
            continue
        column = int((0.5 * (x0 + x1) - die[0]) / BIN_UM)
        row = int((0.5 * (y0 + y1) - die[1]) / BIN_UM)
        area = (x1 - x0) * (y1 - y0)
        density[row][column] += area
        unit = unit_of(name)
        if unit:
            votes[row][column][unit] = votes[row][column].get(unit, 0.0) + area
            unit_area[unit] = unit_area.get(unit, 0.0) + area
    if arguments.spares and not spares:
        sys.exit('floorplan_picture: no instance name starts with %s' % arguments.spares)

    # Give each unit a colour, the largest first
    units = sorted(unit_area, key=lambda unit: -unit_area[unit])
    if len(units) > len(PALETTE):
        sys.exit('floorplan_picture: %d units but %d colours' % (len(units), len(PALETTE)))
    colours = dict(zip(units, PALETTE))

    # Shade each bin by its density, in the colour of the unit with the most named area nearby
    # Most combinational cells lost their hierarchy in synthesis, so the unit of a bin is voted
    # by the named cells (mostly flops) of the bin and its eight neighbours.
    bin_area = BIN_UM * BIN_UM
    shown = set()
    for row in range(rows):
        for column in range(columns):
            if density[row][column] == 0.0:
                continue
            tally = {}
            for r in range(max(0, row - 1), min(rows, row + 2)):
                for c in range(max(0, column - 1), min(columns, column + 2)):
                    for unit, area in votes[r][c].items():
                        tally[unit] = tally.get(unit, 0.0) + area
            if tally:
                unit = max(tally, key=tally.get)
                shown.add(unit)
                rgb = colours[unit]
            else:
                rgb = UNNAMED
            shade = 0.25 + 0.6 * min(1.0, density[row][column] / bin_area)
            tint = tuple(int(255 - shade * (255 - value)) for value in rgb)
            x0 = die[0] + column * BIN_UM
            y0 = die[1] + row * BIN_UM
            canvas.fill(px(x0), py(y0 + BIN_UM), px(x0 + BIN_UM), py(y0), tint)

    # Draw the core and die outlines
    core = floorplan['core']
    canvas.frame(px(core[0]), py(core[3]), px(core[2]), py(core[1]), (170, 170, 170))
    canvas.frame(px(die[0]) - 2, py(die[3]) - 2, px(die[2]) + 2, py(die[1]) + 2, BLACK, 2)

    # Draw the macros solid with their roles
    for name, master, (x0, y0, x1, y1) in macros:
        canvas.fill(px(x0), py(y1), px(x1), py(y0), MACRO)
        canvas.frame(px(x0), py(y1), px(x1), py(y0), WHITE)

    # Draw the upper levels of every clock tree, halos first
    kept, own = trunks(floorplan['clocks'], arguments.trunk_share)
    places = {(clock, name): (x, y) for clock, name, parent, x, y, count in floorplan['clocks']}
    parents = {(clock, name): (clock, parent) for clock, name, parent, x, y, count in floorplan['clocks']}
    clock_colours = dict(CLOCKS)
    for clock, rgb in CLOCKS:
        if clock not in kept:
            sys.exit('floorplan_picture: no tree for %s in the dump' % clock)
        branches = [(places[parents[key]], places[key]) for key in kept[clock] if parents[key] in places]
        for colour, thickness in ((WHITE, 5), (rgb, 3)):
            for (x0, y0), (x1, y1) in branches:
                canvas.line(px(x0), py(y0), px(x1), py(y1), colour, thickness)
        for key in kept[clock]:
            x, y = places[key]
            canvas.fill(px(x) - 4, py(y) - 4, px(x) + 4, py(y) + 4, WHITE)
            canvas.fill(px(x) - 3, py(y) - 3, px(x) + 3, py(y) + 3, rgb)
        print('floorplan_picture: %s, %d sinks, %d upper tree cells drawn' % (clock, own[clock], len(kept[clock])))

    # Name the macros over the clock lines that cross them
    for name, master, (x0, y0, x1, y1) in macros:
        label = macro_label(name)
        middle_x, middle_y = px(0.5 * (x0 + x1)), py(0.5 * (y0 + y1))
        length = text_width(label)
        if length + 8 < (x1 - x0) * SCALE:
            canvas.fill(middle_x - length / 2 - 4, middle_y - 11, middle_x + length / 2 + 4, middle_y + 13, MACRO)
            canvas.text(middle_x - length / 2, middle_y - 7, label, WHITE)
        else:
            canvas.fill(middle_x - 11, middle_y - length / 2 - 4, middle_x + 13, middle_y + length / 2 + 4, MACRO)
            canvas.text(middle_x - 7, middle_y + length / 2, label, WHITE, vertical=True)

    # Mark the spare cells
    for x, y in spares:
        canvas.fill(px(x) - 6, py(y) - 6, px(x) + 6, py(y) + 6, BLACK)
        canvas.fill(px(x) - 4, py(y) - 4, px(x) + 4, py(y) + 4, SPARE)
    if arguments.spares:
        print('floorplan_picture: %d spare cells (%s*) marked' % (len(spares), arguments.spares))

    draw_pins(canvas, floorplan, px, py, clock_colours)

    # Write the title
    run = os.path.basename(os.path.dirname(floorplan['database']))
    title = 'crg floorplan, run %s (%s)' % (run, os.path.basename(floorplan['database']))
    canvas.text(24, 20, title, BLACK, 3)
    size = 'die %.3f \u00d7 %.3f \u00b5m, %d SRAM macros' % (die[2] - die[0], die[3] - die[1], len(macros))
    canvas.text(24, 56, size, GREY)

    # Write the legend
    x = MARGIN_LEFT + die_width + MARGIN_RIGHT
    y = MARGIN_TOP
    canvas.text(x, y, 'Standard cells by unit', BLACK)
    y += 30
    for unit in [unit for unit in units if unit in shown]:
        canvas.fill(x, y - 2, x + 30, y + 16, colours[unit])
        canvas.text(x + 40, y, UNIT_NAMES.get(unit, unit), INK)
        y += 26
    canvas.fill(x, y - 2, x + 30, y + 16, UNNAMED)
    canvas.text(x + 40, y, 'no named cell near', INK)
    y += 30
    for line in ('Shade from the cell density', 'in 2 \u00b5m bins, colour from', 'the named cells around a bin'):
        canvas.text(x, y, line, GREY)
        y += LINE

    y += 30
    canvas.text(x, y, 'SRAM macros', BLACK)
    y += 30
    counts = {}
    for name, master, box in macros:
        for prefix, short, role in ROLES:
            if name.startswith(prefix):
                counts[(short, role, master)] = counts.get((short, role, master), 0) + 1
    for (short, role, master), count in sorted(counts.items()):
        canvas.fill(x, y - 2, x + 30, y + 16, MACRO)
        canvas.text(x + 40, y, '%s  %d %s' % (short, count, role + ('s' if count > 1 else '')), INK)
        canvas.text(x + 40, y + LINE, master, GREY)
        y += 48

    y += 20
    canvas.text(x, y, 'Clock trees, upper levels', BLACK)
    y += 30
    for clock, rgb in CLOCKS:
        canvas.line(x, y + 7, x + 30, y + 7, rgb, 3)
        canvas.fill(x + 12, y + 4, x + 18, y + 10, rgb)
        canvas.text(x + 40, y, '%s  %d sinks' % (clock, own[clock]), INK)
        y += 26
    for line in ('Driver to load, for branches', 'with \u2265 %g%% of the sinks' % (100 * arguments.trunk_share)):
        canvas.text(x, y, line, GREY)
        y += LINE

    y += 30
    canvas.text(x, y, 'Pins', BLACK)
    y += 30
    for offset in range(0, 30, 4):
        canvas.fill(x + offset, y, x + offset + 2, y + 14, PIN)
    canvas.text(x + 40, y, 'signal pins, by prefix', INK)
    y += 26

    # Draw a scale bar
    y += 30
    canvas.fill(x, y + 5, x + 20.0 * SCALE, y + 9, BLACK)
    canvas.text(x + 20.0 * SCALE + 10, y, '20 \u00b5m', INK)
    y += 26

    if arguments.spares:
        y += 30
        canvas.text(x, y, 'Spare cells', BLACK)
        y += 30
        canvas.fill(x + 9, y + 1, x + 21, y + 13, BLACK)
        canvas.fill(x + 11, y + 3, x + 19, y + 11, SPARE)
        canvas.text(x + 40, y, '%s*  %d cells' % (arguments.spares, len(spares)), INK)

    write_png(arguments.png, width, height, canvas.rows())
    print('floorplan_picture: %d x %d pixels written to %s' % (width, height, arguments.png))


if __name__ == '__main__':
    main()

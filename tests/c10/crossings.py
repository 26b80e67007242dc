#!/usr/bin/env python3
# Divided-clock registers read by clk_core_gated registers

import collections
import json
import sys

netlist_path = sys.argv[1]
watched = set(sys.argv[2:])

print('c10: reading %s' % netlist_path, flush=True)
module = json.load(open(netlist_path))['modules']['crg']
nets = module['netnames']
cells = module['cells']

# Name each bit by every visible net on it
bit_names = collections.defaultdict(list)
for name, net in nets.items():
    if not net.get('hide_name'):
        for bit in net['bits']:
            if isinstance(bit, int):
                bit_names[bit].append(name)

clock_of_bit = {nets[name]['bits'][0]: name for name in ('clk_core', 'clk_core_gated', 'clk_div2', 'clk_div4', 'clk_fh', 'hclk')}


def output_bits(cell):
    return [bit for port, bits in cell['connections'].items()
            if cell['port_directions'][port] == 'output' for bit in bits if isinstance(bit, int)]


def input_bits(cell, skip=()):
    return [bit for port, bits in cell['connections'].items()
            if cell['port_directions'][port] == 'input' and port not in skip for bit in bits if isinstance(bit, int)]


# Index the flops by clock and every bit by its driver
flop_clock = {}
driver = {}
for name, cell in cells.items():
    if 'CLK' in cell['connections'] and cell['type'] != '$dlatch':
        clock_bit = cell['connections']['CLK'][0]
        flop_clock[name] = clock_of_bit.get(clock_bit, 'other')
    for bit in output_bits(cell):
        driver[bit] = name
print('c10: flops by clock: %s' % ', '.join('%s %d' % item for item in sorted(collections.Counter(flop_clock.values()).items())), flush=True)


def register(cell_name):
    # Take the name from the scope in the flattened cell name, because a net also carries the
    # names of every port that it passes through
    if cell_name.startswith('$memory\\'):
        return cell_name[len('$memory\\'):].rsplit('$', 1)[0]
    if cell_name.startswith('$\\'):
        return cell_name[2:].split('$')[0] + ' read port'
    scope = ''
    if cell_name.startswith('$flatten\\'):
        scope = cell_name[len('$flatten\\'):].split('.$')[0].replace('\\', '') + '.'
    names = set()
    for bit in output_bits(cells[cell_name]):
        local = [name for name in bit_names[bit] if name.startswith(scope) and '.' not in name[len(scope):]]
        names.update(local or bit_names[bit] or ['?'])
    return ','.join(sorted(names))


# Walk back from each gated flop through logic to the flops that feed it
sources = collections.defaultdict(set)
for name, clock in flop_clock.items():
    if clock != 'clk_core_gated':
        continue
    stack = input_bits(cells[name], skip=('CLK',))
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or bit not in driver:
            continue
        seen.add(bit)
        origin = driver[bit]
        if origin in flop_clock:
            if flop_clock[origin] in ('clk_div2', 'clk_div4'):
                sources[(flop_clock[origin], register(origin))].add(register(name))
        else:
            stack.extend(input_bits(cells[origin]))

# Compare with the registers that the monitor watches
found = set()
for (clock, source), targets in sorted(sources.items()):
    print('c10: %-8s %-40s -> %s' % (clock, source, ' '.join(sorted(targets))))
    found.add(source)
unwatched = sorted(found - watched)
absent = sorted(watched - found)
for source in unwatched:
    print('c10: FAIL %s crosses into clk_core_gated and is not watched' % source)
for source in absent:
    print('c10: FAIL %s is watched but no longer crosses into clk_core_gated' % source)
if unwatched or absent or not found:
    sys.exit(1)
print('c10: all %d crossing registers are watched' % len(found))

#!/usr/bin/env python3
# Short one chain in a copy of the netlist

import re
import sys

netlist, chains, index = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()

# Find the first and last flop of the chain
rows = [line.rstrip('\n').split('\t') for line in open(chains)][1:]
row = next((row for row in rows if row[0] == index), None)
if row is None:
    sys.exit('break_chain: no chain %s in %s' % (index, chains))
first, last = (name.replace('\\', '') for name in row[3:5])


def instance(name):
    match = re.search(r'\n +SDFH\w+ \\' + re.escape(name) + r'\s+\((.*?)\);', text, re.S)
    if match is None:
        sys.exit('break_chain: no scan flop %s in %s' % (name, netlist))
    return match


# Take SI of the last flop from QN of the first, which leaves a chain of two flops
first_output = re.search(r'\.QN\(([^)]*)\)', instance(first).group(1)).group(1)
block = instance(last).group(0)
last_input = re.search(r'\.SI\(([^)]*)\)', block).group(1)
text = text.replace(block, block.replace('.SI(%s)' % last_input, '.SI(%s)' % first_output))
open(netlist, 'w').write(text)
print('break_chain: chain %s, SI of %s moved from %s to %s, the QN of %s' % (index, last, last_input, first_output, first))

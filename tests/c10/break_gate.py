#!/usr/bin/env python3
# Close the core gate after every clk_div4 edge in a copy of the RTL

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / 'crg_clock_reset.v'
text = path.read_text()
line = 'enable_core <= wake_core | reset_any;'
if text.count(line) != 1:
    sys.exit('break_gate: no single "%s" in %s' % (line, path))

# Outside reset, drop the enable for the clk_core edge that follows each clk_div4 edge, which is
# the edge where a new select arrives at the merge
path.write_text(text.replace(line, 'enable_core <= (wake_core | reset_any) & ~(enable_div4 & ~reset_any);'))
print('break_gate: core gate closed after every clk_div4 edge in %s' % path)

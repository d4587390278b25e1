#!/usr/bin/env python3
# Fault: a clock-path transition limit that the tree cannot meet
# Deliberate test fault. Appends a 5 ps clock-path transition limit to a copy
# of an SDC, so that the clock report's slew check fails.

import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
open(output, "w").write(text + "\n# deliberate test fault\nset_max_transition 5 -clock_path [all_clocks]\n")
print(f"clock_slew_limit: a 5 ps clock-path limit added in {output}")

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# many_hold_cells.py  Top layout case with one delay cell too many
# -----------------------------------------------------------------------------
# Writes the wide-channel top case with 4,782 hold repair and port delay
# cells added, one over the hold cell target, for check-targets-bad. They
# are SLVT cells, so that the case still breaks the threshold mix.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cells = [f"    - hold{index} HB1xp67_ASAP7_75t_SL + PLACED ( 10000 130000 ) N ;" for index in range(2734)]
cells += [f"    - port_buffer_{index} HB4xp67_ASAP7_75t_SL + PLACED ( 12000 130000 ) N ;" for index in range(2048)]
count = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1)) + len(cells)
text = re.sub(r"^COMPONENTS\s+\d+\s*;", f"COMPONENTS {count} ;", text, flags=re.M)
text = text.replace("END COMPONENTS", "\n".join(cells) + "\nEND COMPONENTS")
open(target, "w").write(text)

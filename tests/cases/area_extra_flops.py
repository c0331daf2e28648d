#!/usr/bin/env python3
import re
import sys

# Copy of a netlist with every plain flop placed twice, the copy's output
# left open, so that the area check sees about 240,000 um2 more of cells.
source, target = sys.argv[1:]
text = open(source).read()
flop = re.compile(r"^(\s*sky130_fd_sc_hd__dfxtp_\d+\s+)(\\\S+|\S+)(\s*\(.*?\);)", re.S | re.M)
copies = []
for number, match in enumerate(flop.finditer(text)):
    pins = re.sub(r"\.Q\s*\(.*?\)", ".Q()", match.group(3), flags=re.S)
    copies.append(f"{match.group(1)}extra_flop_{number}{pins}")
if not copies:
    sys.exit(f"area_extra_flops: no flops in {source}")
end = text.rfind("endmodule")
open(target, "w").write(text[:end] + "\n".join(copies) + "\n" + text[end:])
print(f"area_extra_flops: {len(copies)} flops added")

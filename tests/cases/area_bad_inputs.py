#!/usr/bin/env python3
import re
import sys

FLOP = re.compile(r"^(\s*sky130_fd_sc_hd__dfxtp_\d+\s+)(\\\S+|\S+)(\s*\(.*?\);)", re.S | re.M)


# every plain flop placed twice, the copy's output left open
def grown(text):
    copies = []
    for number, match in enumerate(FLOP.finditer(text)):
        pins = re.sub(r"\.Q\s*\(.*?\)", ".Q()", match.group(3), flags=re.S)
        copies.append(f"{match.group(1)}extra_flop_{number}{pins}")
    end = text.rfind("endmodule")
    return text[:end] + "\n".join(copies) + "\n" + text[end:], len(copies)


# 4,000 gates of a library that the check does not know
def unknown(text):
    count = 0

    def rename(match):
        nonlocal count
        count += 1
        return match.group(0) if count > 4000 else match.group(0).replace("sky130_fd_sc_hd__", "other_lib__")

    return re.sub(r"^\s*sky130_fd_sc_hd__nand2_1\s", rename, text, flags=re.M), min(count, 4000)


# 5,000 more buffers in the scan-enable tree of the scanned layout
def scan_tree(text):
    lines = [f"    - scan_en_leaf_extra_{n} sky130_fd_sc_hd__buf_8 + PLACED ( 0 0 ) N ;" for n in range(5000)]
    end = text.index("END COMPONENTS")
    return text[:end] + "\n".join(lines) + "\n" + text[end:], len(lines)


kind, source, target = sys.argv[1:]
edited, count = {"grown": grown, "unknown": unknown, "scan_tree": scan_tree}[kind](open(source).read())
if count == 0:
    sys.exit(f"area_bad_inputs: nothing to change in {source}")
open(target, "w").write(edited)
print(f"area_bad_inputs: {kind}, {count} cells")

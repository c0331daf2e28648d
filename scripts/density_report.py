import re
import sys
import xml.etree.ElementTree as ElementTree

# clear-area minimum of the kit's density deck, by layer
LIMITS = {"li1": 0.4, "m1": 0.4, "m2": 0.4, "m3": 0.4, "m4": 0.4, "m5": 0.24}

log_file, report_file, table_file = sys.argv[1:4]

clear = {}
with open(log_file) as log:
    for line in log:
        match = re.match(r"^(\w+)_ca_density is (\S+)$", line.strip())
        if match:
            clear[match.group(1)] = float(match.group(2))

missing = sorted(set(LIMITS) - set(clear))
if missing:
    sys.exit(f"density: no figure for {', '.join(missing)} in {log_file}")

items = ElementTree.parse(report_file).getroot().findall("./items/item")

verdict = 0
rows = []
for layer, limit in LIMITS.items():
    ok = clear[layer] >= limit
    verdict |= not ok
    rows.append(f"{layer:4}  {1 - clear[layer]:7.3f}  {clear[layer]:7.3f}  {limit:5.2f}  {'pass' if ok else 'FAIL'}")
if items and not verdict:
    sys.exit(f"density: the deck reports {len(items)} violations that the log does not show")

with open(table_file, "w") as table:
    table.write("layer  metal  clear  limit\n")
    table.write("\n".join(rows) + "\n")
print(open(table_file).read(), end="")
print(f"density: {len(items)} violations in the deck's report")
print("DENSITY PASS" if not verdict and not items else "DENSITY FAIL")
sys.exit(1 if verdict or items else 0)

#!/usr/bin/env python3
import json
import re
import sys
from collections import Counter

level = sys.argv[1]
reports = f"build/{level}/reports/1_synth"
text = open(f"{reports}/stat.json").read()
stat = json.loads(text[text.index("\n{") + 1:])

# CLASSES
def kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "clock_gate"
    if not cell.endswith(("_R", "_L", "_SL")):
        return "macro"
    return "logic"

def vt(cell):
    return cell.rsplit("_", 1)[-1]

# TABLE
rows = []
total = Counter()
flavours = Counter()
for name, module in stat["modules"].items():
    counts = Counter()
    for cell, number in module["num_cells_by_type"].items():
        if "\\" + cell in stat["modules"]:
            continue
        counts[kind(cell)] += number
        if kind(cell) != "macro":
            flavours[vt(cell)] += number
    rows.append((name.lstrip("\\"), counts, module["area"]))
    total += counts

std_cells = sum(number for key, number in total.items() if key != "macro")
lines = [f"{'module':20} {'logic':>7} {'flops':>6} {'gates':>6} {'buffers':>8} {'ties':>5} {'cells':>7}"]
for name, counts, area in sorted(rows, key=lambda row: -row[1]["logic"]):
    cells = sum(number for key, number in counts.items() if key != "macro")
    lines.append(f"{name:20} {counts['logic']:7} {counts['flop']:6} {counts['clock_gate']:6} "
                 f"{counts['buffer']:8} {counts['tie']:5} {cells:7}")
lines.append(f"{'total':20} {total['logic']:7} {total['flop']:6} {total['clock_gate']:6} "
             f"{total['buffer']:8} {total['tie']:5} {std_cells:7}")
lines.append("")
lines.append("logic cells exclude buffers and ties; cells count every standard cell")
lines.append("threshold mix: " + ", ".join(
    f"{key}VT {100.0 * number / std_cells:.1f}%" for key, number in sorted(flavours.items())))
lines.append(f"macros: {total['macro']}")
open(f"{reports}/cells.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

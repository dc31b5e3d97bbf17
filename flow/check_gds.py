import collections
import re
import sys

import pya

CUT_LAYERS = {(21, 0): "V1", (25, 0): "V2", (35, 0): "V3", (45, 0): "V4", (55, 0): "V5",
              (65, 0): "V6", (75, 0): "V7", (85, 0): "V8", (95, 0): "V9"}
MACROS = ("fakeram_256x128", "fakeram7_64x28")

# VIAS IN THE DEF
# A via name follows a routing point. The keywords that can stand in that place are skipped.
via_pattern = re.compile(r"\)\s+(?!(?:NEW|RECT|VIRTUAL|MASK)\b)([A-Za-z_][^\s;()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
expected = {"NETS": collections.Counter(), "SPECIALNETS": collections.Counter()}
section = None
with open(def_file) as text:
    for line in text:
        words = line.split(None, 1)
        if not words:
            continue
        if words[0] in expected:
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section and "(" in line:
            for match in via_pattern.finditer(line):
                columns, rows = match.group(2), match.group(3)
                expected[section][match.group(1)] += int(columns) * int(rows) if columns else 1

# VIAS IN THE GDS
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
cut_index = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in CUT_LAYERS:
        cut_index[index] = CUT_LAYERS[(info.layer, info.datatype)]

failures = []
print(f"{'via':40} {'layer':6} {'signal':>9} {'supply':>9} {'in GDS':>9} {'cuts':>10}")
cuts_by_layer = collections.Counter()
for name in sorted(set(expected["NETS"]) | set(expected["SPECIALNETS"])):
    signal = expected["NETS"][name]
    supply = expected["SPECIALNETS"][name]
    cell = layout.cell("VIA_" + name)
    placed = 0
    cuts = 0
    layers = set()
    if cell is not None:
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                instance = parent.child_inst()
                placed += instance.na * instance.nb if instance.is_regular_array() else 1
        for index, layer_name in cut_index.items():
            count = cell.shapes(index).size()
            if count:
                layers.add(layer_name)
                cuts += count * placed
                cuts_by_layer[layer_name] += count * placed
    layer = ",".join(sorted(layers)) or "-"
    print(f"{name:40} {layer:6} {signal:9} {supply:9} {placed:9} {cuts:10}")
    if placed != signal + supply or not layers:
        failures.append(name)

# MACROS
for name in MACROS:
    cell = layout.cell(name)
    if cell is None:
        print(f"{name}: not in the GDS")
        continue
    instances = sum(1 for parent in cell.each_parent_inst() if parent.parent_cell_index() == top.cell_index())
    state = "empty" if cell.is_empty() else f"{cell.bbox().width() * layout.dbu:.3f} um wide"
    print(f"{name}: {instances} instances, cell {state}")

print("cut shapes by layer: " + ", ".join(f"{layer} {cuts_by_layer[layer]}" for layer in sorted(cuts_by_layer)))
signal_total = sum(expected["NETS"].values())
supply_total = sum(expected["SPECIALNETS"].values())
print(f"DEF vias: {signal_total} on signal nets, {supply_total} on supply nets")
if signal_total + supply_total == 0:
    failures.append("no via in the DEF")
if failures:
    print(f"GDS vias FAIL: {len(failures)} via kinds missing or miscounted: {' '.join(failures[:10])}")
    sys.exit(1)
print("GDS vias PASS")

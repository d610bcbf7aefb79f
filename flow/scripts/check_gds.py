# Checks a streamed GDS: the design is its only top cell, the SRAMs and every
# other cell have their layout, and the router's vias are all present.
# klayout -b -zz -rd gds=FILE -rd top=NAME -rd macro=NAME -rd macros=N
#   -rd tech_lef=FILE -rd vias=N -rd allow_empty=REGEX -r check_gds.py

import re
import sys

import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
failures = 0


def report(item, ok, detail):
    global failures
    print("check %s %s %s" % ("PASS" if ok else "FAIL", item, detail))
    if not ok:
        failures += 1


tops = [cell.name for cell in layout.top_cells()]
report("top_cell", tops == [top], ", ".join(tops))  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821

# SRAM instances in the top cell
sram = layout.cell(macro)  # noqa: F821
count = 0
if sram is not None:
    for inst in top_cell.each_inst():
        if inst.cell_index == sram.cell_index():
            count += inst.size()
report("macros", sram is not None and count == int(macros) and not sram.is_empty(),  # noqa: F821
       "%d instances of %s" % (count, macro))  # noqa: F821

# Cells without layout, apart from the SRAM's known empty ones
allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not (allowed and allowed.match(cell.name))]
report("empty_cells", not empty, ", ".join(empty[:5]) if empty else "none")

# Signal vias: the router places the technology LEF's vias, which the DEF
# reader turns into cells VIA_<name>. Grid vias are generated ones.
with open(tech_lef) as lef:  # noqa: F821
    via_names = set("VIA_" + name for name in re.findall(r"^VIA\s+(\S+)", lef.read(), re.M | re.I))
placed = 0
for inst in top_cell.each_inst():
    if layout.cell(inst.cell_index).name in via_names:
        placed += inst.size()
report("signal_vias", placed > 0 and placed == int(vias),  # noqa: F821
       "%d in the GDS, %s in the database" % (placed, vias))  # noqa: F821

print("check_gds: %d failed" % failures)
sys.exit(1 if failures else 0)

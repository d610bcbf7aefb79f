# Antenna figures of every signal pin and the obstruction of the outline, added to
# the abstract LEF

import os
import sys

import odb
from openroad import Design, Tech


def largest(areas):
    return max((area for area, layer in areas), default=0.0)


# Metal area of the routed net on each layer, um2. Overlapping shapes are
# counted twice, so the figure errs on the large side.
def metal_areas(net, dbu):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes = via.getBoxes()
            else:
                boxes = [shape]
            for box in boxes:
                layer = box.getTechLayer()
                if layer.getType() != "ROUTING":
                    continue
                area = box.getDX() * box.getDY() / dbu**2
                areas[layer] = areas.get(layer, 0.0) + area
    return areas


def statements(gate, diff, metal):
    lines = []
    for layer in sorted(metal, key=lambda layer: layer.getRoutingLevel()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer.getName()} ;\n")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
    return lines


tech = Tech()
design = Design(tech)
design.readDb(os.environ["FLOW_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Gate and diffusion of the cells on each port's net
# The masters in the database carry the figures of the kit's cell LEF.
figures = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diff += largest(mterm.getDiffArea())
        if mterm.hasDefaultAntennaModel():
            gate += largest(mterm.getDefaultAntennaModel().getGateArea())
    figures[bterm.getName()] = (gate, diff, metal_areas(net, dbu))

# Obstruction of the whole outline
# The abstract's own OBS is the box of each layer's content, which moves with
# every build. The tiles abut west to east, so the chip router must see the
# same keep-out each time, and TopMetal2 stays free for the chip's grid.
OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
die = block.getDieArea()
outline = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
obstruction = ["  OBS\n"]
for layer in OBS_LAYERS:
    obstruction.append(f"    LAYER {layer} ;\n")
    obstruction.append("      RECT " + " ".join(f"{value:g}" for value in outline) + " ;\n")
obstruction.append("  END\n")

# Statements go in front of each pin's first PORT
lines = []
pending = dict(figures)
pin = None
replaced = 0
in_obs = False
with open(os.environ["VIEW_ABSTRACT"]) as abstract:
    for line in abstract:
        words = line.split()
        if in_obs:
            in_obs = words != ["END"]
            continue
        if words == ["OBS"]:
            in_obs = True
            replaced += 1
            lines += obstruction
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"] and pin in pending:
            lines += statements(*pending.pop(pin))
        lines.append(line)
if pending:
    sys.exit(f"views_antenna: {len(pending)} ports missing from the abstract, {sorted(pending)[0]} first")
if replaced != 1:
    sys.exit(f"views_antenna: {replaced} OBS blocks in the abstract, where one was expected")

with open(os.environ["FLOW_OUT"], "w") as out:
    out.writelines(lines)

# Read back
# A fresh database reads the written LEF, and every pin must hold what was written.
check = odb.dbDatabase.create()
odb.read_lef(check, os.environ["TECH_LEF"])
odb.read_lef(check, os.environ["FLOW_OUT"])
master = check.findMaster(block.getName())
if master is None:
    sys.exit(f"views_antenna: {os.environ['FLOW_OUT']} has no macro {block.getName()}")
wrong = []
for name, (gate, diff, metal) in figures.items():
    mterm = master.findMTerm(name)
    read_gate = 0.0
    if mterm is not None and mterm.hasDefaultAntennaModel():
        read_gate = largest(mterm.getDefaultAntennaModel().getGateArea())
    read_diff = largest(mterm.getDiffArea()) if mterm is not None else 0.0
    if abs(read_gate - gate) > 1e-4 or abs(read_diff - diff) > 1e-4:
        wrong.append(name)
if wrong:
    sys.exit(f"views_antenna: {len(wrong)} pins read back with other figures, {wrong[0]} first")
read_obs = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in master.getObstructions())
check_dbu = check.getTech().getDbUnitsPerMicron()
want_obs = sorted((layer, *(round(value * check_dbu) for value in outline)) for layer in OBS_LAYERS)
if read_obs != want_obs:
    sys.exit(f"views_antenna: the obstruction reads back as {read_obs[:2]}, not the outline on {OBS_LAYERS}")

gates = [gate for gate, diff, metal in figures.values() if gate > 0]
diffs = [diff for gate, diff, metal in figures.values() if diff > 0]
longest = max(figures, key=lambda name: sum(figures[name][2].values()))
print(f"antenna: {len(figures)} signal pins, {len(gates)} with gate area "
      f"{min(gates):.4f} to {max(gates):.4f} um2, {len(diffs)} with diffusion area "
      f"{min(diffs):.4f} to {max(diffs):.4f} um2")
print(f"antenna: most metal on {longest}, {sum(figures[longest][2].values()):.2f} um2")
print(f"antenna: obstruction {' '.join(f'{value:g}' for value in outline)} on {', '.join(OBS_LAYERS)}")

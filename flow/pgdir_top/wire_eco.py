# Top wire ECO on the routed database, after the stack ECO (flow/pgdir_top/stack_eco.tcl)
#
# Run as: openroad -python -no_init -exit flow/pgdir_top/wire_eco.py <edits> <in.odb> <out.odb> <report>
#
# Each edit of the list moves one routed net's points off one x coordinate onto another, inside a
# y range: the via stack where a line end stands too close to another net's line end on the same
# track steps one track away. The list names how many points it moves, and the stage fails if the
# wire holds another number, so a detailed route that changed since the list was written stops
# here rather than take a wrong edit. Every other opcode of the net is written back as it was, and
# the stage checks that by decoding the wire again. No other net, cell or special wire changes.
import sys

import odb

edits_path, in_path, out_path, report_path = sys.argv[1:5]

db = odb.dbDatabase.create()
odb.read_db(db, in_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
D = odb.dbWireDecoder
# Wire entry opcodes, as the database stores them
WOP_MASK = 0x1F
WOP_OPERAND = 11
WOP_RECT = 14


def decode(wire):
    """Read a wire into a list of opcodes with their operands, in database units."""
    ops = []
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    op = dec.next()
    while op != D.END_DECODE:
        if op == D.PATH:
            ops.append(("path", dec.getLayer().getName(), dec.getWireType()))
        elif op == D.JUNCTION:
            ops.append(("junction", dec.getJunctionValue(), dec.getLayer().getName(), dec.getWireType()))
        elif op == D.SHORT:
            ops.append(("short", dec.getJunctionValue(), dec.getLayer().getName(), dec.getWireType()))
        elif op == D.VWIRE:
            ops.append(("vwire", dec.getJunctionValue(), dec.getLayer().getName(), dec.getWireType()))
        elif op == D.POINT:
            x, y = dec.getPoint()
            ops.append(("point", x, y))
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            ops.append(("point_ext", x, y, ext))
        elif op == D.VIA:
            ops.append(("via", dec.getVia().getName()))
        elif op == D.TECH_VIA:
            ops.append(("tech_via", dec.getTechVia().getName()))
        elif op == D.RECT:
            # The decoder gives no rectangle operands through this interface: read them from the
            # wire's own entries, the rectangle opcode and its three operands that follow it,
            # each an offset from the path's last point
            index = dec.getJunctionId()
            codes = [wire.getOpcode(index + k) & WOP_MASK for k in range(4)]
            if codes != [WOP_RECT, WOP_OPERAND, WOP_OPERAND, WOP_OPERAND]:
                raise SystemExit(f"wire eco: {wire.getNet().getName()}: entries {codes} at a rectangle")
            ops.append(("rect",) + tuple(wire.getData(index + k) for k in range(4)))
        elif op == D.ITERM:
            iterm = dec.getITerm()
            ops.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == D.BTERM:
            ops.append(("bterm", dec.getBTerm().getName()))
        elif op == D.RULE:
            ops.append(("rule", dec.getRule().getName()))
        else:
            raise SystemExit(f"wire eco: opcode {op} of {wire.getNet().getName()} is not read")
        op = dec.next()
    return ops


def encode(wire, ops):
    """Write a list of opcodes back into a wire."""
    tech = db.getTech()
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    i = 0
    while i < len(ops):
        item = ops[i]
        kind = item[0]
        rule = None
        if i + 1 < len(ops) and ops[i + 1][0] == "rule":
            rule = block.findNonDefaultRule(ops[i + 1][1])
        if kind == "path":
            layer = tech.findLayer(item[1])
            if rule:
                enc.newPath(layer, item[2], rule.getLayerRule(layer))
            else:
                enc.newPath(layer, item[2])
        elif kind in ("junction", "short", "vwire"):
            if kind != "junction" or rule:
                raise SystemExit(f"wire eco: {kind} paths are not written")
            enc.newPath(item[1], item[3])
        elif kind == "point":
            enc.addPoint(item[1], item[2])
        elif kind == "point_ext":
            enc.addPoint(item[1], item[2], item[3])
        elif kind == "via":
            enc.addVia(block.findVia(item[1]))
        elif kind == "tech_via":
            enc.addTechVia(tech.findVia(item[1]))
        elif kind == "rect":
            enc.addRect(item[1], item[2], item[3], item[4])
        elif kind == "iterm":
            enc.addITerm(block.findInst(item[1]).findITerm(item[2]))
        elif kind == "bterm":
            enc.addBTerm(block.findBTerm(item[1]))
        elif kind == "rule":
            pass
        i += 1
    enc.end()


def wire_entries():
    total = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            total += wire.count()
    return total


places = {inst.getName(): (inst.getLocation(), inst.getMaster().getName()) for inst in block.getInsts()}
entries_before = wire_entries()
report = open(report_path, "w")
edits = 0
with open(edits_path) as file:
    for number, line in enumerate(file, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 6:
            raise SystemExit(f"wire eco: {edits_path}:{number}: expected net, old x, new x, y min, y max, count")
        name = fields[0]
        old_x, new_x, y_min, y_max = (round(float(v) * dbu) for v in fields[1:5])
        count = int(fields[5])
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"wire eco: {edits_path}:{number}: no routed net {name}")
        wire = net.getWire()
        ops = decode(wire)
        # The encoder must give back the wire it read before any edit is trusted
        encode(wire, ops)
        if decode(wire) != ops:
            raise SystemExit(f"wire eco: {name} does not read back as written, unedited")
        edited = []
        moved = 0
        for item in ops:
            if item[0] in ("point", "point_ext") and item[1] == old_x and y_min <= item[2] <= y_max:
                item = (item[0], new_x) + item[2:]
                moved += 1
            edited.append(item)
        if moved != count:
            raise SystemExit(f"wire eco: {name} has {moved} points at x {fields[1]} between y {fields[3]} and "
                             f"{fields[4]}, the list says {count}; the route is not the one the list was written for")
        raw = [(wire.getOpcode(k), wire.getData(k)) for k in range(wire.length())]
        encode(wire, edited)
        if decode(wire) != edited:
            raise SystemExit(f"wire eco: {name} does not read back as edited")
        # The wire's own entries must be those of the route but for the moved coordinate
        changed = [(a, b) for a, b in zip(raw, [(wire.getOpcode(k), wire.getData(k)) for k in range(wire.length())]) if a != b]
        if wire.length() != len(raw) or not changed or any(a[0] != b[0] or (a[1], b[1]) != (old_x, new_x) for a, b in changed):
            raise SystemExit(f"wire eco: {name}'s entries changed beyond x {fields[1]} to {fields[2]}: {changed[:4]}")
        print(f"moved: {name} {moved} points from x {fields[1]} to {fields[2]} between y {fields[3]} and {fields[4]}",
              file=report)
        edits += 1

for inst in block.getInsts():
    if (inst.getLocation(), inst.getMaster().getName()) != places[inst.getName()]:
        raise SystemExit(f"wire eco: {inst.getName()} changed")
entries_after = wire_entries()
if entries_after != entries_before:
    raise SystemExit(f"wire eco: wire entries changed from {entries_before} to {entries_after}")
print(f"{edits} nets edited, {entries_after} wire entries as before", file=report)
report.close()
print(f"wire eco: {edits} nets edited")
odb.write_db(db, out_path)
print(f"flow: wrote {out_path}")

import os
import shutil
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

start = time.time()
environment = os.environ


def log(message):
    print("metal splice %5.0f s  %s" % (time.time() - start, message), flush=True)


def fail(message):
    print("metal splice: error: %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# DATABASES
# The edited database takes the changed nets' wires from the scratch session's result, and the
# start database is read beside it for the comparison.
tech = Tech()
design = Design(tech)
wires.tcl(design, "read_db %s" % environment["METAL_EDIT_ODB"])
block = design.getBlock()
routed = read(environment["METAL_ROUTE_ODB"])
begin = read(environment["METAL_START_ODB"])
with open(environment["METAL_NETS"]) as file:
    changed = file.read().split()

# SPLICE
for name in changed:
    source = routed.findNet(name)
    if source.getWire() is None:
        log("%s has no wire (%d pins)" % (name, len(source.getITerms())))
        continue
    target = wires.copy(source.getWire(), block.findNet(name))
    if sorted(wires.shapes(target)) != sorted(wires.shapes(source.getWire())):
        fail("the wire of %s changed in the copy" % name)
log("%d changed nets spliced" % len(changed))

# COMPARISON
# Every net but the changed ones keeps its wire shape for shape, and its special wiring, and
# every cell keeps its master, place and orientation.
def pins(net):
    return sorted("%s/%s" % (pin.getInst().getName(), pin.getMTerm().getName()) for pin in net.getITerms()) + \
        sorted(pin.getName() for pin in net.getBTerms())


def special(net):
    return sorted((box.getTechLayer().getName() if not box.isVia() else "via", box.xMin(), box.yMin(),
                   box.xMax(), box.yMax()) for wire in net.getSWires() for box in wire.getWires())


moved_wires = []
moved_pins = []
moved_special = []
lengths = {}
for before in begin.getNets():
    name = before.getName()
    after = block.findNet(name)
    if after is None:
        fail("net %s is gone" % name)
    old = sorted(wires.shapes(before.getWire())) if before.getWire() is not None else []
    new = sorted(wires.shapes(after.getWire())) if after.getWire() is not None else []
    if old != new:
        moved_wires.append(name)
        lengths[name] = tuple(wire.getLength() / 1000.0 if wire is not None else 0.0
                              for wire in (before.getWire(), after.getWire()))
    if pins(before) != pins(after):
        moved_pins.append(name)
    if special(before) != special(after):
        moved_special.append(name)
new_nets = [net.getName() for net in block.getNets() if begin.findNet(net.getName()) is None]

cells = []
for before in begin.getInsts():
    after = block.findInst(before.getName())
    if after is None or (before.getMaster().getName(), before.getLocation(), before.getOrient()) != \
            (after.getMaster().getName(), after.getLocation(), after.getOrient()):
        cells.append(before.getName())
cells += [inst.getName() for inst in block.getInsts() if begin.findInst(inst.getName()) is None]

print("METAL FIGURES")
print("  edits from %s" % environment["METAL_EDITS"])
print("  nets whose pins changed %d, new nets %d: %s" % (len(changed), len(new_nets), " ".join(changed)))
print("  nets whose wire changed %d" % (len(moved_wires) + len([n for n in new_nets if block.findNet(n).getWire()])))
for name in moved_wires:
    print("    %s %.1f um to %.1f um" % ((name,) + lengths[name]))
for name in new_nets:
    wire = block.findNet(name).getWire()
    print("    %s new, %.1f um" % (name, wire.getLength() / 1000.0 if wire is not None else 0.0))
print("  nets with changed special wiring %d" % len(moved_special))
print("  cells added, removed, moved or resized %d" % len(cells))

unexpected = [name for name in moved_wires + moved_pins if name not in changed]
if unexpected:
    fail("nets changed that no edit touches: %s" % " ".join(sorted(set(unexpected))[:10]))
if moved_special or cells:
    fail("special wiring or cells changed: %s" % " ".join((moved_special + cells)[:10]))

# CHECKS
antennas = int(wires.tcl(design, "check_antennas -report_file %s/6_metal_antenna_final.rpt"
                     % environment["REPORTS_DIR"]))
if antennas:
    fail("%d nets break an antenna rule" % antennas)
if wires.tcl(design, "design_is_routed") != "1":
    fail("nets left unrouted")

# RESULTS
# The scan flush reads the chains from the stitch report, which the change step amends where it
# links spare flops into a chain.
wires.tcl(design, "write_db %s/6_1_fill.odb" % environment["RESULTS_DIR"])
shutil.copyfile(environment["METAL_START_SDC"], "%s/6_1_fill.sdc" % environment["RESULTS_DIR"])
shutil.copyfile(environment["METAL_START_SDC"], "%s/6_final.sdc" % environment["RESULTS_DIR"])
os.makedirs(environment["LOG_DIR"], exist_ok=True)
stitch = environment["METAL_STITCH"]
if not os.path.exists(stitch):
    stitch = "%s/3_3_place_gp.log" % environment["METAL_START_LOGS"]
    log("edits from a trial file: the stitch report is the start's")
shutil.copyfile(stitch, "%s/3_3_place_gp.log" % environment["LOG_DIR"])
log("wrote %s/6_1_fill.odb" % environment["RESULTS_DIR"])

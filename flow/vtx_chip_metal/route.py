import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

start = time.time()
environment = os.environ


def log(message):
    print("metal route %5.0f s  %s" % (time.time() - start, message), flush=True)


def fail(message):
    print("metal route: error: %s" % message, file=sys.stderr, flush=True)
    sys.exit(1)


# SCRATCH SESSION
# The router reads the edited chip from its DEF, since held nets made special in a session read
# from the database stop it.
tech = Tech()
for lef in [environment["TECH_LEF"], environment["SC_LEF"]] + environment.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["METAL_EDIT_DEF"])
block = design.getBlock()
technology = tech.getDB().getTech()


def tcl(command):
    return wires.tcl(design, command)


tcl("set_thread_count %s" % environment["NUM_CORES"])
with open(environment["METAL_NETS"]) as file:
    changed = set(file.read().split())
log("read %s, %d changed nets" % (environment["METAL_EDIT_DEF"], len(changed)))

# HELD NETS
# Every other net becomes special, with each of its wire shapes as a special wire, so that the
# router treats it as fixed metal and routes the changed nets alone. The shapes are stripes: the
# router extends a special wire of no shape type by half its width at each end, which on the trial
# put three spacing misses beside held Metal2 wires that nothing could mend.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire.create(net, "ROUTED")
        for name, x1, y1, x2, y2 in wires.shapes(wire):
            if name.startswith("via "):
                via = technology.findVia(name[4:]) or block.findVia(name[4:])
                odb.dbSBox.create(special, via, x1, y1, "NONE")
            else:
                odb.dbSBox.create(special, technology.findLayer(name), x1, y1, x2, y2, "STRIPE")
            shapes += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
log("%d nets held with %d shapes" % (held, shapes))

for name in changed:
    net = block.findNet(name)
    if net is None:
        fail("changed net %s is not in the DEF" % name)
    if net.getWire() is not None:
        fail("changed net %s still has a wire" % name)

# ROUTING
# The changed nets route on Metal2 and Metal3 alone. A net's wiring is then whole, its driver
# included, once Metal3 is etched, so a long run no longer charges a spare's gate alone: on the
# trial that let them climb to Metal5, three long nets broke the cumulative antenna ratio on
# Metal3 and Metal4 (351 of 200 at most), and jumpers could not mend them.
TOP_LAYER = "Metal3"
tcl("source %s" % environment["FASTROUTE_TCL"])
tcl("set_routing_layers -signal %s-%s" % (environment["MIN_ROUTING_LAYER"], TOP_LAYER))
tcl("global_route -congestion_report_file %s/congestion_metal.rpt" % environment["REPORTS_DIR"])
log("global route done on %s to %s" % (environment["MIN_ROUTING_LAYER"], TOP_LAYER))

drc_report = "%s/6_metal_drc.rpt" % environment["REPORTS_DIR"]
route = ("detailed_route -output_drc %s -droute_end_iter %s -or_seed %s -verbose 1"
         % (drc_report, environment["DETAILED_ROUTE_END_ITERATION"], environment["OR_SEED"]))
tcl(route)
log("detailed route done")

# ANTENNAS
# No diode can be added, so a violation is mended by jumpers to a higher layer alone.
antenna_report = "%s/6_metal_antenna.rpt" % environment["REPORTS_DIR"]
cells = len(block.getInsts())
rounds = 0
while int(tcl("check_antennas")) and rounds < int(environment["MAX_REPAIR_ANTENNAS_ITER_DRT"]):
    tcl("repair_antennas -jumper_only")
    tcl(route)
    rounds += 1
violations = int(tcl("check_antennas -report_file %s" % antenna_report))
log("antenna violations %d after %d jumper rounds" % (violations, rounds))
if len(block.getInsts()) != cells:
    fail("antenna repair added %d cells" % (len(block.getInsts()) - cells))

# The route ECO's margin on block inputs: a cumulative ratio within 10% of the limit asks for a
# diode, which a metal change cannot give.
margin_report = "%s/6_metal_antenna_net.rpt" % environment["REPORTS_DIR"]
near = []
for name in sorted(changed):
    net = block.findNet(name)
    if not any(pin.isInputSignal() and pin.getInst().getMaster().isBlock() for pin in net.getITerms()):
        continue
    tcl("check_antennas -verbose -net {%s} -report_file %s" % (name, margin_report))
    pin = ratio = None
    with open(margin_report) as file:
        for line in file:
            found = re.match(r"\s*Pin:\s+(\S+)", line)
            pin = found.group(1) if found else pin
            found = re.search(r"Cumulative area ratio:\s+([0-9.]+)", line)
            ratio = float(found.group(1)) if found else ratio
            found = re.search(r"Required ratio:\s+([0-9.]+) \(Cumulative area\)", line)
            if found and float(found.group(1)) > 0 and ratio >= 0.9 * float(found.group(1)):
                near.append("%s on %s, %.1f of %s" % (pin, name, ratio, found.group(1)))

# RESULT
with open(drc_report) as file:
    drc = len(re.findall(r"^\s*violation type", file.read(), re.MULTILINE))
unrouted = [name for name in changed
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) > 1]
log("routing violations %d, nets left unrouted %d" % (drc, len(unrouted)))
for line in near:
    log("block input within 10%% of its antenna limit: %s" % line)
design.writeDb(environment["METAL_ROUTE_ODB"])
log("wrote %s" % environment["METAL_ROUTE_ODB"])
if drc or violations or unrouted or near:
    fail("the changed nets do not route clean with the other nets held")

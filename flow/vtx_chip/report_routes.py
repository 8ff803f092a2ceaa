import os
import sys

import odb

# DETOURS AND BUFFER CHAINS
# A net counts as detoured when its route is over 2.5 times the half perimeter of its pins' box
# and over 200 um long. A buffer chain is a run of buffers each of which drives the next, and a
# string is such a run in which every buffer drives only the next.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

total = 0
detours = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    length = wire.getLength() / dbu
    box = net.getTermBBox()
    half_perimeter = (box.dx() + box.dy()) / dbu
    total += length
    if length > 200 and length > 2.5 * half_perimeter:
        detours.append((length, half_perimeter, net.getName()))


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def output_net(inst):
    for pin in inst.getITerms():
        if pin.isOutputSignal():
            return pin.getNet()
    return None


depth = {}


def chain_depth(inst):
    name = inst.getName()
    if name not in depth:
        best = 1
        net = output_net(inst)
        if net is not None and net.getSigType() == "SIGNAL":
            for load in net.getITerms():
                other = load.getInst()
                if load.isInputSignal() and other.getName() != name and is_buffer(other):
                    best = max(best, 1 + chain_depth(other))
        depth[name] = best
    return depth[name]


sys.setrecursionlimit(100000)
buffers = [inst for inst in block.getInsts() if is_buffer(inst)]
longest = max(buffers, key=chain_depth)
chain = [longest]
while True:
    net = output_net(chain[-1])
    following = [load.getInst() for load in net.getITerms()
                 if load.isInputSignal() and is_buffer(load.getInst())
                 and depth.get(load.getInst().getName()) == depth[chain[-1].getName()] - 1]
    if not following:
        break
    chain.append(following[0])

def single_load(inst):
    net = output_net(inst)
    if net is None or net.getSigType() != "SIGNAL":
        return None
    loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
    return loads[0].getInst() if len(loads) == 1 else None


string_length = {}


def string_from(inst):
    name = inst.getName()
    if name not in string_length:
        following = single_load(inst)
        string_length[name] = 1 + (string_from(following) if following is not None and is_buffer(following) else 0)
    return string_length[name]


longest_string = max(buffers, key=string_from)

print(f"signal and clock wire: {total / 1e6:.3f} m")
print(f"detoured nets (over 2.5 x pin box and 200 um): {len(detours)}")
for length, half_perimeter, name in sorted(detours, reverse=True)[:10]:
    print(f"  {length:8.1f} um over {half_perimeter:7.1f} um  {name}")
print(f"buffers: {len(buffers)}, longest buffer chain: {len(chain)}")
print("  " + " -> ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in chain))
print(f"longest string of single-load buffers: {string_from(longest_string)}, from {longest_string.getName()}")

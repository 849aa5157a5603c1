# ECO 2 on release 1.3's routed database

import os
import sys

import odb

build = os.environ["BUILD"]
start = os.environ["ECO_START"]
step = sys.argv[1]
rewired_db = f"{build}/objects/5_eco_rewired.odb"
nets_file = f"{build}/objects/5_eco_nets.txt"

# Each ready port: its port, its ready flop, the placed spare AND (an AO21 with B tied low) that gates it,
# and the reset net that the gate reads, a branch of the domain's reset tree after the bypass multiplexer
PORTS = [
    {"port": "patch_ready", "flop": "u_patch_in.patch_ready$_SDFF_PN0_", "spare": "spare_1_0_4",
     "reset_net": "net7450", "reset_flop": "u_core_reset.rst_n_sync$_DFF_P_", "gated_net": "eco2_patch_ready"},
    {"port": "apb_pready", "flop": "u_apb_regs.apb_pready$_SDFF_PN0_", "spare": "spare_0_3_4",
     "reset_net": "_037126_", "reset_flop": "u_apb_reset.rst_n_sync$_DFF_P_", "gated_net": "eco2_apb_pready"},
]


def fail(message):
    print(f"ECO 2: {message}")
    sys.exit(1)


def open_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    fail(f"{net.getName()} has no driver")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def input_nets(inst):
    return {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None}


# Find the ready net, the output of the inverter after the flop's QN
# The port's output buffer reads it, and so does one gate of the accept or the write strobe, which
# must read the gated ready as well.
def ready_net(block, port):
    port_net = block.findBTerm(port["port"]).getNet()
    buffer = driver(port_net).getInst()
    net = input_nets(buffer)["A"]
    inverter = driver(net).getInst()
    if not inverter.getMaster().getName().startswith("INV"):
        fail(f"{net.getName()} is driven by {inverter.getName()}, not an inverter")
    flop_net = input_nets(inverter)["A"]
    if driver(flop_net).getInst().getName() != port["flop"]:
        fail(f"{net.getName()} does not come from {port['flop']}")
    if len(loads(net)) != 2:
        fail(f"{net.getName()} has {len(loads(net))} loads, 2 expected")
    return net


# Check that the reset net comes from the bypass multiplexer
# Walk back through buffers to the multiplexer, which reads the second synchronizer flop directly or
# through one gate. Its sense is proved by the equivalence check of the rewired netlist.
def check_reset_net(block, port):
    net = block.findNet(port["reset_net"])
    if net is None:
        fail(f"no net {port['reset_net']}")
    gate = driver(net).getInst()
    while gate.getMaster().getName().startswith("BUF"):
        gate = driver(input_nets(gate)["A"]).getInst()
    flop_net = block.findInst(port["reset_flop"]).findITerm("QN").getNet()
    nets = input_nets(gate).values()
    second = [driver(other).getInst() for other in nets]
    if flop_net not in nets and all(flop_net not in input_nets(inst).values() for inst in second):
        fail(f"{port['reset_net']} does not come from {port['reset_flop']}")
    print(f"ECO 2: {port['reset_net']} comes from {gate.getName()} ({gate.getMaster().getName()}), "
          f"the reset multiplexer after {port['reset_flop']}")
    return net


# Gate each ready port with its spare AO21
# The spare's B input stays on its tie-low net, so it computes ready AND reset.
def rewire(block):
    touched = []
    for port in PORTS:
        ready = ready_net(block, port)
        reset = check_reset_net(block, port)
        spare = block.findInst(port["spare"])
        if spare is None or spare.getMaster().getName() != "AO21x1_ASAP7_75t_R":
            fail(f"{port['spare']} is not a placed spare AO21x1")
        tie = spare.findITerm("B").getNet()
        if not tie.getName().startswith("spare_low_") or spare.findITerm("Y").getNet() is not None:
            fail(f"{port['spare']} is already in use")
        gated = odb.dbNet_create(block, port["gated_net"])
        spare.setDoNotTouch(False)
        tie.setDoNotTouch(False)
        moved = loads(ready)
        spare.findITerm("A1").disconnect()
        spare.findITerm("A1").connect(ready)
        spare.findITerm("A2").disconnect()
        spare.findITerm("A2").connect(reset)
        spare.findITerm("Y").connect(gated)
        for iterm in moved:
            iterm.disconnect()
            iterm.connect(gated)
            print(f"ECO 2: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} moved from {ready.getName()} "
                  f"to {gated.getName()}")
        tie.setDoNotTouch(True)
        print(f"ECO 2: {port['spare']} gates {port['port']}: A1 {ready.getName()}, A2 {reset.getName()}, "
              f"B {tie.getName()}, Y {gated.getName()}")
        touched += [gated, ready, reset, tie]
    for net in touched:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    return [net.getName() for net in touched]


# Rewire the start and list the nets to route again
if step == "rewire":
    db, block = open_db(start)
    print(f"ECO 2: {start} opened")
    touched = rewire(block)
    odb.write_db(db, rewired_db)
    with open(nets_file, "w") as stream:
        stream.write("\n".join(touched) + "\n")
    print(f"ECO 2: {len(touched)} nets to route again: {' '.join(touched)}")

# Check that no cell moved, changed, went or came
elif step == "check":
    block = open_db(f"{build}/5_eco2.odb")[1]
    places = {inst.getName(): (inst.getLocation(), inst.getMaster().getName()) for inst in open_db(start)[1].getInsts()}
    changed = [name for name, (place, master) in places.items()
               if block.findInst(name) is None or block.findInst(name).getLocation() != place
               or block.findInst(name).getMaster().getName() != master]
    added = [inst.getName() for inst in block.getInsts() if inst.getName() not in places]
    if changed or added:
        fail(f"{len(changed)} cells moved, changed or removed, {len(added)} added")
    print(f"ECO 2: {len(places)} cells as placed, none added")

else:
    fail(f"unknown step {step}")

"""Threshold swaps of an ECO round without routing, applied by ODB alone.

The resizer's threshold swaps in a routed database drop the wires of every
net at a swapped cell: in run engine_eco_6 the round's 141 swaps left 389
signal nets without a wire, and sign-off's routing check found them open.
dbInst.swapMaster keeps the wires, and a threshold swap keeps every pin
where it was (the L, R and SL libraries draw each cell's pins alike).

Used by flow/lib/eco.tcl (ECO_REROUTE=none) in a process of its own, with
    ECO_SWAP_IN    the routed database before the round
    ECO_SWAP_LIST  one swap a line: instance name, new master
    ECO_SWAP_OUT   the database to write
It stops with an error on a missing instance or master, a swap to another
footprint, a failed swap, or any signal net that had a wire and lost it.

    openroad -python -exit eco_swap.py --check BEFORE.odb AFTER.odb
compares two databases of one netlist: every signal net wired in the first
must be wired in the second.
"""
import os
import sys

import odb


def fail(number, text):
    print(f"[ERROR FLW-{number:04d}] {text}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(907, f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(907, f"no block in {path}")
    return db, chip.getBlock()


def wired(block):
    """Names of the signal nets of more than one pin that hold a wire."""
    names = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        if len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is not None:
            names.add(net.getName())
    return names


def compare(before, after):
    lost = sorted(before - after)
    if lost:
        fail(908, f"{len(lost)} signal nets lost their wires: {', '.join(lost[:5])}"
             + (f" and {len(lost) - 5} more" if len(lost) > 5 else ""))
    print(f"[INFO FLW-0909] all {len(before)} wired signal nets keep their wires", flush=True)


def pins(master):
    return sorted(term.getName() for term in master.getMTerms())


def swap():
    for name in ("ECO_SWAP_IN", "ECO_SWAP_LIST", "ECO_SWAP_OUT"):
        if not os.environ.get(name):
            fail(907, f"{name} not set")
    db, block = read(os.environ["ECO_SWAP_IN"])
    before = wired(block)
    count = 0
    with open(os.environ["ECO_SWAP_LIST"]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                fail(907, f"line {number} of the swap list unparsed: {line.rstrip()}")
            inst = block.findInst(fields[0])
            master = db.findMaster(fields[1])
            if inst is None or master is None:
                fail(907, f"line {number}: no instance {fields[0]} or no master {fields[1]}")
            old = inst.getMaster()
            if (old.getWidth(), old.getHeight(), pins(old)) != (master.getWidth(), master.getHeight(), pins(master)):
                fail(907, f"{fields[0]}: {old.getName()} and {fields[1]} differ in footprint")
            if not inst.swapMaster(master):
                fail(907, f"{fields[0]}: swap from {old.getName()} to {fields[1]} failed")
            count += 1
    compare(before, wired(block))
    odb.write_db(db, os.environ["ECO_SWAP_OUT"])
    print(f"[INFO FLW-0909] {count} swaps written to {os.environ['ECO_SWAP_OUT']}", flush=True)


if len(sys.argv) == 4 and sys.argv[1] == "--check":
    compare(wired(read(sys.argv[2])[1]), wired(read(sys.argv[3])[1]))
elif len(sys.argv) == 1:
    swap()
else:
    fail(907, "usage: eco_swap.py, or eco_swap.py --check BEFORE.odb AFTER.odb")

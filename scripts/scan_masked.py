#!/usr/bin/env python3
# ==============================================================================
#  scan_masked.py : the scan inputs are masked while scan_en is low
# ==============================================================================
"""Checks on a database that every scan flop's SE pin is driven from the
scan_en port through non-inverting buffers only, each net on the way with one
driver, so that with scan_en held at 0 no SI pin can reach a register. With
--open-si OUT it also writes a copy of the database with every SI pin left
unconnected: that copy differs from the database only in pins that the check
above shows to be masked at scan_en = 0, and is what the rtl probe compares
with the RTL (README, open items). Prints one line per check and a summary,
and exits non-zero if any check fails or cannot run."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results, rerun_in_openroad, run_check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
# repair_design strings the scan_en net into buffer chains over 40 deep
DEPTH = 1024


class ScanError(Exception):
    pass


def term(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == name:
            return iterm
    return None


def reaches_scan_en(net, known):
    """The net is scan_en or is driven from it through buffers only. known
    maps net names already traced to their result."""
    seen = []
    result = None
    for _ in range(DEPTH):
        if net is not None and net.getName() in known:
            result = known[net.getName()]
            break
        result = step(net)
        if result is not None:
            break
        seen.append(net.getName())
        net = next_net(net)
    if result is None:
        result = (False, f"no scan_en port within {DEPTH} buffers")
    for name in seen:
        known[name] = result
    return result


def next_net(net):
    driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0].getInst()
    return [iterm for iterm in driver.getITerms() if iterm.isInputSignal()][0].getNet()


def step(net):
    """(True, '') at scan_en, (False, why) on a fault, None to go on."""
    if net is None:
        return False, "an open net"
    if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        return True, ""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return False, f"net {net.getName()} has {len(drivers)} drivers"
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if not BUFFER.match(master):
        return False, f"net {net.getName()} is driven by {inst.getName()} ({master})"
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1:
        return False, f"buffer {inst.getName()} has {len(inputs)} inputs"
    return None


def report(db, open_si):
    results = Results()
    block = db.getChip().getBlock()
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    results.add("scan flops found", len(flops) > 0, f"{len(flops)} scan flops")
    if not flops:
        return results.summary()

    bad = []
    known = {}
    for inst in flops:
        se = term(inst, "SE")
        if se is None:
            bad.append(f"{inst.getName()} has no SE pin")
            continue
        ok, why = reaches_scan_en(se.getNet(), known)
        if not ok:
            bad.append(f"{inst.getName()}/SE: {why}")
    results.add("SE from scan_en by buffers", not bad,
                f"{len(flops) - len(bad)} of {len(flops)}" + (f"; first: {bad[0]}" if bad else ""))

    connected = [inst for inst in flops if term(inst, "SI") is not None and term(inst, "SI").getNet() is not None]
    results.add("SI pins counted", True, f"{len(connected)} of {len(flops)} SI pins connected")

    if open_si:
        if bad:
            results.add("copy with SI open", False, "not written: some SE pin is not masked by scan_en")
        else:
            for inst in connected:
                term(inst, "SI").disconnect()
            import odb
            odb.write_db(db, open_si)
            results.add("copy with SI open", os.path.isfile(open_si), f"{len(connected)} SI pins opened in {open_si}")
    return results.summary()


def main():
    parser = argparse.ArgumentParser(description="Check that scan_en masks every SI pin.")
    parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build", "flow", "6_final.odb"))
    parser.add_argument("--open-si", help="write a copy with every SI pin unconnected to this path")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        # Plain Python has no odb: run again inside OpenROAD.
        return rerun_in_openroad(__file__, sys.argv[1:], ScanError)

    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        raise ScanError(f"{database} missing")
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ScanError(f"{database} holds no block")
    return report(db, os.path.abspath(args.open_si) if args.open_si else None)


if __name__ == "__main__":
    run_check(main, "scan_masked", ScanError)

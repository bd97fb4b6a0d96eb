#!/usr/bin/env python3
# ==============================================================================
#  hold_buffers.py : hold buffers of a database by path class
# ==============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results, rerun_in_openroad, run_check

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# In priority order: a chain that reaches several classes counts under the first.
CLASSES = ["port inputs", "scan hops", "SRAM inputs", "ring domain", "data paths", "port outputs"]
CLOCK_PORTS = {"clk", "ring_clk"}
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
HOLD_NAME = re.compile(r"^hold[0-9]+$")
CLOCK_DEPTH = 64


class HoldError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
class Cell:
    __slots__ = ("name", "master", "kind", "hold", "area", "inputs", "outputs", "clock", "clock_pin")

    def __init__(self, name, master, kind, hold, area):
        self.name, self.master, self.kind, self.hold, self.area = name, master, kind, hold, area
        self.inputs = []
        self.outputs = []
        self.clock = None
        self.clock_pin = None


class Net:
    __slots__ = ("name", "driver", "port", "loads", "outputs")

    def __init__(self, name):
        self.name = name
        self.driver = None
        self.port = None
        self.loads = []
        self.outputs = []


def cell_kind(master):
    if master.isBlock():
        return "sram"
    name = master.getName()
    if REPEATER.match(name):
        return "repeater"
    if REGISTER.match(name):
        return "register"
    return "logic"


def read_netlist(block):
    """Cells and nets of the block as plain objects, with every signal pin."""
    dbu = block.getDbUnitsPerMicron()
    cells, nets = {}, {}

    def net_of(db_net):
        name = db_net.getName()
        if name not in nets:
            nets[name] = Net(name)
        return nets[name]

    for inst in block.getInsts():
        master = inst.getMaster()
        hold = HOLD_NAME.match(inst.getName()) is not None or master.getName().startswith("HB")
        cell = Cell(inst.getName(), master.getName(), cell_kind(master), hold,
                    master.getWidth() * master.getHeight() / dbu / dbu)
        for term in inst.getITerms():
            mterm = term.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            db_net = term.getNet()
            net = net_of(db_net) if db_net is not None else None
            pin = mterm.getName()
            if mterm.getIoType() == "OUTPUT":
                cell.outputs.append((pin, net))
                if net is not None:
                    net.driver = (cell, pin)
            elif mterm.getSigType() == "CLOCK":
                cell.clock, cell.clock_pin = net, pin
                if net is not None:
                    net.loads.append((cell, pin))
            else:
                cell.inputs.append((pin, net))
                if net is not None:
                    net.loads.append((cell, pin))
        cells[cell.name] = cell
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
            continue
        net = net_of(bterm.getNet())
        if bterm.getIoType() == "INPUT":
            net.port = bterm.getName()
        else:
            net.outputs.append(bterm.getName())
    return cells, nets


def clock_domains(cells):
    """Clock port behind the clock pin of every register and SRAM."""
    domains = {}
    for cell in cells.values():
        if cell.kind not in ("register", "sram"):
            continue
        net = cell.clock
        domain = ""
        for _ in range(CLOCK_DEPTH):
            if net is None:
                break
            if net.port is not None:
                domain = net.port
                break
            if net.driver is None:
                break
            source = net.driver[0]
            if source.master.startswith("ICG"):
                net = source.clock
            elif source.kind == "repeater" and len(source.inputs) == 1:
                net = source.inputs[0][1]
            else:
                break
        domains[cell.name] = domain
    return domains


def cone(first, step, memo):
    """Labels reached from a cell through the cells that step() names, with
    memo shared between calls. A loop contributes nothing on its way back."""
    stack = [(first, False)]
    open_cells = set()
    while stack:
        cell, expanded = stack.pop()
        if cell.name in memo:
            continue
        labels, following = step(cell)
        if not expanded:
            open_cells.add(cell.name)
            stack.append((cell, True))
            stack.extend((other, False) for other in following
                         if other.name not in memo and other.name not in open_cells)
            continue
        found = set(labels)
        for other in following:
            found |= memo.get(other.name, set())
        memo[cell.name] = frozenset(found)
        open_cells.discard(cell.name)
    return memo[first.name]


# ------------------------------------------------------------------------------
#  Scan order
# ------------------------------------------------------------------------------
def read_scan_order(path):
    """The flop that shifts into each scan flop, from the stitch's chain order."""
    previous = {}
    last = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise HoldError(f"{path}:{number}: cannot parse '{line.strip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[3]
            previous[name] = last.get(chain) if position else None
            last[chain] = name
    if not previous:
        raise HoldError(f"{path} lists no scan flop")
    return previous


# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------
def hold_chains(cells):
    """Maximal runs of hold buffers that drive each other, as lists whose first
    member is the buffer with no hold buffer in front of it."""
    problems = []
    roots = []
    for cell in cells.values():
        if not cell.hold:
            continue
        if cell.kind != "repeater" or cell.master.startswith(("INV", "CKINV")) or len(cell.inputs) != 1:
            problems.append(f"{cell.name} is a {cell.master}, not a buffer")
            continue
        net = cell.inputs[0][1]
        if net is None or net.driver is None or not net.driver[0].hold:
            roots.append(cell)

    chains, seen = [], set()
    for root in roots:
        members, queue = [], [root]
        while queue:
            cell = queue.pop()
            if cell.name in seen:
                continue
            seen.add(cell.name)
            members.append(cell)
            for _, net in cell.outputs:
                if net is not None:
                    queue.extend(load for load, _ in net.loads if load.hold and load.kind == "repeater")
        chains.append(members)
    loops = [cell.name for cell in cells.values() if cell.hold and cell.kind == "repeater" and cell.name not in seen]
    if loops:
        problems.append(f"{len(loops)} hold buffers on a loop, e.g. {loops[0]}")
    return chains, problems


def chain_start(root):
    """Port, register pin, SRAM or logic cell that drives the chain through
    buffers and inverters, or None."""
    net = root.inputs[0][1]
    while net is not None:
        if net.port is not None:
            return ("port", net.port)
        if net.driver is None:
            return None
        cell, pin = net.driver
        if cell.kind != "repeater":
            return (cell.kind, cell, pin)
        net = cell.inputs[0][1] if len(cell.inputs) == 1 else None
    return None


def chain_ends(members):
    """Pins that the chain drives, through further buffers and inverters, and
    the buffers whose output reaches nothing."""
    inside = {cell.name for cell in members}
    ends, open_buffers = [], []
    for cell in members:
        net = cell.outputs[0][1] if cell.outputs else None
        if net is None or not net.loads and not net.outputs:
            open_buffers.append(cell.name)
            continue
        stack, visited = [net], set()
        while stack:
            net = stack.pop()
            if net.name in visited:
                continue
            visited.add(net.name)
            ends.extend(("port", name, None) for name in net.outputs)
            for load, pin in net.loads:
                if load.name in inside:
                    continue
                if load.kind == "repeater":
                    stack.extend(output for _, output in load.outputs if output is not None)
                else:
                    ends.append((load.kind, load, pin))
    return ends, open_buffers


# ------------------------------------------------------------------------------
#  Classes
# ------------------------------------------------------------------------------
# A chain from a data input port is a port input whatever it ends on, except
# that SRAM pins and ring_clk registers still count as a second class. An end
# on logic takes the registers that the logic reaches, so that a ring_clk path
# through gates is not taken for a clk one. A chain that starts at a ring_clk
# register and ends at any register is in the ring domain.
class Classifier:
    def __init__(self, domains):
        self.domains = domains
        self.captures = {}
        self.launches = {}

    def capture_step(self, cell):
        labels, following = set(), []
        for _, net in cell.outputs:
            if net is None:
                continue
            if net.outputs:
                labels.add("output")
            for load, _ in net.loads:
                if load.kind in ("register", "sram"):
                    labels.add(self.domains[load.name])
                else:
                    following.append(load)
        return labels, following

    def launch_step(self, cell):
        labels, following = set(), []
        for _, net in cell.inputs:
            if net is None:
                continue
            if net.port is not None:
                labels.add("port")
            elif net.driver is not None:
                source = net.driver[0]
                if source.kind in ("register", "sram"):
                    labels.add(self.domains[source.name])
                else:
                    following.append(source)
        return labels, following

    def end_class(self, end, start, launch, hops):
        """Class that one end pin gives the chain, or a problem as a string."""
        kind, cell, pin = end
        from_port = start[0] == "port"
        if kind == "port":
            return "port outputs"
        if pin == cell.clock_pin:
            return f"{cell.name} clock pin {pin} on the chain"
        if kind == "sram":
            return "SRAM inputs"
        if kind == "register" and pin == "SI":
            if from_port:
                return "port inputs"
            if start[0] != "register" or start[2] != "QN":
                return f"SI of {cell.name} fed from a {start[0]} pin, not a QN"
            hops.append((start[1].name, cell.name, self.domains[cell.name]))
            return "scan hops"
        if kind == "register":
            captured = {self.domains[cell.name]}
        else:
            captured = cone(cell, self.capture_step, self.captures)
        if "ring_clk" in captured or "ring_clk" in launch and captured & {"clk", "ring_clk"}:
            return "ring domain"
        if from_port and captured:
            return "port inputs"
        if "clk" in captured:
            return "data paths"
        if "output" in captured:
            return "port outputs"
        return f"{cell.name} reaches no register of clk or ring_clk ({sorted(captured)})"

    def classify(self, members):
        """Classes that the chain reaches, and the problems that leave it
        without a class."""
        start = chain_start(members[0])
        ends, open_buffers = chain_ends(members)
        problems = [f"{name} output drives nothing" for name in open_buffers]
        if start is None:
            problems.append(f"{members[0].name} has no driver behind its input")
        elif start[0] == "port" and start[1] in CLOCK_PORTS:
            problems.append(f"{members[0].name} is fed from clock port {start[1]}")
        elif start[0] == "register" and start[1].master.startswith("ICG"):
            problems.append(f"{members[0].name} is fed from clock gate {start[1].name}")
        if not ends:
            problems.append(f"chain of {members[0].name} reaches no pin")
        if problems:
            return set(), problems, []

        found, hops = set(), []
        if start[0] == "port":
            found.add("port inputs")
            launch = {"port"}
        elif start[0] in ("register", "sram"):
            launch = {self.domains[start[1].name]}
        else:
            launch = cone(start[1], self.launch_step, self.launches)
        for end in ends:
            result = self.end_class(end, start, launch, hops)
            if result in CLASSES:
                found.add(result)
            else:
                problems.append(result)
        return found, problems, hops


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
def port_bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def write_table(rows, path):
    header = ["class", "chains", "buffers", "area_um2", "mixed"]
    widths = [14, 8, 8, 10, 7]
    print("  ".join(f"{title:<{width}}" if index == 0 else f"{title:>{width}}"
                    for index, (title, width) in enumerate(zip(header, widths))))
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            cells = [row[0], str(row[1]), str(row[2]), f"{row[3]:.3f}", str(row[4])]
            handle.write("\t".join(cells) + "\n")
            print("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                            for index, (text, width) in enumerate(zip(cells, widths))))


def report(block, database, chains_path, scan_previous, out):
    results = Results()
    cells, nets = read_netlist(block)
    holds = [cell for cell in cells.values() if cell.hold]
    named = sum(1 for cell in holds if HOLD_NAME.match(cell.name))
    delay_cells = sum(1 for cell in holds if cell.master.startswith("HB"))
    results.add("database read", bool(cells), f"{database}, {len(cells)} cells, {len(nets)} nets")
    print(f"NOTE  hold cells {len(holds)}: {named} named hold<N>, {delay_cells} of HB delay masters")
    if not holds:
        results.add("hold buffers found", False, "no cell named hold<N> and no HB delay cell")
        return results.summary()

    domains = clock_domains(cells)
    unclocked = sorted(name for name, domain in domains.items() if domain not in CLOCK_PORTS)
    if unclocked:
        print(f"NOTE  {len(unclocked)} registers clocked from neither clk nor ring_clk, e.g. {unclocked[0]}")
    chains, problems = hold_chains(cells)
    classifier = Classifier(domains)

    counts = {name: [0, 0, 0.0, 0] for name in CLASSES}
    mixes = collections.Counter()
    buses = collections.Counter()
    bus_buffers = collections.Counter()
    unclassified = [0, 0, 0.0, 0]
    off_order = []
    hop_chains = collections.Counter()
    hop_buffers = collections.Counter()
    bus_ports = collections.defaultdict(set)
    for members in chains:
        found, chain_problems, hops = classifier.classify(members)
        if chain_problems or not found:
            problems.extend(chain_problems or [f"chain of {members[0].name} has no class"])
            unclassified[0] += 1
            unclassified[1] += len(members)
            unclassified[2] += sum(cell.area for cell in members)
            continue
        chosen = next(name for name in CLASSES if name in found)
        row = counts[chosen]
        row[0] += 1
        row[1] += len(members)
        row[2] += sum(cell.area for cell in members)
        if len(found) > 1:
            row[3] += 1
            mixes[" + ".join(name for name in CLASSES if name in found)] += 1
        if chosen == "port inputs":
            port = chain_start(members[0])[1]
            buses[port_bus(port)] += 1
            bus_buffers[port_bus(port)] += len(members)
            bus_ports[port_bus(port)].add(port)
        if chosen == "scan hops":
            hop_chains[hops[0][2]] += 1
            hop_buffers[hops[0][2]] += len(members)
        for launch, capture, _ in hops:
            if scan_previous.get(capture) != launch:
                off_order.append(f"{launch} to SI of {capture}")

    classified = sum(counts[name][1] for name in CLASSES)
    rows = [[name] + counts[name] for name in CLASSES] + [["unclassified"] + unclassified]
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, 5)])
    os.makedirs(out, exist_ok=True)
    table = os.path.join(out, "hold_buffers.tsv")
    write_table(rows, table)
    print(f"NOTE  table written to {table}")
    for mix, number in mixes.most_common():
        print(f"NOTE  mixed chains {number:6d}  {mix}")
    for domain, number in sorted(hop_chains.items()):
        print(f"NOTE  scan hops into {domain or 'unclocked':<12} {number:6d} chains {hop_buffers[domain]:6d} buffers")
    for bus, number in buses.most_common():
        print(f"NOTE  port inputs {bus:<12} {len(bus_ports[bus]):4d} ports {number:6d} chains "
              f"{bus_buffers[bus]:6d} buffers")

    results.add("hold buffers classified", not problems and classified == len(holds),
                f"{classified} of {len(holds)}, {unclassified[1]} in {unclassified[0]} chains not: "
                + "; ".join(problems[:3]) if problems or classified != len(holds)
                else f"{classified} of {len(holds)} in {len(chains)} chains")
    results.add("scan hops in chain order", not off_order,
                f"{len(off_order)} off the stitch order, e.g. {off_order[0]}" if off_order
                else f"{counts['scan hops'][0]} hop chains between neighbours of {os.path.basename(chains_path)}")
    return results.summary()


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a database by path class.")
    parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build", "flow", "6_final.odb"))
    parser.add_argument("--chains", help="scan chain order (default scan_chains.tsv beside the database)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own", "hold_buffers"))
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        # Plain Python has no odb: run again inside OpenROAD.
        return rerun_in_openroad(__file__, sys.argv[1:], HoldError)

    database = os.path.abspath(args.database)
    chains_path = args.chains or os.path.join(os.path.dirname(database), "scan_chains.tsv")
    for path in (database, chains_path):
        if not os.path.isfile(path):
            raise HoldError(f"{path} missing")
    scan_previous = read_scan_order(chains_path)
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise HoldError(f"{database} holds no block")
    return report(db.getChip().getBlock(), database, chains_path, scan_previous, os.path.abspath(args.out))


if __name__ == "__main__":
    run_check(main, "hold_buffers", HoldError)

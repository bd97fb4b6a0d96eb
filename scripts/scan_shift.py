#!/usr/bin/env python3
# ==============================================================================
#  scan_shift.py : gate-level scan chain flush in Icarus
# ==============================================================================

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
KIT_MODELS = ROOT / "tests" / "models" / "kit_cells.v"

LIBRARY_KINDS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
EXTRA_CYCLES = 64
PERIOD_NS = 10
SCAN_PORTS = ["rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out"]


class ScanError(Exception):
    pass


def run(command, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        raise ScanError(f"{command[0]} is not installed")
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-20:])
        raise ScanError(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return text, time.monotonic() - started


# ------------------------------------------------------------------------------
#  Chain order
# ------------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit()
                    or fields[4] not in ("rise", "fall")):
                raise ScanError(f"{path}:{number}: cannot parse '{line.strip()}'")
            chain, position, clock, instance, edge = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
            members = chains.setdefault(chain, {"clock": clock, "flops": [], "edges": []})
            if position != len(members["flops"]):
                raise ScanError(f"{path}:{number}: chain {chain} position {position} out of order")
            if clock != members["clock"]:
                raise ScanError(f"{path}:{number}: chain {chain} mixes clocks {members['clock']} and {clock}")
            members["flops"].append(instance)
            members["edges"].append(edge)
    if not chains:
        raise ScanError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
# Cells without a signal pin (taps, fill, decap) are physical only and are left
# out of the netlist.
NETLIST_TCL = """\
read_db {database}
set block [ord::get_db_block]
set physical {{}}
set used [dict create]
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {{
        if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ set signal 1 }}
    }}
    if {{$signal}} {{
        dict incr used [$master getName]
    }} elseif {{[$master getName] ni $physical}} {{
        lappend physical [$master getName]
    }}
}}
dict for {{name count}} $used {{ puts "scan_shift: master $name $count" }}
foreach name $physical {{ puts "scan_shift: physical $name" }}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(database, out, timeout):
    script = out / "write_netlist.tcl"
    netlist = out / "netlist.v"
    script.write_text(NETLIST_TCL.format(database=database, netlist=netlist))
    if netlist.exists():
        netlist.unlink()
    text, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                        out / "openroad.log", timeout)
    masters = {}
    for line in text.splitlines():
        match = re.match(r"scan_shift: master (\S+) (\d+)$", line)
        if match:
            masters[match.group(1)] = int(match.group(2))
    if not masters or not netlist.exists():
        raise ScanError(f"openroad wrote no netlist of {database} (log {out / 'openroad.log'})")
    return netlist, masters, seconds


def top_ports(netlist):
    """Name, direction and width of every port of the first module."""
    ports = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                ports[match.group(4)] = (match.group(1), width)
            elif ports and re.match(r"\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    return ports


def top_name(netlist):
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                return match.group(1)
    raise ScanError(f"{netlist} holds no module")


# ------------------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------------------
def module_blocks(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\b", text, re.S | re.M)}


# Yosys writes one assign for every operator and a second register for the
# unused IQNN output of each flop. Both are folded away to cut the event count
# of the simulation (about 13 percent of its run time on this block).
def compact_model(block):
    lines = block.splitlines()
    header = lines[0]
    ports = set(re.findall(r"[\w$]+", header.split("(", 1)[1]))
    declarations, outputs, internal, processes = [], [], {}, []
    for line in lines[1:-1]:
        text = line.strip()
        assign = re.fullmatch(r"assign\s+([\w$]+)\s*=\s*(.*);", text)
        if assign and assign.group(1) in ports:
            outputs.append((assign.group(1), assign.group(2)))
        elif assign:
            internal[assign.group(1)] = assign.group(2)
        elif re.fullmatch(r"(input|output|wire|reg)\s+(\[\d+:\d+\]\s+)?[\w$]+;", text):
            declarations.append(text)
        elif text.startswith("always"):
            processes.append([text])
        elif processes and text:
            processes[-1].append(text)
        elif text:
            raise ScanError(f"cannot fold model line '{text}' of {header}")

    def expand(expression, depth=0):
        if depth > 100:
            raise ScanError(f"loop in the model {header}")
        return re.sub(r"[A-Za-z_][\w$]*",
                      lambda match: f"({expand(internal[match.group(0)], depth + 1)})"
                      if match.group(0) in internal else match.group(0), expression)

    outputs = [f"  assign {name} = {expand(expression)};" for name, expression in outputs]
    processes = [[expand(text) for text in process] for process in processes]
    targets = [re.search(r"([\w$]+)\s*<?=", " ".join(process[1:])).group(1) for process in processes]
    kept, registers = [], set()
    for index, process in enumerate(processes):
        readers = outputs + [" ".join(other) for other_index, other in enumerate(processes) if other_index != index]
        if re.search(rf"\b{re.escape(targets[index])}\b", " ".join(readers)):
            kept += [f"  {process[0]}"] + [f"    {text}" for text in process[1:]]
            registers.add(targets[index])

    body = [header]
    for text in declarations:
        _, name = re.fullmatch(r"(\w+)\s+(?:\[\d+:\d+\]\s+)?([\w$]+);", text).groups()
        if name in ports or name in registers:
            body.append(f"  {text}")
    return "\n".join(body + kept + outputs + ["endmodule", ""])


def liberty_files(masters):
    thresholds = set()
    for name in masters:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in THRESHOLDS:
            thresholds.add(THRESHOLDS[match.group(1)])
    files = []
    for threshold in sorted(thresholds):
        for kind in LIBRARY_KINDS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{kind}_{threshold}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise ScanError(f"expected one {kind} {threshold} TT library in {LIBERTY_DIR}, found {len(found)}")
            files.append(found[0])
    return files


# The kit gives no Liberty function for the clock gates. Every ICG master is
# mapped onto the ICGx1_ASAP7_75t_L model, which has the statetable's behavior.
def gate_wrapper(name):
    return (f"module {name} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n"
            f"  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));\n"
            f"endmodule\n")


def write_models(masters, out, timeout):
    if not KIT_MODELS.exists():
        raise ScanError(f"missing {KIT_MODELS}")
    kit = module_blocks(KIT_MODELS.read_text())
    files = liberty_files(masters)
    generated = out / "liberty_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" write_verilog -noattr {generated}"
    _, seconds = run(["yosys", "-q", "-p", script], out / "yosys.log", timeout)
    liberty = module_blocks(generated.read_text())

    models, missing = [], []
    for name in sorted(masters):
        if name in kit:
            continue
        if name in liberty:
            models.append(compact_model(liberty[name]))
        elif name.startswith("ICG"):
            models.append(gate_wrapper(name))
        else:
            missing.append(name)
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    path = out / "cell_models.v"
    path.write_text("\n".join(models))
    return path, seconds


# ------------------------------------------------------------------------------
#  Testbench
# ------------------------------------------------------------------------------
# scan_in changes and scan_out is sampled a quarter period before each rising
# edge, so the falling-edge flops of the ring chain never race the pattern.
def write_testbench(top, ports, clocks, width, cycles, out):
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in ("rst_n", "ring_rst_n", "scan_en"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({size}'d0)")
        else:
            connections.append(f"    .{name}()")
    clock_regs = "\n".join(f"  reg {clock} = 1'b0;" for clock in clocks)
    clock_toggles = "\n".join(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};" for clock in clocks)
    port_list = ",\n".join(connections)
    text = f"""`timescale 1ns/100ps
module scan_shift_tb;
{clock_regs}
  reg  [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer result;

{clock_toggles}

  {top} dut (
{port_list}
  );

  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    result = $fopen("{out / 'scan_out.txt'}", "w");
    #{PERIOD_NS / 4};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $fdisplay(result, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #{PERIOD_NS};
    end
    $fclose(result);
    $finish;
  end
endmodule
"""
    path = out / "scan_shift_tb.v"
    path.write_text(text)
    return path


def write_patterns(chains, width, cycles, seed, out):
    patterns = {}
    for chain in chains:
        generator = random.Random(seed * 1000 + chain)
        patterns[chain] = [generator.getrandbits(1) for _ in range(cycles)]
    with open(out / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * width
            for chain, bits in patterns.items():
                word[width - 1 - chain] = str(bits[cycle])
            handle.write("".join(word) + "\n")
    return patterns


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------
def read_outputs(path, width, cycles):
    outputs = []
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if len(fields) != 2 or fields[0] != str(number) or len(fields[1]) != width:
                raise ScanError(f"{path}:{number + 1}: cannot parse '{line.strip()}'")
            outputs.append(fields[1])
    if len(outputs) != cycles:
        raise ScanError(f"{path} holds {len(outputs)} cycles, expected {cycles}")
    return outputs


def matches(stream, pattern, delay):
    """Polarity ('equal' or 'inverted') if the stream is the pattern delayed."""
    tail = stream[delay:]
    source = pattern[:len(tail)]
    if not tail or any(bit not in "01" for bit in tail):
        return None
    if all(int(bit) == value for bit, value in zip(tail, source)):
        return "equal"
    if all(int(bit) != value for bit, value in zip(tail, source)):
        return "inverted"
    return None


def shift_cycles(edges):
    """Cycles from scan_in to scan_out: a rising-edge flop passes its bit to a
    falling-edge one behind it in the same cycle."""
    return len(edges) - sum(1 for ahead, behind in zip(edges, edges[1:]) if (ahead, behind) == ("rise", "fall"))


def check_chain(chain, length, stream, pattern):
    filled = stream[length:]
    unknown = sum(bit not in "01" for bit in filled)
    polarity = matches(stream, pattern, length)
    if polarity:
        return True, f"{polarity}"
    if unknown:
        first = length + next(index for index, bit in enumerate(filled) if bit not in "01")
        return False, f"{unknown} unknown values after filling, first in cycle {first}"
    for delay in range(len(stream) - EXTRA_CYCLES // 2):
        found = matches(stream, pattern, delay)
        if found:
            return False, f"shifts in {delay} cycles ({found}), not {length}"
    mismatch = next(index for index in range(length, len(stream))
                    if int(stream[index]) != pattern[index - length])
    return False, f"no delay fits, first mismatch in cycle {mismatch}"


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a database.")
    parser.add_argument("database", nargs="?", default=str(ROOT / "build" / "flow" / "3_place.odb"))
    parser.add_argument("--chains", default=str(ROOT / "build" / "flow" / "scan_chains.tsv"),
                        help="chain order written by the stitch")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    started = time.monotonic()
    database = pathlib.Path(args.database).resolve()
    out = pathlib.Path(args.out).resolve()
    for path in (database, pathlib.Path(args.chains)):
        if not path.is_file():
            raise ScanError(f"missing {path}")
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_out.txt", "scan_shift.vvp"):
        (out / stale).unlink(missing_ok=True)

    chains = read_chains(args.chains)
    longest = max(len(members["flops"]) for members in chains.values())
    cycles = longest + EXTRA_CYCLES
    clocks = sorted({members["clock"] for members in chains.values()})

    # Netlist and models
    netlist, masters, seconds = write_netlist(database, out, args.timeout)
    print(f"scan_shift: netlist of {database.name}, {sum(masters.values())} cells ({seconds:.0f} s)")
    top = top_name(netlist)
    ports = top_ports(netlist)
    for name in clocks + SCAN_PORTS:
        if name not in ports:
            raise ScanError(f"{top} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width or width != len(chains):
        raise ScanError(f"{len(chains)} chains listed, but scan_in has {width} bits "
                        f"and scan_out {ports['scan_out'][1]}")
    models, seconds = write_models(masters, out, args.timeout)

    # Simulation
    patterns = write_patterns(chains, width, cycles, args.seed, out)
    bench = write_testbench(top, ports, clocks, width, cycles, out)
    _, compile_seconds = run(["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
                              str(bench), str(KIT_MODELS), str(models), str(netlist)],
                             out / "iverilog.log", args.timeout)
    _, simulate_seconds = run(["vvp", "-n", str(out / "scan_shift.vvp")], out / "vvp.log", args.timeout)
    print(f"scan_shift: {cycles} shift cycles at {PERIOD_NS} ns, "
          f"compiled in {compile_seconds:.0f} s, simulated in {simulate_seconds:.0f} s")
    outputs = read_outputs(out / "scan_out.txt", width, cycles)

    # Per chain
    failed = 0
    for chain, members in sorted(chains.items()):
        length = shift_cycles(members["edges"])
        stream = [word[width - 1 - chain] for word in outputs]
        passed, detail = check_chain(chain, length, stream, patterns[chain])
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain:2d}  {members['clock']:<8} "
              f"{len(members['flops']):5d} flops  {length:5d} cycles  {detail}")
    print(f"scan_shift: {time.monotonic() - started:.0f} s in all")
    print(f"{len(chains) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError) as error:
        print(f"scan_shift: FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

#!/usr/bin/env python3
# ==============================================================================
#  clock_groups.py : clock arrival and skew by group of sinks
# ==============================================================================

import argparse
import math
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SDC = ROOT / "constraints" / "func.sdc"

GROUPS = [
    ("gates", "clock gates"),
    ("gated", "gated registers"),
    ("ungated", "ungated registers"),
    ("lane", "lane band"),
    ("port", "port registers"),
    ("sram", "SRAMs"),
    ("ring", "ring_clk registers"),
]
PAIR_GROUPS = ["gated", "ungated", "lane", "port"]
SINK_COLUMNS = ["pin", "kind", "domain", "gates", "lane", "port", "source", "early_ps", "late_ps"]


class GroupError(Exception):
    pass


# ------------------------------------------------------------------------------
#  OpenROAD session
# ------------------------------------------------------------------------------
# The sinks are classified on the database: a clock pin is traced back through
# buffers, inverters and clock gates to its port. Arrivals are the worst early
# and late arrival of the active edge, less the time of the source edge.
SESSION_TCL = r"""
source flow/load.tcl

# Lane band from the floorplan
set lanes [dict create]
set plan [odb::dbDatabase_create]
odb::read_db $plan $floorplan
if {[$plan getChip] eq "NULL"} { error "clock_groups: $floorplan holds no block" }
foreach inst [[[$plan getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_lane\[\d+\]\.} $name]} { dict set lanes [$inst getName] 0 }
}
odb::dbDatabase_destroy $plan
puts "clock_groups: lanes [dict size $lanes]"

# Database, corner and parasitics
read_db $database
load_libs $corner
source flow/rvt_libs.tcl
load_rvt_libs $corner
set_parasitics_model
set ::clock_tree_built 1
proc make_parasitics {kind} {
    switch -- $kind {
        placement  { estimate_parasitics -placement }
        global     { estimate_parasitics -global_routing }
        extracted  { extract_routed }
        default    { error "clock_groups: unknown parasitics $kind" }
    }
}
# As in the flow's reports, the SDC is read once parasitics are in and they
# are made again after it, because a port load set later is timed wrongly.
make_parasitics $parasitics
read_sdc $sdc
make_parasitics $parasitics
sta::find_timing_cmd 1

# Clock source through repeaters and gates
proc clock_source {net} {
    global traced clock_drivers
    set seen {}
    set gates 0
    set source ""
    while {$source eq ""} {
        if {$net eq "NULL"} { set source none; break }
        set key [$net getName]
        if {[info exists traced($key)]} {
            lassign $traced($key) source more
            incr gates $more
            break
        }
        lappend seen [list $key $gates]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
        }
        if {$source ne ""} {
            set clock_drivers($source) 1
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { set source none; break }
        set inst [$driver getInst]
        set clock_drivers([string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]) 1
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        } else {
            set source "logic:$master"
        }
    }
    foreach entry $seen {
        lassign $entry key before
        set traced($key) [list $source [expr {$gates - $before}]]
    }
    return [list $source $gates]
}

# Active edge of a register's clock pin, from its Liberty arcs
proc active_edge {pin} {
    global edges
    set cell [[$pin instance] liberty_cell]
    set port [get_property $pin lib_pin_name]
    set key "[get_name $cell]/$port"
    if {![info exists edges($key)]} {
        set edges($key) ""
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] ni {"Reg Clk to Q" "Latch En to Q"} || [get_name [$arcs from]] ne $port} continue
            set edges($key) [[lindex [$arcs timing_arcs] 0] from_edge_name]
        }
    }
    return $edges($key)
}

proc arrival {pin edge side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || ![string match "* (clock prop) *" [$path tag]]} { return [list none none] }
    set start [$path start_path]
    set latency [expr {([$path arrival] - [$start arrival]) * 1e12}]
    return [list [get_full_name [$start pin]] [format %.3f $latency]]
}

# Port registers capture a path from a data input or launch one to an
# output, through any logic, as the sign-off's clocks check counts them.
# Paths bounded by set_max_delay alone (the resets) are left out.
set inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input bidirect} || [sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend inputs $port
}
set at_ports [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1
}
set outputs {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -to [all_outputs]] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} { lappend outputs [$end pin] }
}
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set at_ports [get_full_name $pin] 1 }
}
puts "clock_groups: port paths from [llength $inputs] inputs and to [llength $outputs] outputs"

# Sinks
set pins {}
foreach pin [all_registers -clock_pins] { lappend pins [list $pin register] }
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins [list $pin gate] }
    }
}
set handle [open $sinks w]
puts $handle [join {pin kind domain gates lane port source early_ps late_ps} "\t"]
set count 0
foreach entry $pins {
    lassign $entry pin kind
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { set kind sram }
    lassign [clock_source [$iterm getNet]] domain gates
    set edge [expr {$kind eq "gate" ? "rise" : [active_edge $pin]}]
    if {$edge eq ""} {
        set source none
        set early none
        set late none
    } else {
        lassign [arrival $pin $edge min] source early
        lassign [arrival $pin $edge max] late_source late
        if {$late_source ne $source} { set source none }
    }
    set lane 0
    if {[dict exists $lanes [$inst getName]]} {
        set lane 1
        dict set lanes [$inst getName] 1
    }
    set port [dict exists $at_ports [get_full_name $pin]]
    puts $handle [join [list [get_full_name $pin] $kind $domain $gates $lane $port $source $early $late] "\t"]
    incr count
}
close $handle
dict for {name found} $lanes {
    if {!$found} { puts "clock_groups: missing lane register $name" }
}
puts "clock_groups: sinks $count"

# Parasitics on the clock nets
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set unannotated {}
foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {[info exists clock_drivers($name)]} { lappend unannotated $name }
}
close $handle
puts "clock_groups: unannotated [llength $unannotated] of [array size clock_drivers] clock drivers [lrange $unannotated 0 2]"
"""


def tcl_word(text):
    if re.search(r"[{}\\\s]", str(text)):
        raise GroupError(f"cannot pass '{text}' to Tcl")
    return str(text)


def run_session(database, floorplan, corner, parasitics, out, threads, timeout):
    script = out / f"session_{corner}.tcl"
    sinks = out / f"sinks_{corner}.tsv"
    log = out / f"openroad_{corner}.log"
    header = "".join(f"set {name} {tcl_word(value)}\n" for name, value in (
        ("database", database), ("floorplan", floorplan), ("corner", corner),
        ("parasitics", parasitics), ("sdc", SDC), ("sinks", sinks),
        ("annotation", out / f"annotation_{corner}.rpt")))
    script.write_text(header + SESSION_TCL)
    sinks.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_DIR=str(out), PLATFORM_DIR=str(PLATFORM), THREADS=str(threads))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=handle,
                                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    except FileNotFoundError:
        raise GroupError("openroad is not installed")

    # After a crash openroad can hang while it prints the stack, so the log
    # is watched and the session ended at the first signal.
    while process.poll() is None:
        crash = re.search(r"^Signal \d+ received", log.read_text(errors="replace"), re.M)
        if crash or time.monotonic() - started > timeout:
            process.kill()
            process.wait()
            reason = f"crashed ({crash.group(0)})" if crash else f"timed out after {timeout} s"
            errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
            raise GroupError(f"openroad {reason} (log {log})" + (f": {errors[0]}" if errors else ""))
        time.sleep(2)

    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if process.returncode != 0 or errors:
        detail = errors[0] if errors else "\n".join(text.splitlines()[-5:])
        raise GroupError(f"openroad exited with {process.returncode} (log {log}): {detail}")
    return text, sinks, time.monotonic() - started


# ------------------------------------------------------------------------------
#  Session results
# ------------------------------------------------------------------------------
def read_summary(text, log):
    summary = {"missing": []}
    for line in text.splitlines():
        if not line.startswith("clock_groups:"):
            continue
        words = line.split()
        if len(words) == 3 and words[1] in ("lanes", "sinks") and words[2].isdigit():
            summary[words[1]] = int(words[2])
        elif len(words) == 5 and words[1:4] == ["missing", "lane", "register"]:
            summary["missing"].append(words[4])
        elif re.fullmatch(r"clock_groups: port paths from \d+ inputs and to \d+ outputs", line):
            summary["ports"] = line.split(": ", 1)[1]
        elif match := re.fullmatch(r"clock_groups: unannotated (\d+) of (\d+) clock drivers ?(.*)", line):
            summary["unannotated"] = (int(match.group(1)), int(match.group(2)), match.group(3).split())
        else:
            raise GroupError(f"{log}: cannot parse '{line}'")
    for key in ("lanes", "sinks", "ports", "unannotated"):
        if key not in summary:
            raise GroupError(f"{log} gives no {key} line")
    return summary


def read_sinks(path, expected):
    if not path.is_file():
        raise GroupError(f"openroad wrote no {path}")
    sinks = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != SINK_COLUMNS:
            raise GroupError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(SINK_COLUMNS) or fields[1] not in ("register", "gate", "sram") \
                    or not fields[3].isdigit() or fields[4] not in ("0", "1") or fields[5] not in ("0", "1"):
                raise GroupError(f"{path}:{number}: cannot parse '{line.strip()}'")
            sink = dict(zip(SINK_COLUMNS, fields))
            for key in ("early_ps", "late_ps"):
                try:
                    sink[key] = None if sink[key] == "none" else float(sink[key])
                except ValueError:
                    sink[key] = math.nan
                if sink[key] is not None and not math.isfinite(sink[key]):
                    raise GroupError(f"{path}:{number}: cannot parse '{line.strip()}'")
            sink["gates"] = int(sink["gates"])
            sink["lane"] = sink["lane"] == "1"
            sink["port"] = sink["port"] == "1"
            sinks.append(sink)
    if len(sinks) != expected:
        raise GroupError(f"{path} holds {len(sinks)} sinks, the session counted {expected}")
    return sinks


def group_of(sink):
    """Groups of a sink, and the reason if it fits none that it should."""
    kind, domain = sink["kind"], sink["domain"]
    if kind == "sram":
        return ["sram"], None
    if kind == "gate":
        return (["gates"], None) if domain == "clk" else ([], None)
    if domain == "ring_clk":
        return ["ring"], None
    if domain != "clk":
        return [], f"clock from {domain}"
    groups = ["gated" if sink["gates"] else "ungated"]
    if sink["lane"]:
        groups.append("lane")
    if sink["port"]:
        groups.append("port")
    return groups, None


def measure(sinks, side):
    groups = {key: [] for key, _ in GROUPS}
    problems = []
    strays = [sink for sink in sinks if group_of(sink)[1]]
    if strays:
        problems.append(f"{len(strays)} registers reach no clock port through buffers, inverters and "
                        f"clock gates, e.g. {strays[0]['pin']} ({group_of(strays[0])[1]})")
    lost_lanes = [sink for sink in sinks if sink["lane"] and sink["domain"] != "clk"]
    if lost_lanes:
        problems.append(f"{len(lost_lanes)} lane band registers are not on clk, e.g. {lost_lanes[0]['pin']}")

    unclocked = []
    for sink in sinks:
        keys, stray = group_of(sink)
        if not keys and not stray:
            continue
        want = "ring_clk" if keys == ["ring"] else "clk"
        if sink["early_ps"] is None or sink["late_ps"] is None or (keys and sink["source"] != want):
            unclocked.append(sink)
            continue
        if side == "early":
            value = sink["early_ps"]
        elif side == "late":
            value = sink["late_ps"]
        else:
            value = (sink["early_ps"] + sink["late_ps"]) / 2
        for key in keys:
            groups[key].append((value, sink["pin"]))
    if unclocked:
        problems.append(f"{len(unclocked)} sinks without an arrival of their clock, e.g. "
                        + ", ".join(sink["pin"] for sink in unclocked[:3]))
    empty = [label for key, label in GROUPS if not groups[key]]
    if empty:
        problems.append(f"no sinks in {', '.join(empty)}")
    return groups, problems


def statistics_of(groups):
    rows = {}
    for key, _ in GROUPS:
        values = [value for value, _ in groups[key]]
        if values:
            rows[key] = {"sinks": len(values), "min": min(values), "mean": statistics.fmean(values),
                         "max": max(values)}
            rows[key]["skew"] = rows[key]["max"] - rows[key]["min"]
    reference = rows.get("ungated", {}).get("mean")
    for key, row in rows.items():
        row["offset"] = None if key == "ring" or reference is None else row["mean"] - reference
    pool = [entry for key in PAIR_GROUPS for entry in groups[key]]
    pair = (max(pool), min(pool)) if pool else None
    return rows, pair


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write("group\tsinks\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tmean_minus_ungated_ps\n")
        for key, label in GROUPS:
            row = rows[key]
            offset = "-" if row["offset"] is None else f"{row['offset']:.1f}"
            handle.write(f"{label}\t{row['sinks']}\t{row['min']:.1f}\t{row['mean']:.1f}\t{row['max']:.1f}\t"
                         f"{row['skew']:.1f}\t{offset}\n")


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def parasitics_for(database, forced):
    if forced:
        return forced
    name = database.name
    if re.match(r"[34]_", name):
        return "placement"
    if name.startswith("5_1_"):
        return "global"
    return "extracted"


def main():
    parser = argparse.ArgumentParser(description="Clock arrival and skew of clk by group of sinks.")
    parser.add_argument("database", help="a database after the clock tree (4_cts, 5_1_grt, routed or final)")
    parser.add_argument("--corner", choices=["ss", "ff", "both"], default="both")
    parser.add_argument("--out", default=str(ROOT / "build" / "own" / "clock_groups"))
    parser.add_argument("--floorplan", help="database with the FIRM lane slots (default: 2_floorplan.odb "
                                            "beside the database)")
    parser.add_argument("--parasitics", choices=["placement", "global", "extracted"],
                        help="default: by the database's name, as in the flow's reports")
    parser.add_argument("--arrival", choices=["mid", "early", "late"], default="mid",
                        help="arrival taken for each sink (default: midway between early and late)")
    parser.add_argument("--limit-skew", type=float, metavar="PS",
                        help="fail when the worst pair of the register groups exceeds this")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    log = open(out / "clock_groups.log", "w")

    def say(text=""):
        print(text, flush=True)
        log.write(text + "\n")

    passed = failed = 0

    def result(ok, name, detail):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        say(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")

    database = pathlib.Path(args.database).resolve()
    floorplan = pathlib.Path(args.floorplan).resolve() if args.floorplan else database.parent / "2_floorplan.odb"
    parasitics = parasitics_for(database, args.parasitics)
    corners = ["ss", "ff"] if args.corner == "both" else [args.corner]
    say(f"clock_groups: {database}, {parasitics} parasitics, lane slots of {floorplan.name}, "
        f"{args.arrival} arrival")

    missing = [path for path in (database, floorplan, SDC) if not path.is_file()]
    if missing:
        result(False, "inputs", f"missing {', '.join(str(path) for path in missing)}")
        corners = []

    for corner in corners:
        (out / f"clock_groups_{corner}.tsv").unlink(missing_ok=True)
        try:
            text, sinks_path, seconds = run_session(database, floorplan, corner, parasitics, out,
                                                    args.threads, args.timeout)
            summary = read_summary(text, out / f"openroad_{corner}.log")
            sinks = read_sinks(sinks_path, summary["sinks"])
        except (GroupError, OSError) as error:
            result(False, f"corner {corner}", str(error))
            continue
        groups, problems = measure(sinks, args.arrival)
        unannotated, drivers, examples = summary["unannotated"]
        if unannotated or not drivers:
            problems.append(f"{unannotated} of {drivers} clock net drivers without parasitics, "
                            f"e.g. {', '.join(examples)}")
        if summary["missing"]:
            problems.append(f"{len(summary['missing'])} lane band registers of the floorplan are missing, "
                            f"e.g. {summary['missing'][0]}")
        if problems:
            result(False, f"corner {corner}", "; ".join(problems))
            continue
        rows, pair = statistics_of(groups)
        write_table(out / f"clock_groups_{corner}.tsv", rows)

        say()
        say(f"corner {corner} ({seconds:.0f} s, {summary['ports']}, {summary['lanes']} lane slots)")
        say(f"  {'group':<20} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>8} {'-ungated':>9}")
        for key, label in GROUPS:
            row = rows[key]
            offset = "-" if row["offset"] is None else f"{row['offset']:.1f}"
            say(f"  {label:<20} {row['sinks']:>6} {row['min']:>8.1f} {row['mean']:>8.1f} {row['max']:>8.1f} "
                f"{row['skew']:>8.1f} {offset:>9}")
        (latest, latest_pin), (earliest, earliest_pin) = pair
        spread = latest - earliest
        say(f"  worst pair {spread:.1f} ps: {latest_pin} at {latest:.1f}, {earliest_pin} at {earliest:.1f}")
        say()
        result(True, f"corner {corner}", f"{len(sinks)} sinks in {len(GROUPS)} groups, "
                                         f"worst pair {spread:.1f} ps")
        if args.limit_skew is not None:
            result(spread <= args.limit_skew, f"worst pair {corner}",
                   f"{spread:.1f} ps, limit {args.limit_skew:g} ps")

    if not passed and not failed:
        result(False, "corners", "nothing was measured")
    say(f"{passed} passed, {failed} failed")
    log.close()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

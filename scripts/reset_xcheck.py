#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : four-state reset simulation in Icarus
# ============================================================================
"""Flattens the RTL with Yosys into plain Verilog, simulates it in Icarus from
unknown register states with both resets asserted, and fails when a control
output is still unknown after the resets are released. The kit cells and the
SRAM macros are simulated by the models in tests/models/kit_cells.v."""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
OUT = ROOT / "build" / "xcheck"

# Kit cells and macros that the RTL instantiates
CELL_LIB = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
MACROS = ["fakeram7_256x32", "fakeram7_256x34", "fakeram_256x128"]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1200)
    text = pathlib.Path(log).read_text()
    return result.returncode, text


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = " ".join(design["files"])

    # Flatten the RTL
    macro_libs = " ".join(f"read_liberty -lib {PLATFORM / 'lib' / 'NLDM' / (name + '.lib')};" for name in MACROS)
    script = (f"read_liberty -lib {CELL_LIB}; {macro_libs} "
              f"read_slang {files} --top {design['top']}; "
              f"hierarchy -top {design['top']}; proc; flatten; bwmuxmap; bmuxmap; demuxmap; opt_clean; "
              f"write_verilog -noattr {OUT / 'rtl_flat.v'}")
    code, text = run(["yosys", "-q", "-p", script], OUT / "yosys.log")
    if code != 0 or not (OUT / "rtl_flat.v").exists():
        print(text[-2000:])
        print("XCHECK FAIL: Yosys could not flatten the RTL")
        return 1

    # Simulate
    sources = [str(OUT / "rtl_flat.v"), "tests/models/kit_cells.v", "tests/xcheck/reset_xcheck_tb.v"]
    code, text = run(["iverilog", "-g2012", "-o", str(OUT / "xcheck.vvp"), "-s", "reset_xcheck_tb"] + sources,
                     OUT / "iverilog.log")
    if code != 0:
        print(text[-2000:])
        print("XCHECK FAIL: Icarus could not build the simulation")
        return 1
    code, text = run(["vvp", "-n", str(OUT / "xcheck.vvp")], OUT / "vvp.log")
    lines = [line for line in text.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    if code != 0 or not lines or lines[-1] != "XCHECK PASS":
        if not lines:
            print("XCHECK FAIL: the simulation printed no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

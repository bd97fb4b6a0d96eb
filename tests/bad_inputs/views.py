# ==============================================================================
#  views.py : bad copies of hand-off views for scripts/check_views.py
# ==============================================================================
# python3 tests/bad_inputs/views.py KIND IN OUT
#   KIND side  : LEF with dec_valid moved from the east edge to the west edge
#   KIND layer : LEF with src_c_rdata[0] on M4 in place of M5
#   KIND setup : Liberty with the setup arc of dec_ready raised to 400 ps
# The check must fail on each copy: "LEF pin sides", "LEF pin layers" and
# "input setup at ss" (or at ff, for a copy of the FF model).
import re
import sys

kind, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()


def pin_block(text, start_pattern, end_pattern):
    start = re.search(start_pattern, text, re.M)
    if not start:
        sys.exit(f"views.py: no match for {start_pattern} in {source}")
    end = re.compile(end_pattern, re.M).search(text, start.end())
    return start.start(), end.end()


if kind in ("side", "layer"):
    name = "dec_valid" if kind == "side" else "src_c_rdata[0]"
    begin, end = pin_block(text, rf"^\s*PIN {re.escape(name)}\s*$", rf"^\s*END {re.escape(name)}\s*$")
    block = text[begin:end]
    if kind == "side":
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        # Same track and depth, flush with the west edge
        moved = f"RECT  0 {y1:g} {x2 - x1:g} {y2:g} ;"
        block = block[:rect.start()] + moved + block[rect.end():]
        print(f"moved {name} from x {x1:g}-{x2:g} to x 0-{x2 - x1:g}")
    else:
        block, count = re.subn(r"LAYER M5 ;", "LAYER M4 ;", block)
        if count != 1:
            sys.exit(f"views.py: {name} has {count} M5 shapes")
        print(f"moved {name} from M5 to M4")
    text = text[:begin] + block + text[end:]
elif kind == "setup":
    begin, end = pin_block(text, r'^\s*pin\("dec_ready"\)', r"^    \}\s*$")
    block = text[begin:end]
    arc = re.search(r"timing_type : setup_rising;(.*?)\n      \}", block, re.S)
    if not arc:
        sys.exit("views.py: dec_ready has no setup_rising arc")
    raised = re.sub(r'values\("[^"]*"\)', 'values("400.00000")', arc.group(1))
    block = block[:arc.start(1)] + raised + block[arc.end(1):]
    text = text[:begin] + block + text[end:]
    print("raised the setup arc of dec_ready to 400 ps")
else:
    sys.exit(f"views.py: unknown kind {kind}")

with open(target, "w") as handle:
    handle.write(text)

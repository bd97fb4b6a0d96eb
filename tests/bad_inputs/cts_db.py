# ==============================================================================
#  cts_db.py : bad copies of a clocked database for scripts/clock_groups.py
# ==============================================================================
# openroad -python -no_init -exit tests/bad_inputs/cts_db.py KIND IN.odb OUT.odb
#   KIND unclocked : the CLK pins of an ungated, a gated and a lane band
#                    register are cut from the tree
#   KIND unrouted  : on a routed database, the leaf clock net of the ungated
#                    register loses its wire
#   KIND renamed   : the lane band register takes another name, so that a
#                    lane slot of the floorplan has no register of its name
# The check must fail on each copy: three sinks without an arrival, a clock
# net driver without parasitics, and a missing lane band register.
import sys

import odb

UNGATED = "u_datapath.window[8]$_SDFF_PN0_"
GATED = "u_datapath.g_set[1].contents[8]$_DFF_P_"
LANE = "u_datapath.g_lane[5].u_pred_lane.chroma_sample[0]$_DFF_P_"

kind, source, target = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
if kind == "unclocked":
    for name in (UNGATED, GATED, LANE):
        pin = by_name[name].findITerm("CLK")
        net = pin.getNet()
        pin.disconnect()
        print(f"cut {name}/CLK from {net.getName()}")
elif kind == "unrouted":
    net = by_name[UNGATED].findITerm("CLK").getNet()
    if net.getWire() is None:
        sys.exit(f"cts_db.py: {net.getName()} has no wire in {source}")
    odb.dbWire_destroy(net.getWire())
    print(f"removed the wire of {net.getName()}")
elif kind == "renamed":
    inst = by_name[LANE]
    old = inst.getName()
    if not inst.rename(old + "_renamed"):
        sys.exit(f"cts_db.py: cannot rename {old}")
    print(f"renamed {old} to {inst.getName()}")
else:
    sys.exit(f"cts_db.py: unknown kind {kind}")
odb.write_db(db, target)

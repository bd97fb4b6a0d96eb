# ==============================================================================
#  final_db.py : bad copies of a final database for scripts/check_floorplan.py
# ==============================================================================
# openroad -python -no_init -exit tests/bad_inputs/final_db.py KIND IN.odb OUT.odb
#   KIND lane  : one lane register moved two sites east (its slot is left)
#   KIND layer : a new signal net with one wire on M8, above the top signal layer
#   KIND north : the register of src_c_addr[9] moved 40 um south of its slot
# The check must fail on each copy: "lane registers in their slots",
# "signal layers M1-M7" and "north output registers".
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
if kind == "lane":
    inst = next(inst for inst in block.getInsts()
                if "g_lane[5].u_pred_lane.chroma_sample[0]" in inst.getName().replace("\\", ""))
    step = 2 * round(0.054 * block.getDbUnitsPerMicron())
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + step, y)
    inst.setPlacementStatus("FIRM")
    print(f"moved {inst.getName()} from ({x}, {y}) to ({x + step}, {y})")
elif kind == "layer":
    layer = db.getTech().findLayer("M8")
    net = odb.dbNet_create(block, "bad_input_m8_net")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(40000, 40000)
    encoder.addPoint(48000, 40000)
    encoder.end()
    print(f"added {net.getName()} with a wire on {layer.getName()}")
elif kind == "north":
    inst = next(inst for inst in block.getInsts()
                if inst.getName().replace("\\", "").startswith("u_datapath.src_c_addr[9]"))
    step = round(40 * block.getDbUnitsPerMicron())
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y - step)
    inst.setPlacementStatus("FIRM")
    print(f"moved {inst.getName()} from ({x}, {y}) to ({x}, {y - step})")
else:
    sys.exit(f"final_db.py: unknown kind {kind}")
odb.write_db(db, target)

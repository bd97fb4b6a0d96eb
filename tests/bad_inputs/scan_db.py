# ==============================================================================
#  scan_db.py : bad copies of a database for scripts/scan_masked.py
# ==============================================================================
# openroad -python -no_init -exit tests/bad_inputs/scan_db.py KIND IN.odb OUT.odb
#   KIND open  : the SE pin of the first scan flop is left unconnected
#   KIND data  : that SE pin joins the net of the flop's own data input
# The script must fail on each copy at "SE from scan_en by buffers".
import re
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()


def pin(inst, name):
    return next(term for term in inst.getITerms() if term.getMTerm().getName() == name)


inst = next(inst for inst in block.getInsts() if re.match(r"^SDF", inst.getMaster().getName())
            and pin(inst, "D").getNet() is not None)
term = pin(inst, "SE")
term.disconnect()
if kind == "open":
    print(f"disconnected {inst.getName()}/SE")
elif kind == "data":
    net = pin(inst, "D").getNet()
    term.connect(net)
    print(f"connected {inst.getName()}/SE to {net.getName()}")
else:
    sys.exit(f"scan_db.py: unknown kind {kind}")
odb.write_db(db, target)

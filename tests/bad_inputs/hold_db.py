# ==============================================================================
#  hold_db.py : bad copies of a database for scripts/hold_buffers.py
# ==============================================================================
# openroad -python -no_init -exit tests/bad_inputs/hold_db.py KIND IN.odb OUT.odb
#   KIND open     : the output of the first hold buffer before a register is left unconnected
#   KIND undriven : the input of that hold buffer is left unconnected
# The script must fail on each copy at "hold buffers classified".
import re
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()


def pin(inst, name):
    return next(term for term in inst.getITerms() if term.getMTerm().getName() == name)


def drives_register(inst):
    net = pin(inst, "Y").getNet()
    return net is not None and any(re.match(r"^(SDF|DFF)", term.getInst().getMaster().getName())
                                   for term in net.getITerms() if term.isInputSignal())


holds = sorted((inst for inst in block.getInsts() if re.fullmatch(r"hold[0-9]+", inst.getName())),
               key=lambda inst: int(inst.getName()[4:]))
inst = next(inst for inst in holds if drives_register(inst))
if kind == "open":
    term = pin(inst, "Y")
elif kind == "undriven":
    term = pin(inst, "A")
else:
    sys.exit(f"hold_db.py: unknown kind {kind}")
net = term.getNet()
term.disconnect()
print(f"disconnected {inst.getName()}/{term.getMTerm().getName()} from {net.getName()}")
odb.write_db(db, target)

# ==============================================================================
# held-reroute-trial.py   Input of the held-wire reroute trial (runs.csv run 57)
# ==============================================================================
# Writes a stand-in for an ECO's edited database: the ECO's rerouted database
# of the release build with its fillers removed and the wires of 130 nets
# taken off (120 signal and 10 clock nets, drawn with seed 1), and the list of
# those nets, as flow/reroute.py reads them (STAGE=T). The trial then ran
#   MODE=convert openroad -python -exit flow/reroute.py
#   openroad flow/reroute.tcl          (THREADS=4, STAGE=T)
#   MODE=splice  openroad -python -exit flow/reroute.py
#   openroad flow/eco_close.tcl        (THREADS=14, STAGE=T)
# with BUILD set to the trial's folder.
#
# Run as: openroad -python -exit runs/held-reroute-trial.py SOURCE_ODB OUT_DIR

import random
import sys

import odb

source, out = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
random.seed(1)
nets = [n for n in block.getNets() if not n.isSpecial() and n.getWire() is not None]
clock = [n for n in nets if n.getSigType() == "CLOCK"]
names = sorted({n.getName() for n in random.sample(nets, 120) + random.sample(clock, 10)})
for inst in list(block.getInsts()):
    if inst.getMaster().getType() == "CORE_SPACER":
        odb.dbInst_destroy(inst)
for name in names:
    odb.dbWire_destroy(block.findNet(name).getWire())
with open(f"{out}/T_nets.txt", "w") as handle:
    handle.write("\n".join(names) + "\n")
odb.write_db(db, f"{out}/T_edit.odb")
print(f"{len(names)} nets without wires")

# ==============================================================================
# near-reroute-trial.py   Input of the near-net reroute trials (runs.csv runs 68, 69)
# ==============================================================================
# Writes a stand-in for the ECO's edited database: the spliced database of
# run 62's last round (the ECO's edits, every net routed, no fillers) with
# the wires of one round's nets taken off (run 62's round 1 for run 68, its
# round 2 for run 69), and the list of those nets, as flow/reroute.py reads
# them (STAGE=N). Each trial then ran flow/reroute.sh N with BUILD set to the
# trial's folder, with the near-net reroute of commit a88ba32 as it stood
# before that commit's last edits: the reach read from NEAR_UM in the
# environment (1.0 um in run 68, 0.5 um in run 69) and no gcell-line rule.
#
# Run as: openroad -python -exit runs/near-reroute-trial.py SOURCE_ODB NETS OUT_DIR

import sys

import odb

source, nets, out = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
with open(nets) as handle:
    names = sorted({line.strip() for line in handle if line.strip()})
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        sys.exit("the source database holds fillers")
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"net {name} is not in the source database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(f"{out}/N_nets.txt", "w") as handle:
    handle.write("\n".join(names) + "\n")
odb.write_db(db, f"{out}/N_edit.odb")
print(f"{len(names)} nets without wires")

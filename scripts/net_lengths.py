# Usage: openroad -python scripts/net_lengths.py DB MIN_UM OUT
import sys
import odb

db_file, min_um, out_file = sys.argv[1], float(sys.argv[2]), sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
routed = 0
with open(out_file, "w") as out:
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        length = wire.getLength() / dbu
        if length >= min_um:
            out.write(f"{net.getName()} {length:.1f}\n")
    out.write(f"# routed nets {routed}\n")
if routed == 0:
    sys.exit(f"net_lengths: no routed net in {db_file}")

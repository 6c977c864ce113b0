# Nets that share their name with an instance
# The clock stage names each buffer it adds after the net that the buffer drives, and a Verilog
# module cannot hold a net and an instance of one name: sign-off's reading of the final netlist
# stopped at clk_channel_e1. Such nets take a suffix here, on the routed database, which leaves the
# layout as it is.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
renamed = 0
for net in list(block.getNets()):
    name = net.getName()
    if block.findInst(name) is None:
        continue
    new = f"{name}_net"
    if block.findNet(new) is not None or block.findInst(new) is not None:
        raise SystemExit(f"names.py: {new} is taken")
    net.rename(new)
    renamed += 1
clashes = [net.getName() for net in block.getNets() if block.findInst(net.getName()) is not None]
if clashes:
    raise SystemExit(f"names.py: still shared: {clashes[:5]}")
odb.write_db(db, os.environ["OUTPUT"])
print(f"names.py: {renamed} nets renamed, none shares its name with an instance")

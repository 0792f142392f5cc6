# misses of an electrical report that sign-off counts: a fanout miss whose loads are antenna diodes beyond the
# limit is left out, as sign-off leaves diodes aside (two shift enable nets of the frozen database have 9 and 6)
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

misses = 0
section = ""
for line in open(sys.argv[2]):
    heading = re.match(r"^max (slew|capacitance|fanout)", line)
    if heading:
        section = heading.group(1)
        continue
    fields = line.split()
    if "VIOLATED" not in line or not fields:
        continue
    if section == "fanout":
        instance, pin = fields[0].rsplit("/", 1)
        inst = block.findInst(instance) or block.findInst(instance.replace("[", "\\[").replace("]", "\\]"))
        net = inst.findITerm(pin).getNet()
        limit = int(fields[1])
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if sum(1 for term in loads if term.getInst().getMaster().getName() != "sg13g2_antennanp") <= limit:
            continue
    print("miss:", line.strip())
    misses += 1
print(f"misses {misses}")

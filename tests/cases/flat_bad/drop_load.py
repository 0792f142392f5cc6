"""Writes a copy of a SPEF file in which the first net with two loads or more loses its last load: the load's
*CONN line and every resistor that reaches it. The flat timing check must then name the net's driver as
partially annotated. Prints the driver pin as OpenSTA names it (instance/pin).
Usage: drop_load.py IN.spef OUT.spef"""
import re
import sys

src, dst = sys.argv[1], sys.argv[2]
lines = open(src).read().split("\n")
out = []
i = 0
done = None
while i < len(lines):
    line = lines[i]
    if done is None and line.startswith("*D_NET "):
        end = lines.index("*END", i)
        block = lines[i:end + 1]
        conns = [k for k, l in enumerate(block) if l.startswith("*I ")]
        loads = [k for k in conns if block[k].split()[2] == "I"]
        drivers = [k for k in conns if block[k].split()[2] == "O"]
        if len(loads) >= 2 and len(drivers) == 1:
            pin = block[loads[-1]].split()[1]
            keep = []
            section = None
            for k, l in enumerate(block):
                if l.startswith("*"):
                    section = l.split()[0]
                if k == loads[-1]:
                    continue
                if section == "*RES" and not l.startswith("*") and pin in l.split()[1:3]:
                    continue
                keep.append(l)
            out.extend(keep)
            done = block[drivers[0]].split()[1].replace(":", "/")
            i = end + 1
            continue
    out.append(line)
    i += 1
if done is None:
    sys.exit("drop_load: no net with two loads or more and one driver in " + src)
open(dst, "w").write("\n".join(out))
print(done)

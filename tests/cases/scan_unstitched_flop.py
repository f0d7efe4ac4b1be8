#!/usr/bin/env python3
# ============================================================================
# scan_unstitched_flop.py : netlist copy with one flop left off its chain
# ============================================================================
# The scan listing must fail on this copy. The first scan flop whose QN feeds
# the SI of the next one becomes a plain DFFHQNx1, and the next flop takes
# its SI net, so the chain stays whole and shifts one flop shorter.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    statements = handle.read().split(";")

pin = lambda name, statement: re.search(rf"\.{name}\(([^)]*)\)", statement).group(1).strip()
scan_flops = [index for index, statement in enumerate(statements)
              if re.match(r"\s*SDFH\w+\s", statement) and ".SI(" in statement]
by_scan_input = {pin("SI", statements[index]): index for index in scan_flops}

for index in scan_flops:
    following = by_scan_input.get(pin("QN", statements[index]))
    if following is not None:
        break
else:
    sys.exit(f"{source} has no scan flop that feeds another one directly")

flop = statements[index]
name = re.match(r"\s*SDFH\w+\s+(\S+)", flop).group(1)
scan_input = pin("SI", flop)
statements[index] = (f"\n DFFHQNx1_ASAP7_75t_L {name} (.CLK({pin('CLK', flop)}),\n"
                     f"    .QN({pin('QN', flop)}),\n    .D({pin('D', flop)}))")
statements[following] = re.sub(r"\.SI\([^)]*\)", f".SI({scan_input})", statements[following])

with open(target, "w") as handle:
    handle.write(";".join(statements))
print(f"unstitched {name}")

import re
import sys

# generates a bad netlist for the co-simulation: a copy with the D input of u_regs.drain_start tied low, so the
# flip-flop never starts a drain and must differ from the RTL at the first one
source, target = sys.argv[1:3]

with open(source) as netlist_file:
    text = netlist_file.read()

instance = re.compile(r"(\\u_regs\.drain_start(?:\$\S*)?\s+\([^;]*?\.D\()([^)]*)(\))", re.S)
matches = list(instance.finditer(text))
if len(matches) != 1:
    sys.exit(f"drain_start_tied_low: {len(matches)} flip-flops named u_regs.drain_start in {source}")

match = matches[0]
print(f"drain_start_tied_low: D of {match[1].split()[0]} was {match[2].strip()}, now 1'b0")
with open(target, "w") as netlist_file:
    netlist_file.write(text[:match.start(2)] + "1'b0" + text[match.end(2):])

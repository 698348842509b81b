# Netlist copy in which the register behind m_axis_tvalid has lost its reset and toggles from X
import re
import sys

source, output = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()

# its D takes its own QN, so an unknown start never clears
flop = re.compile(r"(DFFHQNx\d_ASAP7_75t_\w+\s+\\m_axis_tvalid\S*\s*\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\),\s*\.QN\()([^)]*)(\))")
found = flop.search(text)
if found is None:
    sys.exit(f"no m_axis_tvalid register in {source}")
text = text[:found.start()] + found.group(1) + found.group(4) + found.group(3) + found.group(4) + found.group(5) + text[found.end():]
with open(output, "w") as netlist:
    netlist.write(text)
print(f"damage: m_axis_tvalid register D {found.group(2)} replaced by its QN {found.group(4)}")

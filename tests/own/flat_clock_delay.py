import re
import sys

# copies a netlist with a chain of delay cells ahead of the clock pin of its first scan flop
source, output, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
match = re.search(r"^\s*SDFH\w+\s+(\S+)\s+\(\.CLK\(([^)]+)\)", text, re.M)
if not match:
    sys.exit(f"{source}: no scan flop with a clock pin found")
register, clock = match.group(1), match.group(2)
start, end = match.span(2)
text = text[:start] + f"own_delay_{count}" + text[end:]

wires = "".join(f" wire own_delay_{index};\n" for index in range(1, count + 1))
cells = "".join(f" HB4xp67_ASAP7_75t_R own_delay_cell_{index} (.A({clock if index == 1 else f'own_delay_{index - 1}'}),"
                f" .Y(own_delay_{index}));\n" for index in range(1, count + 1))
head = text.index(";", text.index("module ")) + 1
text = text[:head] + "\n" + wires + text[head:]
tail = text.rindex("endmodule")
text = text[:tail] + cells + text[tail:]
open(output, "w").write(text)
print(f"{output}: {count} delay cells ahead of {register}/CLK")

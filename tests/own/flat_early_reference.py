import pathlib
import sys

# copies the top's constraints with the port budgets counted from the earliest register, not the mean
source, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
output.mkdir(parents=True, exist_ok=True)
for path in sorted(source.glob("merlot_aoi*.sdc")):
    (output / path.name).write_text(path.read_text())
text = (source / "port_reference.tcl").read_text()
rule = "set gap [expr {abs($time - $mean)}]"
if text.count(rule) != 1:
    sys.exit(f"{source}/port_reference.tcl: no distance from the mean found")
(output / "port_reference.tcl").write_text(text.replace(rule, "set gap $time"))
print(f"{output}: port budgets from the earliest register")

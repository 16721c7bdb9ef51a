import pathlib
import re
import sys

# copies the top's constraints with the functional clock's period replaced
source, output, period = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
output.mkdir(parents=True, exist_ok=True)
for path in sorted(source.glob("merlot_aoi*.sdc")):
    text = path.read_text()
    if path.name == "merlot_aoi_func.sdc":
        text, count = re.subn(r"(create_clock -name clk -period )\S+", rf"\g<1>{period}", text)
        if count != 1:
            sys.exit(f"{path}: no functional clock found")
    (output / path.name).write_text(text)
(output / "port_reference.tcl").write_text((source / "port_reference.tcl").read_text())
print(f"{output}: functional clock period {period} ps")

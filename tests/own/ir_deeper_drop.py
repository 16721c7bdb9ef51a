import csv
import pathlib
import shutil
import sys

# copies both levels' voltage files and lowers every VDD point of the tile by the given millivolts
source_tile, source_top, output, millivolts = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3]), float(sys.argv[4])
for level, source in (("thin_tile", source_tile), ("merlot_aoi", source_top)):
    folder = output / level
    folder.mkdir(parents=True, exist_ok=True)
    for rail in ("VDD", "VSS"):
        shutil.copy(pathlib.Path(source) / f"{rail}.voltage.csv", folder / f"{rail}.voltage.csv")

path = output / "thin_tile" / "VDD.voltage.csv"
with open(path, newline="") as file:
    rows = list(csv.DictReader(file))
fields = list(rows[0])
for row in rows:
    row["Voltage"] = f"{float(row['Voltage']) - millivolts / 1000:.6f}"
with open(path, "w", newline="") as file:
    writer = csv.DictWriter(file, fields)
    writer.writeheader()
    writer.writerows(rows)
print(f"{path}: {len(rows)} points {millivolts:g} mV lower")

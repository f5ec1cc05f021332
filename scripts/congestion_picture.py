import csv
import os
import re

# global-route overflow on top of a layout dump: vertical overflow drawn as the
# sequencer control colour, horizontal as the prefetch colour, all cells grey
item = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)

with open(os.environ["CONGESTION_REPORT"]) as stream:
    boxes = item.findall(stream.read())
if not boxes:
    raise SystemExit(f"no congestion items in {os.environ['CONGESTION_REPORT']}")

with open(os.environ["PICTURE_CSV"], "w", newline="") as out:
    writer = csv.writer(out)
    with open(os.environ["LAYOUT_CSV"]) as stream:
        for row in csv.reader(stream):
            writer.writerow(row if row[0] in ("die", "macro") else ["top"] + row[1:])
    for kind, *corners in boxes:
        unit = "u_ctrl" if kind == "Vertical" else "u_prefetch"
        writer.writerow([unit] + [round(float(value) * 1000) for value in corners])
print(f"{len(boxes)} overflowing gcells")

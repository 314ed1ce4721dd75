"""Hand-off spare list of a changed block: the base's list, with each used spare's tie nets and driven net taken
from the committed spare-cell patch."""

import csv
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_spare_list.py BASE_SPARE_LIST SPARE_PATCH")
base_list, patch_file = sys.argv[1:]

with open(patch_file) as stream:
    lines = [line for line in stream if line.strip() and not line.startswith("#")]
patch = list(csv.DictReader(lines))
if not patch or list(patch[0].keys()) != ["instance", "cell", "pin", "net"]:
    sys.exit(f"eco_spare_list: {patch_file} is not a patch of instance,cell,pin,net")
used = {}
for row in patch:
    if row["instance"].startswith("spare_"):
        used.setdefault(row["instance"], []).append(row)

with open(base_list) as stream:
    spares = list(csv.DictReader(stream))
columns = ["instance", "cell", "x_um", "y_um", "orientation", "tie_nets"]
if not spares or list(spares[0].keys()) != columns:
    sys.exit(f"eco_spare_list: {base_list} does not have the columns {','.join(columns)}")
listed = {spare["instance"] for spare in spares}
for name in used:
    if name not in listed:
        sys.exit(f"eco_spare_list: {name} of the patch is not in {base_list}")

# outputs are the pins that the base left open: Y, QN, and a tie cell's H or L
writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(columns + ["drives"])
for spare in spares:
    rows = used.get(spare["instance"])
    if rows is None:
        writer.writerow([spare[column] for column in columns] + [""])
        continue
    if any(row["cell"] != spare["cell"] for row in rows):
        sys.exit(f"eco_spare_list: the patch gives {spare['instance']} another cell than {spare['cell']}")
    ties = sorted({row["net"] for row in rows if row["net"].startswith("spare_") and "_tie" in row["net"]})
    drives = sorted({row["net"] for row in rows if row["pin"] in ("Y", "QN", "H", "L")})
    writer.writerow([spare[column] for column in columns[:5]] + [" ".join(ties), " ".join(drives)])

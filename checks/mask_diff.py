# ==============================================================================
# mask_diff.py
# Drawn layers that differ between two GDS files
# ==============================================================================
# Run as: klayout -zz -r checks/mask_diff.py -rd before=F -rd after=F
#         -rd allowed=V1,M2,V2,M3 -rd report=F [-rd threads=4]

import os
import re
import sys
import time

import pya


# klayout -r ends with status 0 on SystemExit with a message, so every failure
# prints its message and exits with a number.
def fail(message):
    print(f"FAIL: {message}")
    print("Result: FAIL")
    sys.stdout.flush()
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


# Arguments
before = setting("before")
after = setting("after")
report = setting("report")
allowed_list = setting("allowed", "")
threads = int(setting("threads", "4"))
started = time.time()

# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------
# Taken from the layer properties of the kit's technology. A drawing layer goes
# by its bare name (M2), any other purpose by name and purpose (M2.pin).

if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's layer names cannot be found")
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
if not os.path.isfile(properties):
    fail(f"no layer properties at {properties}")

names = {}
masks = set()
pattern = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^\s<]+)\s+([^\s<]+)")
with open(properties) as stream:
    for line in stream:
        match = pattern.search(line)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        layer, purpose = match.group(3), match.group(4).lower()
        if purpose == "drawing":
            names[key] = layer
            masks.add(key)
        else:
            names[key] = f"{layer}.{purpose}"


def label(key):
    return names.get(key, "%d/%d" % key)


# Allowed layers by name or number
keys_by_name = {name: key for key, name in names.items()}
allowed = set()
for entry in filter(None, (item.strip() for item in allowed_list.split(","))):
    if entry in keys_by_name:
        allowed.add(keys_by_name[entry])
    elif re.fullmatch(r"\d+/\d+", entry):
        allowed.add(tuple(int(number) for number in entry.split("/")))
    else:
        fail(f"allowed layer {entry} is neither a layer name of the kit nor LAYER/DATATYPE")

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

layouts = []
for role, path in (("before", before), ("after", after)):
    if not os.path.isfile(path):
        fail(f"{role} file {path} does not exist")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {role} file {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} file {path} has {len(tops)} top cells instead of one")
    layouts.append(layout)
read_time = time.time() - started

if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
    fail(f"database units differ: {layouts[0].dbu} um in {before}, {layouts[1].dbu} um in {after}")
dbu = layouts[0].dbu

# Top cells
tops = [layout.top_cell() for layout in layouts]
print(f"mask diff: {before} (top {tops[0].name}) against {after} (top {tops[1].name})")
if tops[0].name != tops[1].name:
    print("mask diff: note that the top cells are named differently")

# A layer is present when any cell holds a shape on it. Labels carry no mask,
# so a layer that holds only texts in both files is listed but not compared.
geometry = pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths
present = []
drawn = set()
for layout in layouts:
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            layers[key] = index
            if next(iter(shapes.each(geometry)), None) is not None:
                drawn.add(key)
                break
    present.append(layers)

# ------------------------------------------------------------------------------
# Layer by layer XOR
# ------------------------------------------------------------------------------

store = pya.DeepShapeStore()
store.threads = threads

rows = []
faults = []
for key in sorted(set(present[0]) | set(present[1])):
    name = label(key)
    where = "%s (%d/%d)" % (name, key[0], key[1])
    area = 0.0
    polygons = 0

    # XOR of the hierarchical regions
    if key in drawn:
        regions = []
        for top, layers in zip(tops, present):
            if key in layers:
                regions.append(pya.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(pya.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            area = difference.area() * dbu * dbu
            polygons = difference.count()

    # Verdict
    if key not in present[0] or key not in present[1]:
        status = "missing in " + ("before" if key not in present[0] else "after")
        faults.append(name)
        print(f"FAIL: layer {where} is {status}")
    elif key not in drawn:
        status = "texts only"
    elif polygons == 0:
        status = "same"
    elif key in allowed:
        status = "changed"
        print(f"mask diff: layer {where} differs over {area:.4f} um2 in {polygons} polygons, allowed")
    else:
        status = "not allowed"
        faults.append(name)
        print(f"FAIL: layer {where} differs over {area:.4f} um2 in {polygons} polygons")
    rows.append((name, key, area, polygons, status))
compare_time = time.time() - started - read_time

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
with open(report, "w") as out:
    out.write(f"# Generated by checks/mask_diff.py from {before} (before) and {after} (after)\n")
    out.write(f"# Allowed layers: {', '.join(sorted(label(key) for key in allowed)) or 'none'}\n")
    out.write("layer\tgds\txor_area_um2\txor_polygons\tstatus\n")
    for name, key, area, polygons, status in rows:
        out.write(f"{name}\t{key[0]}/{key[1]}\t{area:.4f}\t{polygons}\t{status}\n")

# Summary
changed = [row[0] for row in rows if row[4] not in ("same", "texts only")]
changed_masks = [row[0] for row in rows if row[1] in masks and row[4] not in ("same", "texts only")]
print(f"mask diff: {len(drawn)} of {len(rows)} layers hold shapes and were compared, read in {read_time:.1f} s,"
      f" compared in {compare_time:.1f} s with {threads} threads")
print(f"mask diff: layers that differ: {', '.join(changed) or 'none'}")
print(f"mask diff: masks changed: {len(changed_masks)}")
print(f"mask diff: table in {report}")
print("Result: %s" % ("FAIL" if faults else "PASS"))
sys.stdout.flush()
if faults:
    sys.exit(1)

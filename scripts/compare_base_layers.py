#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers that a metal-only change may touch. every other layer is a base layer and must stay identical
ROUTING = {"mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4"}

# the flow streams the DEF's placement blockages onto 14/0, which the kit's table lacks, because its
# stream setup names that layer PLACEMENT_BLK without a number. no mask is made from it, but it is held
# like a base layer, since a placement change shows there
FLOW_LAYERS = {(14, 0): "placement.blockage"}


def kit_layers(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            continue
        names[(int(match.group(1)), int(match.group(2)))] = name.split(" - ")[0].strip()
    return names


def read_layout(path, role):
    if not os.path.isfile(path):
        sys.exit(f"MISS  {role} {path} not found")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"MISS  {role} {path} has {len(tops)} top cells, expected exactly one")
    return layout, tops[0]


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def shapes(layout, top, keys, key, store):
    if key not in keys:
        return db.Region(), db.Texts()
    polygons = db.Region(top.begin_shapes_rec(keys[key]), store)
    labels = db.Texts(top.begin_shapes_rec(keys[key]), store)
    return polygons, labels


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("revised")
parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

start = time.time()
if not os.path.isfile(arguments.layers):
    sys.exit(f"MISS  layer table {arguments.layers} not found")
names = kit_layers(arguments.layers)
names.update(FLOW_LAYERS)

reference, reference_top = read_layout(arguments.reference, "reference")
revised, revised_top = read_layout(arguments.revised, "revised")
if abs(reference.dbu - revised.dbu) > 1e-12:
    sys.exit(f"MISS  database units differ: {reference.dbu} and {revised.dbu} um")
print(f"reference {arguments.reference}, top cell {reference_top.name}")
print(f"revised   {arguments.revised}, top cell {revised_top.name}")

# deep mode keeps both hierarchies and maps the revised one into the reference's, so each boolean is
# worked out once for each cell and context and yet equals the flat result
store = db.DeepShapeStore()
store.threads = arguments.threads
reference_keys = layer_keys(reference)
revised_keys = layer_keys(revised)
square = reference.dbu * reference.dbu

failures = []
changed = []
counts = {"base": 0, "routing": 0}
for key in sorted(set(reference_keys) | set(revised_keys)):
    name = names.get(key)
    if name is None:
        kind = "unknown"
    elif name.split(".")[0] in ROUTING:
        kind = "routing"
    else:
        kind = "base"
    reference_polygons, reference_labels = shapes(reference, reference_top, reference_keys, key, store)
    revised_polygons, revised_labels = shapes(revised, revised_top, revised_keys, key, store)
    difference = reference_polygons ^ revised_polygons
    difference_count = difference.count()
    area = difference.area() * square
    # labels are compared by position only, as small boxes; their strings are not compared
    label_difference = (reference_labels.polygons(1) ^ revised_labels.polygons(1)).count()
    differs = difference_count > 0 or label_difference > 0
    if kind == "routing":
        status = "changed" if differs else "same"
        if differs:
            changed.append(name)
    else:
        status = "MISS" if differs or kind == "unknown" else "ok"
        if status == "MISS":
            failures.append(f"{name or 'unclassified'} {key[0]}/{key[1]}")
    if kind in counts:
        counts[kind] += 1
    print(f"{status:<7} {kind:<7} {name or '-':<22} {key[0]:>3}/{key[1]:<3} "
          f"polygons {reference_polygons.count():>9} {revised_polygons.count():>9}  "
          f"xor {difference_count:>7} shapes {area:>13.3f} um2  "
          f"labels {reference_labels.count():>8} {revised_labels.count():>8} moved {label_difference}", flush=True)

elapsed = time.time() - start
print(f"{counts['base']} base layers, {counts['routing']} routing layers, {len(changed)} of them changed"
      f"{(': ' + ', '.join(changed)) if changed else ''}")
if failures:
    print(f"compare_base_layers: FAIL, base layers differ or are unclassified: {', '.join(failures)} ({elapsed:.1f} s)")
    sys.exit(1)
print(f"compare_base_layers: PASS, every base layer identical ({elapsed:.1f} s)")

# ============================================================================
# fill_gds.py
# Kit's metal and active fill into a streamed GDS
# ============================================================================
#
# Run as: klayout -zz -r flow/lib/fill_gds.py -rd in_file=G -rd out_file=G
#           -rd top_cell=T -rd work_dir=D -rd kit_filler=F
#           [-rd blocked="CELL:LAYER,LAYER;..."] [-rd reserved="LAYER:X1,Y1,X2,Y2;..."]
#           [-rd inset_um=3.0] [-rd tile_um=400] [-rd threads=4] [-rd klayout=klayout]
#           [-rd topup="Activ,Metal1,..."] [-rd replace="Metal2,..."] [-rd metal_space_um=0.6]
#           [-rd reserved_columns="LAYER:FIRST:PITCH:WIDTH:COUNT;..."]

import fnmatch
import os
import shlex
import subprocess
import sys

import pya

LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
EDGE_SEAL = (39, 0)
BOUNDARY = (189, 4)
FILL, NO_FILL = 22, 23

inset_um = float(globals().get("inset_um", "3.0"))
klayout_exe = globals().get("klayout", "klayout")
topup_layers = globals().get("topup", "")
topup_script = globals().get("topup_script", "flow/lib/fill_topup.py")
metal_space_um = globals().get("metal_space_um", "0.6")
replaced_layers = globals().get("replace", "")


def fail(message):
    print(f"fill_gds: FAIL {message}")
    sys.exit(1)


def layer_of(layout, name, datatype):
    if name not in LAYERS:
        fail(f"unknown layer {name}")
    return layout.layer(LAYERS[name], datatype)


# ----------------------------------------------------------------------------
# Design and outline
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(in_file)
design = layout.cell(top_cell)
if design is None:
    fail(f"no cell {top_cell} in {in_file}")

outline = pya.Region(design.shapes(layout.layer(*BOUNDARY)))
if outline.is_empty():
    fail(f"{in_file} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
outline_box = outline.bbox()
dbu = layout.dbu
inset = int(round(inset_um / dbu))

# ----------------------------------------------------------------------------
# Markers for the scratch copies
# ----------------------------------------------------------------------------
os.makedirs(work_dir, exist_ok=True)
ring_inner = outline_box.enlarged(-inset, -inset)

# Active and poly fill only where no cell stands
cell_boxes = pya.Region()
for inst in design.each_inst():
    cell_boxes.insert(inst.bbox())
cell_boxes.merge()
for name in ("Activ", "GatPoly"):
    design.shapes(layer_of(layout, name, NO_FILL)).insert(cell_boxes)

# Layers that a macro's abstract blocks stay unfilled over it
blocked_rules = [rule for rule in globals().get("blocked", "").split(";") if rule.strip()]
for rule in blocked_rules:
    pattern, names = rule.split(":")
    boxes = pya.Region()
    for inst in design.each_inst():
        if fnmatch.fnmatch(inst.cell.name, pattern.strip()):
            boxes.insert(inst.bbox())
    if boxes.is_empty():
        fail(f"no instance of {pattern} for the rule {rule}")
    boxes.merge()
    for name in names.split(","):
        design.shapes(layer_of(layout, name.strip(), NO_FILL)).insert(boxes)
    print(f"fill_gds: {pattern} blocks {names} over {boxes.count()} areas")

# Reserved shapes are drawn as metal in the scratch copies alone, so that
# the fill keeps the kit's spacing to wiring that the level above adds.
reserved_rules = [rule for rule in globals().get("reserved", "").split(";") if rule.strip()]
for rule in reserved_rules:
    name, coords = rule.split(":")
    x1, y1, x2, y2 = (int(round(float(value) / dbu)) for value in coords.split(","))
    design.shapes(layer_of(layout, name.strip(), 0)).insert(pya.Box(x1, y1, x2, y2))
# A row of equal reserved columns over the outline's height: layer, left
# edge of the first, pitch, width and count (um)
for rule in [rule for rule in globals().get("reserved_columns", "").split(";") if rule.strip()]:
    name, first, pitch, width, count = rule.split(":")
    for column in range(int(count)):
        left = int(round((float(first) + column * float(pitch)) / dbu))
        design.shapes(layer_of(layout, name.strip(), 0)).insert(
            pya.Box(left, outline_box.bottom, left + int(round(float(width) / dbu)), outline_box.top))
        reserved_rules.append(rule)
if reserved_rules:
    print(f"fill_gds: {len(reserved_rules)} reserved shapes")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The kit's generator fills only inside a seal ring, and runs flat. Each
# tile is clipped from the design with a border of context and gets a
# temporary ring whose opening stops half a gap short of the tile's edge,
# so that fill of neighbouring tiles keeps the widest fill spacing apart.
tile = int(round(float(globals().get("tile_um", "400")) / dbu))
border = int(round(10.0 / dbu))
half_gap = int(round(1.6 / dbu))
ring_width = int(round(20.0 / dbu))
seal = layout.layer(*EDGE_SEAL)

def on_grid(value):
    grid = int(round(0.01 / dbu))
    return value // grid * grid


columns = max(1, -(-ring_inner.width() // tile))
rows = max(1, -(-ring_inner.height() // tile))
jobs = []
for column in range(columns):
    for row in range(rows):
        x1 = on_grid(ring_inner.left + column * ring_inner.width() // columns)
        x2 = on_grid(ring_inner.left + (column + 1) * ring_inner.width() // columns)
        y1 = on_grid(ring_inner.bottom + row * ring_inner.height() // rows)
        y2 = on_grid(ring_inner.bottom + (row + 1) * ring_inner.height() // rows)
        opening = pya.Box(x1 + (half_gap if column else 0), y1 + (half_gap if row else 0),
                          x2 - (half_gap if column < columns - 1 else 0), y2 - (half_gap if row < rows - 1 else 0))
        clip_index = layout.clip(design.cell_index(), pya.Box(x1, y1, x2, y2).enlarged(border, border))
        clip = layout.cell(clip_index)
        clip.name = f"fill_tile_{column}_{row}"
        outer = pya.Box(x1, y1, x2, y2).enlarged(border + ring_width, border + ring_width)
        clip.shapes(seal).insert(pya.Region(outer) - pya.Region(opening))
        scratch_in = os.path.join(work_dir, f"{clip.name}.gds")
        options = pya.SaveLayoutOptions()
        options.select_cell(clip_index)
        layout.write(scratch_in, options)
        jobs.append((clip.name, scratch_in, os.path.join(work_dir, f"{clip.name}_filled.gds"), opening))
        layout.prune_cell(clip_index, -1)
print(f"fill_gds: {len(jobs)} tiles of up to {tile * dbu:.0f} um")

# ----------------------------------------------------------------------------
# Kit's generator on each tile
# ----------------------------------------------------------------------------
env = dict(os.environ)
env.setdefault("PDK", "ihp-sg13g2")
env.setdefault("KLAYOUT_PATH", os.path.join(env["PDK_ROOT"], env["PDK"], "libs.tech", "klayout"))
parallel = int(globals().get("threads", "4"))
running = []
failed = []


def finish(entry):
    name, process, log, output = entry
    status = process.wait()
    log.close()
    if status != 0 or not os.path.exists(output):
        failed.append(f"{name} (status {status})")


for name, scratch_in, scratch_out, opening in jobs:
    if len(running) >= parallel:
        finish(running.pop(0))
    log = open(os.path.join(work_dir, f"{name}.log"), "w")
    kit_output = scratch_out.replace("_filled.gds", "_kit.gds") if topup_layers else scratch_out
    command = [klayout_exe, "-n", "sg13g2", "-zz", "-r", kit_filler, "-rd", f"output_file={kit_output}", scratch_in]
    command = " ".join(shlex.quote(word) for word in command)
    if topup_layers:
        second = [klayout_exe, "-zz", "-r", topup_script, "-rd", f"in_file={kit_output}", "-rd", f"out_file={scratch_out}",
                  "-rd", f"top_cell={name}", "-rd", f"layers={topup_layers}", "-rd", f"metal_space_um={metal_space_um}",
                  "-rd", f"replace={replaced_layers}"]
        command += " && " + " ".join(shlex.quote(word) for word in second)
    process = subprocess.Popen(["bash", "-c", command], stdout=log, stderr=subprocess.STDOUT, env=env)
    running.append((name, process, log, scratch_out))
for entry in running:
    finish(entry)
if failed:
    fail(f"the kit's generator stopped on {len(failed)} tiles, first {failed[0]}; see {work_dir}")

# ----------------------------------------------------------------------------
# Fill shapes into the design's own top cell
# ----------------------------------------------------------------------------
result = pya.Layout()
result.read(in_file)
result_top = result.cell(top_cell)
collected = {name: pya.Region() for name in LAYERS}
for name, scratch_in, scratch_out, opening in jobs:
    filled = pya.Layout()
    filled.read(scratch_out)
    filled_top = filled.cell(name)
    if filled_top is None:
        fail(f"no cell {name} in {scratch_out}")
    for inst in list(filled_top.each_inst()):
        if not inst.cell.name.endswith("_FILL_CELL"):
            inst.delete()
    for layer_name, number in LAYERS.items():
        source = filled.find_layer(number, FILL)
        if source is None:
            continue
        shapes = pya.Region(filled_top.begin_shapes_rec(source))
        outside = shapes - pya.Region(opening)
        if not outside.is_empty():
            fail(f"{outside.count()} {layer_name} fill shapes outside the opening of {name}")
        collected[layer_name] += shapes

summary = []
for layer_name, number in LAYERS.items():
    shapes = collected[layer_name]
    grid = int(round(0.005 / dbu))
    off_grid = [polygon for polygon in shapes.each()
                if any(point.x % grid or point.y % grid for point in polygon.each_point_hull())]
    if off_grid:
        fail(f"{len(off_grid)} {layer_name} fill shapes off the 5 nm grid, first at {off_grid[0].bbox().to_dtype(dbu)}")
    result_top.shapes(result.layer(number, FILL)).insert(shapes)
    summary.append(f"{layer_name} {shapes.count()} shapes {shapes.area() * dbu * dbu:.0f} um2")

result.write(out_file)
print("fill_gds: " + ", ".join(summary))
print(f"fill_gds: {top_cell} written to {out_file}")

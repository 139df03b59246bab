#!/usr/bin/env python3
# ============================================================================
# layout_picture.py
# Small picture of the routed block from its GDS
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import numpy
import klayout.db as db
import klayout.lay as lay

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = ["M8", "M9"]
PIN_LAYERS = ["M5", "M6", "M7"]

BACKGROUND = (20, 24, 31)
DIE = (34, 40, 50)
CELLS = (44, 104, 74)
MACRO = (58, 104, 170)
MACRO_EDGE = (170, 200, 245)
ROUTING = (235, 235, 225)
STRAP_COLOURS = {"M8": (228, 182, 64), "M9": (232, 108, 60)}
PIN_COLOURS = {"M5": (70, 210, 225), "M6": (235, 95, 210), "M7": (150, 230, 110)}
OUTLINE = (200, 205, 215)


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_layer_map(lyt_path):
    # The .lyt holds the LEF/DEF layer map as layer_map('NAME : L/D';...)
    text = Path(lyt_path).read_text()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        fail(f"no layer map in {lyt_path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size[1]), float(size[2]))
    if not sizes:
        fail(f"no macro in {', '.join(lef_paths)}")
    return sizes


class Canvas:
    def __init__(self, die, pixel, margin):
        self.pixel = pixel
        self.margin = margin
        self.nx = int(round(die.width() / pixel)) + 2 * margin
        self.ny = int(round(die.height() / pixel)) + 2 * margin
        self.origin = db.Point(die.left - margin * pixel, die.bottom - margin * pixel)
        self.image = numpy.empty((self.ny, self.nx, 3))
        self.image[:] = BACKGROUND

    def coverage(self, region):
        step = db.Vector(self.pixel, self.pixel)
        area = numpy.array(region.rasterize(self.origin, step, step, self.nx, self.ny))
        return numpy.flipud(area) / float(self.pixel * self.pixel)

    def paint(self, region, colour, alpha=1.0):
        weight = numpy.clip(self.coverage(region) * alpha, 0.0, 1.0)[:, :, None]
        self.image = self.image * (1.0 - weight) + numpy.array(colour) * weight

    def write(self, path):
        pixels = numpy.clip(numpy.round(self.image), 0, 255).astype(numpy.uint32)
        colours = (0xFF000000 | (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]).tolist()
        buffer = lay.PixelBuffer(self.nx, self.ny)
        for y, line in enumerate(colours):
            for x, colour in enumerate(line):
                buffer.set_pixel(x, y, colour)
        buffer.write_png(str(path))


def shapes_of(layout, cell, layer_map, name, recursive=False):
    index = layout.find_layer(*layer_map[name])
    if index is None:
        fail(f"the GDS has no layer {name} ({layer_map[name][0]}/{layer_map[name][1]})")
    region = db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))
    if region.is_empty():
        fail(f"layer {name} ({layer_map[name][0]}/{layer_map[name][1]}) holds no shape")
    return region


def main():
    parser = argparse.ArgumentParser(description="Draw the routed block: macros, cell rows, M8 and M9 straps, edge pins.")
    parser.add_argument("gds", help="final GDS of the block")
    parser.add_argument("--layer-map", required=True, help="the platform's .lyt with the LEF/DEF layer map")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of a macro that the GDS leaves empty")
    parser.add_argument("--height", type=int, default=540, help="picture height in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in [args.gds, args.layer_map] + args.macro_lef:
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    layer_map = read_layer_map(args.layer_map)
    needed = ["DIEAREA", "BOUNDARY"] + ROUTING_LAYERS + STRAP_LAYERS + [f"{name}.PIN" for name in PIN_LAYERS]
    missing = [name for name in needed if name not in layer_map]
    if missing:
        fail(f"{args.layer_map} maps no {', '.join(missing)}")
    macro_sizes = read_macro_sizes(args.macro_lef)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # ------------------------------------------------------------ outline
    die = shapes_of(layout, top, layer_map, "DIEAREA").bbox()
    margin = 14
    pixel = int(round(die.height() / (args.height - 2 * margin)))
    canvas = Canvas(die, pixel, margin)
    canvas.paint(db.Region(die), DIE)

    # ------------------------------------------------------------ cell rows
    # Every cell of the kit carries its boundary, so the merged boundaries
    # are the rows that cells and fillers occupy.
    canvas.paint(shapes_of(layout, top, layer_map, "BOUNDARY", recursive=True), CELLS)

    # ------------------------------------------------------------ macros
    # The SRAMs have no layout in the kit and stay empty in the GDS, so their
    # outlines come from the LEF sizes at the placed transformations.
    macros = db.Region()
    for instance in top.each_inst():
        size = macro_sizes.get(instance.cell.name)
        if size is None:
            continue
        outline = db.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu)))
        macros.insert(outline.transformed(instance.trans))
    if macros.is_empty():
        fail(f"no instance of {', '.join(sorted(macro_sizes))} in {args.gds}")
    canvas.paint(macros, MACRO)
    canvas.paint(macros - macros.sized(-pixel), MACRO_EDGE)

    # ------------------------------------------------------------ routing, faint
    density = numpy.zeros((canvas.ny, canvas.nx))
    for name in ROUTING_LAYERS:
        density += numpy.clip(canvas.coverage(shapes_of(layout, top, layer_map, name)), 0.0, 1.0)
    weight = numpy.clip(density / len(ROUTING_LAYERS) * 0.9, 0.0, 0.35)[:, :, None]
    canvas.image = canvas.image * (1.0 - weight) + numpy.array(ROUTING) * weight

    # ------------------------------------------------------------ supply straps
    # At this scale the straps of both nets stand under 6 pixels apart and
    # would fill the die, so each is drawn as a line of one pixel along its
    # centre.
    for name in STRAP_LAYERS:
        lines = db.Region()
        for strap in shapes_of(layout, top, layer_map, name).each():
            box = strap.bbox()
            centre = box.center()
            if box.height() > box.width():
                lines.insert(db.Box(centre.x - pixel // 2, box.bottom, centre.x + pixel // 2, box.top))
            else:
                lines.insert(db.Box(box.left, centre.y - pixel // 2, box.right, centre.y + pixel // 2))
        canvas.paint(lines, STRAP_COLOURS[name], alpha=0.5)

    # ------------------------------------------------------------ die edge and pins
    canvas.paint(db.Region(die) - db.Region(die).sized(-pixel), OUTLINE)

    # Each pin becomes a tick of one pixel outside its edge. M7 ticks stand
    # further out than M5 and M6, so that the alternating layers of an edge
    # stay apart.
    tick = 4 * pixel
    half = pixel // 2
    for name in PIN_LAYERS:
        lane = 2 * pixel if name != "M7" else 7 * pixel
        ticks = db.Region()
        for box in shapes_of(layout, top, layer_map, f"{name}.PIN").each():
            box = box.bbox()
            middle_x = (box.left + box.right) // 2
            middle_y = (box.bottom + box.top) // 2
            if box.left <= die.left:
                ticks.insert(db.Box(die.left - lane - tick, middle_y - half, die.left - lane, middle_y + half))
            elif box.right >= die.right:
                ticks.insert(db.Box(die.right + lane, middle_y - half, die.right + lane + tick, middle_y + half))
            elif box.bottom <= die.bottom:
                ticks.insert(db.Box(middle_x - half, die.bottom - lane - tick, middle_x + half, die.bottom - lane))
            elif box.top >= die.top:
                ticks.insert(db.Box(middle_x - half, die.top + lane, middle_x + half, die.top + lane + tick))
            else:
                fail(f"{name} pin at {box.center()} lies on no edge")
        canvas.paint(ticks, PIN_COLOURS[name])

    canvas.write(args.output)
    print(f"layout_picture: {canvas.nx} x {canvas.ny} pixels, {pixel * dbu:.3f} um a pixel, "
          f"{macros.count()} macros, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

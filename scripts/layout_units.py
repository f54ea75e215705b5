# Unit picture of the routed top level

# doc/layout.png is drawn by this script from the final DEF of run
# release-5, with `make readme-pictures PICTURE_LAYOUT=DIR`, where DIR is
# that run's layout folder. It runs in KLayout's application (klayout -z
# -rd def_file=... -rd lef_files=... -rd out=...) and not in the klayout
# Python module, because the module's own font has capitals only and the
# lettering needs Qt.
#
# It exits 1 when the DEF is missing, when a cell group matches no cell and
# when a cell falls in no group. Each was seen once on release-3: a misspelt
# DEF name (finel.def), an added unit u_scrubber ("no cell matches
# u_scrubber.") and u_walker spelt u_walkr, whose first cell then fell in no
# group.

import os
import re
import sys

import pya


# Cell groups by instance name prefix, drawn in this order, so that the
# units lie on top of the repair and unnamed cells
UNITS = [
    ("u_ingress", ["u_ingress."], "#1f77b4"),
    ("u_remap", ["u_remap."], "#ff7f0e"),
    ("u_hold_check", ["u_hold_check."], "#2ca02c"),
    ("u_hold_buffer", ["u_hold_buffer."], "#d62728"),
    ("u_dispatch", ["u_dispatch."], "#9467bd"),
    ("u_response_merge", ["u_response_merge."], "#17becf"),
    ("u_walker", ["u_walker."], "#e377c2"),
    ("u_register_block", ["u_register_block."], "#8c6d31"),
]
OTHERS = [
    ("unnamed logic", ["_"], "#d4d4d4"),
    ("repair cells", ["rebuffer", "hold", "input", "output", "max_length", "load_slew",
                      "remap"], "#a8a8a8"),
    ("port flops, syncs, scan delay",
     ["u_core_reset_sync.", "u_reg_reset_sync.", "scan_delay_", "core_req_credit",
      "rate_current", "rate_busy", "flush_done", "flush_abort", "drain_busy"], "#f0c000"),
    ("clock tree and gates", ["clkbuf_", "clock_eco_", "clockgate$", "u_core_clock_mux.",
                              "u_reg_clock_mux."], "#000000"),
]
PHYSICAL = ("FILLER", "TAPCELL")

# Pin groups by name, and the colours of their ticks
PINS = [
    ("fabric", re.compile(r"^(fab_|rst_core_n)"), "#008080"),
    ("register", re.compile(r"^(reg_|rst_reg_n)"), "#d05800"),
    ("scan", re.compile(r"^(scan_|test_mode)"), "#909090"),
    ("stack", re.compile(r"^(stk\d_|rst_stk_n_)"), "#1a3a8a"),
    ("clock", re.compile(r"^clk_"), "#e00000"),
]

DIE_FILL = "#f4f4ee"
PARTITION_FILL = "#dde6f0"
SRAM_FILL = "#4a4a6a"


def fail(message):
    # Exit with a number: KLayout ends with 0 on sys.exit("text")
    print(f"error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def placement(words, units):
    place = [word for word in ("PLACED", "FIXED") if word in words]
    if not place:
        return None
    at = words.index(place[0])
    return float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]


def read_def(path):
    die = []
    components = []
    pins = []
    units = 1000.0
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif section == "COMPONENTS" and words[0] == "-":
                place = placement(words, units)
                if place:
                    components.append((words[1].replace("\\", ""), words[2]) + place)
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                place = placement(words, units)
                if place and pin:
                    pins.append((pin,) + place[:2])
                    pin = None
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return die, components, pins


def footprint(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.labels = []

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def label(self, text, x, y, size, anchor="left", upright=False, colour="#000000"):
        self.labels.append((text, x, y, size, anchor, upright, colour))

    def save(self, path, area, width):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, line in self.layers:
            info = self.layout.get_info(layer)
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        image = view.get_image_with_options(width, height, 0, 3, 0, area, False)
        image = image.convertToFormat(pya.QImage.Format_ARGB32)

        # Letter the picture in pixels, sizes given in microns
        scale = width / area.width()
        painter = pya.QPainter(image)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        flags = {"left": pya.Qt.AlignLeft, "centre": pya.Qt.AlignHCenter,
                 "right": pya.Qt.AlignRight}
        for text, x, y, size, anchor, upright, colour in self.labels:
            font = pya.QFont("DejaVu Sans")
            font.setPixelSize(max(1, round(size * scale)))
            painter.setFont(font)
            painter.setPen(pya.QColor(colour))
            painter.save()
            painter.translate((x - area.left) * scale, (area.top - y) * scale)
            if upright:
                painter.rotate(-90)
            span = 4000
            offset = {"left": 0, "centre": -span / 2, "right": -span}[anchor]
            box = pya.QRectF(offset, -span / 2, span, span)
            painter.drawText(box, flags[anchor].to_i() | pya.Qt.AlignVCenter.to_i(), text)
            painter.restore()
        painter.end()
        if not image.save(path):
            fail(f"can't write {path}")


def main():
    def_file = globals().get("def_file", "")
    lef_files = globals().get("lef_files", "").split()
    out = globals().get("out")
    width = int(globals().get("width", 1800))
    if not out:
        fail("no picture named (-rd out=PNG)")
    if not os.path.isfile(def_file):
        fail(f"no DEF at {def_file!r}")

    # Read the views and the placement
    print(f"Reading {def_file}", flush=True)
    sizes = read_sizes(lef_files)
    die, components, pins = read_def(def_file)
    if not die or not components:
        fail(f"no die area or components in {def_file}")
    print(f"{len(components)} components and {len(pins)} pins", flush=True)

    # Sort the cells into groups, by the first prefix that matches
    groups = UNITS + OTHERS
    cells = {name: [] for name, _, _ in groups}
    partitions = []
    srams = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        box = footprint(sizes[master], x, y, orient)
        if master.startswith(("fakeram", "fakeregfile")):
            srams.append((name, box))
        elif master.startswith(PHYSICAL):
            continue
        elif re.match(r"^u_port\d+$", name):
            partitions.append((name, box))
        else:
            group = next((group for group, prefixes, _ in groups
                          if name.startswith(tuple(prefixes))), None)
            if group is None:
                fail(f"{name} ({master}) is in no cell group")
            cells[group].append(box)
    for group, prefixes, _ in groups:
        print(f"  {group:30s} {len(cells[group]):6d} cells", flush=True)
    empty = [" ".join(prefixes) for group, prefixes, _ in groups if not cells[group]]
    if empty:
        fail("no cell matches " + ", ".join(empty))
    if not partitions or not srams:
        fail(f"{len(partitions)} partitions and {len(srams)} SRAMs found")
    print(f"  {'partitions':30s} {len(partitions):6d}")
    print(f"  {'SRAMs':30s} {len(srams):6d}", flush=True)

    picture = Picture()
    size = 9.5

    # Draw the die, then the cells by group
    left = min(x for x, _ in die)
    bottom = min(y for _, y in die)
    right = max(x for x, _ in die)
    top = max(y for _, y in die)
    outline = picture.layer(DIE_FILL, "#505050", 2)
    picture.top.shapes(outline).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in die]))
    swatches = {}
    for group, _, colour in OTHERS + UNITS:
        swatches[group] = picture.layer(colour)
        for box in cells[group]:
            picture.box(swatches[group], box)

    # Draw the partitions and the SRAMs as labelled blocks
    block = picture.layer(PARTITION_FILL, "#2f4f6f", 2)
    for name, box in partitions:
        picture.box(block, box)
        picture.label(name, box.center().x, box.center().y + 7, size * 1.1, "centre")
        picture.label("ssu_port", box.center().x, box.center().y - 7, size * 0.9, "centre",
                      colour="#404040")
    sram = picture.layer(SRAM_FILL, "#000000", 1)
    for name, box in srams:
        picture.box(sram, box)
        short = name.split(".")[-2].replace("u_", "").replace("_ram", "")
        upright = box.height() > box.width()
        across = min(box.width(), box.height())
        along = max(box.width(), box.height())
        font = min(size * 0.8, 0.7 * across)
        text = f"{short} RAM" if 0.65 * font * (len(short) + 4) < 0.9 * along else short
        picture.label(text, box.center().x, box.center().y, font, "centre", upright, "#ffffff")

    # Mark every pin with a tick outside its edge, clocks longer and wider
    notch_x = min(x for x, y in die if left < x < right)
    notch_y = min(y for x, y in die if bottom < y < top)
    ticks = {group: picture.layer(colour) for group, _, colour in PINS}
    places = {group: [] for group, _, _ in PINS}
    for name, x, y in pins:
        group = next((group for group, pattern, _ in PINS if pattern.match(name)), None)
        if group is None:
            continue
        places[group].append((name, x, y))
        reach = 7.0 if group == "clock" else 4.5
        half = 0.7 if group == "clock" else 0.25
        if abs(y - bottom) < 0.5:
            tick = pya.DBox(x - half, bottom - reach, x + half, bottom)
        elif abs(x - left) < 0.5:
            tick = pya.DBox(left - reach, y - half, left, y + half)
        elif abs(y - top) < 0.5:
            tick = pya.DBox(x - half, top, x + half, top + reach)
        elif abs(x - right) < 0.5:
            tick = pya.DBox(right, y - half, right + reach, y + half)
        elif abs(y - notch_y) < 0.5:
            tick = pya.DBox(x - half, notch_y, x + half, notch_y + reach)
        else:
            tick = pya.DBox(notch_x, y - half, notch_x + reach, y + half)
        picture.box(ticks[group], tick)
    for group, found in places.items():
        print(f"  {group + ' pins':30s} {len(found):6d}", flush=True)
        if not found:
            fail(f"no pin in the {group} group")

    # Name the pin sides
    floor = [x for _, x, y in places["fabric"] if abs(y - notch_y) < 0.5]
    wall = [y for _, x, y in places["fabric"] if abs(x - notch_x) < 0.5]
    picture.label("fabric pins", (min(floor) + max(floor)) / 2 + 10, notch_y + 10, size, "centre",
                  colour=PINS[0][2])
    picture.label("fabric pins", notch_x + 10, (min(wall) + max(wall)) / 2, size, "centre", True,
                  PINS[0][2])
    clock_core = next((x, y) for name, x, y in places["clock"] if name == "clk_core")
    picture.label("clk_core", clock_core[0] + 4, notch_y + 10, size * 0.8, colour=PINS[4][2])
    register = [y for _, _, y in places["register"]]
    scan = [y for _, _, y in places["scan"]]
    picture.label("register pins", left - 11, max(register) - 6, size * 0.9, "centre", True,
                  PINS[1][2])
    picture.label("scan pins", left - 11, min(scan) - 26, size * 0.9, "centre", True, PINS[2][2])
    picture.label("stack pins of each port, with its clk_stk clocks", (left + right) / 2,
                  bottom - 13, size, "centre", colour=PINS[3][2])

    # Draw the legend in the notch
    legend = [(group, swatches[group]) for group, _, _ in UNITS + OTHERS[::-1]]
    legend.append(("SRAM", sram))
    legend.append(("clock pin", ticks["clock"]))
    row = 11.5
    for column, x in enumerate((notch_x + 108, notch_x + 250)):
        y = top - 8
        for text, layer in legend[column * 7:column * 7 + 7]:
            picture.box(layer, pya.DBox(x, y - size / 2, x + size * 1.4, y + size / 2))
            picture.label(text, x + size * 1.4 + 3, y, size * 0.95)
            y -= row

    # Draw a scale bar under the legend
    bar = picture.layer("#000000")
    bar_y = notch_y + 6
    picture.box(bar, pya.DBox(right - 110, bar_y, right - 10, bar_y + 1.2))
    picture.box(bar, pya.DBox(right - 110, bar_y - 2, right - 109.2, bar_y + 3.2))
    picture.box(bar, pya.DBox(right - 10.8, bar_y - 2, right - 10, bar_y + 3.2))
    picture.label("100 µm", right - 60, bar_y + 6.5, size * 0.9, "centre")

    # Save with a margin for the pin names
    area = pya.DBox(left - 20, bottom - 22, right + 4, top + 4)
    print(f"Writing {out}", flush=True)
    picture.save(out, area, width)
    print(f"Wrote {out}")


main()

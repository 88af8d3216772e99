# ============================================================================
# picture_units.py : picture of a placed DEF, each unit's cells in a colour
# ============================================================================
#
# picture_units.py --def DEF --lef LEF [--lef LEF ...] -o PNG [--width PIXELS]
#
# Cells are drawn as their outlines from the LEF sizes, coloured by the first
# level of their instance names (u_walk, u_cache, ...). Cells that the layout
# stages added outside any unit (port, repair and clock buffers, ties) are
# grey, taps dark grey and memory macros white. Each group's cell count is
# printed. Run with the Python that has the klayout module.

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Unit, colour (RGB)
UNITS = [
    ("u_walk", 0xE8554E),
    ("u_cache", 0x4CAF50),
    ("u_zero", 0xFFC107),
    ("u_rsp", 0xB05CD6),
    ("u_axi", 0x4A7BE8),
    ("u_front", 0x26C6DA),
    ("u_pass", 0xFF8A3D),
]
OTHER = 0x9E9E9E
TAPS = 0x505050
MACRO = 0xFFFFFF

ROTATED = {"E", "W", "FE", "FW"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units_per_um = None
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if not match:
                    sys.exit(f"picture_units: component line not understood: {line.strip()}")
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units_per_um is None or die is None or not components:
        sys.exit(f"picture_units: {path} has no units, die area or placed components")
    return units_per_um, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units_per_um, die, components = read_def(args.def_file)

    layout = kdb.Layout()
    layout.dbu = 1.0 / units_per_um
    top = layout.create_cell("placed")
    colours = {}

    def layer_of(name, colour):
        if name not in colours:
            colours[name] = (layout.layer(len(colours) + 1, 0), colour)
        return colours[name][0]

    outline = layer_of("die", 0x808080)
    top.shapes(outline).insert(kdb.Box(*die))

    missing = set()
    counts = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        box = kdb.Box(x, y, x + round(width * units_per_um), y + round(height * units_per_um))
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith("fakeram"):
            group, colour = "macro", MACRO
        elif master.startswith("TAPCELL"):
            group, colour = "taps", TAPS
        else:
            unit = name.split(".")[0].split("/")[0]
            colour = dict(UNITS).get(unit)
            group = unit if colour is not None else "other"
            colour = colour if colour is not None else OTHER
        counts[group] = counts.get(group, 0) + 1
        top.shapes(layer_of(group, colour)).insert(box)
    if missing:
        sys.exit(f"picture_units: no LEF size for {', '.join(sorted(missing))}")

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (layer, colour) in colours.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name == "die" else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(kdb.DBox(*(v / units_per_um for v in die)).enlarged(2.0))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    for group in sorted(counts):
        print(f"{group:10s} {counts[group]:7d}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Hand-off layout check

import argparse
import re
import sys

import klayout.db


def fail(message):
    print(f"check: FAIL {message}")
    sys.exit(1)


def lef_size(path):
    with open(path) as file:
        text = file.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} complete macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.MULTILINE)
    if not size:
        fail(f"{path} gives {name} no SIZE")
    return name, float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef", help="abstract of the top cell")
    parser.add_argument("--macro", action="append", default=[], help="abstract of a macro merged into the layout")
    parser.add_argument("--empty", action="append", default=[], help="cell that may have no shapes")
    arguments = parser.parse_args()

    # Read the layout
    layout = klayout.db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"KLayout cannot read {arguments.gds}: {error}")
    cells = {cell.name: cell for cell in layout.each_cell()}
    print(f"check: {arguments.gds} has {len(cells)} cells at {layout.dbu} um")

    # Compare the top cell with its abstract
    design, width, height = lef_size(arguments.lef)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{arguments.gds} has top cells {tops}, expected {design}")
    box = cells[design].dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.right - width) > layout.dbu or abs(box.top - height) > layout.dbu:
        fail(f"{design} spans {box} in the layout, its abstract 0,0 to {width},{height}")
    print(f"check: {design} spans {box.width()} x {box.height()} um as its abstract")

    # Compare each merged macro with its abstract
    for lef in arguments.macro:
        name, width, height = lef_size(lef)
        if name not in cells:
            fail(f"{arguments.gds} has no cell {name}")
        box = cells[name].dbbox()
        if abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
            fail(f"{name} is {box.width()} x {box.height()} um in the layout, {width} x {height} in {lef}")
        print(f"check: {name} is {box.width()} x {box.height()} um as its abstract")

    # Only the listed cells may be empty
    empty = sorted(name for name, cell in cells.items() if cell.is_empty())
    unexpected = [name for name in empty if name not in arguments.empty]
    if unexpected:
        fail(f"{arguments.gds} has empty cells {unexpected}")
    print(f"check: {design} layout passes, empty cells {empty}")


main()

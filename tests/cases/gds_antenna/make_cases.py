# GDS antenna test layouts

import os
import sys

import klayout.db as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "met3_pin": (70, 16), "via3": (70, 44), "met4": (71, 20),
}


def add(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


# Draw a gate of 0.15 x 0.5 um with its pad stacked up to met2
def gate_cell(layout):
    cell = layout.create_cell("gate_stack")
    add(layout, cell, "diff", 0.0, 0.0, 1.0, 0.5)
    add(layout, cell, "poly", 0.425, -0.2, 0.575, 0.9)
    add(layout, cell, "poly", 0.35, 0.9, 0.65, 1.25)
    add(layout, cell, "licon", 0.415, 0.99, 0.585, 1.16)
    add(layout, cell, "li1", 0.33, 0.93, 0.67, 1.22)
    add(layout, cell, "mcon", 0.415, 0.99, 0.585, 1.16)
    add(layout, cell, "met1", 0.3, 0.9, 0.7, 1.25)
    add(layout, cell, "via", 0.425, 1.0, 0.575, 1.15)
    add(layout, cell, "met2", 0.3, 0.9, 0.7, 1.25)
    add(layout, cell, "via2", 0.4, 0.975, 0.6, 1.175)
    return cell


# Draw a diode of 0.6 x 0.6 um left of the gate with its pad on met1
def diode_cell(layout):
    cell = layout.create_cell("diode")
    add(layout, cell, "diff", -3.6, 0.75, -3.0, 1.35)
    add(layout, cell, "licon", -3.385, 0.965, -3.215, 1.135)
    add(layout, cell, "li1", -3.45, 0.9, -3.15, 1.2)
    add(layout, cell, "mcon", -3.385, 0.965, -3.215, 1.135)
    add(layout, cell, "met1", -3.5, 0.85, -3.1, 1.25)
    return cell


def new_case(name):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    return layout, top


def place(top, cell):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))


# Write the four cases
def main(folder):
    os.makedirs(folder, exist_ok=True)

    # a: gate with a 100 um met3 wire and no diffusion
    layout, top = new_case("gate_wire")
    place(top, gate_cell(layout))
    add(layout, top, "met3", 0.2, 0.9, 100.2, 1.2)
    layout.write(os.path.join(folder, "gate_wire.gds"))

    # b: the same with a diode joined on met1
    layout, top = new_case("diode_on_met1")
    place(top, gate_cell(layout))
    place(top, diode_cell(layout))
    add(layout, top, "met3", 0.2, 0.9, 100.2, 1.2)
    add(layout, top, "met1", -3.2, 0.95, 0.4, 1.15)
    layout.write(os.path.join(folder, "diode_on_met1.gds"))

    # c: the same diode joined only through met4
    layout, top = new_case("diode_on_met4")
    place(top, gate_cell(layout))
    place(top, diode_cell(layout))
    add(layout, top, "met3", 0.2, 0.9, 100.2, 1.2)
    add(layout, top, "via3", 0.3, 0.95, 0.5, 1.15)
    add(layout, top, "met4", -3.5, 0.85, 0.6, 1.25)
    add(layout, top, "via3", -3.4, 0.95, -3.2, 1.15)
    add(layout, top, "met3", -3.5, 0.85, -3.1, 1.25)
    add(layout, top, "via2", -3.4, 0.95, -3.2, 1.15)
    add(layout, top, "met2", -3.5, 0.85, -3.1, 1.25)
    add(layout, top, "via", -3.375, 0.975, -3.225, 1.125)
    layout.write(os.path.join(folder, "diode_on_met4.gds"))

    # d: block whose met3 stub reaches the top wire only through its pin shape
    layout, top = new_case("pin_only")
    block = layout.create_cell("block")
    place(block, gate_cell(layout))
    add(layout, block, "met3", 0.2, 0.9, 2.0, 1.2)
    add(layout, block, "met3_pin", 1.8, 0.9, 2.2, 1.2)
    place(top, block)
    add(layout, top, "met3", 2.1, 0.9, 100.2, 1.2)
    layout.write(os.path.join(folder, "pin_only.gds"))

    print(f"gds antenna cases: wrote 4 layouts to {folder}")


if __name__ == "__main__":
    main(sys.argv[1])

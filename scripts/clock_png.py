# Clock tree picture
#
# Run as: openroad -python -exit scripts/clock_png.py DATABASE PICTURE [WIDTH]

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_png import canvas, write_png  # noqa: E402

MACRO_COLOUR = (200, 200, 200)
REGISTER_COLOUR = (225, 225, 225)
PORT_COLOUR = (220, 0, 0)

# Wire colours by the name of the driving cell, first match wins
WIRES = (
    ("clk_trunk_lane", (213, 94, 0), 2),
    ("clk_lane_", (213, 94, 0), 2),
    ("clk_trunk_", (0, 0, 0), 2),
    ("clk_top_tap", (0, 114, 178), 1),
    ("clk_gate_driver", (0, 114, 178), 1),
)
CELLS = (
    ("clk_trunk_", (0, 0, 0), 3),
    ("clk_lane_", (213, 94, 0), 3),
    ("clk_top_tap", (0, 114, 178), 2),
    ("clk_delay_", (0, 158, 115), 1),
    ("clk_eco_delay", (0, 158, 115), 1),
)


def style(name, table):
    for prefix, colour, size in table:
        if name.startswith(prefix):
            return colour, size
    return None


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

    # Read the database
    store, block, die, scale, pixels = canvas(database, width)
    height = pixels.shape[0]

    def point(x, y):
        column = min(width - 1, max(0, int((x - die.xMin()) * scale)))
        row = min(height - 1, max(0, height - 1 - int((y - die.yMin()) * scale)))
        return column, row

    def box(x, y, size, colour):
        column, row = point(x, y)
        pixels[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour

    def wire(start, end, colour, thickness):
        # Draw an L: along x at the driver's height, then along y at the load's x
        (x0, y0), (x1, y1) = point(*start), point(*end)
        low, high = sorted((x0, x1))
        pixels[max(0, y0 - thickness + 1):y0 + thickness, low:high + 1] = colour
        low, high = sorted((y0, y1))
        pixels[low:high + 1, max(0, x1 - thickness + 1):x1 + thickness] = colour

    # Paint macros and registers
    drawn = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        bounds = inst.getBBox()
        if master.isBlock():
            left, top = point(bounds.xMin(), bounds.yMax())
            right, bottom = point(bounds.xMax(), bounds.yMin())
            pixels[top:bottom + 1, left:right + 1] = MACRO_COLOUR
        elif master.isSequential():
            column, row = point((bounds.xMin() + bounds.xMax()) // 2, (bounds.yMin() + bounds.yMax()) // 2)
            pixels[row, column] = REGISTER_COLOUR

    # Draw each clock net from its driver to its loads
    for net in block.getNets():
        driver = None
        loads = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                continue
            if iterm.isOutputSignal():
                driver = (iterm.getInst().getName(), (x, y))
            else:
                loads.append((x, y))
        if driver is None:
            continue
        chosen = style(driver[0], WIRES)
        if chosen is None:
            continue
        for load in loads:
            wire(driver[1], load, *chosen)
            drawn += 1

    # Mark the tree's cells and the clock port
    for inst in block.getInsts():
        chosen = style(inst.getName(), CELLS)
        if chosen:
            bounds = inst.getBBox()
            box((bounds.xMin() + bounds.xMax()) // 2, (bounds.yMin() + bounds.yMax()) // 2, chosen[1], chosen[0])
    port = block.findBTerm("core_clk")
    if port is not None:
        bounds = port.getBBox()
        box((bounds.xMin() + bounds.xMax()) // 2, (bounds.yMin() + bounds.yMax()) // 2, 4, PORT_COLOUR)

    # Outline the die
    pixels[0, :] = (0, 0, 0)
    pixels[-1, :] = (0, 0, 0)
    pixels[:, 0] = (0, 0, 0)
    pixels[:, -1] = (0, 0, 0)
    write_png(picture, pixels)
    print(f"Clock picture: {picture}, {width} x {height} pixels, {drawn} clock wires")
    if drawn == 0:
        print("Clock picture: FAIL: no clock wire of the tree found")
        sys.exit(1)


if __name__ == "__main__":
    main()

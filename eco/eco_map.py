#!/usr/bin/env python3
"""Map of the ECOs: the die, the macros, the new cells by kind and the removed compares.

Reads the last ECO's final DEF, release 1.2's DEF, the step-limit ECO's change list and the macros'
LEF, and writes an ImageMagick draw file, which eco.mk turns into a PNG. Step-limit patch logic is blue,
register bits red, scan inverters and link buffers orange, repair buffers green, NaN patch logic
purple, and a removed compare is a black cross.
"""

import re
import sys

final_def, start_def, change_list, output = sys.argv[1:5]
macro_lefs = sys.argv[5:]
SCALE = 2.0  # pixels per um
MARGIN = 10


def components(path):
    units, die, cells = 1000, None, {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units)
    return die, cells


die, final_cells = components(final_def)
_, start_cells = components(start_def)
removed = [line.split()[1] for line in open(change_list) if line.startswith("removed ")]
if not removed or not any(name.startswith("step_limit_") for name in final_cells):
    sys.exit("error: no ECO cells found")

sizes = {}
for lef in macro_lefs:
    macro = None
    for line in open(lef):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif fields[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(fields[1]), float(fields[3]))
height = die[1] * SCALE + 2 * MARGIN


def point(x, y):
    return MARGIN + x * SCALE, height - MARGIN - y * SCALE


draw = ["stroke-width 1", "fill none", "stroke gray60"]
x0, y0 = point(0, 0)
x1, y1 = point(*die)
draw.append(f"rectangle {x0:.1f},{y1:.1f} {x1:.1f},{y0:.1f}")
draw += ["fill gray85", "stroke gray40"]
for name, (master, x, y) in final_cells.items():
    if master in sizes:
        width, tall = sizes[master]
        left, top = point(x, y + tall)
        right, bottom = point(x + width, y)
        draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")

kinds = [("step_limit_scan", "orange"), ("u_intake.limit_minus_one_q", "red"), ("step_limit_", "blue"),
         ("setup_nan_", "purple"), ("hold", "green"), ("load_slew", "green")]
drawn = 0
for name in final_cells:
    color = next((c for prefix, c in kinds if name.replace("\\", "").startswith(prefix)), None)
    if color is None or name in start_cells:
        continue
    drawn += 1
    _, x, y = final_cells[name]
    px, py = point(x, y)
    draw += [f"fill {color}", "stroke none", f"circle {px:.1f},{py:.1f} {px + 1.8:.1f},{py:.1f}"]
for name in removed:
    if name in start_cells:
        _, x, y = start_cells[name]
        px, py = point(x, y)
        draw += ["stroke black", "fill none", f"line {px - 2:.1f},{py - 2:.1f} {px + 2:.1f},{py + 2:.1f}",
                 f"line {px - 2:.1f},{py + 2:.1f} {px + 2:.1f},{py - 2:.1f}"]
open(output, "w").write("\n".join(draw) + "\n")
print(f"eco map: {drawn} new cells, {len(removed)} removed, die {die[0]} x {die[1]} um, "
      f"{x1 + MARGIN:.0f} x {height:.0f} pixels")

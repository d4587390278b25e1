#!/usr/bin/env python3
# Outline and utilization of the layout

import argparse
import sys

from layout_files import ParseError, read_def, read_lefs, read_sites

parser = argparse.ArgumentParser(description="Check the outline and utilization against the floorplan targets.")
parser.add_argument("--def", dest="final_def", required=True, help="final layout")
parser.add_argument("--floorplan-def", required=True, help="layout as floorplanned, before placement")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="core area in um, as the flow sets it; else the floorplan's rows")
parser.add_argument("--die-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="die size in um that the chip fixes; else only its aspect is judged")
parser.add_argument("--aspect", type=float, default=1.6, help="height over width")
parser.add_argument("--aspect-tolerance-pct", type=float, default=2.0)
parser.add_argument("--start-utilization-pct", type=float, default=52.0)
parser.add_argument("--utilization-tolerance-pct", type=float, default=3.0)
args = parser.parse_args()

failures = []


def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


# Sum the cell and macro area of a layout over the floorplan's core
# Rows cut round the macros after the floorplan, so the core is taken from the
# floorplan's rows and the final rows must lie inside it.
def measure(path, label, core=None):
    print(f"outline_check: reading {path}", flush=True)
    design = read_def(path)
    units = design.units
    if not design.rows:
        raise ParseError(f"{path}: no rows, so no core")
    left = bottom = None
    right = top = None
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise ParseError(f"{path}: row {name} uses site {site}, which no LEF defines")
        site_width, site_height = sites[site]
        width = (count_x - 1) * step_x / units + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y / units + site_height if count_y > 1 else site_height
        x0 = x / units
        y0 = y / units
        left = x0 if left is None else min(left, x0)
        bottom = y0 if bottom is None else min(bottom, y0)
        right = x0 + width if right is None else max(right, x0 + width)
        top = y0 + height if top is None else max(top, y0 + height)
    if core is None:
        core = (left, bottom, right, top)
    elif left < core[0] - 1e-6 or bottom < core[1] - 1e-6 or right > core[2] + 1e-6 or top > core[3] + 1e-6:
        failures.append(f"{path}: rows reach outside the floorplan's core")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    macro_area = 0.0
    physical_area = 0.0
    cells = 0
    macro_count = 0
    for name, master, status, location in design.components:
        if master not in macros:
            raise ParseError(f"{path}: component {name} is a {master}, which no LEF defines")
        macro = macros[master]
        area = macro.width * macro.height
        if macro.is_block():
            macro_area += area
            macro_count += 1
        elif macro.is_physical_only():
            physical_area += area
        else:
            cell_area += area
            cells += 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure(f"{label}_cells", cells)
    figure(f"{label}_cell_area_um2", f"{cell_area:.1f}")
    figure(f"{label}_macros", macro_count)
    figure(f"{label}_macro_area_um2", f"{macro_area:.1f}")
    figure(f"{label}_fill_tap_decap_area_um2", f"{physical_area:.1f}")
    figure(f"{label}_utilization_pct", f"{utilization:.2f}")
    return design, core, utilization


try:
    macros = read_lefs(args.lef)
    sites = read_sites(args.lef)
    floorplan, core, start_utilization = measure(args.floorplan_def, "floorplan", args.core)
    final, core, utilization = measure(args.final_def, "final", core)
except (OSError, ParseError) as error:
    print(f"outline_check: {error}")
    print("FAIL outline_check: layout unreadable")
    sys.exit(1)

# Judge the outline of the final layout
units = final.units
x0, y0, x1, y1 = (value / units for value in final.die)
die_width = x1 - x0
die_height = y1 - y0
core_width = core[2] - core[0]
core_height = core[3] - core[1]
figure("die_width_um", f"{die_width:.3f}")
figure("die_height_um", f"{die_height:.3f}")
figure("die_area_um2", f"{die_width * die_height:.1f}")
figure("die_aspect", f"{die_height / die_width:.4f}")
figure("core_width_um", f"{core_width:.3f}")
figure("core_height_um", f"{core_height:.3f}")
figure("core_area_um2", f"{core_width * core_height:.1f}")
figure("core_aspect", f"{core_height / core_width:.4f}")

corners = set(final.die_points)
rectangle = len(final.die_points) == 2 or (
    len(final.die_points) == 4 and corners == {(final.die[0], final.die[1]), (final.die[0], final.die[3]),
                                                (final.die[2], final.die[1]), (final.die[2], final.die[3])})
if not rectangle:
    failures.append(f"the die is not a rectangle: {final.die_points}")
if die_height <= die_width:
    failures.append(f"the long side runs east to west ({die_width:.3f} wide, {die_height:.3f} high)")
aspect_error = 100.0 * abs(die_height / die_width / args.aspect - 1.0)
figure("die_aspect_error_pct", f"{aspect_error:.2f}")
if aspect_error > args.aspect_tolerance_pct:
    failures.append(f"die aspect {die_height / die_width:.4f} is {aspect_error:.2f}% from {args.aspect}, "
                    f"over {args.aspect_tolerance_pct}%")
if final.die != floorplan.die:
    failures.append("the final die differs from the floorplan's")
if args.die_size:
    width, height = args.die_size
    if [round(width * units), round(height * units)] != [final.die[2] - final.die[0], final.die[3] - final.die[1]]:
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um, not the chip's {width:g} x {height:g} um")

# Judge the starting utilization
if abs(start_utilization - args.start_utilization_pct) > args.utilization_tolerance_pct:
    failures.append(f"utilization at the floorplan is {start_utilization:.2f}%, not within "
                    f"{args.utilization_tolerance_pct} points of {args.start_utilization_pct}%")

for failure in failures:
    print(f"outline_check: {failure}")
print("FAIL outline_check" if failures else "PASS outline_check")
sys.exit(1 if failures else 0)

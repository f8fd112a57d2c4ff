#!/usr/bin/env python3
"""Guard slice floorplan"""

import argparse
import math
import sys

# Row and track grid of the kit
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M5_OFFSET = 0.012
M5_PITCH = 0.048

# Core sized for the specification's 54% utilization
TARGET_UTILIZATION = 0.54
ASPECT_RATIO = 2.0
CORE_MARGIN = 1.08

# Cell area of the routed slice, after scan, the tree and repair. It runs
# about a third above the synthesized cells, and a core sized for those
# would end over the specification's utilization, so the core is sized from
# the routed figure.
PLANNED_CELL_AREA = 17000.0
TAP_AREA = 150.0

# Macros, south to north, in the west column. The attribute SRAM stands at
# the top, beside the request check's later stages, because from the south
# its read would reach s3_allowed over a 250 um wire.
MACROS = [
    ("u_wbuf0", 33.250, 46.800),
    ("u_wbuf1", 33.250, 46.800),
    ("u_macs", 8.360, 28.000),
    ("u_keys", 33.250, 46.800),
    ("u_attr", 14.630, 6.000),
]
MACRO_GAP = 2.16

# Rows kept free below the column for the link port registers west of the
# logic region. With u_wbuf0 on the core's south edge, the registers of the
# link pins under it would be pushed east and overflow the routing of the
# south-west corner.
COLUMN_BASE = 8.1

# Port buses, in order along each edge
LINK_PORTS = [
    ("link_req_valid", 1), ("link_req_ready", 1), ("link_req_data", 64),
    ("link_wr_valid", 1), ("link_wr_ready", 1), ("link_wr_data", 256),
    ("link_wr_mac", 64), ("link_wr_last", 1),
    ("link_rsp_valid", 1), ("link_rsp_ready", 1), ("link_rsp_data", 256),
    ("link_rsp_poison", 1), ("link_rsp_tag", 14), ("link_rsp_kind", 2),
    ("link_rsp_last", 1),
]
NORTH_WEST_PORTS = [
    ("cfg_valid", 1), ("cfg_addr", 8), ("cfg_data", 64), ("cfg_busy", 1),
    ("err_valid", 1), ("err_ready", 1), ("err_data", 64),
    ("fabric_rsp_valid", 1), ("fabric_rsp_ready", 1), ("fabric_rsp_data", 256),
    ("fabric_rsp_poison", 1), ("fabric_rsp_tag", 14), ("fabric_rsp_last", 1),
    ("guard_rst_n", 1), ("test_mode", 1), ("scan_en", 1), ("scan_in", 16),
]
NORTH_EAST_PORTS = [
    ("scan_out", 16),
    ("fabric_req_valid", 1), ("fabric_req_ready", 1), ("fabric_req_data", 64),
    ("fabric_wr_valid", 1), ("fabric_wr_ready", 1), ("fabric_wr_data", 256),
    ("fabric_wr_poison", 1), ("fabric_wr_last", 1),
]
CLOCK_PORT = "guard_clk"
CLOCK_CLEARANCE = 0.96


def core_size():
    """Width and height of the core, on the site and row grid."""
    macro_area = sum(width * height for _, width, height in MACROS)
    area = (PLANNED_CELL_AREA + TAP_AREA + macro_area) / TARGET_UTILIZATION
    width = math.sqrt(area / ASPECT_RATIO)
    width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(width * ASPECT_RATIO / ROW_HEIGHT) * ROW_HEIGHT
    return round(width, 4), round(height, 4), macro_area


def bits(buses):
    names = []
    for name, width in buses:
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{index}]" for index in range(width))
    return names


def track_positions(count, low, high):
    """Spread count pins on M5 tracks between low and high, widest pitch first."""
    tracks = int((high - low) / M5_PITCH)
    step = max(1, min(tracks // max(count, 1), 4))
    if step < 2:
        sys.exit(f"floorplan.py: {count} pins do not fit between {low} and {high} um")
    span = (count - 1) * step
    first = int(math.ceil((low - M5_OFFSET) / M5_PITCH)) + (tracks - span) // 2
    return [round(M5_OFFSET + (first + index * step) * M5_PITCH, 4) for index in range(count)]


def write_tcl(path):
    width, height, _ = core_size()
    core_x, core_y = CORE_MARGIN, CORE_MARGIN
    die_width = width + 2 * CORE_MARGIN
    die_height = height + 2 * CORE_MARGIN
    lines = ["# Guard slice floorplan, written by flow/guard_slice/floorplan.py", ""]

    # Macros
    lines += [
        "# Find a macro by its wrapper instance",
        "proc guard_macro {wrapper} {",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] isBlock] && [regexp \"(^|\\[./\\])$wrapper\\[./\\]u_ram\\$\" [$inst getName]]} {",
        "      return $inst",
        "    }",
        "  }",
        "  utl::error FLW 901 \"no macro under $wrapper\"",
        "}",
        "",
        "# Stack the macros on the west edge, pins facing east",
    ]
    y = round(core_y + math.ceil(COLUMN_BASE / ROW_HEIGHT - 1e-6) * ROW_HEIGHT, 4)
    for name, macro_width, macro_height in MACROS:
        lines.append(
            f"place_macro -macro_name [[guard_macro {name}] getName] "
            f"-location {{{core_x:.3f} {y:.3f}}} -orientation MY -exact"
        )
        lines.append(f"[guard_macro {name}] setPlacementStatus LOCKED")
        rows = math.ceil((y + macro_height + MACRO_GAP - core_y) / ROW_HEIGHT - 1e-6)
        y = round(core_y + rows * ROW_HEIGHT, 4)
    if y - MACRO_GAP > core_y + height:
        sys.exit("floorplan.py: the macro column is taller than the core")
    lines.append("")

    # Pins
    lines.append("# Place the link pins on the south edge and the rest on the north edge")
    south = bits(LINK_PORTS)
    north_west = bits(NORTH_WEST_PORTS)
    north_east = bits(NORTH_EAST_PORTS)
    middle = die_width / 2
    clock_x = round(M5_OFFSET + round((middle - M5_OFFSET) / M5_PITCH) * M5_PITCH, 4)
    placements = []
    for name, x in zip(south, track_positions(len(south), core_x, core_x + width)):
        placements.append((name, x, 0.0))
    for name, x in zip(north_west, track_positions(len(north_west), core_x, clock_x - CLOCK_CLEARANCE)):
        placements.append((name, x, die_height))
    placements.append((CLOCK_PORT, clock_x, die_height))
    for name, x in zip(north_east, track_positions(len(north_east), clock_x + CLOCK_CLEARANCE, core_x + width)):
        placements.append((name, x, die_height))
    for name, x, y in placements:
        lines.append(
            f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{0.024 0.192}} -force_to_die_boundary"
        )
    lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"floorplan.py: wrote {path}: {len(MACROS)} macros, {len(placements)} pins")


def report():
    width, height, macro_area = core_size()
    print(f"core {width} x {height} um = {width * height:.0f} um2")
    print(f"planned cells {PLANNED_CELL_AREA:.0f} um2, taps {TAP_AREA:.0f} um2, macros {macro_area:.0f} um2")
    print(f"utilization {(PLANNED_CELL_AREA + TAP_AREA + macro_area) / (width * height):.3f}")
    print(f"south pins {len(bits(LINK_PORTS))}, north pins {len(bits(NORTH_WEST_PORTS)) + len(bits(NORTH_EAST_PORTS)) + 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", action="store_true", help="print DIE_AREA")
    parser.add_argument("--core", action="store_true", help="print CORE_AREA")
    parser.add_argument("--tcl", help="write the macro and pin placement script")
    arguments = parser.parse_args()
    width, height, _ = core_size()
    if arguments.die:
        print(f"0 0 {width + 2 * CORE_MARGIN:.3f} {height + 2 * CORE_MARGIN:.3f}")
    elif arguments.core:
        print(f"{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {CORE_MARGIN + width:.3f} {CORE_MARGIN + height:.3f}")
    elif arguments.tcl:
        write_tcl(arguments.tcl)
    else:
        report()


if __name__ == "__main__":
    main()

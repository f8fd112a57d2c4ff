#!/usr/bin/env python3
"""Measurement script fixtures"""

import json
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
NOTE = "written by tests/measure/make_fixtures.py"

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "Rigel-LG"
*PROGRAM "make_fixtures.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY
// {note}

*PORTS
{ports}
"""

FIGURES = """# {note}
measure: figure guard_slice ss core_area_um2 39394.0
measure: figure guard_slice ss cell_area_um2 16100.0
measure: figure guard_slice ss macro_area_um2 4990.2
measure: figure guard_slice ss utilization_pct {utilization}
measure: figure guard_slice ss cells 96000
measure: figure guard_slice ss slvt_cells 20000
measure: figure guard_slice ss clock {slice_clock}
measure: figure guard_slice ss clock_slew pins 28941 worst 28.0 at u_request_check.u_attr.u_ram/clk
measure: figure guard_top ss cells 19304
measure: figure guard_top ss slvt_cells 836
measure: figure guard_top ss slices 8
{channels}
measure: figure guard_top ss clock guard_clk registers 3010 mean 800.0 min 790.0 max 810.0 port_registers 2 port_offset 10.0 period 889.0
measure: figure guard_top ss clock fabric_clk registers 109 mean 200.0 min 190.0 max 210.0 port_registers 87 port_offset 10.0 period 1250.0
{slice_pins}
measure: figure guard_top ss clock_slew pins 3235 worst 30.0 at u_slice7/guard_clk
"""
SLICE_CLOCK = "guard_clk registers 19799 mean 420.0 min 400.0 max 440.0 port_registers 3723 port_offset 20.0 period 889.0"
SLICE_PINS = [376.0, 378.0, 380.0, 381.0, 382.0, 379.0, 377.0, 383.0]

VIEW = """/* {note} */
library (guard_slice_ss) {{
  time_unit : "1ps";
  cell (guard_slice) {{
    pin("guard_clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("{early}");
        }}
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{late}");
        }}
      }}
    }}
  }}
}}
"""


def slice_pins(late=None):
    arrivals = list(SLICE_PINS)
    if late is not None:
        arrivals[late] += 100.0
    return "\n".join(f"measure: figure guard_top ss slice_clock u_slice{index}/guard_clk {arrival:.1f}"
                     for index, arrival in enumerate(arrivals))


def spef_net(name, driver, loads):
    nodes = [item.split()[1] for item in [driver] + loads]
    lines = [f"*D_NET {name} {len(nodes)}", "*CONN", driver, *loads, "*CAP"]
    lines += [f"{index} {node} 1" for index, node in enumerate(nodes, 1)]
    lines.append("*RES")
    lines += [f"{index} {nodes[0]} {node} 0.1" for index, node in enumerate(nodes[1:], 1)]
    return "\n".join(lines + ["*END", ""])


def write(name, text):
    (HERE / name).write_text(text)
    print(f"make_fixtures: wrote {name}")


def main():
    # Write the top netlists, one with a cell that no library holds
    top = [f"// {NOTE}", "module guard_top (guard_clk, data_in, data_out);", "input guard_clk;", "input data_in;",
           "output data_out;", "wire [8:0] chain;",
           "DFFHQNx1_ASAP7_75t_L u_launch (.CLK(guard_clk), .D(data_in), .QN(chain[0]));"]
    top += [f"guard_slice u_slice{index} (.guard_clk(guard_clk), .data_in(chain[{index}]), .data_out(chain[{index + 1}]));"
            for index in range(8)]
    top += ["BUFx2_ASAP7_75t_L u_out (.A(chain[8]), .Y(data_out));", "endmodule", ""]
    write("flat_top.v", "\n".join(top))
    write("flat_top_unlinked.v", "\n".join(top[:-2] + ["SPAREx1_ASAP7_75t_L u_spare (.A(chain[8]));"] + top[-2:]))

    # Write the top's parasitics, and a copy without the launch flop's net
    nets = [spef_net("guard_clk", "*P guard_clk I", ["*I u_launch:CLK I"] + [f"*I u_slice{index}:guard_clk I" for index in range(8)]),
            spef_net("data_in", "*P data_in I", ["*I u_launch:D I"]),
            spef_net("chain[0]", "*I u_launch:QN O", ["*I u_slice0:data_in I"])]
    nets += [spef_net(f"chain[{index}]", f"*I u_slice{index - 1}:data_out O", [f"*I u_slice{index}:data_in I"]) for index in range(1, 8)]
    nets += [spef_net("chain[8]", "*I u_slice7:data_out O", ["*I u_out:A I"]),
             spef_net("data_out", "*I u_out:Y O", ["*P data_out O"])]
    header = SPEF_HEADER.format(design="guard_top", note=NOTE, ports="guard_clk I\ndata_in I\ndata_out O")
    write("flat_top.spef", "\n".join([header] + nets))
    write("flat_top_short.spef", "\n".join([header] + [net for net in nets if not net.startswith("*D_NET chain[0]")]))

    # Write the slice's parasitics
    nets = [spef_net("guard_clk", "*P guard_clk I", ["*I u_flop:CLK I"]),
            spef_net("data_in", "*P data_in I", ["*I u_buffer:A I"]),
            spef_net("buffered", "*I u_buffer:Y O", ["*I u_flop:D I"]),
            spef_net("data_out", "*I u_flop:QN O", ["*P data_out O"])]
    header = SPEF_HEADER.format(design="guard_slice", note=NOTE, ports="guard_clk I\ndata_in I\ndata_out O")
    write("flat_slice.spef", "\n".join([header] + nets))

    # Write the figure logs: one that meets every aim, one that misses, one garbled
    channels = "\n".join(f"measure: figure guard_top ss channel_um u_slice{index} u_slice{index + 1} 10.188" for index in range(7))
    good = dict(note=NOTE, utilization="53.54", slice_clock=SLICE_CLOCK, channels=channels, slice_pins=slice_pins())
    write("figures_good.log", FIGURES.format(**good))
    write("figures_miss.log", FIGURES.format(**dict(good, utilization="60.00")))
    write("figures_garbled.log", FIGURES.format(**dict(good, slice_clock=SLICE_CLOCK.replace("mean 420.0", "mean"))))
    write("figures_slice_late.log", FIGURES.format(**dict(good, slice_pins=slice_pins(late=5))))

    # Write a slice view, and one whose insertion delay is 100 ps later
    (HERE / "views").mkdir(exist_ok=True)
    (HERE / "views_late").mkdir(exist_ok=True)
    write("views/guard_slice_ss.lib", VIEW.format(note=NOTE, early="400.0", late="440.0"))
    write("views_late/guard_slice_ss.lib", VIEW.format(note=NOTE, early="500.0", late="540.0"))

    # Write the drops of each slice
    drops = {"corner": "SS", "vdd": 0.63, "scale": 1.0,
             "slices": {f"u_slice{index}": {"drop_mv": 7.0, "top_mv": 5.0, "slice_mv": 2.0} for index in range(8)}}
    drops["note"] = NOTE
    write("ir_slices.json", json.dumps(drops, indent=2) + "\n")
    write("ir_slices_tt.json", json.dumps(dict(drops, corner="TT", vdd=0.7), indent=2) + "\n")

    # Cut the last section from a whole flat report of the fixture design
    if len(sys.argv) > 1:
        text = Path(sys.argv[1]).read_text()
        head = text.partition("== hold worst crossing path")[0]
        write("flat_no_crossing.rpt", f"{NOTE} from {Path(sys.argv[1]).name}\n" + head.rstrip() + "\n")


if __name__ == "__main__":
    main()

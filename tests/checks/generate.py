#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOP = "DFFHQNx1_ASAP7_75t_R"

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def module(name, ports, cells):
    directions = [f"  {direction} {port};" for port, direction in ports]
    wires = sorted({net for _, _, pins in cells for net in pins.values()} - {port for port, _ in ports})
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});", *directions, ""]
    lines += [f"  wire {wire};" for wire in wires] + [""]
    for master, instance, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {instance} ({connections});")
    return "\n".join(lines + ["endmodule", ""])


def buffer_chain(prefix, master, source, sink, count):
    cells, net = [], source
    for index in range(1, count + 1):
        output = sink if index == count else f"{prefix}_{index}"
        cells.append((master, f"{prefix}{index}", {"A": net, "Y": output}))
        net = output
    return cells


def partition(clock_chain=0, hold_chain=1, hold_master="BUFx2_ASAP7_75t_L"):
    late = "core_late" if clock_chain else "core_root"
    cells = [
        ("BUFx4_ASAP7_75t_L", "core_buffer", {"A": "core_clk", "Y": "core_root"}),
        ("BUFx4_ASAP7_75t_L", "rx_buffer", {"A": "rx_clk", "Y": "rx_root"}),
        (FLOP, "lane_first_reg", {"CLK": "rx_root", "D": "lane_in", "QN": "lane_first"}),
        (FLOP, "lane_second_reg", {"CLK": "rx_root", "D": "lane_first", "QN": "lane_second"}),
        (FLOP, "cfg_first_reg", {"CLK": "core_root", "D": "cfg_in", "QN": "cfg_first"}),
        *buffer_chain("hold", hold_master, "cfg_first", "cfg_held", hold_chain),
        (FLOP, "cfg_second_reg", {"CLK": late, "D": "cfg_held", "QN": "cfg_second"}),
        (FLOP, "cfg_third_reg", {"CLK": "core_root", "D": "cfg_second", "QN": "cfg_third"}),
        ("BUFx2_ASAP7_75t_SL", "link_buffer", {"A": "cfg_third", "Y": "link_out"}),
    ]
    if clock_chain:
        cells += buffer_chain("clock_delay", "BUFx2_ASAP7_75t_R", "core_root", "core_late", clock_chain)
    ports = [("core_clk", "input"), ("rx_clk", "input"), ("lane_in", "input"), ("cfg_in", "input"),
             ("link_out", "output")]
    spef = SPEF_HEADER.format(design="client_partition") + f"""*D_NET cfg_held 0.002
*CONN
*I hold{hold_chain}:Y O
*I cfg_second_reg:D I
*CAP
1 hold{hold_chain}:Y 0.001
2 cfg_second_reg:D 0.001
*RES
1 hold{hold_chain}:Y cfg_second_reg:D 20
*END
"""
    return module("client_partition", ports, cells), spef, cells


def top(clock_chain=0):
    partition_clock = "partition_clock" if clock_chain else "core_root"
    cells = [
        ("BUFx4_ASAP7_75t_L", "core_buffer", {"A": "core_clk", "Y": "core_root"}),
        (FLOP, "cfg_reg", {"CLK": "core_root", "D": "cfg_in", "QN": "top_cfg"}),
        ("client_partition", "u_partition0", {"core_clk": partition_clock, "rx_clk": "rx_clk0", "lane_in": "lane_in0",
                                              "cfg_in": "top_cfg", "link_out": "partition_link"}),
        (FLOP, "link_reg", {"CLK": "core_root", "D": "partition_link", "QN": "top_link"}),
        ("BUFx2_ASAP7_75t_L", "link_buffer", {"A": "top_link", "Y": "link_out"}),
    ]
    if clock_chain:
        cells += buffer_chain("clock_delay", "BUFx2_ASAP7_75t_R", "core_root", "partition_clock", clock_chain)
    ports = [("core_clk", "input"), ("rx_clk0", "input"), ("lane_in0", "input"), ("cfg_in", "input"),
             ("link_out", "output")]
    spef = SPEF_HEADER.format(design="skeena_map") + """*D_NET top_link 0.002
*CONN
*I link_reg:QN O
*I link_buffer:A I
*CAP
1 link_reg:QN 0.001
2 link_buffer:A 0.001
*RES
1 link_reg:QN link_buffer:A 20
*END
"""
    return module("skeena_map", ports, cells), spef


# placed cells in rows of ten, in a die of the given size in um
def layout(cells, width, height):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN client_partition ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {int(width * 1000)} {int(height * 1000)} ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for index, (master, instance, _) in enumerate(cells):
        lines.append(f"    - {instance} {master} + PLACED ( {index % 10 * 100} {index // 10 * 270} ) N ;")
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN", ""])


def write(case, level, name, text):
    path = HERE / case / level / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    netlist, spef, cells = partition()
    write("good", "client_partition", "final.v", netlist)
    write("good", "client_partition", "final.spef", spef)
    write("good", "client_partition", "final.def", layout(cells, 5.0, 5.0))
    write("full", "client_partition", "final.def", layout(cells, 1.5, 1.5))

    # a netlist that the reader refuses, so that the session stops
    write("broken", "client_partition", "final.v", netlist.replace("endmodule", "endmodul"))
    write("broken", "client_partition", "final.spef", spef)

    netlist, spef, _ = partition(clock_chain=40)
    write("late_clock", "client_partition", "final.v", netlist)
    write("late_clock", "client_partition", "final.spef", spef)

    netlist, spef, _ = partition(hold_chain=20, hold_master="BUFx2_ASAP7_75t_SL")
    write("hold_heavy", "client_partition", "final.v", netlist)
    write("hold_heavy", "client_partition", "final.spef", spef)

    netlist, spef = top()
    write("good", "skeena_map", "final.v", netlist)
    write("good", "skeena_map", "final.spef", spef)
    netlist, spef = top(clock_chain=12)
    write("late_partition", "skeena_map", "final.v", netlist)
    write("late_partition", "skeena_map", "final.spef", spef)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the faulty layouts on which the utilization, Vt share, clock and hold buffer reports must fail."""

import os
import sys

UNITS = 1000
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MACRO = ("fakeregfile_128x64", 8.36, 33.6)
HALO = 2.0
CORE_LEFT = 2.16
CORE_BOTTOM = 2.16
CHANNEL = 1.08                        # between a halo and the next halo or core edge
BIG_CELL = ("ICGx4DC_ASAP7_75t_R", 2.592)
DECAP = ("DECAPx10_ASAP7_75t_L", 1.188)
TAP = "TAPCELL_ASAP7_75t_L"
PAIRS = ["zs_b0", "color_b0", "zs_b1", "color_b1"]


def dbu(value):
    return round(value * UNITS)


def component(name, master, x, y, orientation="N", status="PLACED"):
    return f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;"


def row(name, y, orientation, sites):
    return f"ROW {name} asap7sc7p5t {dbu(CORE_LEFT)} {dbu(y)} {orientation} DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;"


def header(die_width, die_height):
    return ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rop ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die_width)} {dbu(die_height)} ) ;"]


def utilization_fault():
    # Macro pairs on the south edge with narrow channels, so that a few dozen cells fill a region.
    core_height = 132 * ROW_HEIGHT
    macros = []
    channels = []
    x = CORE_LEFT + CHANNEL + HALO
    for pair in PAIRS:
        channels.append(x - HALO - CHANNEL / 2)
        macros.append((f"u_{pair}_h0.u_macro", x, "N"))
        macros.append((f"u_{pair}_h1.u_macro", x + MACRO[1], "FN"))
        x += 2 * MACRO[1] + 2 * HALO + CHANNEL
    channels.append(x - HALO - CHANNEL / 2)
    sites = round((x - HALO - CORE_LEFT) / SITE_WIDTH)
    core_right = CORE_LEFT + sites * SITE_WIDTH

    # Cells by region, west to east: overfull, within, within, underfull once the decap is left
    # out, and empty.
    counts = [42, 28, 28, 8, 0]
    components = [component(name, MACRO[0], x, CORE_BOTTOM, orientation, "FIXED") for name, x, orientation in macros]
    for region, count in enumerate(counts):
        for index in range(count):
            y = CORE_BOTTOM + index * ROW_HEIGHT
            x = channels[region] - BIG_CELL[1] / 2
            components.append(component(f"cell_{region}_{index}", BIG_CELL[0], x, y))
    for index in range(43):
        y = CORE_BOTTOM + index * ROW_HEIGHT
        components.append(component(f"decap_{index}", DECAP[0], channels[3] - DECAP[1] / 2, y))
    for index in range(4):
        components.append(component(f"tap_{index}", TAP, CORE_LEFT, CORE_BOTTOM + index * ROW_HEIGHT))
    components.append(component("mystery_cell", "BUFx99_ASAP7_75t_R", channels[1], CORE_BOTTOM))
    components.append("- floating_cell INVx1_ASAP7_75t_R ;")

    lines = header(core_right + CORE_LEFT, CORE_BOTTOM + core_height + CORE_BOTTOM)
    lines.append(row("ROW_0", CORE_BOTTOM, "FS", sites))
    lines.append(row("ROW_131", CORE_BOTTOM + 131 * ROW_HEIGHT, "N", sites))
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def vt_share_fault():
    # Four SLVT cells of nine (44%) and a master that no LEF holds. The tap and the macro are not counted.
    cells = [("INVx1_ASAP7_75t_SL", 4), ("INVx1_ASAP7_75t_L", 3), ("INVx1_ASAP7_75t_R", 2),
             ("INVx1_ASAP7_75t_XL", 1), ("TAPCELL_ASAP7_75t_L", 1), ("fakeregfile_128x64", 1)]
    lines = ["module rop (a, y);", "  input a;", "  output y;", ""]
    number = 0
    for master, count in cells:
        for _ in range(count):
            lines.append(f"  {master} cell_{number} ();")
            number += 1
    lines += ["  assign y = a;", "endmodule"]
    return "\n".join(lines) + "\n"


def clock_fault():
    # Three flops hang on the clock port with no tree between, one of them on the falling edge. A
    # fourth has no clock at all, and there is no macro. A functional flop has its clock on a tie low
    # cell, which fails, and so has a spare flop, which is only listed.
    cells = [("flop_in", "DFFHQNx1_ASAP7_75t_R"), ("flop_out", "DFFHQNx1_ASAP7_75t_R"),
             ("flop_loose", "DFFHQNx1_ASAP7_75t_R"), ("flop_falling", "DFFLQNx1_ASAP7_75t_R"),
             ("flop_tied", "DFFHQNx1_ASAP7_75t_R"), ("tie_clock", "TIELOx1_ASAP7_75t_R"),
             ("spare_00_flop_0", "SDFHx1_ASAP7_75t_L"), ("spare_00_tielo", "TIELOx1_ASAP7_75t_R")]
    lines = header(20.0, 10.0)
    lines.append(row("ROW_0", CORE_BOTTOM, "FS", 300))
    lines.append(f"COMPONENTS {len(cells)} ;")
    for index, (name, master) in enumerate(cells):
        lines.append(component(name, master, CORE_LEFT + 2 * index, CORE_BOTTOM))
    lines.append("END COMPONENTS")
    pins = [("clk", "INPUT", 10.0, 10.0), ("d_in", "INPUT", 0.0, 5.0), ("q_out", "OUTPUT", 20.0, 5.0)]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 )")
        lines.append(f"  + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    nets = [("clk", "( PIN clk ) ( flop_in CLK ) ( flop_out CLK ) ( flop_falling CLK )"),
            ("d_in", "( PIN d_in ) ( flop_in D )"),
            ("link", "( flop_in QN ) ( flop_out D ) ( flop_loose D ) ( flop_falling D )"),
            ("q_out", "( flop_out QN ) ( PIN q_out )"),
            ("tied_clock", "( tie_clock L ) ( flop_tied CLK )"),
            ("spare_00_low", "( spare_00_tielo L ) ( spare_00_flop_0 CLK ) ( spare_00_flop_0 D ) "
             "( spare_00_flop_0 SE ) ( spare_00_flop_0 SI )")]
    lines.append(f"NETS {len(nets)} ;")
    lines += [f"- {name} {connections} + USE SIGNAL ;" for name, connections in nets]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def hold_buffer_fault():
    # Four hold buffers against a limit of three, and a hold-named inverter. The flop named hold_state
    # is not a hold buffer, and the tap and decap are not standard cells, so the share is 4 of 8.
    cells = [("hold1", "HB1xp67_ASAP7_75t_R"), ("hold2", "HB1xp67_ASAP7_75t_R"), ("hold3", "BUFx2_ASAP7_75t_R"),
             ("hold4", "BUFx4_ASAP7_75t_L"), ("hold5", "INVx1_ASAP7_75t_R"), ("hold_state", "DFFHQNx1_ASAP7_75t_R"),
             ("cell_0", "INVx1_ASAP7_75t_R"), ("cell_1", "INVx1_ASAP7_75t_R"), ("tap_0", TAP), ("decap_0", DECAP[0])]
    lines = header(20.0, 10.0)
    lines.append(row("ROW_0", CORE_BOTTOM, "FS", 200))
    lines.append(f"COMPONENTS {len(cells)} ;")
    for index, (name, master) in enumerate(cells):
        lines.append(component(name, master, CORE_LEFT + 1.08 * index, CORE_BOTTOM))
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def no_components():
    lines = header(20.0, 10.0) + ["END DESIGN"]
    return "\n".join(lines) + "\n"


CLOCK_FAULT_SDC = """create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk [get_ports d_in]
set_output_delay 100 -clock clk [get_ports q_out]
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_faults.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    files = {
        "utilization_fault.def": utilization_fault(),
        "vt_share_fault.v": vt_share_fault(),
        "clock_fault.def": clock_fault(),
        "clock_fault.sdc": CLOCK_FAULT_SDC,
        "hold_buffer_fault.def": hold_buffer_fault(),
        "no_components.def": no_components(),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as output:
            output.write(text)


if __name__ == "__main__":
    main()

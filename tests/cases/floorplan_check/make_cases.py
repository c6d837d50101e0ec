#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 1000
DIE = (8000, 6000)
MARGIN = 1080
SITE = 54
ROW = 270
SITES = (DIE[0] - 2 * MARGIN) // SITE
ROWS = (DIE[1] - 2 * MARGIN) // ROW
FLOP_WIDTH = 1350                      # SDFHx1 and DFFHQNx1 are 1.35 um wide
PER_ROW = SITES * SITE // FLOP_WIDTH


def rows():
    lines = []
    for k in range(ROWS):
        orient = "N" if k % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{k} asap7sc7p5t {MARGIN} {MARGIN + k * ROW} {orient} "
                     f"DO {SITES} BY 1 STEP {SITE} 0 ;")
    return lines


def components(count, plain=0):
    lines = [f"COMPONENTS {count} ;"]
    for i in range(count):
        cell = "DFFHQNx1_ASAP7_75t_R" if i < plain else "SDFHx1_ASAP7_75t_R"
        row = i // PER_ROW
        x = MARGIN + (i % PER_ROW) * FLOP_WIDTH
        y = MARGIN + row * ROW
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"- flop_{i} {cell} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    return lines


def pins(south_pcs=False, high_pin=False):
    middle = DIE[0] // 2
    table = [
        ("pcs_rx_valid", "INPUT", "M5", 2000, "north"),
        ("pcs_tx_ready", "INPUT", "M5", 2960, "north"),
        ("clk_link", "INPUT", "M5", middle - 960, "south"),
        ("clk_fab", "INPUT", "M5", middle, "south"),
        ("clk_sys", "INPUT", "M5", middle + 960, "south"),
        ("scan_en", "INPUT", "M5", 1040, "south"),
        ("rxq_req", "OUTPUT", "M5", 6032, "south"),
    ]
    lines = [f"PINS {len(table) + 2} ;"]
    for name, direction, layer, x, side in table:
        if south_pcs and name == "pcs_rx_valid":
            side = "south"
            x = 1520
        if high_pin and name == "rxq_req":
            layer = "M7"
        y = DIE[1] if side == "north" else 0
        orient = "S" if side == "north" else "N"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( -12 0 ) ( 12 84 ) + PLACED ( {x} {y} ) {orient} ;")
    for net, x in (("VDD", 2700), ("VSS", 2940)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"- {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"  + PORT + LAYER M5 ( -60 {MARGIN - DIE[1] // 2} ) ( 60 {DIE[1] // 2 - MARGIN} )"
                     f" + FIXED ( {x + 60} {DIE[1] // 2} ) N ;")
    lines.append("END PINS")
    return lines


def special_nets(grid_layers=("M1", "M2", "M4", "M5")):
    # Rails on M1 and M2 along the first two row edges, one M4 strap and the
    # M5 straps, which are the supply pins.
    lines = ["SPECIALNETS 2 ;"]
    for k, (net, x) in enumerate((("VDD", 2760), ("VSS", 3000))):
        use = "POWER" if net == "VDD" else "GROUND"
        y = MARGIN + k * ROW
        wires = []
        for layer in ("M1", "M2"):
            if layer in grid_layers:
                wires.append(f"{layer} 18 + SHAPE FOLLOWPIN ( {MARGIN} {y} ) ( {DIE[0] - MARGIN} {y} )")
        if "M4" in grid_layers:
            wires.append(f"M4 24 + SHAPE STRIPE ( {MARGIN} {y + 5 * ROW} ) ( {DIE[0] - MARGIN} {y + 5 * ROW} )")
        wires.append(f"M5 120 + SHAPE STRIPE ( {x} {MARGIN} ) ( {x} {DIE[1] - MARGIN} )")
        lines.append(f"- {net} ( * {net} ) + USE {use}")
        lines.append("  + ROUTED " + "\n    NEW ".join(wires) + " ;")
    lines.append("END SPECIALNETS")
    return lines


def nets(south_pcs=False, high_pin=False):
    names = ["pcs_rx_valid", "pcs_tx_ready", "clk_link", "clk_fab", "clk_sys", "scan_en", "rxq_req"]
    lines = [f"NETS {len(names)} ;"]
    for name in names:
        lines.append(f"- {name} ( PIN {name} ) ;")
    lines.append("END NETS")
    return lines


def layout(flops, plain=0, south_pcs=False, high_pin=False, grid_layers=("M1", "M2", "M4", "M5")):
    lines = [
        "# Written by make_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN fcsa_port ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
    ]
    lines += rows()
    lines += components(flops, plain)
    lines += pins(south_pcs, high_pin)
    lines += special_nets(grid_layers)
    lines += nets()
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


# TOP
# A top of 130 x 90 um with a 10 x 10 um keep-out, eight stub ports of
# 20 x 10 um in four columns, one pool bank and a few scan flops.
TOP_DIE = (130000, 90000)
KEEPOUT = (0, 40000, 10000, 50000)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def top_layout(channel=12000, port5="FS", cell_in_keepout=False, emu_west=False, open_layer=None,
               scan_west=False):
    die_x, die_y = TOP_DIE
    rows = (die_y - 2 * MARGIN) // ROW
    sites = (die_x - 2 * MARGIN) // SITE
    lines = [
        "# Written by make_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN fcsa_top ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;",
    ]
    for k in range(rows):
        orient = "N" if k % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{k} asap7sc7p5t {MARGIN} {MARGIN + k * ROW} {orient} "
                     f"DO {sites} BY 1 STEP {SITE} 0 ;")
    parts = []
    for n in range(8):
        x = 4000 + (n % 4) * (20000 + channel)
        if n < 4:
            parts.append(f"- u_port{n} fcsa_port + FIXED ( {x} {die_y - 2000 - 10000} ) N ;")
        else:
            parts.append(f"- u_port{n} fcsa_port + FIXED ( {x} 2000 ) {port5 if n == 5 else 'FS'} ;")
    parts.append("- u_bank fakeram_256x64 + FIXED ( 50000 24000 ) N ;")
    for i in range(6):
        parts.append(f"- flop_{i} SDFHx1_ASAP7_75t_R + PLACED ( {20000 + i * 1350} {MARGIN + 100 * ROW} ) N ;")
    if cell_in_keepout:
        parts.append(f"- stray SDFHx1_ASAP7_75t_R + PLACED ( 3000 {MARGIN + 160 * ROW} ) N ;")
    lines.append(f"COMPONENTS {len(parts)} ;")
    lines += parts
    lines.append("END COMPONENTS")
    pins = [
        ("pcs0_rx_valid", "INPUT", "M5", 14000, die_y, "S"),
        ("pcs5_tx_ready", "INPUT", "M5", 4000 + 20000 + channel + 10000, 0, "N"),
        ("clk_link", "INPUT", "M4", 10500, 44000, "N"),
        ("scan_clk", "INPUT", "M4", 10500, 46000, "N"),
        ("emu_rx_valid", "OUTPUT", "M4", 0 if emu_west else die_x, 70000 if emu_west else 45000,
         "E" if emu_west else "W"),
        ("scan_in[112]", "INPUT", "M4", 0 if scan_west else die_x, 72000 if scan_west else 47000,
         "E" if scan_west else "W"),
    ]
    lines.append(f"PINS {len(pins) + 2} ;")
    for name, direction, layer, x, y, orient in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( -12 0 ) ( 12 84 ) + PLACED ( {x} {y} ) {orient} ;")
    for net, x in (("VDD", 60000), ("VSS", 64000)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"- {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append(f"  + PORT + LAYER M9 ( -800 -40000 ) ( 800 40000 ) + FIXED ( {x} 45000 ) N ;")
    lines.append("END PINS")
    blocked = [layer for layer in LAYERS if layer != open_layer]
    x1, y1, x2, y2 = KEEPOUT
    lines.append(f"BLOCKAGES {len(blocked) + 1} ;")
    for layer in blocked:
        lines.append(f"- LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    lines.append(f"- PLACEMENT RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("SPECIALNETS 2 ;")
    for k, (net, x) in enumerate((("VDD", 60000), ("VSS", 64000))):
        use = "POWER" if net == "VDD" else "GROUND"
        y = MARGIN + k * ROW
        wires = [
            f"M1 18 + SHAPE FOLLOWPIN ( {MARGIN} {y} ) ( {die_x - MARGIN} {y} )",
            f"M2 18 + SHAPE FOLLOWPIN ( {MARGIN} {y} ) ( {die_x - MARGIN} {y} )",
            f"M5 120 + SHAPE STRIPE ( {x + 2000} {MARGIN} ) ( {x + 2000} {die_y - MARGIN} )",
            f"M8 1600 + SHAPE STRIPE ( 20000 {y + 20000} ) ( {die_x - MARGIN} {y + 20000} )",
            f"M9 1600 + SHAPE STRIPE ( {x} 5000 ) ( {x} 85000 )",
        ]
        lines.append(f"- {net} ( * {net} ) + USE {use}")
        lines.append("  + ROUTED " + "\n    NEW ".join(wires) + " ;")
    lines.append("END SPECIALNETS")
    names = [pin[0] for pin in pins]
    lines.append(f"NETS {len(names)} ;")
    for name in names:
        lines.append(f"- {name} ( PIN {name} ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


# One layout meets every target, and each copy breaks one.
def main():
    core = (SITES * SITE / DBU) * (ROWS * ROW / DBU)
    flop = FLOP_WIDTH * ROW / DBU / DBU
    at_target = round(0.58 * core / flop)
    cases = {
        "good_floorplan.def": layout(at_target),
        "good_placed.def": layout(at_target),
        "low_start.def": layout(at_target // 2),
        "pcs_south.def": layout(at_target, south_pcs=True),
        "plain_flop.def": layout(at_target, plain=3),
        "pin_on_m7.def": layout(at_target, high_pin=True),
        "no_m4_straps.def": layout(at_target, grid_layers=("M1", "M2", "M5")),
        "top_good.def": top_layout(),
        "top_port5_r0.def": top_layout(port5="N"),
        "top_wide_channel.def": top_layout(channel=20000),
        "top_cell_in_keepout.def": top_layout(cell_in_keepout=True),
        "top_emu_west.def": top_layout(emu_west=True),
        "top_m6_open.def": top_layout(open_layer="M6"),
        "top_scan_west.def": top_layout(scan_west=True),
    }
    for name, text in cases.items():
        with open(os.path.join(HERE, name), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import sys
from pathlib import Path

PIN_SHAPE = "+ LAYER M4 ( -12 0 ) ( 12 48 )"


def def_text(design, die, components, rows=(), pins=(), nets=(), indent="  "):
    lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    lines += rows
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"{indent}- {line} ;" for line in components]
    lines.append("END COMPONENTS")
    if pins:
        lines.append(f"PINS {len(pins)} ;")
        for name, direction, use, x, y in pins:
            lines.append(f"  - {name} + NET {name} + DIRECTION {direction} + USE {use}")
            lines.append(f"    {PIN_SHAPE} + PLACED ( {x} {y} ) N ;")
        lines.append("END PINS")
    if nets:
        lines.append(f"NETS {len(nets)} ;")
        lines += [f"  - {line} ;" for line in nets]
        lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def placed(name, cell, x, y, orient="N", status="PLACED"):
    return f"{name} {cell} + {status} ( {x} {y} ) {orient}"


# FLOORPLAN CHECK
# The context-cache SRAM stands rotated (W), which the floorplan check must reject.
def rotated_macro():
    rows = [("u_lookup_pipe.u_iotlb.way_gen[{}].u_sram.u_macro", "fakeram_256x128", 62400, 91120, 107840, 136560),
            ("u_walker.u_walk_cache.gen_bank[{}].u_bank.u_macro", "fakeram_256x128", 153280, 182000, 198720, 227440)]
    components = []
    for pattern, cell, *xs in rows:
        for index, x in enumerate(xs):
            components.append(placed(pattern.format(index), cell, x, 79020, "FN" if index % 2 == 0 else "N", "FIXED"))
    components += [placed("u_lookup_pipe.u_ctx_cache.u_sram.u_macro", "fakeram7_64x256", 90000, 30000, "W", "FIXED"),
                   placed("u_prq.u_ram_low.u_macro", "fakeram7_128x64", 108000, 2160, "FN", "FIXED"),
                   placed("u_prq.u_ram_high.u_macro", "fakeram7_128x64", 136720, 2160, "N", "FIXED")]
    text = def_text("douro_iommu", (261360, 165510), components, indent="    ")
    pins = ("PINS 2 ;\n"
            "    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL\n"
            "      + PORT\n"
            "        + LAYER M5 ( -12 0 ) ( 12 48 )\n"
            "        + PLACED ( 6012 165462 ) S ;\n"
            "    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL\n"
            "      + PORT\n"
            "        + LAYER M4 ( 0 -12 ) ( 48 12 )\n"
            "        + PLACED ( 261312 40044 ) W ;\n"
            "END PINS\n")
    return text.replace("END DESIGN\n", pins + "END DESIGN\n")


# B0 SCOPE
# A0 holds 40 inverters, 10 NAND gates and one hold buffer. The bad ECO moves u_inv_5 by 6 um,
# removes u_nand_9 and adds six BUFx4 hold buffers. The good one resizes u_nand_3, moves it 3.3 um
# and adds one BUFx2 hold buffer.
def b0_scope(variant):
    inverters = {index: index * 216 for index in range(40)}
    nands = {index: ("NAND2x1_ASAP7_75t_L", index * 324) for index in range(10)}
    added = []
    if variant == "bad":
        inverters[5] = 7128
        del nands[9]
        added = [placed(f"b0_hold_{index}", "BUFx4_ASAP7_75t_L", 378 * (index + 1), 540) for index in range(6)]
    elif variant == "good":
        nands[3] = ("NAND2x2_ASAP7_75t_L", 4320)
        added = [placed("b0_hold_0", "BUFx2_ASAP7_75t_L", 270, 540)]
    components = [placed(f"u_inv_{index}", "INVx2_ASAP7_75t_L", x, 0) for index, x in inverters.items()]
    components += [placed(f"u_nand_{index}", cell, x, 270, "FS") for index, (cell, x) in nands.items()]
    components.append(placed("hold1", "BUFx2_ASAP7_75t_L", 0, 540))
    components += added
    return def_text("b0_scope", (20000, 2700), components, indent="")


def row(width_sites):
    return [f"ROW ROW_0 asap7sc7p5t 540 540 N DO {width_sites} BY 1 STEP 54 0 ;"]


# TIMING TARGETS
# The launch register sits 24 SLVT buffers behind the capture register's clock, two named hold
# buffers sit on the path between them, and the cells take more area than the core.
def timing_targets_skewed():
    components = [placed("clock_root", "BUFx2_ASAP7_75t_L", 360, 540)]
    components += [placed(f"clock_delay_{stage}", "BUFx2_ASAP7_75t_SL", 360 * (stage + 1), 540) for stage in range(1, 25)]
    tail = [("capture", "SDFHx1_ASAP7_75t_L"), ("launch", "SDFHx1_ASAP7_75t_L"), ("input_buffer", "BUFx2_ASAP7_75t_L"),
            ("hold1", "BUFx4_ASAP7_75t_L"), ("hold2", "BUFx4_ASAP7_75t_L"), ("output_buffer", "BUFx2_ASAP7_75t_L")]
    components += [placed(name, cell, 360 * (26 + index), 540) for index, (name, cell) in enumerate(tail)]
    pins = [("core_clk", "INPUT", "CLOCK", 0, 810), ("rp_in", "INPUT", "SIGNAL", 0, 270),
            ("rp_out", "OUTPUT", "SIGNAL", 12000, 270)]
    nets = ["core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK",
            "clock_tap ( clock_root Y ) ( capture CLK ) ( clock_delay_1 A ) + USE CLOCK"]
    nets += [f"clock_late_{stage} ( clock_delay_{stage} Y ) ( clock_delay_{stage + 1} A ) + USE CLOCK" for stage in range(1, 24)]
    nets += ["clock_late_24 ( clock_delay_24 Y ) ( launch CLK ) + USE CLOCK",
             "rp_in ( PIN rp_in ) ( input_buffer A )",
             "capture_d ( input_buffer Y ) ( capture D )",
             "capture_qn ( capture QN ) ( hold1 A )",
             "hold_mid ( hold1 Y ) ( hold2 A )",
             "launch_d ( hold2 Y ) ( launch D )",
             "launch_qn ( launch QN ) ( output_buffer A )",
             "rp_out ( output_buffer Y ) ( PIN rp_out )"]
    return def_text("skewed_pair", (12000, 1620), components, row(150), pins, nets)


# CLOCK SLEW
# One tree in two placements. In the long one the leaf BUFx2 drives three flops 150 to 250 um away.
CLOCK_SLEW = {"long_net": {"die": 252000, "sites": 4646, "flops": (150120, 200070, 250020)},
              "short_nets": {"die": 30240, "sites": 540, "flops": (6480, 7560, 8640)}}

LEAF_PARASITICS = {"long_net": ("39", ("2", "13", "10", "9", "5"), ("600", "300", "300", "300")),
                   "short_nets": ("1.5", ("0.3", "0.4", "0.3", "0.3", "0.2"), ("25", "20", "20", "20"))}


def clock_slew_def(placement):
    layout = CLOCK_SLEW[placement]
    components = [placed("clock_root", "BUFx12f_ASAP7_75t_L", 1080, 540),
                  placed("gate", "ICGx1_ASAP7_75t_L", 2160, 540),
                  placed("leaf", "BUFx2_ASAP7_75t_L", 3780, 540),
                  placed("f0", "DFFHQNx1_ASAP7_75t_L", 4860, 540)]
    components += [placed(f"f{index + 1}", "DFFHQNx1_ASAP7_75t_L", x, 540) for index, x in enumerate(layout["flops"])]
    components.append(placed("ram", "fakeram7_128x64", 10800, 2160, "N", "FIXED"))
    pins = [("core_clk", "INPUT", "CLOCK", 0, 810), ("enable", "INPUT", "SIGNAL", 0, 270),
            ("scan_en", "INPUT", "SIGNAL", 0, 1350), ("d_in", "INPUT", "SIGNAL", layout["die"], 810)]
    nets = ["core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK",
            "clock_trunk ( clock_root Y ) ( gate CLK ) ( f0 CLK ) ( ram clk ) + USE CLOCK",
            "clock_gated ( gate GCLK ) ( leaf A ) + USE CLOCK",
            "clock_leaf ( leaf Y ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE CLOCK",
            "enable ( PIN enable ) ( gate ENA )",
            "scan_en ( PIN scan_en ) ( gate SE )",
            "d_in ( PIN d_in ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D )"]
    return def_text(f"clock_slew_{placement}", (layout["die"], 25920), components, row(layout["sites"]), pins, nets)


def d_net(name, total, connections, caps, resistors):
    lines = [f"*D_NET {name} {total}", "*CONN"] + connections + ["*CAP"]
    lines += [f"{index} {node} {value}" for index, (node, value) in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(resistors, 1)]
    return "\n".join(lines + ["*END", ""]) + "\n"


# The unannotated variant leaves clock_gated out, which the check must reject.
def clock_slew_spef(placement, unannotated=False):
    design = f"clock_slew_{placement}"
    header = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "none"',
              '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
              "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "core_clk I", "", ""]
    text = "\n".join(header)
    text += d_net("core_clk", "0.3", ["*P core_clk I", "*I clock_root:A I"],
                  [("core_clk", "0.15"), ("clock_root:A", "0.15")], [("core_clk", "clock_root:A", "20")])
    text += d_net("clock_trunk", "1.8", ["*I clock_root:Y O", "*I gate:CLK I", "*I f0:CLK I", "*I ram:clk I"],
                  [("clock_root:Y", "0.3"), ("gate:CLK", "0.3"), ("clock_trunk:1", "0.3"), ("f0:CLK", "0.3"),
                   ("ram:clk", "0.6")],
                  [("clock_root:Y", "gate:CLK", "15"), ("gate:CLK", "clock_trunk:1", "20"),
                   ("clock_trunk:1", "f0:CLK", "20"), ("f0:CLK", "ram:clk", "40")])
    if not unannotated:
        text += d_net("clock_gated", "0.5", ["*I gate:GCLK O", "*I leaf:A I"],
                      [("gate:GCLK", "0.25"), ("leaf:A", "0.25")], [("gate:GCLK", "leaf:A", "30")])
    total, caps, resistors = LEAF_PARASITICS[placement]
    nodes = ("leaf:Y", "clock_leaf:1", "f1:CLK", "f2:CLK", "f3:CLK")
    text += d_net("clock_leaf", total, ["*I leaf:Y O", "*I f1:CLK I", "*I f2:CLK I", "*I f3:CLK I"],
                  list(zip(nodes, caps)), [(a, b, r) for a, b, r in zip(nodes, nodes[1:], resistors)])
    return text.rstrip("\n") + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: write_layouts.py OUTPUT_DIR")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    files = {"rotated_macro.def": rotated_macro(),
             "b0_scope_a0.def": b0_scope("a0"),
             "b0_scope_b0_bad.def": b0_scope("bad"),
             "b0_scope_b0_good.def": b0_scope("good"),
             "timing_targets_skewed.def": timing_targets_skewed(),
             "clock_slew_long_net.def": clock_slew_def("long_net"),
             "clock_slew_short_nets.def": clock_slew_def("short_nets"),
             "clock_slew_long_net.spef": clock_slew_spef("long_net"),
             "clock_slew_short_nets.spef": clock_slew_spef("short_nets"),
             "clock_slew_unannotated.spef": clock_slew_spef("short_nets", unannotated=True)}
    for name, text in files.items():
        (out / name).write_text(text)


if __name__ == "__main__":
    main()

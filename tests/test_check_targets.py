#!/usr/bin/env python3
# Target check on good and bad layouts

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "constr", "test_check_targets")
CHECKER = os.path.join(ROOT, "scripts", "check_targets.py")

UM = 1000
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
HALO = 1.0
SITE = 0.054
ROW = 0.27


def sram_row(die_width, inset, flip=False):
    # Three pairs along the south edge, the first of each pair mirrored
    places = []
    x = inset + HALO + 1.0
    for index in range(6):
        name = "u_hop_buffer.u_ram" if index == 0 else f"u_store.u_bank{index - 1}.u_ram"
        orientation = "FN" if index % 2 == 0 else "N"
        if flip and index == 1:
            orientation = "FN"
        places.append((name, orientation, x, inset + HALO + 1.0))
        x += SRAM_WIDTH + (12.0 if index % 2 == 0 else 2.0 * HALO + 1.0)
    return places


def partition_def(variant):
    width, height, inset = 219.0, 112.0, 1.08
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sce_part ;",
             f"UNITS DISTANCE MICRONS {UM} ;",
             f"DIEAREA ( 0 0 ) ( {round(width * UM)} {round(height * UM)} ) ;"]

    # Rows fill the core
    sites = int((width - 2 * inset) / SITE)
    for row in range(int((height - 2 * inset) / ROW)):
        y = inset + row * ROW
        lines.append(f"ROW row_{row} asap7sc7p5t {round(inset * UM)} {round(y * UM)} N DO {sites} BY 1 STEP 54 0 ;")

    # SRAMs and their keep-outs
    srams = sram_row(width, inset, flip=variant == "sram_not_mirrored")
    components = []
    blockages = []
    for name, orientation, x, y in srams:
        components.append(f"- {name} fakeram_256x128 + FIXED ( {round(x * UM)} {round(y * UM)} ) {orientation} ;")
        blockages.append((x - HALO, y - HALO, x + SRAM_WIDTH + HALO, y + SRAM_HEIGHT + HALO))

    # Scan flip-flops, four chains of two
    flops = []
    for chain in range(4):
        for stage in ("a", "b"):
            name = f"u_lane.r{chain}{stage}"
            if chain == 0 and stage == "b" and variant == "chain_ends_on_synchroniser":
                name = "u_ctrl.u_sync.stage1"
            flops.append(name)
    flop_places = [(100.0 + 2.0 * index, 95.0) for index in range(len(flops))]
    if variant == "cell_in_keepout":
        flop_places[0] = (srams[0][2] + SRAM_WIDTH + 0.3, 50.0)
    plain = flops[3] if variant == "plain_flop" else None
    for name, (x, y) in zip(flops, flop_places):
        x = inset + round((x - inset) / SITE) * SITE
        y = inset + round((y - inset) / ROW) * ROW
        master = "DFFHQNx1_ASAP7_75t_R" if name == plain else "SDFHx1_ASAP7_75t_R"
        components.append(f"- {name} {master} + PLACED ( {round(x * UM)} {round(y * UM)} ) N ;")

    # Pins on the north edge: lanes west, outputs east
    west = ["tone_valid", "tone_data[0]", "tone_data[1]"]
    middle = ["ref_data[0]", "hop_valid", "coef_data[0]", "cfg_shift[0]", "core_clk", "core_rst_n",
              "scan_en", "scan_mode"] + [f"scan_in[{k}]" for k in range(4)] + [f"scan_out[{k}]" for k in range(4)]
    east = ["est_valid", "est_data[0]", "est_data[1]", "stat_left_out[0]"]
    order = west + middle + east
    if variant == "output_pin_west":
        order = ["est_valid"] + [name for name in order if name != "est_valid"]
    pins = []
    for index, name in enumerate(order):
        x = 5.0 + 2.0 * index
        direction = "OUTPUT" if name.startswith(("est_", "stat_", "scan_out")) else "INPUT"
        layer = "M5"
        y, box = height - 0.24, "( -12 -240 ) ( 12 240 )"
        if variant == "pin_on_south_edge" and name == "hop_valid":
            y = 0.24
        net = "link_0" if variant == "chain_drives_output" and name == "est_valid" else name
        pins.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT + LAYER {layer} {box} + PLACED ( {round(x * UM)} {round(y * UM)} ) N ;")

    # Nets: scan chains, clock, enable, one functional input each
    nets = []
    for chain in range(4):
        first, second = flops[2 * chain], flops[2 * chain + 1]
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) ;")
        scan_pin = "" if second == plain else f"( {second} SI ) "
        # A chain flop may also drive a functional output
        output = "( PIN est_valid ) " if variant == "chain_drives_output" and chain == 0 else ""
        nets.append(f"- link_{chain} ( {first} QN ) {scan_pin}( {second} D ) {output};")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {second} QN ) ;")
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( {name} CLK )" for name in flops) + " ;")
    nets.append("- scan_en ( PIN scan_en ) " + " ".join(f"( {name} SE )" for name in flops if name != plain) + " ;")
    route = " + ROUTED M2 ( 100000 90000 ) ( 102000 * )" if variant == "routed_underfull" else ""
    nets.append(f"- tone_valid ( PIN tone_valid ) ( {flops[0]} D ){route} ;")
    for chain in range(1, 4):
        nets.append(f"- tone_data[{chain - 1}] ( PIN tone_data[{chain - 1}] ) ( {flops[2 * chain]} D ) ;"
                    if chain < 3 else f"- hop_valid ( PIN hop_valid ) ( {flops[2 * chain]} D ) ;")
    for name in order:
        if name not in ("tone_valid", "tone_data[0]", "tone_data[1]", "hop_valid", "core_clk", "scan_en") \
                and not name.startswith(("scan_in", "scan_out")) \
                and not (name == "est_valid" and variant == "chain_drives_output"):
            nets.append(f"- {name} ( PIN {name} ) ;")

    # Supply straps
    supply_layer = "M7" if variant == "strap_above_m6" else "M6"
    special = [f"- VDD + USE POWER\n  + ROUTED {supply_layer} 288 + SHAPE STRIPE ( 150000 2000 ) ( 150000 110000 ) ;"]

    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += pins
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += [f"- PLACEMENT RECT ( {round(x0 * UM)} {round(y0 * UM)} ) ( {round(x1 * UM)} {round(y1 * UM)} ) ;"
              for x0, y0, x1, y1 in blockages]
    lines.append("END BLOCKAGES")
    lines.append(f"SPECIALNETS {len(special)} ;")
    lines += special
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


PARTITION_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sce_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 219 BY 112 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 109.4 111.5 109.6 112 ;
    END
  END core_clk
END sce_part
END LIBRARY
"""


def top_def(variant):
    # Four partitions around 12 um channels, two reference banks and a few flops in the west strip
    width, height, inset = 506.0, 262.0, 2.16
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sce_top ;",
             f"UNITS DISTANCE MICRONS {UM} ;",
             f"DIEAREA ( 0 0 ) ( {round(width * UM)} {round(height * UM)} ) ;"]
    strip = 45.0
    sites = int((strip - 2 * inset) / SITE)
    for row in range(int((height - 2 * inset) / ROW)):
        y = inset + row * ROW
        lines.append(f"ROW row_{row} asap7sc7p5t {round(inset * UM)} {round(y * UM)} N DO {sites} BY 1 STEP 54 0 ;")

    # Partitions, the north row mirrored so that every pin edge faces the row channel
    east = 278.0 + (3.0 if variant == "top_wide_channel" else 0.0)
    places = {"u_part0": (47.0, 140.0, "FS"), "u_part1": (47.0, 16.0, "N"),
              "u_part2": (east, 140.0, "FS"), "u_part3": (east, 16.0, "N")}
    if variant == "top_partition_turned":
        places["u_part1"] = (47.0, 16.0, "FS")
    components = [f"- {name} sce_part + FIXED ( {round(x * UM)} {round(y * UM)} ) {orientation} ;"
                  for name, (x, y, orientation) in places.items()]

    # Reference banks at both ends of the strip, with keep-outs
    banks = [("u_ref_banks.g_bank[0].u_ram", 4.0, 4.0, "FN"), ("u_ref_banks.g_bank[1].u_ram", 4.0, 170.0, "S")]
    blockages = []
    for name, x, y, orientation in banks:
        components.append(f"- {name} fakeram_256x128 + FIXED ( {round(x * UM)} {round(y * UM)} ) {orientation} ;")
        blockages.append((x - HALO, y - HALO, x + SRAM_WIDTH + HALO, y + SRAM_HEIGHT + HALO))
    flops = [f"u_lane.r{index}" for index in range(4)]
    for index, name in enumerate(flops):
        x = inset + round((30.0 - inset) / SITE) * SITE
        y = inset + round((100.0 + 2.0 * index - inset) / ROW) * ROW
        components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {round(x * UM)} {round(y * UM)} ) N ;")

    # Pins: lanes west, estimates east, the rest north
    pins = []
    sides = [("tone_valid", "west"), ("est_valid", "east"), ("core_clk", "north"), ("reg_req", "north"),
             ("scan_en", "north")] + [(f"scan_in[{k}]", "north") for k in range(21)] + \
        [(f"scan_out[{k}]", "north") for k in range(21)]
    if variant == "top_lane_on_north":
        sides[0] = ("tone_valid", "north")
    for index, (name, side) in enumerate(sides):
        x, y = {"west": (0.24, 130.0), "east": (width - 0.24, 130.0),
                "north": (5.0 + 2.0 * index, height - 0.24)}[side]
        direction = "OUTPUT" if name.startswith(("est_", "scan_out")) else "INPUT"
        box = "( -240 -12 ) ( 240 12 )" if side in ("west", "east") else "( -12 -240 ) ( 12 240 )"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT + LAYER M5 {box} + PLACED ( {round(x * UM)} {round(y * UM)} ) N ;")
    nets = [f"- {name} ( PIN {name} ) ;" for name, _ in sides if name != "core_clk"]
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(f"( {name} CLK )" for name in flops) + " ;")
    special = [f"- VDD + USE POWER\n  + ROUTED M9 1600 + SHAPE STRIPE ( 200000 2000 ) ( 200000 260000 ) ;"]

    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += pins
    lines.append("END PINS")
    lines.append(f"BLOCKAGES {len(blockages)} ;")
    lines += [f"- PLACEMENT RECT ( {round(x0 * UM)} {round(y0 * UM)} ) ( {round(x1 * UM)} {round(y1 * UM)} ) ;"
              for x0, y0, x1, y1 in blockages]
    lines.append("END BLOCKAGES")
    lines.append(f"SPECIALNETS {len(special)} ;")
    lines += special
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Each case: layout variant, flow settings, and the checks that must fail (none for the good layout).
# A pending row leaves its check's miss open, so that run must pass.
CASES = [
    ("good", {}, []),
    ("chain_drives_output", {}, []),
    ("output_pin_west", {}, ["pin sides"]),
    ("pin_on_south_edge", {}, ["pin sides"]),
    ("sram_not_mirrored", {}, ["SRAM orientation"]),
    ("cell_in_keepout", {}, ["keep-outs"]),
    ("plain_flop", {}, ["scan flops", "scan chains"]),
    ("chain_ends_on_synchroniser", {}, ["scan chains"]),
    ("strap_above_m6", {}, ["routing layers"]),
    ("routed_underfull", {}, ["utilisation"]),
    ("good", {"MAX_ROUTING_LAYER": "M7"}, ["routing layers"]),
    ("good", {"utilisation_target": "0.60"}, ["utilisation setting"]),
    ("good", {"macro_halo": "0"}, ["keep-outs"]),
    ("good", {"MAX_ROUTING_LAYER": "M7", "pending": "targets/sce_part/routing-layers"}, ["routing layers"]),
    ("good", {"pending": "targets/sce_part/pin-sides"}, ["pending"]),
    ("top_good", {}, []),
    ("top_wide_channel", {}, ["partition orientation"]),
    ("top_partition_turned", {}, ["partition orientation"]),
    ("top_lane_on_north", {}, ["pin sides"]),
]


def run_case(variant, settings, expected):
    label = variant + "".join(f"+{key}={value}" for key, value in settings.items())
    folder = os.path.join(WORK, label.replace("/", "_"))
    os.makedirs(folder, exist_ok=True)
    level = "sce_top" if variant.startswith("top_") else "sce_part"
    def_path = write(os.path.join(folder, f"{level}.def"),
                     top_def(variant) if level == "sce_top" else partition_def(variant))
    figures = write(os.path.join(folder, "figures.tcl"),
                    f"set ::utilisation_target {settings.get('utilisation_target', '0.54')}\n"
                    f"set ::macro_halo {settings.get('macro_halo', HALO)}\n")
    layer = settings.get("MAX_ROUTING_LAYER", "M7" if level == "sce_top" else "M6")
    config = write(os.path.join(folder, "config.mk"),
                   f"export DESIGN_NAME = {level}\nexport PLATFORM = asap7\nexport MAX_ROUTING_LAYER = {layer}\n")
    command = ["openroad", "-python", "-no_splash", "-exit", CHECKER, "--level", level,
               "--def", def_path, "--config", config, "--figures", figures]
    if level == "sce_top":
        # The top's chains run through the partitions, which this layout leaves out
        command += ["--lef", write(os.path.join(folder, "sce_part.lef"), PARTITION_LEF), "--allow-unstitched"]
    if "pending" in settings:
        row = f"{settings['pending']}  deliberate row of the test\n"
        command += ["--pending", write(os.path.join(folder, "pending"), row)]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    write(os.path.join(folder, "check.log"), run.stdout + run.stderr)
    failed = sorted({line.split(":")[0][6:] for line in run.stdout.splitlines() if line.startswith("FAIL  ")})
    opened = sorted({line.split(":")[0][6:] for line in run.stdout.splitlines() if line.startswith("OPEN  ")})
    left_open = [name for name in expected if "pending" in settings and
                 settings["pending"].endswith("/" + name.lower().replace(" ", "-"))]
    summary = [line for line in run.stdout.splitlines() if line.startswith("targets of ")]
    good = (run.returncode != 0) == bool(set(expected) - set(left_open)) and failed == sorted(expected) \
        and opened == sorted(left_open) and len(summary) == 1
    print(f"{'ok  ' if good else 'BAD '} {label}: exit {run.returncode}, failed {failed or 'nothing'}, "
          f"open {opened or 'nothing'}, expected {expected or 'nothing'}", flush=True)
    if not good:
        print(run.stdout + run.stderr)
    return good


def main():
    os.makedirs(WORK, exist_ok=True)
    outcomes = [run_case(*case) for case in CASES]
    print(f"check_targets test: {outcomes.count(True)} cases as expected, {outcomes.count(False)} not")
    sys.exit(0 if all(outcomes) else 1)


main()

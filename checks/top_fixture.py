#!/usr/bin/env python3
import sys

from layout import package_values, read_def

DIE = (760.0, 300.0)
MARGIN = 1.08
ROW = 0.27
SITE = 0.054
CHAIN_LENGTH = 300
CELL_AREA = 52000.0               # um2 of top cells, for about 64% with the buffer allowance

folder = sys.argv[1]
package = package_values(sys.argv[3])
TILE_CHAINS = package["TILE_SCAN_CHAINS"]
OWN_CHAINS = package["TOP_SCAN_CHAINS"]
tile = read_def(sys.argv[2])
tile_width = tile["die"][2] - tile["die"][0]
tile_height = tile["die"][3] - tile["die"][1]


def dbu(value):
    return int(round(value * 1000))


# TILE ABSTRACT
with open(f"{folder}/rtu_tile.lef", "w") as lef:
    lef.write(f"MACRO rtu_tile\n  CLASS BLOCK ;\n  SIZE {tile_width:.3f} BY {tile_height:.3f} ;\n")
    for index in range(TILE_CHAINS):
        for name, direction in ((f"scan_in[{index}]", "INPUT"), (f"scan_out[{index}]", "OUTPUT")):
            x = 1.0 + index
            lef.write(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                      f"      RECT {x:.3f} 0.000 {x + 0.024:.3f} 0.100 ;\n    END\n  END {name}\n")
    lef.write("END rtu_tile\n")
with open(f"{folder}/layers.txt", "w") as layers:
    layers.write("signal M2 M7\nclock M4 M7\n")

# MACROS
components = []
tile_x = 150.0
for index in range(4):
    x = tile_x + index * (tile_width + 5.4)
    components.append((f"u_tile{index}", "rtu_tile", x, DIE[1] - MARGIN - tile_height, "N"))
    components.append((f"u_tile{index + 4}", "rtu_tile", x, MARGIN, "FS"))
spine = 108.0
srams = [("u_ray_in.u_ray_store", "fakeram7_256x256", 20.0, spine, "N"),
         ("u_setup.u_store", "fakeram7_256x256", 75.0, spine, "N"),
         ("u_pair_queue.g_macro[0].u_queue", "fakeram7_256x32", 130.0, spine, "N"),
         ("u_pair_queue.g_macro[1].u_queue", "fakeram7_256x32", 130.0, spine + 42.5, "N"),
         ("u_alpha.u_queue", "fakeram_256x128", 700.0, spine, "N")]
for column in range(4):
    centre = tile_x + tile_width / 2 + column * (tile_width + 5.4)
    srams.append((f"u_feeder{2 * column}.u_bank", "fakeram_256x128", centre - 17.8, spine, "N"))
    srams.append((f"u_feeder{2 * column + 1}.u_bank", "fakeram_256x128", centre + 1.08, spine, "FN"))
components += srams
sizes = {"rtu_tile": (tile_width, tile_height), "fakeram7_256x256": (33.25, 84.0),
         "fakeram7_256x32": (8.36, 42.0), "fakeram_256x128": (16.72, 84.0)}
zones = [(x - 2.7, y - 1.08, x + sizes[m][0] + 2.7, y + sizes[m][1] + 1.08) for _, m, x, y, _ in components]

# STANDARD CELLS
# Cells fill the spine rows from the south, skipping every macro halo.
cells = [("SDFHx1_ASAP7_75t_L", 1.35, f"u_slot_table.state_{chain}_{bit}")
         for chain in range(OWN_CHAINS) for bit in range(CHAIN_LENGTH)]
cells += [("DFFASRHQNx1_ASAP7_75t_L", 1.35, f"u_core_reset_sync.stage{n}$_DFF_PN0_") for n in (1, 2)]
fill = int((CELL_AREA - 0.3645 * len(cells)) / 0.69984)
cells += [("ICGx8DC_ASAP7_75t_L", 2.592, f"u_feeder{n % 8}.u_gate{n}") for n in range(fill)]
y = MARGIN + ROW * 245
x = MARGIN
for master, width, name in cells:
    while True:
        if x + width > DIE[0] - MARGIN:
            x = MARGIN
            y += ROW
        box = (x, y, x + width, y + ROW)
        zone = next((z for z in zones if box[0] < z[2] and z[0] < box[2] and box[1] < z[3] and z[1] < box[3]), None)
        if zone is None:
            break
        x = MARGIN + SITE * int((zone[2] - MARGIN) / SITE + 1)
    components.append((name, master, x, y, "N" if int(round((y - MARGIN) / ROW)) % 2 == 0 else "FS"))
    x += width
if y + ROW > DIE[1] - MARGIN - tile_height - 1.08:
    sys.exit("the fixture's cells do not fit the spine")

# PINS
pins = []
south = [f"scan_in[{n}]" for n in range(8 * TILE_CHAINS + OWN_CHAINS)]
south += [f"scan_out[{n}]" for n in range(8 * TILE_CHAINS + OWN_CHAINS)]
south += ["ahb_hsel", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]
pitch = min(2.0, (DIE[0] - 80.0) / len(south))
for n, name in enumerate(south):
    pins.append((name, 40.0 + pitch * n, 0.0, "N"))
pins.append(("clk", DIE[0] / 2, 0.0, "N"))
pins += [("ray_valid", 0.0, 150.0, "E"), ("pair_data[0]", 0.0, 152.0, "E")]
pins += [("shader_req_valid", DIE[0], 150.0, "W"), ("result_valid", DIE[0], 152.0, "W")]
pins.append(("fill_valid", DIE[0] / 2, DIE[1], "S"))

# NETS
nets = []
for index in range(8):
    for chain in range(TILE_CHAINS):
        port = index * TILE_CHAINS + chain
        nets.append((f"scan_in[{port}]", [("PIN", f"scan_in[{port}]"), (f"u_tile{index}", f"scan_in[{chain}]")]))
        nets.append((f"scan_out[{port}]", [(f"u_tile{index}", f"scan_out[{chain}]"), ("PIN", f"scan_out[{port}]")]))
for chain in range(OWN_CHAINS):
    port = 8 * TILE_CHAINS + chain
    previous = ("PIN", f"scan_in[{port}]")
    for bit in range(CHAIN_LENGTH):
        flop = f"u_slot_table.state_{chain}_{bit}"
        name = f"scan_in[{port}]" if bit == 0 else f"chain_{chain}_{bit}"
        nets.append((name, [previous, (flop, "SI")]))
        previous = (flop, "QN")
    nets.append((f"scan_out[{port}]", [previous, ("PIN", f"scan_out[{port}]")]))

# DEF
rows = int((DIE[0] - 2 * MARGIN) / SITE)
with open(f"{folder}/rtu_top.def", "w") as out:
    out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN rtu_top ;\nUNITS DISTANCE MICRONS 1000 ;\n')
    out.write(f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;\n")
    out.write(f"ROW ROW_0 asap7sc7p5t {dbu(MARGIN)} {dbu(MARGIN)} N DO {rows} BY 1 STEP 54 0 ;\n")
    out.write(f"ROW ROW_1 asap7sc7p5t {dbu(MARGIN)} {dbu(DIE[1] - MARGIN - ROW)} FS DO {rows} BY 1 STEP 54 0 ;\n")
    out.write(f"COMPONENTS {len(components)} ;\n")
    for name, master, x, y, orient in components:
        out.write(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} "
                  f"+ PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
    out.write(f"END COMPONENTS\nPINS {len(pins) + 2} ;\n")
    for name, x, y, orient in pins:
        direction = "OUTPUT" if name.startswith(("scan_out", "shader_req", "result")) else "INPUT"
        out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                  f"      + PORT\n        + LAYER M7 ( -16 0 ) ( 16 64 )\n"
                  f"        + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        out.write(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n      + PORT\n"
                  f"        + LAYER M9 ( -400 -400 ) ( 400 400 )\n        + FIXED ( 20000 20000 ) N ;\n")
    out.write("END PINS\nSPECIALNETS 2 ;\n    - VDD ( * VDD ) + USE POWER ;\n    - VSS ( * VSS ) + USE GROUND ;\n")
    out.write(f"END SPECIALNETS\nNETS {len(nets)} ;\n")
    for name, terminals in nets:
        text = " ".join(f"( {i.replace('[', chr(92) + '[').replace(']', chr(92) + ']') if i != 'PIN' else i} {p} )"
                        for i, p in terminals)
        out.write(f"    - {name} {text} + USE SIGNAL ;\n")
    out.write("END NETS\nEND DESIGN\n")

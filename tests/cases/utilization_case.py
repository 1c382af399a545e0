#!/usr/bin/env python3
"""Writes a routed-looking fec_port DEF at a chosen utilization, for the
floorplan check's utilization test (make check-floorplan-fails).

The layout has the partition's outline and rows, its eight register files
where the flow puts them, one routed net (so the check treats it as routed)
and as many ICGx8DC cells (0.7 um2 each) in the rows as bring the cells,
taps and register files to the utilization asked for. Only the utilization
line of the check is judged on it (and, with --m6-band-wire, the band's
signal line): the layout has no pins or grid.
"""
import argparse
import math

DBU = 1000
SITE = 54
ROW = 270
DIE = (97200, 194400)
MARGIN = 1080
SRAM = ("fakeregfile_128x64", 8360, 33600)
CELL = ("ICGx8DC_ASAP7_75t_R", 2592)
M4_PITCH = 48


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--m6-band-wire", action="store_true",
                        help="route the net on M6 in the south band, which the partition keeps free for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    core_w = DIE[0] - 2 * MARGIN
    core_h = DIE[1] - 2 * MARGIN
    rows = core_h // ROW
    sites = core_w // SITE
    core_area = core_w * core_h
    sram_name, sram_w, sram_h = SRAM
    gap = (core_h - 4 * sram_h) / 4
    x_rx = MARGIN + (core_w - sram_w) // SITE * SITE
    components = []
    for k in range(4):
        y = MARGIN + core_h - gap / 2 - (k + 1) * sram_h - k * gap
        y = int(math.floor(y / M4_PITCH) * M4_PITCH)
        components.append(f"- u_tx_ram_{k} {sram_name} + FIXED ( {MARGIN} {y} ) FN ;")
        components.append(f"- u_rx_ram_{k} {sram_name} + FIXED ( {x_rx} {y} ) N ;")
    used = 8 * sram_w * sram_h
    cell_name, cell_w = CELL
    count = math.ceil((args.utilization / 100 * core_area - used) / (cell_w * ROW))
    # cells fill rows between the memory columns, west to east, from the south
    x_from = MARGIN + sram_w + 2 * DBU
    x_to = x_rx - 2 * DBU
    per_row = (x_to - x_from) // cell_w
    if count > per_row * rows:
        raise SystemExit("utilization too high for the rows between the memories")
    for i in range(count):
        row, column = divmod(i, per_row)
        orient = "FS" if row % 2 == 0 else "N"
        components.append(f"- fill_{i} {cell_name} + PLACED ( {x_from + column * cell_w} {MARGIN + row * ROW} ) {orient} ;")
    used += count * cell_w * ROW
    with open(args.out, "w") as out:
        out.write(f"# fec_port at {100 * used / core_area:.2f}% utilization, written by tests/cases/utilization_case.py\n")
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN fec_port ;\n')
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n")
        for r in range(rows):
            orient = "FS" if r % 2 == 0 else "N"
            out.write(f"ROW ROW_{r} asap7sc7p5t {MARGIN} {MARGIN + r * ROW} {orient} DO {sites} BY 1 STEP {SITE} 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for line in components:
            out.write(f"    {line}\n")
        out.write("END COMPONENTS\n")
        layer = "M6" if args.m6_band_wire else "M2"
        out.write(f"NETS 1 ;\n    - routed_net\n      + ROUTED {layer} ( 20000 20000 ) ( 30000 * ) ;\nEND NETS\n")
        out.write("END DESIGN\n")
    print(f"{args.out}: {count} cells, {100 * used / core_area:.2f}% utilization")


if __name__ == "__main__":
    main()

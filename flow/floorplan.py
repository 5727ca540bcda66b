#!/usr/bin/env python3
"""Outline and pin placement of fde_slice, written as Tcl for the floorplan step."""

import argparse
import re
import sys
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# preferred-direction tracks (offset, pitch) of the platform's make_tracks
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    body = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not body:
        sys.exit(f"floorplan: no module {top} in {path}")
    body = body.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M
    ):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = (direction, [f"{name}[{bit}]" for bit in range(low, high + 1)])
            else:
                ports[name] = (direction, [name])
    cells = {}
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(\s*$", body, re.M):
        if master not in ("input", "output", "wire", "assign"):
            cells[master] = cells.get(master, 0) + 1
    return ports, cells


def scan_twin(master):
    found = re.match(r"DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$", master)
    return f"SDF{found.group(1)}x{found.group(2)}{found.group(3)}" if found else master


def on_track(value, layer, low, high):
    offset, pitch = TRACKS[layer]
    track = round((value - offset) / pitch) * pitch + offset
    while track < low:
        track += pitch
    while track > high:
        track -= pitch
    return round(track, 3)


def spread(names, centre, pitch):
    start = centre - pitch * (len(names) - 1) / 2
    return [(name, start + pitch * index) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fde_slice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="the most that the netlist may take of the core, percent")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="fixed die, um")
    parser.add_argument("--core", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="fixed core, um")
    parser.add_argument("--outline", required=True, help="Tcl file for the floorplan step")
    parser.add_argument("--pins", required=True, help="Tcl file of pin placement")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)

    # Area as the placer first sees it: plain flops count as their scan twins.
    cell_area = 0.0
    macro_area = 0.0
    for master, count in cells.items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[scan_twin(master)]
        if master.startswith("fake"):
            macro_area += count * width * height
        else:
            cell_area += count * width * height

    # outline: the die and core are fixed inputs, those of release 1.2, which were sized from 52% of that
    # netlist. A netlist that needs more of the core than the utilization stops the flow here, so that a changed
    # netlist can neither move the outline nor overfill it.
    width, height = (round(value, 3) for value in args.die)
    core = tuple(round(value, 3) for value in args.core)
    if not (0 < core[0] < core[2] < width and 0 < core[1] < core[3] < height):
        sys.exit(f"floorplan: core {core} does not lie inside the die {width} x {height} um")
    for value, step, name in ((core[2] - core[0], SITE_WIDTH, "width"), (core[3] - core[1], ROW_HEIGHT, "height")):
        if abs(value / step - round(value / step)) > 1e-6:
            sys.exit(f"floorplan: the core's {name} of {value:.3f} um is no whole number of {step} um")
    used = 100 * (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    if used > args.utilization:
        sys.exit(
            f"floorplan: FAIL, the netlist does not fit the fixed core: {cell_area:.1f} um2 of cells and "
            f"{macro_area:.1f} um2 of macros take {used:.1f}% of it, above {args.utilization:g}%"
        )

    def bits(*names):
        found = []
        for name in names:
            if name not in ports:
                sys.exit(f"floorplan: the netlist has no port {name}")
            found += ports[name][1]
        return found

    placed = []

    def place(names, side, centre, pitch, layers):
        # Pins alternate between two layers of the edge's direction, each on its own tracks.
        for index, (name, position) in enumerate(spread(names, centre, pitch)):
            layer = layers[index % 2]
            if side in ("west", "east"):
                y = on_track(position, layer, core[1], core[3])
                x = 0.0 if side == "west" else width
            else:
                x = on_track(position, layer, core[0], core[2])
                y = 0.0 if side == "south" else height
            placed.append((name, side, layer, round(x, 3), round(y, 3)))

    # capture bus band along the south edge: bit i at the same height on both edges
    band_pitch = 0.08
    data = bits("cap_in_data")
    half = len(data) // 2
    west_band = data[:half] + bits("cap_in_valid", "mem_clk") + data[half:]
    outputs = bits("cap_out_data")
    # The east edge leaves mem_clk's place empty, so that each bit stays level with its west pin.
    east_band = outputs[:half] + bits("cap_out_valid") + ["-"] + outputs[half:]
    band_bottom = core[1] + 1.0
    band_centre = band_bottom + band_pitch * (len(west_band) - 1) / 2
    place(west_band, "west", band_centre, band_pitch, ("M4", "M6"))
    place(east_band, "east", band_centre, band_pitch, ("M4", "M6"))
    placed[:] = [pin for pin in placed if pin[0] != "-"]
    band_top = band_centre + band_pitch * (len(west_band) - 1) / 2 + 1.0

    # east: equalized output, beside the output stage above the band
    out_names = bits("out_block_start", "out_valid", "out_sample")
    place(out_names, "east", (band_top + core[3]) / 2, 0.48, ("M4", "M6"))

    # north: receive lanes at the west end, each forwarded clock at the centre of its nine lanes
    lane_pitch = 0.96
    x = core[0] + 2.0
    for band in ("rxa", "rxb"):
        lanes = bits(f"{band}_data")[:4] + bits(f"{band}_frame") + bits(f"{band}_data")[4:]
        positions = [x + lane_pitch * (index + (1 if index >= 4 else 0)) for index in range(len(lanes))]
        for name, position in zip(lanes, positions):
            placed.append((name, "north", "M5", on_track(position, "M5", core[0], core[2]), height))
        clock = sum(positions) / len(positions)
        placed.append((f"{band}_clk", "north", "M7", on_track(clock, "M7", core[0], core[2]), height))
        x = positions[-1] + 3 * lane_pitch

    # south: core_clk at the middle, the register port beside it, scan, resets and scan_clk to the west
    middle = (core[0] + core[2]) / 2
    south_pitch = 0.48
    placed.append(("core_clk", "south", "M7", on_track(middle, "M7", core[0], core[2]), 0.0))
    register = bits("reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")
    place(register, "south", middle + 2.0 + south_pitch * len(register) / 2, south_pitch, ("M5", "M7"))
    control = bits("scan_clk", "core_rst_n", "rxa_rst_n", "rxb_rst_n", "mem_rst_n", "scan_mode", "scan_en")
    place(control, "south", middle - 2.0 - south_pitch * len(control) / 2, south_pitch, ("M5", "M7"))
    place(bits("scan_in"), "south", core[0] + (middle - core[0]) / 3, south_pitch, ("M5", "M7"))
    place(bits("scan_out"), "south", core[2] - (core[2] - middle) / 4, south_pitch, ("M5", "M7"))

    every_port = {bit for direction, names in ports.values() for bit in names}
    missing = every_port - {pin[0] for pin in placed}
    if missing:
        sys.exit(f"floorplan: no place for {sorted(missing)}")
    seen = {}
    for name, side, layer, x, y in placed:
        key = (side, layer, x, y)
        if key in seen:
            sys.exit(f"floorplan: {name} and {seen[key]} on one track")
        seen[key] = name

    header = f"# Generated by flow/floorplan.py from {Path(args.netlist).name}; do not edit\n"
    Path(args.outline).parent.mkdir(parents=True, exist_ok=True)
    with open(args.outline, "w") as out:
        out.write(header)
        out.write(f"# {cell_area:.1f} um2 of cells with scan flops, {macro_area:.1f} um2 of macros, ")
        out.write(f"{used:.1f}% of the core\n")
        out.write(f"set ::env(DIE_AREA) {{0 0 {width} {height}}}\n")
        out.write(f"set ::env(CORE_AREA) {{{core[0]} {core[1]} {core[2]} {core[3]}}}\n")
    with open(args.pins, "w") as out:
        out.write(header)
        for name, side, layer, x, y in placed:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n")
    print(
        f"floorplan: die {width} x {height} um, core {core}, cells {cell_area:.1f} um2, "
        f"macros {macro_area:.1f} um2, utilization {used:.1f}%"
    )


if __name__ == "__main__":
    main()

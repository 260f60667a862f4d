#!/usr/bin/env python3
"""Outline, macro slots, keep-outs and pin regions of ssu_slice and gatun_ssu.

The outline of the slice follows the synthesized netlist, the top follows the
slice's abstract. Tcl written here finds the macros and ports by query at run
time, so the order of instances in the netlist does not matter.
"""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
GRID = 0.001

SLICE_UTILIZATION = 0.63
SLICE_ASPECT = 2.0
# repair buffers, port buffers and taps that placement adds to the synthesized logic
PLACEMENT_GROWTH = 1.06
# core inset from the die edge, room for pins and their first wires
SLICE_CORE_MARGIN = 2.16

# pin channel shared by a mirrored pair of srams
PAIR_CHANNEL = 5.4
CROSSBAR_BAND = 21.6
MAX_CHANNEL = 12.0
TOP_CHANNEL = 11.88
TOP_CORE_MARGIN = 1.08
# the bands hold their units at this density, never thinner than a few rows for pins and clock entry
BAND_DENSITY = 0.5
MIN_BAND = 5.4
# request and result units stop short of the corner boxes that hold the north-edge relays
CORNER_DEPTH = 24.0
# Port units and relays take this lane at the die edge, and the rest of the side channel is left to the
# wires and logic that run along the column, which no region holds.
PORT_LANE = 4.32
# the slice's north pins start at three quarters of its width
CORNER_FROM = 0.72
# mbist pins on the slice's south edge
SOUTH_PINS = (0.05, 0.55)

# units of the south band, by the names of their registers
SOUTH_UNITS = ("u_apb.", "u_tap.", "u_mbist_seq.", "u_reset_core.", "u_reset_apb.")

# Cells beside a cache sram for each bit of its data word: the collar's write mux and its share of the
# observation fold, a share of the readout's row mux and of the read compare, and a repeater of the write
# bus. The pin channel of a pair holds this for the four srams that face it over both rows.
COLLAR_CELLS_PER_BIT = {"AO22x1": 2.0, "XOR2x1": 1.0, "AND4x1": 1.0, "BUFx4f": 0.5}
CHANNEL_DENSITY = 0.45
# as MACRO_ROWS_HALO_X of the top's config: no rows within this of a macro
ROWS_HALO = 3.0
# the l2 port registers take the north logic band over the cache control and this much below it
AXI_DEPTH = 10.8
# The cache control stands under the l2 port registers, with room for the repair's buffers, because
# m_axi_aclken reaches the mshr states with 306 ps left after its input delay.
CONTROL_DENSITY = 0.25
# the l2 handshake pins, at the west end of the l2 port over the mshr states and the tag sram
HANDSHAKE_PORTS = ("m_axi_aclken", "m_axi_arvalid", "m_axi_arready", "m_axi_rvalid", "m_axi_rready",
                   "m_axi_rid*", "m_axi_rlast", "m_axi_rresp*")
BUS_PORTS = ("m_axi_araddr*", "m_axi_arid*", "m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*",
             "m_axi_arcache*", "m_axi_arprot*", "m_axi_rdata*")
HANDSHAKE_SPAN = 8.0

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def lef_bus_width(paths, macro, bus):
    width = 0
    current = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif words[:1] == ["PIN"] and current == macro and words[1].split("[")[0] == bus:
                width += 1
    return width


def lef_pin_span(paths, macro, bus):
    """Lowest and highest y of a bus's pin shapes in a macro, unrotated."""
    low, high = math.inf, -math.inf
    current = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1].split("[")[0]
            elif words[:1] == ["RECT"] and current == macro and pin == bus:
                low = min(low, float(words[2]))
                high = max(high, float(words[4]))
    return low, high


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\(", re.M)
    for master, _ in pattern.findall(Path(netlist).read_text()):
        counts[master] = counts.get(master, 0) + 1
    return counts


def port_bits(netlist, prefixes):
    bits = 0
    declaration = re.compile(r"^\s*(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*[;,]", re.M)
    for msb, lsb, name in declaration.findall(Path(netlist).read_text()):
        if any(name.startswith(prefix) for prefix in prefixes):
            bits += abs(int(msb) - int(lsb)) + 1 if msb else 1
    return bits


def unit_area(netlist, sizes, prefixes):
    """Cell area of the named cells of some units, scaled up by the netlist's share of unnamed logic."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\(", re.M)
    named = total = units = 0.0
    for master, name in pattern.findall(Path(netlist).read_text()):
        if master not in sizes or sizes[master][1] > ROW_HEIGHT + 1e-6:
            continue
        area = sizes[master][0] * sizes[master][1]
        name = name.lstrip("\\")
        total += area
        if not name.startswith("_"):
            named += area
            if name.startswith(prefixes):
                units += area
    return units * total / named if named else 0.0


def area_of(counts, sizes):
    cells = macros = scan = 0.0
    for master, count in counts.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macros += count * width * height
            continue
        cells += count * width * height
        base, _, vt = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            twin = sizes[f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"]
            scan += count * (twin[0] - width) * twin[1]
    return cells, scan, macros


def pin_channel_pairs(count, macro_width):
    """Left x of each sram in a row of mirrored pairs, with its orientation."""
    slots = []
    x = 0.0
    for pair in range(count // 2):
        slots.append((x, "MY"))
        x += macro_width + PAIR_CHANNEL
        slots.append((x, "R0"))
        x += macro_width
    return slots, x


def slice_plan(args, sizes):
    counts = netlist_masters(args.netlist)
    cells, scan, macros = area_of(counts, sizes)
    placed = (cells + scan) * PLACEMENT_GROWTH + macros
    core_area = placed / SLICE_UTILIZATION
    bank_w, bank_h = sizes["fakeram7_256x32"]
    # two bank rows and the crossbar band between them set the least height
    core_height = snap_up(max(math.sqrt(core_area / SLICE_ASPECT), 2 * bank_h + CROSSBAR_BAND), ROW_HEIGHT)
    core_width = snap_up(core_area / core_height, SITE_WIDTH)
    margin = SLICE_CORE_MARGIN
    die = (0.0, 0.0, round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3))
    core = (margin, margin, round(margin + core_width, 3), round(margin + core_height, 3))

    desc_w, desc_h = sizes["fakeram7_64x28"]
    macros_out = []
    keepouts = []

    # descriptor srams flush with the west core edge, pins facing east, centred on the request pins
    desc_count = counts.get("fakeram7_64x28", 0)
    desc_pitch = desc_h + 3.24
    desc_stack = desc_count * desc_pitch - 3.24
    y = snap(core[1] + (core_height - desc_stack) / 2, ROW_HEIGHT)
    for index in range(desc_count):
        macros_out.append({"master": "fakeram7_64x28", "index": index, "x": core[0],
                           "y": round(y + index * desc_pitch, 3), "orient": "MY"})

    # banks in two rows of mirrored pairs, flush with the north and south core edges,
    # crossbars in the band between them; the block sits past the tag array
    bank_count = counts.get("fakeram7_256x32", 0)
    per_row = bank_count // 2
    slots, row_width = pin_channel_pairs(per_row, bank_w)
    x0 = snap(core[0] + 0.56 * core_width - row_width / 2, SITE_WIDTH)
    rows = [core[1], snap(core[3] - bank_h, ROW_HEIGHT)]
    for row, y_row in enumerate(rows):
        for slot, (x, orient) in enumerate(slots):
            macros_out.append({"master": "fakeram7_256x32", "index": row * per_row + slot,
                               "x": round(x0 + x, 3), "y": y_row, "orient": orient})
        for pair in range(per_row // 2):
            left = x0 + slots[2 * pair][0] + bank_w
            keepouts.append([round(left, 3), y_row, round(left + PAIR_CHANNEL, 3), round(y_row + bank_h, 3)])

    width, height = die[2], die[3]
    # north pins at the east end, on every second M5 track with half as much again in reserve
    north_span = 1.5 * 2 * 0.048 * port_bits(args.netlist, ("miss_", "fill_", "cfg_"))
    north_from = min(max(x0 + row_width + 2.0, 0.75 * width), width - 1.0 - north_span)
    pins = [
        {"ports": ["req_*"], "edge": "left", "from": 0.0, "to": height},
        {"ports": ["res_*"], "edge": "right", "from": 0.0, "to": height},
        {"ports": ["miss_*", "fill_*", "cfg_*"], "edge": "top",
         "from": round(north_from, 3), "to": round(width - 1.0, 3)},
        {"ports": ["bist_*", "scan_*", "rst_n"], "edge": "bottom",
         "from": round(0.12 * width, 3), "to": round(0.45 * width, 3)},
        {"ports": ["clk"], "edge": "bottom", "from": round(width / 2 - 0.5, 3), "to": round(width / 2 + 0.5, 3)},
    ]
    return {
        "level": "ssu_slice",
        "die": die, "core": core,
        "synthesized_cell_area": round(cells, 2), "scan_swap_area": round(scan, 2), "macro_area": round(macros, 2),
        "target_utilization": SLICE_UTILIZATION,
        "aspect": round(core_width / core_height, 3),
        "macros": macros_out, "keepouts": keepouts, "pins": pins,
        "min_layer": "M2", "max_layer": "M6", "supply_top_layer": "M6",
    }


def band_height(area, width):
    return snap_up(max(area / (width * BAND_DENSITY), MIN_BAND), ROW_HEIGHT)


def top_plan(args, sizes):
    slice_w, slice_h = sizes["ssu_slice"]
    data_w, data_h = sizes["fakeram7_256x256"]
    tag_w, tag_h = sizes["fakeram7_256x32"]
    width = round(slice_w + 2 * TOP_CHANNEL, 3)
    core_width = width - 2 * TOP_CORE_MARGIN
    column = 4 * slice_h + 3 * TOP_CHANNEL
    # the north band's logic row holds the l2 port registers over the cache control and the write bus
    # repeaters over the srams
    south_area = unit_area(args.netlist, sizes, SOUTH_UNITS)
    north_area = unit_area(args.netlist, sizes, ("u_scache.u_ctrl.",))
    south = round(TOP_CORE_MARGIN + band_height(south_area, core_width), 3)
    north_logic = band_height(north_area, core_width)
    slice_y = [snap(south + TOP_CHANNEL + (3 - k) * (slice_h + TOP_CHANNEL), ROW_HEIGHT) for k in range(4)]
    band_y = snap(slice_y[0] + slice_h + TOP_CHANNEL, ROW_HEIGHT)
    # a flipped sram moves up onto its pins' tracks, so the rows stand one row apart
    top_row_y = round(band_y + data_h + ROW_HEIGHT, 3)
    height = snap_up(top_row_y + data_h + north_logic + TOP_CORE_MARGIN, ROW_HEIGHT)
    die = (0.0, 0.0, width, height)
    core = (TOP_CORE_MARGIN, TOP_CORE_MARGIN, round(width - TOP_CORE_MARGIN, 3), round(height - TOP_CORE_MARGIN, 3))
    macros_out = []
    keepouts = []

    # four slices in R0, slice 0 at the north, 12 um channels all round
    for k in range(4):
        macros_out.append({"master": "ssu_slice", "index": k, "x": TOP_CHANNEL, "y": slice_y[k], "orient": "R0"})

    # Cache srams: two rows of four as mirrored pairs, each pair's pins facing its own channel. The bottom
    # row is flipped, so that both rows' read pins meet at mid height and the write pins lie above and below.
    bits = lef_bus_width(args.lef, "fakeram7_256x256", "wd_in")
    bit_area = sum(count * sizes[f"{cell}_ASAP7_75t_R"][0] * sizes[f"{cell}_ASAP7_75t_R"][1]
                   for cell, count in COLLAR_CELLS_PER_BIT.items())
    collar_area = 4 * bits * bit_area
    channel = snap_up(2 * ROWS_HALO + collar_area / (CHANNEL_DENSITY * 2 * data_h), SITE_WIDTH)
    x0 = core[0]
    columns = []
    x = x0
    for pair in range(2):
        columns.append((x, "pins east"))
        x += data_w + channel
        columns.append((x, "pins west"))
        x += data_w
    block_east = round(x, 3)
    orient = {("top", "pins east"): "MY", ("top", "pins west"): "R0",
              ("bottom", "pins east"): "R180", ("bottom", "pins west"): "MX"}
    rows = {"top": top_row_y, "bottom": band_y}
    # The middle of each channel joins no region, so that the readout's merge over the srams has rows
    # beside their pins. Global placement keeps every cell outside a region out of it.
    collar = snap((channel / 2 - ROWS_HALO) / 2, SITE_WIDTH)
    # The read compare of each collar stands at its sram's read pins, which a flipped sram has at its top,
    # and the rest of the collar at the write and address pins.
    read_low, read_high = lef_pin_span(args.lef, "fakeram7_256x256", "rd_out")
    read_span = {"top": (read_low, read_high), "bottom": (data_h - read_high, data_h - read_low)}
    data_regions = {}
    index = 0
    for row in ("top", "bottom"):
        for x_macro, side in columns:
            macros_out.append({"master": "fakeram7_256x256", "index": index, "x": round(x_macro, 3),
                               "y": rows[row], "orient": orient[(row, side)]})
            # each sram's collar takes the outer half of the rows on its own side of the channel
            if side == "pins east":
                box = [round(x_macro + data_w, 3), rows[row], round(x_macro + data_w + ROWS_HALO + collar, 3)]
            else:
                box = [round(x_macro - ROWS_HALO - collar, 3), rows[row], round(x_macro, 3)]
            low, high = read_span[row]
            if row == "top":
                data_regions[f"data_{index}"] = [[box[0], round(rows[row] + high, 3), box[2], round(rows[row] + data_h, 3)]]
            else:
                data_regions[f"data_{index}"] = [[box[0], box[1], box[2], round(rows[row] + low, 3)]]
            data_regions[f"check_{index}"] = [[box[0], round(rows[row] + low, 3), box[2], round(rows[row] + high, 3)]]
            index += 1

    # Tag sram east of the block, flush with the top row, pins facing the cache control. One site from the
    # data sram left their M4 edge shapes 0.056 um apart, under the layer's spacing, so it stands 1 um off.
    tag_x = round(snap_up(block_east + 1.0, SITE_WIDTH), 3)
    control_x = round(tag_x + tag_w + ROWS_HALO, 3)
    if core[2] - control_x < 2 * channel:
        raise SystemExit(f"gatun_ssu: the cache srams ({block_east - x0:.1f} um) leave "
                         f"{core[2] - control_x:.1f} um for the cache control; the slice is too narrow")
    macros_out.append({"master": "fakeram7_256x32", "index": 0, "x": tag_x,
                       "y": snap(top_row_y + data_h - tag_h, ROW_HEIGHT), "orient": "MY"})

    # placement regions: port units beside their slice, relays at its north-east corner,
    # the memory test controller under it, the bands' own units in the bands
    west, east = TOP_CHANNEL, round(TOP_CHANNEL + slice_w, 3)
    axi_y = round(top_row_y + data_h - AXI_DEPTH, 3)
    control_y = round(axi_y - snap_up(north_area / ((core[2] - control_x) * CONTROL_DENSITY), ROW_HEIGHT), 3)
    regions = {"axi": [[control_x, axi_y, core[2], core[3]]],
               "control": [[control_x, control_y, core[2], axi_y]],
               "cache": [[control_x, band_y, core[2], control_y]],
               "south": [[core[0], core[1], core[2], south]]}
    regions.update(data_regions)
    for k in range(4):
        bottom, top = slice_y[k], round(slice_y[k] + slice_h, 3)
        corner = round(top - CORNER_DEPTH, 3)
        regions[f"west_{k}"] = [[core[0], bottom, round(core[0] + PORT_LANE, 3), top]]
        regions[f"east_{k}"] = [[round(core[2] - PORT_LANE, 3), bottom, core[2], corner]]
        regions[f"corner_{k}"] = [[round(core[2] - PORT_LANE, 3), corner, core[2], top],
                                  [round(west + CORNER_FROM * slice_w, 3), top, core[2], round(top + TOP_CHANNEL, 3)]]
        regions[f"mbist_{k}"] = [[round(west + SOUTH_PINS[0] * slice_w, 3), round(bottom - TOP_CHANNEL, 3),
                                  round(west + SOUTH_PINS[1] * slice_w, 3), bottom]]

    pins = []
    for k in range(4):
        low, high = slice_y[k], round(slice_y[k] + slice_h, 3)
        pins.append({"ports": ["req_*"], "lane": k, "edge": "left", "from": low, "to": high})
        pins.append({"ports": ["res_*"], "lane": k, "edge": "right", "from": low, "to": high})
    pins += [
        {"ports": list(HANDSHAKE_PORTS), "edge": "top", "from": control_x,
         "to": round(control_x + HANDSHAKE_SPAN, 3)},
        {"ports": list(BUS_PORTS), "edge": "top", "from": round(control_x + HANDSHAKE_SPAN, 3),
         "to": round(width - 2.0, 3)},
        {"ports": ["apb_*", "jtag_*", "rst_n", "presetn", "trst_n"], "edge": "bottom",
         "from": 2.0, "to": round(0.45 * width, 3)},
        {"ports": ["scan_*"], "edge": "bottom", "from": round(0.55 * width, 3), "to": round(width - 2.0, 3)},
        {"ports": ["clk", "pclk", "tck"], "edge": "bottom",
         "from": round(width / 2 - 1.5, 3), "to": round(width / 2 + 1.5, 3)},
    ]
    channels = {"west": TOP_CHANNEL, "east": round(width - TOP_CHANNEL - slice_w, 3),
                "between_slices": round(slice_y[0] - slice_y[1] - slice_h, 3),
                "north": round(band_y - slice_y[0] - slice_h, 3),
                "south": round(slice_y[3] - south, 3)}
    return {
        "level": "gatun_ssu",
        "die": die, "core": core,
        "slice": [slice_w, slice_h], "slice_y": slice_y, "column_height": round(column, 3),
        "south_band": round(south - core[1], 3), "north_logic_band": north_logic,
        "sram_channel": channel, "collar_area_per_channel": round(collar_area, 1),
        "cache_control": [control_x, band_y, core[2], core[3]], "mshr_control_y": control_y,
        "south_band_area": round(south_area, 1), "north_logic_area": round(north_area, 1),
        "channels": channels, "max_channel": MAX_CHANNEL,
        "macros": macros_out, "keepouts": keepouts, "pins": pins, "regions": regions,
        "min_layer": "M2", "max_layer": "M7", "supply_top_layer": "M9",
    }


# lanes of each top request and result bus, by port name
TOP_LANE_WIDTH = {"req_valid": 1, "req_ready": 1, "req_u": 64, "req_v": 64, "req_depth": 128,
                  "req_light": 24, "req_tag": 8, "res_valid": 1, "res_ready": 1, "res_vis": 32, "res_tag": 8}


def macro_tcl(plan):
    lines = []
    by_master = {}
    for macro in plan["macros"]:
        by_master.setdefault(macro["master"], []).append(macro)
    for master, slots in by_master.items():
        lines.append(f"set slots {{{' '.join('{%s %s %s}' % (m['x'], m['y'], m['orient']) for m in slots)}}}")
        lines.append(f"set found [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] "
                     f"{{ expr {{[[$inst getMaster] getName] eq \"{master}\" ? [$inst getName] : [continue]}} }}]]")
        lines.append(f"if {{[llength $found] != [llength $slots]}} {{ utl::error FLW 1 \"{master}: [llength $found] instances for [llength $slots] slots\" }}")
        lines.append("foreach name $found slot $slots {")
        lines.append("    lassign $slot x y orient")
        lines.append("    place_macro -macro_name $name -location [list $x $y] -orientation $orient")
        lines.append("}")
        lines.append("")
    for index, box in enumerate(plan["keepouts"]):
        if index == 0:
            lines.append("set block [ord::get_db_block]")
            lines.append("set dbu [$block getDbUnitsPerMicron]")
        x1, y1, x2, y2 = box
        lines.append(f"odb::dbBlockage_create $block [expr {{round({x1} * $dbu)}}] [expr {{round({y1} * $dbu)}}] "
                     f"[expr {{round({x2} * $dbu)}}] [expr {{round({y2} * $dbu)}}]")
    return "\n".join(lines) + "\n"


def pin_tcl(plan):
    lines = []
    if plan["level"] == "gatun_ssu":
        lines.append(f"array set ::lane_width {{{' '.join(f'{k} {v}' for k, v in TOP_LANE_WIDTH.items())}}}")
        lines.append("proc lane_ports {pattern lane} {")
        lines.append("    set names {}")
        lines.append("    foreach port [get_ports $pattern] {")
        lines.append("        set name [get_name $port]")
        lines.append("        regexp {^([^\\[]+)(?:\\[(\\d+)\\])?$} $name -> bus bit")
        lines.append("        if {$bit eq \"\"} { set bit 0 }")
        lines.append("        if {$bit / $::lane_width($bus) == $lane} { lappend names $name }")
        lines.append("    }")
        lines.append("    return $names")
        lines.append("}")
        lines.append("")
    for group in plan["pins"]:
        if "lane" in group:
            query = " ".join(f"{{*}}[lane_ports {p} {group['lane']}]" for p in group["ports"])
            names = f"[list {query}]"
        else:
            names = "[lmap port [get_ports {%s}] { get_name $port }]" % " ".join(group["ports"])
        lines.append(f"set_io_pin_constraint -region {group['edge']}:{group['from']}-{group['to']} -pin_names {names}")
    return "\n".join(lines) + "\n"


def region_tcl(plan):
    lines = []
    for name, boxes in plan.get("regions", {}).items():
        lines.append(f"dict set region_boxes {name} {{{' '.join('{' + ' '.join(str(v) for v in box) + '}' for box in boxes)}}}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["ssu_slice", "gatun_ssu"])
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    plan = slice_plan(args, sizes) if args.level == "ssu_slice" else top_plan(args, sizes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die, core = plan["die"], plan["core"]
    (out / "outline.mk").write_text(
        f"export DIE_AREA = {' '.join(str(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
    (out / "macros.tcl").write_text(macro_tcl(plan))
    (out / "pins.tcl").write_text(pin_tcl(plan))
    (out / "regions.tcl").write_text(region_tcl(plan))
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"{plan['level']}: die {die[2]} x {die[3]} um, {len(plan['macros'])} macros, {len(plan['keepouts'])} keep-outs")


if __name__ == "__main__":
    main()

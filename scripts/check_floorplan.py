#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout against the flow settings."""

import argparse
import re
import sys


def parse_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set()
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
    return sizes, outputs


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", parts["COMPONENTS"], re.M | re.S):
        name, cell, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "cell": cell,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", parts["PINS"], re.M | re.S):
        name, net, rest = match.groups()
        for port in re.finditer(r"\+ LAYER (\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest, re.S):
            pins.setdefault(name.replace("\\", ""), []).append(
                (int(port.group(3)) / units, int(port.group(4)) / units, port.group(1)))

    nets = {}
    wires = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", parts["NETS"], re.M | re.S):
        name, body = match.groups()
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
            wires.append((name, layer))

    special = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                             parts["SPECIALNETS"]):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2
        xs = sorted((int(x1), int(x2)))
        ys = sorted((int(y1), int(y2)))
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        special.append((layer, [value / units for value in box]))

    blockages = {"placement": [], "layers": {}}
    for match in re.finditer(r"- (PLACEMENT|LAYER (\S+))(.*?);", parts["BLOCKAGES"], re.S):
        kind, layer, body = match.groups()
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            box = [int(value) / units for value in rect]
            if layer:
                blockages["layers"].setdefault(layer, []).append(box)
            else:
                blockages["placement"].append(box)

    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wires": wires,
            "special": special, "blockages": blockages, "rows": rows}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the power grid, for utilization")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, required=True, help="CORE_UTILIZATION in percent")
    parser.add_argument("--keep-out", required=True, help="KEEP_OUT width and height in um")
    parser.add_argument("--macro", required=True, help="SRAM cell name")
    parser.add_argument("--ce-pattern", required=True, help="MACRO_CE_PATTERN")
    parser.add_argument("--history-pattern", required=True, help="MACRO_HISTORY_PATTERN")
    parser.add_argument("--channel", type=float, required=True, help="least channel between SRAMs in um")
    parser.add_argument("--chains", required=True, help="SCAN_CHAINS: clock and count pairs")
    parser.add_argument("--max-layer", required=True, help="MAX_ROUTING_LAYER")
    parser.add_argument("--tolerance", type=float, default=1.5, help="utilization tolerance in points")
    parser.add_argument("--die", help="DIE_SIZE: width and height in um, where the release fixes its outline")
    parser.add_argument("--history-place", choices=("east", "south-west"), default="east",
                        help="the history SRAM in the east strip, or at the west end of the south strip")
    parser.add_argument("--history-orient", choices=("R0", "MX"), default="R0", help="MACRO_HISTORY_ORIENT")
    parser.add_argument("--corner-pass", help="PLACE_CORNER_PASS: width and height in um of the pass at the "
                        "CE array's south-east corner, which the history SRAM must keep clear of")
    args = parser.parse_args()

    failures = []

    def check(name, ok, detail):
        print("%-5s %-34s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            failures.append(name)

    sizes, outputs = parse_lef(args.lef)
    keep_width, keep_height = (float(value) for value in args.keep_out.split())

    # Utilization at the floorplan
    print("Reading %s" % args.floorplan)
    floorplan = parse_def(args.floorplan)
    x1, y1, x2, y2 = floorplan["die"]
    keep_out = (x2 - keep_width, y1, x2, y1 + keep_height)
    if floorplan["rows"]:
        core = (min(row[0] for row in floorplan["rows"]), min(row[1] for row in floorplan["rows"]),
                max(row[0] + row[2] * row[3] for row in floorplan["rows"]),
                max(row[1] for row in floorplan["rows"]) + sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"][1])
    else:
        core = floorplan["die"]
    area = sum(sizes[item["cell"]][0] * sizes[item["cell"]][1] for item in floorplan["components"].values()
               if item["cell"] in sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - keep_width * keep_height
    utilization = 100.0 * area / core_area
    check("utilization", abs(utilization - args.utilization) <= args.tolerance,
          "%.1f%% of the core less the keep-out, %.0f%% set" % (utilization, args.utilization))

    print("Reading %s" % args.placed)
    placed = parse_def(args.placed)
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    keep_out = (die[2] - keep_width, die[1], die[2], die[1] + keep_height)

    # Outline
    if args.die:
        die_width, die_height = (float(value) for value in args.die.split())
        check("outline", abs(width - die_width) < 0.005 and abs(height - die_height) < 0.005,
              "%.2f x %.2f um (%.0f um2), %.2f x %.2f um set" % (width, height, width * height, die_width, die_height))

    # Keep-out
    check("keep-out placement blockage", any(covers(box, keep_out) for box in placed["blockages"]["placement"]),
          "%.0f x %.0f um at the south-east corner" % (keep_width, keep_height))
    routing_layers = ["met1", "met2", "met3", "met4", "met5"]
    missing = [layer for layer in routing_layers
               if not any(covers(box, keep_out) for box in placed["blockages"]["layers"].get(layer, []))]
    check("keep-out routing blockages", not missing, "missing on %s" % " ".join(missing) if missing else "met1 to met5")
    inside = []
    for name, item in placed["components"].items():
        if item["x"] is None or item["cell"] not in sizes:
            continue
        w, h = sizes[item["cell"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        if overlaps((item["x"], item["y"], item["x"] + w, item["y"] + h), keep_out):
            inside.append(name)
    check("keep-out free of cells", not inside, "%d inside%s" % (len(inside), ", such as " + inside[0] if inside else ""))
    shapes = [layer for layer, box in placed["special"] if overlaps(box, keep_out)]
    check("keep-out free of the grid", not shapes, "%d supply shapes inside" % len(shapes))

    # Pins by interface
    def side(x, y):
        # A pin's place is its centre, which lies up to half its length inside the edge
        if abs(x - die[0]) < 12:
            return "west"
        if abs(x - die[2]) < 12:
            return "east"
        if abs(y - die[1]) < 12:
            return "south"
        if abs(y - die[3]) < 12:
            return "north"
        return "inside"

    macros = {name: item for name, item in placed["components"].items() if item["cell"] == args.macro}
    ce = {name: item for name, item in macros.items() if re.fullmatch(args.ce_pattern.replace("*", ".*"), name)}
    history = {name: item for name, item in macros.items() if re.fullmatch(args.history_pattern.replace("*", ".*"), name)}
    macro_width, macro_height = sizes[args.macro]
    ce_bottom = min((item["y"] for item in ce.values()), default=height)
    ce_right = max((item["x"] + macro_width for item in ce.values()), default=0)

    groups = [
        ("transmit stream", r"tx_.*", lambda x, y, s: s == "west" and y < ce_bottom, "lower west edge"),
        ("cancelled receive", r"rx_.*", lambda x, y, s: s == "east" and y > keep_out[3], "east edge above the keep-out"),
        ("register port", r"ahb_.*|hclk|hrst_n|dsp_stop_ack",
         lambda x, y, s: s == "north" and x > ce_right, "north edge above the east strip"),
        ("test", r"scan_.*|test_mode", lambda x, y, s: s == "north" and x > ce_right, "north edge above the east strip"),
        ("converter", r"adc_.*|dac_.*|cnv_clk|cnv_rst_n|cnv_stop_ack",
         lambda x, y, s: s == "south" and keep_out[0] - 400 <= x < keep_out[0], "south edge just west of the keep-out"),
        ("dsp clock", r"dsp_clk|dsp_rst_n",
         lambda x, y, s: s == "south" and abs(x - (die[0] + width / 2)) < 0.1 * width, "south centre"),
        ("supplies", r"vccd1|vssd1", lambda x, y, s: s in ("west", "east"), "met5 ends, west and east"),
    ]
    for label, pattern, rule, where in groups:
        members = {name: shapes for name, shapes in placed["pins"].items() if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))}
        wrong = [name for name, shapes in members.items() if not all(rule(x, y, side(x, y)) for x, y, layer in shapes)]
        check("pins: " + label, members and not wrong,
              "%d pins on the %s%s" % (len(members), where, "; misplaced: " + " ".join(sorted(wrong)[:4]) if wrong else ""))

    # Macros
    check("SRAM count", len(ce) == 9 and len(history) == 1 and len(macros) == 10,
          "%d CE, %d history, %d in all" % (len(ce), len(history), len(macros)))
    # DEF writes MX as FS
    history_orient = {"R0": "N", "MX": "FS"}[args.history_orient]
    wrong = [name for name, item in macros.items()
             if item["orient"] != (history_orient if name in history else "N") or item["status"] not in ("FIXED", "FIRM")]
    orient_detail = "all R0" if args.history_orient == "R0" else "CE R0, history MX"
    check("SRAM orientation", not wrong, orient_detail + " and fixed" if not wrong else "wrong: " + " ".join(wrong))
    boxes = {name: (item["x"], item["y"], item["x"] + macro_width, item["y"] + macro_height) for name, item in macros.items()}
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(
        (boxes[a][0] - args.channel / 2, boxes[a][1] - args.channel / 2, boxes[a][2] + args.channel / 2,
         boxes[a][3] + args.channel / 2), boxes[b])]
    check("SRAM channels", not clash, "at least %.0f um between macros" % args.channel if not clash
          else "too close: %s and %s" % clash[0])
    if ce:
        xs = sorted({round(item["x"]) for item in ce.values()})
        ys = sorted({round(item["y"]) for item in ce.values()})
        north_west = (min(xs) < die[0] + 0.1 * width and max(ys) + macro_height > die[3] - 0.1 * height)
        check("CE array", len(xs) == 3 and len(ys) == 3 and north_west, "3 x 3 in the north-west corner" if north_west
              else "columns %s, rows %s" % (xs, ys))
    for name, item in history.items():
        box = boxes[name]
        if args.history_place == "east":
            check("history SRAM", box[0] >= ce_right + args.channel and box[1] >= keep_out[3],
                  "%s in the east strip at (%.0f, %.0f)" % (name, box[0], box[1]))
            continue
        # Under the array and west of the keep-out, each a channel away, at the die's west end
        west_end = box[0] < die[0] + 0.1 * width
        under = ce_bottom - box[3]
        beside = keep_out[0] - box[2]
        check("history SRAM", west_end and under >= args.channel and beside >= args.channel,
              "%s at (%.0f, %.0f), %s, %.0f um below the array, %.0f um west of the keep-out" % (
                  name, box[0], box[1], "at the west end" if west_end else "not at the west end", under, beside))
        if args.corner_pass:
            pass_width, pass_height = (float(value) for value in args.corner_pass.split())
            corner_pass = (ce_right - pass_width, ce_bottom - pass_height, ce_right + args.channel, ce_bottom)
            grown = (box[0] - args.channel, box[1] - args.channel, box[2] + args.channel, box[3] + args.channel)
            check("pass at the array's corner", not overlaps(grown, corner_pass),
                  "(%.0f, %.0f) to (%.0f, %.0f), %s" % (corner_pass + (
                      "narrowed by %s" % name if overlaps(grown, corner_pass) else "clear of the history SRAM",)))

    # SRAM read data, whose pins drive at most 27.6 fF
    dout = {}
    lef_text = "".join(open(path).read() for path in args.lef)
    macro_lef = re.search(r"^MACRO %s(.*?)^END\s+%s" % (args.macro, args.macro), lef_text, re.M | re.S).group(1)
    for pin in re.finditer(r"PIN (dout\d\[\d+\])(.*?)END \1", macro_lef, re.S):
        x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin.group(2)).groups())
        dout[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    far = []
    for net, members in placed["nets"].items():
        sources = [(inst, pin) for inst, pin in members if pin in dout and inst in macros]
        for inst, pin in sources:
            x = macros[inst]["x"] + dout[pin][0]
            if macros[inst]["orient"] == "FS":
                y = macros[inst]["y"] + macro_height - dout[pin][1]
            else:
                y = macros[inst]["y"] + dout[pin][1]
            for load, _pin in members:
                item = placed["components"].get(load)
                if load != inst and item and abs(item["x"] - x) + abs(item["y"] - y) > 100:
                    far.append("%s/%s" % (inst, pin))
    check("SRAM read data loads", not far, "%d loads over 100 um from their dout pin%s" % (
        len(far), ", such as " + far[0] if far else ""))

    # Scan chains
    cells = {name: item["cell"] for name, item in placed["components"].items()}
    driver = {}
    loads = {}
    for net, members in placed["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            if pin in outputs.get(cells.get(inst, ""), ()):
                driver[net] = (inst, pin)
        loads[net] = members
    net_of = {}
    for net, members in placed["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def is_buffer(cell):
        return open_pins(cell, args.lef) - {"VPWR", "VGND", "VPB", "VNB"} == {"A", "X"}

    def clock_of(inst):
        # The clock port behind a flop, and whether it takes the falling edge
        falling = (inst, "CLK_N") in net_of
        net = net_of.get((inst, "CLK")) or net_of.get((inst, "CLK_N"))
        for _ in range(100):
            if net is None:
                return None, falling
            ports = [pin for node, pin in loads[net] if node == "PIN" and pin in ("dsp_clk", "cnv_clk", "hclk")]
            if ports:
                return ports[0], falling
            if net not in driver:
                return None, falling
            source, _pin = driver[net]
            if "inv_" in cells.get(source, ""):
                falling = not falling
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None, falling

    def upstream(net):
        # Follow a scan net back through repair buffers to the flop or port that drives it
        for _ in range(100):
            ports = [pin for node, pin in loads.get(net, []) if node == "PIN" and pin.startswith("scan_in")]
            if ports:
                return ("PIN", ports[0])
            if net not in driver:
                return None
            inst, pin = driver[net]
            if pin == "Q":
                return (inst, pin)
            if not is_buffer(cells.get(inst, "")):
                return None
            net = net_of.get((inst, "A"))
        return None

    successor = {}
    heads = {}
    for name, cell in cells.items():
        if not cell.startswith("sky130_fd_sc_hd__s") or "SCD" not in open_pins(cell, args.lef):
            continue
        source = upstream(net_of.get((name, "SCD")))
        if source is None:
            continue
        if source[0] == "PIN":
            heads[source[1]] = name
        else:
            successor[source[0]] = name

    def port_of_tail(flop):
        # Follow the last Q through repair and port buffers to a scan output
        todo = [net_of.get((flop, "Q"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            ports = [pin for node, pin in loads.get(net, []) if node == "PIN" and pin.startswith("scan_out")]
            if ports:
                return ports[0]
            todo += [net_of.get((node, "X")) for node, pin in loads.get(net, [])
                     if pin == "A" and is_buffer(cells.get(node, ""))]
        return None

    plan = args.chains.split()
    expected = []
    for clock, count in zip(plan[::2], plan[1::2]):
        expected += [clock] * int(count)
    lengths = {}
    for index, clock in enumerate(expected):
        head = heads.get("scan_in[%d]" % index)
        chain = []
        flop = head
        while flop is not None and flop not in chain:
            chain.append(flop)
            flop = successor.get(flop)
        ending = port_of_tail(chain[-1]) if chain else None
        clocks = [clock_of(flop) for flop in chain]
        domains = {domain for domain, _edge in clocks}
        falling = [edge for _domain, edge in clocks]
        leading = falling == sorted(falling, reverse=True)
        ok = bool(chain) and ending == "scan_out[%d]" % index and domains == {clock} and leading
        lengths.setdefault(clock, []).append(len(chain))
        check("chain %d" % index, ok, "%d flops on %s, %d on the falling edge, to %s%s" % (
            len(chain), " ".join(sorted(str(domain) for domain in domains)), sum(falling), ending,
            "" if leading else ", falling-edge flops not at the head"))
    for clock, counts in lengths.items():
        check("chains balanced on " + clock, max(counts) - min(counts) <= 1, "%d to %d flops" % (min(counts), max(counts)))
    unchained = [name for name, cell in cells.items() if "SCD" in open_pins(cell, args.lef)
                 and name not in successor.values() and name not in heads.values()]
    check("every scan flop in a chain", not unchained, "%d left out" % len(unchained))

    # Routing layers
    check("routing layers", args.max_layer == "met4", "MAX_ROUTING_LAYER is %s" % args.max_layer)
    high = sorted({net for net, layer in placed["wires"] if layer == "met5"})
    check("signal wires below met5", not high, "%d nets on met5" % len(high))
    high = [name for name, shapes in placed["pins"].items()
            if name not in ("vccd1", "vssd1") and any(layer == "met5" for _x, _y, layer in shapes)]
    check("signal pins below met5", not high, "%d on met5" % len(high))

    print("%d checks failed" % len(failures) if failures else "All floorplan checks passed")
    return 1 if failures else 0


PIN_CACHE = {}


def open_pins(cell, lefs):
    if not PIN_CACHE:
        for path in lefs:
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", open(path).read(), re.M | re.S):
                PIN_CACHE[match.group(1)] = set(re.findall(r"PIN (\S+)", match.group(2)))
    return PIN_CACHE.get(cell, set())


if __name__ == "__main__":
    sys.exit(main())

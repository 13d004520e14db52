#!/usr/bin/env python3
# Mask check between releases

import argparse
import hashlib
import multiprocessing
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor, as_completed

import klayout.db as db

GENERATOR = "scripts/mask_check.py"

# sky130 GDS layers by number and datatype, named as in the KLayout layer properties of sky130A
LAYERS = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label",
    (64, 44): "pwell", (122, 16): "pwell.pin", (64, 59): "pwell.label",
    (64, 18): "dnwell",
    (65, 20): "diff", (65, 16): "diff.pin", (65, 6): "diff.label",
    (65, 44): "tap", (65, 48): "tap.pin", (65, 5): "tap.label",
    (93, 44): "nsdm", (94, 20): "psdm",
    (125, 44): "lvtn", (78, 44): "hvtp", (18, 20): "hvtr", (75, 20): "hvi", (11, 44): "ldntm",
    (74, 21): "vhvi", (80, 20): "tunm",
    (66, 20): "poly", (66, 16): "poly.pin", (66, 5): "poly.label", (66, 15): "poly.short",
    (66, 83): "poly.model",
    (66, 44): "licon1", (66, 58): "licon1.pin",
    (95, 20): "npc",
    (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label", (67, 10): "li1.blockage",
    (67, 44): "mcon", (67, 48): "mcon.pin",
    (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label", (68, 10): "met1.blockage",
    (68, 44): "via", (68, 58): "via.pin",
    (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label", (69, 10): "met2.blockage",
    (69, 44): "via2", (69, 58): "via2.pin",
    (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label", (70, 10): "met3.blockage",
    (70, 44): "via3", (70, 48): "via3.pin",
    (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label", (71, 10): "met4.blockage",
    (71, 44): "via4", (71, 48): "via4.pin",
    (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label", (72, 10): "met5.blockage",
    (76, 20): "pad", (61, 20): "nsm", (86, 20): "rpm", (79, 20): "urpm", (89, 44): "capm",
    (82, 20): "npn", (82, 44): "pnp",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (83, 44): "text",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop",
    (33, 43): "cp1m.maskAdd", (33, 42): "cp1m.maskDrop",
    (235, 4): "prBoundary", (235, 0): "boundary", (236, 0): "boundary",
}

# Layers made before the first contact to metal, which a metal-only change holds
BASE_LEVELS = {11, 18, 22, 33, 61, 64, 65, 66, 74, 75, 78, 79, 80, 86, 93, 94, 95, 122, 125}
BASE_LAYERS = {(67, 20), (67, 16), (67, 5), (67, 10)}

# Contacts, vias and metal that a metal-only change may redraw
METAL_LAYERS = {(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)}
METAL_LAYERS |= {(level, datatype) for level in range(68, 73) for datatype in (20, 16, 5)}

# Held by sign-off rather than here, so only listed
FROZEN_METAL = {(71, 44), (72, 20), (72, 16), (72, 5)}

PROCESS_LAYOUTS = {}
PROCESS_STORE = None


class CheckFailed(Exception):
    pass


def say(message):
    print("mask-check: " + message, flush=True)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def layer_text(key):
    return f"{LAYERS.get(key, 'unnamed')} {key[0]}/{key[1]}"


def below_mcon(key):
    return key[0] in BASE_LEVELS or key in BASE_LAYERS


def file_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(path, role):
    say(f"reading the {role} layout {path} ({os.path.getsize(path) / 1e6:.1f} MB)")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailed(f"the {role} layout {path} cannot be read: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CheckFailed(f"the {role} layout {path} has no cell, so no top cell")
    say(f"read {layout.cells()} cells in {time.time() - start:.1f} s")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckFailed(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if not tops:
        raise CheckFailed(f"{path} has no top cell")
    if len(tops) > 1:
        names = ", ".join(sorted(cell.name for cell in tops))
        raise CheckFailed(f"{path} has {len(tops)} top cells ({names}); name one with --top")
    return tops[0]


def die_box(layout, cell):
    # Take the die from the top cell's own boundary shape, and from its extent only without one
    index = layout.find_layer(235, 4)
    box = db.Box()
    if index is not None:
        for shape in cell.shapes(index).each():
            box += shape.bbox()
    if box.empty():
        return cell.bbox(), "extent"
    return box, "prBoundary"


def box_text(box, unit):
    return f"({box.left * unit:g}, {box.bottom * unit:g}) to ({box.right * unit:g}, {box.top * unit:g}) um"


def top_labels(layout, cell, key):
    index = layout.find_layer(*key)
    labels = set()
    if index is not None:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.add((text.string, text.x, text.y))
    return labels


def start_process():
    global PROCESS_STORE
    PROCESS_STORE = db.DeepShapeStore()
    PROCESS_STORE.threads = 1


def layer_region(role, key):
    layout, cell = PROCESS_LAYOUTS[role]
    index = layout.find_layer(*key)
    if index is None:
        return None
    return db.Region(cell.begin_shapes_rec(index), PROCESS_STORE)


def compare_layer(key):
    start = time.time()
    before = layer_region("before", key)
    after = layer_region("after", key)
    if before is None:
        difference = after.merged()
    elif after is None:
        difference = before.merged()
    else:
        difference = before ^ after
    if difference.is_empty():
        return key, 0, 0, time.time() - start
    return key, difference.count(), difference.area(), time.time() - start


def compare(arguments):
    lines = []
    started = time.time()

    # Read both layouts
    for role, path in (("before", arguments.before), ("after", arguments.after)):
        if not os.path.isfile(path):
            raise CheckFailed(f"the {role} layout {path} is missing")
    before = read_layout(arguments.before, "before")
    after = read_layout(arguments.after, "after")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckFailed(f"the database units differ: {before.dbu:g} um against {after.dbu:g} um")
    unit = before.dbu

    # Match the top cells and the die boxes
    before_top = top_cell(before, arguments.before, arguments.top)
    after_top = top_cell(after, arguments.after, arguments.top)
    if before_top.name != after_top.name:
        raise CheckFailed(f"the top cells differ: {before_top.name} against {after_top.name}")
    before_box, before_source = die_box(before, before_top)
    after_box, after_source = die_box(after, after_top)
    if before_box != after_box:
        raise CheckFailed(f"the die boxes differ: {box_text(before_box, unit)} against {box_text(after_box, unit)}")
    say(f"top cells match: {before_top.name}")
    say(f"die boxes match: {box_text(before_box, unit)} (from the {before_source})")
    lines.append(f"top cell: {before_top.name} in both")
    lines.append(f"die box: {box_text(before_box, unit)} in both, from the top cell's {before_source}")
    lines.append(f"database unit: {unit:g} um")

    # Order the layers by their shape count so that the large ones start first
    keys = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            size = sum(cell.shapes(index).size() for cell in layout.each_cell())
            keys[(info.layer, info.datatype)] = keys.get((info.layer, info.datatype), 0) + size
    order = sorted(keys, key=lambda key: -keys[key])
    say(f"comparing {len(order)} layers in {arguments.jobs} processes")

    # XOR each layer of the flattened top cells in hierarchical mode
    PROCESS_LAYOUTS["before"] = (before, before_top)
    PROCESS_LAYOUTS["after"] = (after, after_top)
    results = {}
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(arguments.jobs, mp_context=context, initializer=start_process) as pool:
        jobs = [pool.submit(compare_layer, key) for key in order]
        for job in as_completed(jobs):
            key, count, area, seconds = job.result()
            results[key] = (count, area * unit * unit)
            state = f"{counted(count, 'XOR shape')}, {area * unit * unit:.3f} um2" if count else "equal"
            say(f"[{len(results):2d}/{len(order)}] {layer_text(key)}: {state} ({seconds:.1f} s)")

    # Compare the labels that the top cells carry themselves
    labels = {}
    for key in order:
        before_labels = top_labels(before, before_top, key)
        after_labels = top_labels(after, after_top, key)
        labels[key] = len(before_labels ^ after_labels)

    # Tabulate
    lines.append(f"layers compared: {len(order)}")
    lines.append("")
    lines.append(f"{'layer':<18} {'GDS':>7}  {'level':<6} {'XOR shapes':>10} {'XOR um2':>12} {'top labels':>10}")
    changed = []
    held = []
    for key in sorted(order):
        count, area = results[key]
        level = "metal" if key in METAL_LAYERS else "base" if below_mcon(key) else "held"
        lines.append(f"{LAYERS.get(key, 'unnamed'):<18} {key[0]:>3}/{key[1]:<3}  {level:<6} {count:>10} "
                     f"{area:>12.3f} {labels[key]:>10}")
        if count or labels[key]:
            summary = f"{layer_text(key)} ({counted(count, 'shape')}, {area:.3f} um2"
            summary += f", {counted(labels[key], 'label')})" if labels[key] else ")"
            (changed if key in METAL_LAYERS else held).append((key, summary))
    lines.append("")
    lines.append("Labels inside library cells and macros are not compared, since no mask carries them.")
    for key, summary in changed:
        if key in FROZEN_METAL:
            lines.append(f"note: {summary} changed, which sign-off's frozen check holds")
    lines.append(f"run time: {time.time() - started:.1f} s")

    # Decide
    if held:
        base = [summary for key, summary in held if below_mcon(key)]
        other = [summary for key, summary in held if not below_mcon(key)]
        parts = []
        if base:
            parts.append("layers below mcon differ: " + ", ".join(base))
        if other:
            parts.append("other held layers differ: " + ", ".join(other))
        return lines, "MASK CHECK FAIL: " + "; ".join(parts)
    listed = ", ".join(summary for key, summary in changed) if changed else "none"
    return lines, f"MASK CHECK PASS: {len(order)} layers compared, changed: {listed}"


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer and fail where a layer below mcon differs")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the metal-only change")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--jobs", type=int, default=4, help="processes that compare layers side by side")
    parser.add_argument("--report", help="file that receives the result table")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        parser.error("--jobs must be at least 1")

    lines = [f"before: {arguments.before}", f"after: {arguments.after}"]
    try:
        for line, path in enumerate((arguments.before, arguments.after)):
            lines[line] += f" (md5 {file_digest(path)})" if os.path.isfile(path) else " (missing)"
        table, verdict = compare(arguments)
        lines += table
    except CheckFailed as error:
        verdict = f"MASK CHECK FAIL: {error}"
    except Exception as error:
        verdict = f"MASK CHECK FAIL: the check stopped on {type(error).__name__}: {error}"

    print("\n".join(lines))
    print(verdict, flush=True)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report + ".new", "w") as handle:
            handle.write(f"# generated-by: {GENERATOR}\n")
            handle.write("\n".join(lines + [verdict]) + "\n")
        os.replace(arguments.report + ".new", arguments.report)
        say(f"report in {arguments.report}")
    return 0 if verdict.startswith("MASK CHECK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Routed nets spliced into a DEF

import argparse
import re
import sys


def sections(path):
    """Split a DEF into text before NETS, the NETS statements by name, and text after."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"def_splice: {path} has no NETS section")
    body = text[start.end():end.start()]
    statements = re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)
    nets = {}
    order = []
    for statement in statements:
        name = statement.split()[1]
        nets[name] = statement
        order.append(name)
    if len(order) != int(start.group(1)):
        sys.exit(f"def_splice: {path} declares {start.group(1)} nets and holds {len(order)}")
    return text[:start.start()], order, nets, text[end.end():]


def pins(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def vias(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not match:
        return {}
    return {m.group(1): m.group(0) for m in re.finditer(r"^\s*- (\S+).*?;\s*$", match.group(1), re.M | re.S)}


def rules(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES\n", text, re.M | re.S)
    if not match:
        return {}
    return {m.group(1): m.group(0).rstrip("\n") for m in re.finditer(r"^\s*- (\S+).*?;\s*$", match.group(1), re.M | re.S)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="patched DEF whose listed nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file with the names of the routed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    head, order, base, tail = sections(args.base)
    _, _, routed, _ = sections(args.routed)
    base_vias = vias(args.base)
    routed_vias = vias(args.routed)
    base_rules = rules(args.base)
    routed_rules = rules(args.routed)

    # Check each net against both files and take its routed statement
    problems = []
    used = set()
    rules_used = set()
    for name in wanted:
        key = name if name in base else name.replace("[", "\\[").replace("]", "\\]")
        if key not in base or key not in routed:
            problems.append(f"net {name} is missing from {'the base' if key not in base else 'the routed DEF'}")
            continue
        if pins(base[key]) != pins(routed[key]):
            problems.append(f"net {name} has other pins in the routed DEF")
            continue
        if "ROUTED" in base[key]:
            problems.append(f"net {name} already has wires in the base")
            continue
        if "ROUTED" not in routed[key]:
            problems.append(f"net {name} has no wires in the routed DEF")
            continue
        used |= set(routed[key].split()) & set(routed_vias)
        rules_used |= set(re.findall(r"\+ NONDEFAULTRULE (\S+)", routed[key]))
        base[key] = routed[key]
        print(f"def_splice: {name} routed", flush=True)
    if problems:
        for problem in problems:
            print(f"def_splice: FAIL {problem}")
        sys.exit(1)

    # Carry over the via definitions that the routed nets use and the base lacks
    added = [routed_vias[name] for name in sorted(used) if name not in base_vias]
    if added:
        match = re.search(r"^VIAS (\d+) ;\n", head, re.M)
        if not match:
            sys.exit("def_splice: the base has no VIAS section for the new vias")
        count = int(match.group(1)) + len(added)
        end = head.index("END VIAS\n", match.end())
        head = head[:match.start()] + f"VIAS {count} ;\n" + head[match.end():end] + \
            "\n".join(added) + "\n" + head[end:]

    # Carry over the routing rules that the routed nets use and the base lacks
    new_rules = [routed_rules[name] for name in sorted(rules_used) if name not in base_rules]
    missing = sorted(name for name in rules_used if name not in routed_rules)
    if missing:
        sys.exit(f"def_splice: the routed DEF does not define the rules {' '.join(missing)}")
    if new_rules:
        match = re.search(r"^NONDEFAULTRULES (\d+) ;\n", head, re.M)
        if match:
            count = int(match.group(1)) + len(new_rules)
            end = head.index("END NONDEFAULTRULES\n", match.end())
            head = head[:match.start()] + f"NONDEFAULTRULES {count} ;\n" + head[match.end():end] + \
                "\n".join(new_rules) + "\n" + head[end:]
        else:
            components = re.search(r"^COMPONENTS ", head, re.M)
            head = head[:components.start()] + f"NONDEFAULTRULES {len(new_rules)} ;\n" + "\n".join(new_rules) + \
                "\nEND NONDEFAULTRULES\n\n" + head[components.start():]

    with open(args.out, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(base[name] + "\n")
        handle.write("END NETS\n")
        handle.write(tail)
    print(f"def_splice: {len(wanted)} nets spliced, {len(added)} via definitions and {len(new_rules)} rules added, "
          f"{args.out} written")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Views against a released set

import argparse
import os
import re
import subprocess
import sys

# Ports of each budget, in the constraints' order
FAMILIES = ["pix_in_", "pix_out_", "ring_in_", "ring_out_", "scan_out"]
LOAD_PF = 0.020
SLEW_NS = 0.0


class Failure(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def family(port):
    for prefix in FAMILIES:
        if port.startswith(prefix):
            return prefix + "*"
    return port


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"not a number: {text}")


# LEF

def lef_tokens(text):
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(line.replace(";", " ; ").split())
    return tokens


def lef_statement(tokens, at):
    end = tokens.index(";", at)
    return tokens[at:end], end + 1


def lef_geometry(tokens, at, closing):
    shapes = []
    layer = None
    while tokens[at] != "END":
        words, at = lef_statement(tokens, at)
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        elif words[0] in ("RECT", "POLYGON", "VIA", "WIDTH", "CLASS"):
            coords = [f"{number(w):.4f}" if re.fullmatch(r"-?[0-9.]+", w) else w for w in words[1:]]
            shapes.append(f"{layer} {words[0]} {' '.join(coords)}")
        else:
            raise Failure(f"unknown statement in {closing}: {' '.join(words)}")
    if closing and tokens[at + 1: at + 2] != [closing]:
        raise Failure(f"{closing} does not end where expected")
    return sorted(shapes), at + (2 if closing else 1)


def parse_lef(text, origin):
    tokens = lef_tokens(text)
    lef = {"header": [], "macro": [], "pins": {}, "obstructions": [], "name": None}
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "END" and tokens[at + 1: at + 2] == ["LIBRARY"]:
            at += 2
        elif word == "UNITS":
            end = tokens.index("END", at)
            lef["header"].append(" ".join(tokens[at:end]))
            at = end + 2
        elif word == "MACRO":
            name = tokens[at + 1]
            if lef["name"]:
                raise Failure(f"{origin}: more than one macro")
            lef["name"] = name
            at += 2
            while not (tokens[at] == "END" and tokens[at + 1] == name):
                if tokens[at] == "PIN":
                    pin = tokens[at + 1]
                    at += 2
                    entry = {"properties": [], "antenna": [], "shapes": []}
                    while not (tokens[at] == "END" and tokens[at + 1] == pin):
                        if tokens[at] == "PORT":
                            shapes, at = lef_geometry(tokens, at + 1, None)
                            entry["shapes"].extend(shapes)
                        else:
                            words, at = lef_statement(tokens, at)
                            key = "antenna" if words[0].startswith("ANTENNA") else "properties"
                            entry[key].append(" ".join(words))
                    entry["shapes"].sort()
                    lef["pins"][pin] = entry
                    at += 2
                elif tokens[at] == "OBS":
                    shapes, at = lef_geometry(tokens, at + 1, None)
                    lef["obstructions"].extend(shapes)
                else:
                    words, at = lef_statement(tokens, at)
                    lef["macro"].append(" ".join(words))
            at += 2
        else:
            words, at = lef_statement(tokens, at)
            lef["header"].append(" ".join(words))
    if not lef["name"] or not lef["pins"]:
        raise Failure(f"{origin}: no macro with pins")
    lef["obstructions"].sort()
    return lef


def antenna_figures(lines):
    # Key each figure by its oxide model, keyword and layer.
    figures = {}
    model = ""
    for line in lines:
        words = line.split()
        if words[0] == "ANTENNAMODEL":
            model = words[1] + " "
        key = (model if words[0] != "ANTENNAMODEL" else "") + words[0]
        key += " " + words[words.index("LAYER") + 1] if "LAYER" in words else ""
        value = " ".join(w for i, w in enumerate(words[1:], 1) if w != "LAYER" and words[i - 1] != "LAYER")
        if key in figures:
            raise Failure(f"antenna figure given twice: {line}")
        figures[key] = value
    return figures


def shape_size(shape):
    """Layer, kind and size of a RECT statement, which a move keeps."""
    words = shape.split()
    if words[1] != "RECT":
        return shape
    x0, y0, x1, y1 = (float(w) for w in words[-4:])
    return f"{words[0]} RECT {x1 - x0:.4f} {y1 - y0:.4f}"


def supply_pin(pin):
    return any(p in ("USE POWER", "USE GROUND") for p in pin["properties"])


def straps(pin):
    """Count and sizes of a supply pin's shapes, for the list of expected changes."""
    sizes = {}
    for shape in pin["shapes"]:
        words = shape.split()
        if words[1] == "RECT":
            x0, y0, x1, y1 = (float(w) for w in words[-4:])
            key = f"{words[0]} {min(x1 - x0, y1 - y0):g} by {max(x1 - x0, y1 - y0):g} um"
            sizes[key] = sizes.get(key, 0) + 1
    return ", ".join(f"{count} of {key}" for key, count in sorted(sizes.items())) or "none"


def compare_lef(old, new, full, new_outline=False):
    rows = []
    faults = []

    def row(item, before, after, same, note=""):
        rows.append((item, before, after, note or ("same" if same else "DIFFERENT")))
        if not same:
            faults.append(item)

    # A new outline changes the size, the pins' places, the supply straps and
    # the obstructions; each is listed, and anything else that differs fails.
    size = lambda lef: next((s[5:] for s in lef["macro"] if s.startswith("SIZE ")), "none")
    others = lambda lef: [s for s in lef["macro"] if not (new_outline and s.startswith("SIZE "))]
    same_macro = old["name"] == new["name"] and others(old) == others(new) and old["header"] == new["header"]
    row("macro and outline", f"{old['name']}, {size(old)}", f"{new['name']}, {size(new)}", same_macro,
        "new size as expected, the rest same" if new_outline and same_macro and size(old) != size(new) else "")
    for line in sorted(set(old["macro"] + old["header"]) ^ set(new["macro"] + new["header"])):
        full.append(f"lef macro: only in {'release' if line in old['macro'] + old['header'] else 'build'}: {line}")

    names = sorted(set(old["pins"]) | set(new["pins"]), key=natural)
    missing = [n for n in names if n not in old["pins"] or n not in new["pins"]]
    changed = [n for n in names if n not in missing and old["pins"][n]["properties"] != new["pins"][n]["properties"]]
    row("pins, directions and uses", f"{len(old['pins'])} pins", f"{len(new['pins'])} pins", not missing and not changed)
    for name in missing:
        full.append(f"lef pin {name}: only in {'release' if name in old['pins'] else 'build'}")
    for name in changed:
        full.append(f"lef pin {name}: {old['pins'][name]['properties']} became {new['pins'][name]['properties']}")

    common = [n for n in names if n not in missing]
    moved = [n for n in common if old["pins"][n]["shapes"] != new["pins"][n]["shapes"]]
    count = lambda lef: sum(len(p["shapes"]) for p in lef["pins"].values())
    if not new_outline:
        row("pin shapes", f"{count(old)} statements", f"{count(new)} statements", not moved and not missing)
    else:
        signal = [n for n in common if not supply_pin(new["pins"][n])]
        reshaped = [n for n in signal if sorted(map(shape_size, old["pins"][n]["shapes"]))
                    != sorted(map(shape_size, new["pins"][n]["shapes"]))]
        placed = [n for n in signal if n in moved and n not in reshaped]
        row("signal pin shapes", f"{len(signal)} pins", f"{len(placed)} moved",
            not reshaped and not missing, "same layers and sizes, new places" if not reshaped else "")
        for name in reshaped:
            full.append(f"lef pin {name}: shapes differ in layer or size")
        for name in [n for n in common if supply_pin(new["pins"][n])]:
            rows.append((f"supply pin {name}", straps(old["pins"][name]), straps(new["pins"][name]),
                         "new straps as expected"))
    for name in moved:
        for shape in sorted(set(old["pins"][name]["shapes"]) ^ set(new["pins"][name]["shapes"])):
            side = "release" if shape in old["pins"][name]["shapes"] else "build"
            full.append(f"lef pin {name}: shape only in {side}: {shape}")

    layers = lambda lef: sorted({s.split()[0] for p in lef["pins"].values() for s in p["shapes"]})
    row("pin layers", " ".join(layers(old)), " ".join(layers(new)), layers(old) == layers(new))
    obstruction_layers = lambda lef: sorted({s.split()[0] for s in lef["obstructions"]})
    same_layers = obstruction_layers(old) == obstruction_layers(new)
    row("obstructions", f"{len(obstruction_layers(old))} layers, {len(old['obstructions'])} statements",
        f"{len(obstruction_layers(new))} layers, {len(new['obstructions'])} statements",
        old["obstructions"] == new["obstructions"] or (new_outline and same_layers),
        "same layers, new shapes as expected" if new_outline and same_layers
        and old["obstructions"] != new["obstructions"] else "")
    for shape in sorted(set(old["obstructions"]) ^ set(new["obstructions"])):
        full.append(f"lef obstruction only in {'release' if shape in old['obstructions'] else 'build'}: {shape}")

    # List every antenna figure side by side, since these may change.
    full.append("")
    full.append("lef antenna figures: pin, figure and layer, release, build")
    total = {"old": 0, "new": 0, "changed": 0}
    pins_changed = set()
    largest = None
    for name in names:
        if name in missing:
            continue
        before = antenna_figures(old["pins"][name]["antenna"])
        after = antenna_figures(new["pins"][name]["antenna"])
        total["old"] += len(before)
        total["new"] += len(after)
        for key in sorted(set(before) | set(after)):
            a = before.get(key, "none")
            b = after.get(key, "none")
            mark = "" if a == b else "  changed"
            if a != b:
                total["changed"] += 1
                pins_changed.add(name)
                try:
                    step = abs(float(b) - float(a))
                    if largest is None or step > largest[0]:
                        largest = (step, f"{name} {key} {a} to {b}")
                except ValueError:
                    pass
            full.append(f"  {name:22s} {key:36s} {a:>12s} {b:>12s}{mark}")
    note = f"{total['changed']} changed on {len(pins_changed)} pins (allowed)"
    if largest:
        note += f", largest {largest[1]}"
    rows.append(("antenna figures", f"{total['old']} lines", f"{total['new']} lines", note))
    return rows, faults


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]')


def lib_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stray = re.sub(TOKEN, "", text)
    if stray.strip():
        raise Failure(f"unreadable Liberty text: {stray.strip()[:40]}")
    return tokens


def lib_group(tokens, at):
    # Read a group's attributes and child groups from just past its opening brace.
    attributes = []
    children = []
    while tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            end = tokens.index(";", at)
            attributes.append((name, " ".join(t.strip('"') for t in tokens[at + 2:end])))
            at = end + 1
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at)
            arguments = [t.strip('"') for t in tokens[at + 2:close] if t != ","]
            if tokens[close + 1] == "{":
                child, at = lib_group(tokens, close + 2)
                children.append((name, arguments, child[0], child[1]))
            elif tokens[close + 1] == ";":
                attributes.append((name, arguments))
                at = close + 2
            else:
                attributes.append((name, arguments))
                at = close + 1
        else:
            raise Failure(f"unexpected Liberty token {name}")
    return (attributes, children), at + 1


def parse_lib(text, origin):
    tokens = lib_tokens(text)
    if tokens[:1] != ["library"] or tokens[4] != "{":
        raise Failure(f"{origin}: no library group")
    (attributes, children), _ = lib_group(tokens, 5)
    templates = {}
    cells = []
    for kind, arguments, group_attributes, group_children in children:
        if kind == "lu_table_template":
            templates[arguments[0]] = dict((k, v) for k, v in group_attributes)
        elif kind == "cell":
            cells.append((arguments[0], group_attributes, group_children))
    if len(cells) != 1:
        raise Failure(f"{origin}: {len(cells)} cells, one expected")
    pins = {}

    def take_pin(name, pin_attributes, pin_children):
        direction = dict(a for a in pin_attributes if isinstance(a[1], str)).get("direction")
        arcs = []
        for kind, arguments, timing_attributes, tables in pin_children:
            if kind != "timing":
                continue
            fields = dict(a for a in timing_attributes if isinstance(a[1], str))
            timing_type = fields.get("timing_type", "combinational")
            variant = ""
            if timing_type == "rising_edge":
                variant = "early" if "sdf_cond" in fields else "late"
            for table_kind, table_arguments, table_attributes, _ in tables:
                if table_kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                arcs.append({
                    "key": (fields.get("related_pin", ""), timing_type, variant, table_kind),
                    "value": table_value(templates, table_arguments[0], table_attributes, origin, name),
                })
        pins[name] = {"direction": direction, "arcs": arcs}

    for kind, arguments, pin_attributes, pin_children in cells[0][2]:
        if kind == "pin":
            take_pin(arguments[0], pin_attributes, pin_children)
        elif kind == "bus":
            for child_kind, child_arguments, child_attributes, child_children in pin_children:
                if child_kind == "pin":
                    take_pin(child_arguments[0], child_attributes, child_children)
    return pins


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    # Extend the end segment beyond the index, as the timer does, since a new tree
    # can start a table's load index above the 20 fF that the budgets assume.
    if at < points[0] - 1e-12:
        return values[0] + (values[1] - values[0]) * (at - points[0]) / (points[1] - points[0])
    if at > points[-1] + 1e-12:
        return values[-2] + (values[-1] - values[-2]) * (at - points[-2]) / (points[-1] - points[-2])
    for i in range(1, len(points)):
        if at <= points[i] or i == len(points) - 1:
            x0, x1 = points[i - 1], points[i]
            return values[i - 1] + (values[i] - values[i - 1]) * (at - x0) / (x1 - x0)


def table_value(templates, template, attributes, origin, pin):
    # Read a table at the stated slew and load, whatever order its template gives them.
    fields = {k: v for k, v in attributes}
    rows = [[number(x) for x in row.split(",")] for row in fields.get("values", [])]
    if not rows:
        raise Failure(f"{origin}: a table of {pin} has no values")
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise Failure(f"{origin}: no template {template}")
    variables = []
    for n in ("1", "2"):
        variable = templates[template].get("variable_" + n)
        index = fields.get("index_" + n) or templates[template].get("index_" + n)
        if variable is None:
            continue
        if isinstance(index, list):
            index = index[0]
        points = [number(x) for x in index.split(",")]
        if variable.endswith("transition"):
            variables.append((points, SLEW_NS))
        elif variable == "total_output_net_capacitance":
            variables.append((points, LOAD_PF))
        else:
            raise Failure(f"{origin}: {pin} has a table over {variable}")
    if len(variables) == 1:
        line = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return interpolate(variables[0][0], line, variables[0][1])
    (first, first_at), (second, second_at) = variables
    column = [interpolate(second, row, second_at) for row in rows]
    return interpolate(first, column, first_at)


def pin_arcs(pin):
    # Take the worst value of each arc kind, the earlier for an early output and the later for the rest.
    found = {}
    for arc in pin["arcs"]:
        related, timing_type, variant, table = arc["key"]
        name = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": variant}.get(timing_type)
        if name is None:
            name = timing_type
        pick = min if name in ("early", "min_clock_tree_path") else max
        found[(related, name)] = pick(found.get((related, name), arc["value"]), arc["value"])
    return found


def read_budgets(path):
    budgets = {"ports": {}, "period": {}, "uncertainty": {}, "reference": {}, "derate": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no budgets: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            port, clock, direction, side, budget, delay = words[1:7]
            budgets["ports"].setdefault(port, {})[side] = (clock, direction, number(budget), number(delay))
        elif words[0] == "period":
            budgets["period"][words[1]] = number(words[2])
        elif words[0] == "uncertainty":
            budgets["uncertainty"][(words[1], words[2])] = number(words[3])
        elif words[0] == "derate":
            budgets["derate"][words[1]] = number(words[2])
        elif words[0] == "reference":
            budgets["reference"][words[1]] = words[2]
        else:
            raise Failure(f"{path}: unknown line: {line}")
    if not budgets["ports"]:
        raise Failure(f"{path}: no port budgets")
    if set(budgets["derate"]) != {"early", "late"}:
        raise Failure(f"{path}: no early and late cell derate")
    return budgets


def margin(arc, value, port, budgets):
    # Give the slack that the arc leaves against the port's budget, or None where none is held.
    # The model's clock-to-output arcs leave the derate to the chip, so it is applied here.
    sides = budgets["ports"].get(port)
    if not sides:
        return None
    side = "max" if arc in ("setup", "late") else "min"
    if side not in sides:
        return None
    clock, direction, budget, delay = sides[side]
    if clock not in budgets["period"] or (clock, "setup") not in budgets["uncertainty"] \
            or (clock, "hold") not in budgets["uncertainty"]:
        raise Failure(f"no period or uncertainty of {clock} for {port}")
    period = budgets["period"][clock]
    setup = budgets["uncertainty"][(clock, "setup")]
    hold = budgets["uncertainty"][(clock, "hold")]
    if arc == "setup":
        return period - setup - delay - value
    if arc == "hold":
        return delay - hold - value
    if arc == "late":
        return period - setup - delay - value * budgets["derate"]["late"]
    if arc == "early":
        return value * budgets["derate"]["early"] + delay - hold
    return None


def compare_lib(corner, old, new, budgets, full):
    rows = []
    faults = []
    names = sorted(set(old) | set(new), key=natural)
    for name in names:
        if name not in old or name not in new:
            faults.append(f"{corner}: pin {name} only in {'release' if name in old else 'build'}")
        elif old[name]["direction"] != new[name]["direction"]:
            faults.append(f"{corner}: pin {name} is {old[name]['direction']} in the release, {new[name]['direction']} here")

    # every table side by side
    full.append("")
    full.append(f"liberty {corner}: pin, related pin, timing type, table, release, build, change (ns)")
    for name in names:
        before = {a["key"]: a["value"] for a in old.get(name, {"arcs": []})["arcs"]}
        after = {a["key"]: a["value"] for a in new.get(name, {"arcs": []})["arcs"]}
        for key in sorted(set(before) | set(after)):
            label = f"{name:22s} {key[0]:8s} {key[1] + (' ' + key[2] if key[2] else ''):24s} {key[3]:15s}"
            if key not in before or key not in after:
                faults.append(f"{corner}: arc {' '.join(k for k in key if k)} of {name} only in "
                              f"{'release' if key in before else 'build'}")
                full.append(f"  {label} {before.get(key, 'none')!s:>10} {after.get(key, 'none')!s:>10}  ONE SIDE ONLY")
                continue
            full.append(f"  {label} {before[key]:10.4f} {after[key]:10.4f} {after[key] - before[key]:+8.4f}")

    # each port against its budget
    full.append("")
    full.append(f"liberty {corner}: pin, arc, release, build, margin against the budget (ns)")
    groups = {}
    for name in names:
        if name not in new:
            continue
        before = pin_arcs(old[name]) if name in old else {}
        after = pin_arcs(new[name])
        for (related, arc), value in sorted(after.items()):
            previous = before.get((related, arc))
            slack = margin(arc, value, name, budgets) if arc in ("setup", "hold", "late", "early") else None
            if arc in ("setup", "hold", "late", "early") and name in budgets["ports"] and slack is None:
                faults.append(f"{corner}: {name} has a {arc} arc but no budget on that side")
            text = "none" if slack is None else f"{slack:+.4f}"
            verdict = "" if slack is None or slack >= 0 else "  OUTSIDE THE BUDGET"
            full.append(f"  {name:22s} {arc:24s} {previous if previous is None else f'{previous:.4f}'!s:>10} "
                        f"{value:10.4f} {text:>9s}{verdict}")
            if slack is not None and slack < 0:
                faults.append(f"{corner}: {name} {arc} {value:.4f} ns leaves {slack:+.4f} ns of its budget")
            group = groups.setdefault((family(name), arc), {"old": [], "new": [], "change": [], "margin": []})
            group["new"].append(value)
            if previous is not None:
                group["old"].append(previous)
                group["change"].append(value - previous)
            if slack is not None:
                group["margin"].append(slack)

    # one row for each port group and arc
    order = {f: i for i, f in enumerate(FAMILIES)}
    for (group_name, arc), group in sorted(groups.items(), key=lambda g: (order.get(g[0][0][:-1], 99), g[0])):
        worst = min if arc in ("early", "min_clock_tree_path", "min_pulse_width") else max
        change = max(group["change"], key=abs) if group["change"] else None
        least = min(group["margin"]) if group["margin"] else None
        rows.append((corner, group_name, arc.replace("_", " "),
                     f"{worst(group['old']):.3f}" if group["old"] else "none",
                     f"{worst(group['new']):.3f}",
                     "none" if change is None else f"{change:+.3f}",
                     "none" if least is None else f"{least:+.3f}",
                     "" if least is None else ("inside" if least >= 0 else "OUTSIDE")))
    return rows, faults


def move_clock(lib, change, corner, full):
    """Take a pin's release arcs from its old clock to its new one, so that they are compared as a pair."""
    match = re.fullmatch(r"(\S+)=(\S+):(\S+)", change)
    if not match:
        raise Failure(f"--clock-change wants PIN=OLD:NEW, not {change}")
    pin, before, after = match.groups()
    arcs = lib.get(pin, {}).get("arcs", [])
    moved = [arc for arc in arcs if arc["key"][0] == before]
    if not moved:
        raise Failure(f"{corner}: the release has no arc of {pin} on {before}")
    for arc in moved:
        arc["key"] = (after,) + tuple(arc["key"][1:])
    full.append(f"liberty {corner}: {len(moved)} arcs of {pin} move from {before} in the release to {after} here, as expected")
    print(f"views-compare: {corner}: {len(moved)} arcs of {pin} compared on {after} here against {before} in the release")


def simple_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def release_file(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--lef", help="the LEF to compare, by default the one in --views")
    parser.add_argument("--commit", default="c508c21", help="commit of the released views")
    parser.add_argument("--release", default="views/release_1.1", help="folder of the released views at that commit")
    parser.add_argument("--out", required=True, help="folder for the table and the full list")
    parser.add_argument("--clock-change", action="append", default=[], metavar="PIN=OLD:NEW",
                        help="a pin whose arcs move from clock OLD in the release to NEW here")
    parser.add_argument("--new-outline", action="store_true",
                        help="let the size, the pins' places, the supply straps and the obstructions differ, and list them")
    args = parser.parse_args()

    full = []
    faults = []
    try:
        print(f"views-compare: LEF of {args.views} against {args.release} at {args.commit}")
        old_lef = parse_lef(release_file(args.commit, f"{args.release}/sliven_wts.lef"), "release LEF")
        new_path = args.lef or os.path.join(args.views, "sliven_wts.lef")
        new_lef = parse_lef(open(new_path).read(), new_path)
        lef_rows, lef_faults = compare_lef(old_lef, new_lef, full, args.new_outline)
        faults += [f"LEF {item} differ" for item in lef_faults]

        lib_rows = []
        for corner in ("slow", "fast"):
            print(f"views-compare: {corner} timing model against the functional budgets at {corner}")
            old_lib = parse_lib(release_file(args.commit, f"{args.release}/sliven_wts_{corner}.lib"), f"release {corner} model")
            for change in args.clock_change:
                move_clock(old_lib, change, corner, full)
            new_path = os.path.join(args.views, f"sliven_wts_{corner}.lib")
            new_lib = parse_lib(open(new_path).read(), new_path)
            budgets = read_budgets(os.path.join(args.views, "work", f"model_budgets_{corner}.txt"))
            rows, lib_faults = compare_lib(corner, old_lib, new_lib, budgets, full)
            lib_rows += rows
            faults += lib_faults
    except (Failure, OSError) as error:
        print(f"views-compare: FAIL {error}")
        return 1

    intro = (f"Views of ``{args.views}`` against ``{args.release}`` at {args.commit}. Each arc is read at a "
             f"clock and data slew of {SLEW_NS:g} ns and an output load of {LOAD_PF * 1000:g} fF, and each row "
             "gives the worst arc of its ports and its largest change. The functional budgets count from the "
             "clock arrival at sign-off's reference register in the timing model's own session, so an input "
             "delay is the budget plus that arrival (late for -max, early for -min) and an output delay the "
             "budget less it. The margin is the slack that an arc leaves against that delay, the period and "
             "the clock uncertainty, with the constraints' cell derate on a clock-to-output, which the model "
             "leaves to the chip. For a setup time or a late clock-to-output it is the period less the setup "
             "uncertainty, the -max delay and the arc. For a hold time it is the -min input delay less the hold "
             "uncertainty and the arc, and for an early clock-to-output the arc plus the -min output delay less "
             "the hold uncertainty. An arc is inside its budget when its margin is not negative.")
    table = "\n\n".join([
        intro,
        simple_table(("LEF", "release", "build", "result"), lef_rows),
        simple_table(("corner", "ports", "arc", "release", "build", "change", "margin", "budget"), lib_rows),
    ])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "views_compare.rst"), "w") as file:
        file.write(table + "\n")
    with open(os.path.join(args.out, "views_compare.txt"), "w") as file:
        file.write("\n".join(full + [""] + [f"FAIL {f}" for f in faults]) + "\n")
    print(table)
    print(f"views-compare: full list in {os.path.join(args.out, 'views_compare.txt')}")
    for fault in faults:
        print(f"views-compare: FAIL {fault}")
    if faults:
        return 1
    if args.new_outline:
        print("views-compare: LEF as released but for the outline's expected changes and antenna figures, "
              "every port arc inside its budget")
    else:
        print("views-compare: LEF as released but for antenna figures, every port arc inside its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())

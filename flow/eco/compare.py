#!/usr/bin/env python3
"""Compare the ECO's routed DEF with the released one, and stop on any change it may not make."""
import argparse
import re
import sys
from collections import defaultdict


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[text.index("\n", start + 1) + 1:end]


def entries(text, name):
    found = {}
    for entry in re.split(r"(?<=;)\n", section(text, name)):
        if entry.strip():
            found[entry.split()[1]] = entry.strip()
    return found


def technology(lef_path, units):
    """Width of every routing layer in DEF units, and the routing layers of every via."""
    text = open(lef_path).read()
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and width:
            widths[match.group(1)] = round(float(width.group(1)) * units)
    via_layers = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)) & set(widths)
    return widths, via_layers


def block_vias(text, routing_layers):
    """Routing layers of the vias that the DEF defines itself."""
    found = {}
    if "\nVIAS " not in text:
        return found
    for entry in re.split(r"(?<=;)\n", section(text, "VIAS")):
        words = entry.split()
        if len(words) > 1:
            found[words[1]] = {word for word in words[2:] if word in routing_layers}
    return found


def routing_elements(entry):
    """Segments, vias and patches of a net's regular routing."""
    if "+ ROUTED" not in entry:
        return []
    text = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
    elements = []
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        layer = tokens[0]
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    elements.append(("segment", layer, last, (x, y)))
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
                elements.append(("rect", layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                position = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token in ("TAPER", "VIRTUAL"):
                position += 1
            else:
                elements.append(("via", token, last))
                position += 1
    return elements


def segment_key(element):
    _kind, layer, start, end = element
    if start[0] == end[0]:
        return (layer, "x", start[0]), tuple(sorted((start[1], end[1])))
    return (layer, "y", start[1]), tuple(sorted((start[0], end[0])))


def covered_by_lines(rect, layer, lines, width):
    """Whether wires of a layer, with their width and end extensions, cover a patch."""
    west, south, east, north = rect
    half = width // 2
    for (line_layer, axis, position), intervals in lines.items():
        if line_layer != layer:
            continue
        across, along = ((south, north), (west, east)) if axis == "y" else ((west, east), (south, north))
        if across[0] < position - half or across[1] > position + half:
            continue
        reach = along[0]
        for start, end in sorted(intervals):
            if start - half <= reach:
                reach = max(reach, end + half)
        if reach >= along[1]:
            return True
    return False


def uncovered(old, new, widths):
    """Elements of old that new does not cover. Segments may be split at new junctions, and a
    patch may be taken into a wire that runs over it."""
    lines = defaultdict(list)
    others = set()
    for element in new:
        if element[0] == "segment":
            line, interval = segment_key(element)
            lines[line].append(interval)
        else:
            others.add(element)
    missing = []
    for element in old:
        if element[0] == "rect":
            if element not in others and not covered_by_lines(element[2], element[1], lines, widths[element[1]]):
                missing.append(element)
            continue
        if element[0] != "segment":
            if element not in others:
                missing.append(element)
            continue
        line, (low, high) = segment_key(element)
        reach = low
        for start, end in sorted(lines[line]):
            if start <= reach:
                reach = max(reach, end)
        if reach < high:
            missing.append(element)
    return missing


def on_held_layer(element, held, via_layers):
    """A via counts on both its routing layers."""
    if element[0] != "via":
        return element[1] in held
    if element[1] not in via_layers:
        raise SystemExit(f"ECO STOP: via {element[1]} is neither in the technology nor in the DEF")
    return bool(via_layers[element[1]] & held)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("connected")
    parser.add_argument("routed")
    parser.add_argument("route_list")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--held", nargs="+", required=True)
    args = parser.parse_args()
    held = set(args.held)

    listing = [line.split() for line in open(args.route_list) if line.strip()]
    full_nets = {words[1] for words in listing if words[0] == "full"}
    branch_nets = {words[1] for words in listing if words[0] == "branch"}

    released_text = open(args.released).read()
    connected_text = open(args.connected).read()
    routed_text = open(args.routed).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", routed_text, re.M).group(1))
    widths, via_layers = technology(args.lef, units)
    for text in (released_text, routed_text):
        via_layers.update(block_vias(text, widths))
    failures = []

    # Cells, pins, supplies and die as released
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(released_text, name) != section(routed_text, name):
            failures.append(f"section {name} differs from the released layout")
    for keyword in ("DIEAREA",):
        pattern = re.compile(rf"^{keyword} .*$", re.M)
        if pattern.findall(released_text) != pattern.findall(routed_text):
            failures.append(f"{keyword} differs from the released layout")

    released = entries(released_text, "NETS")
    connected = entries(connected_text, "NETS")
    routed = entries(routed_text, "NETS")
    if set(connected) != set(routed):
        failures.append("the router added or removed nets")

    rerouted = []
    for name, entry in routed.items():
        if connected.get(name) == entry:
            continue
        old = routing_elements(released.get(name, ""))
        new = routing_elements(entry)
        held_old = [element for element in old if on_held_layer(element, held, via_layers)]
        held_new = [element for element in new if on_held_layer(element, held, via_layers)]
        if uncovered(held_old, held_new, widths) or uncovered(held_new, held_old, widths):
            failures.append(f"net {name} changes on a held layer")
        if name in branch_nets:
            kept = routing_elements(connected[name])
            lost = uncovered(kept, new, widths)
            if lost:
                failures.append(f"net {name} lost {len(lost)} pieces of its released wiring, first {lost[0]}")
        if name not in full_nets and name not in branch_nets:
            rerouted.append(name)

    print(f"ECO nets routed in full: {len(full_nets)}")
    print(f"ECO nets that kept their wiring and gained a branch: {len(branch_nets)}")
    print(f"ECO other nets moved by the router, below the held layers: {len(rerouted)} {' '.join(sorted(rerouted))}")
    for failure in failures:
        print(f"ECO STOP: {failure}")
    if failures:
        sys.exit(1)
    print("ECO comparison passed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGE_ORDER = ["north", "south", "west", "east"]
TOLERANCE = 0.0005
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
PORT_STATEMENTS = {"LAYER", "RECT", "CLASS", "WIDTH"}


class LefError(Exception):
    pass


# PARSING

def number(word, pin):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"PIN {pin}: '{word}' is not a coordinate")


def read_macro(path):
    with open(path) as source:
        text = source.read()
    tokens = [word for word in re.findall(r"#[^\n]*|;|[^\s;]+", text) if not word.startswith("#")]

    macro = None
    closed = False
    size = None
    pins = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            if macro is not None:
                raise LefError(f"more than one MACRO ({macro}, {tokens[index + 1]})")
            macro = tokens[index + 1]
            index += 2
            continue
        if word == "SIZE" and macro is not None and size is None:
            try:
                size = (float(tokens[index + 1]), float(tokens[index + 3]))
            except (ValueError, IndexError):
                raise LefError(f"MACRO {macro}: SIZE not understood")
            index += 4
            continue
        if word == "PIN" and macro is not None:
            pin, index = read_pin(tokens, index + 1)
            if any(other["name"] == pin["name"] for other in pins):
                raise LefError(f"PIN {pin['name']} appears twice")
            pins.append(pin)
            continue
        if word == "END" and macro is not None and tokens[index + 1:index + 2] == [macro]:
            closed = True
            break
        index += 1

    if macro is None:
        raise LefError("no MACRO")
    if not closed:
        raise LefError(f"MACRO {macro} is not closed by END {macro}")
    if size is None:
        raise LefError(f"MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"MACRO {macro} has no PIN")
    return macro, size, pins


def read_pin(tokens, index):
    if index >= len(tokens):
        raise LefError("PIN without a name at the end of the file")
    name = tokens[index]
    index += 1
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    in_port = False
    while True:
        if index >= len(tokens):
            raise LefError(f"PIN {name} is not closed by END {name}")
        word = tokens[index]
        if word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if in_port and following != name:
                in_port = False
                layer = None
                index += 1
                continue
            if following == name:
                index += 2
                break
            raise LefError(f"PIN {name} is closed by END {following}")
        if word in ("PIN", "MACRO", "OBS"):
            raise LefError(f"PIN {name} is not closed before {word}")
        statement = []
        while index < len(tokens) and tokens[index] != ";":
            statement.append(tokens[index])
            index += 1
            if statement == ["PORT"]:
                break
        if statement != ["PORT"]:
            index += 1
        if not statement:
            raise LefError(f"PIN {name}: empty statement")
        keyword = statement[0]
        if in_port and keyword in ("POLYGON", "VIA", "ITERATE"):
            raise LefError(f"PIN {name}: {keyword} shapes are not read by this script")
        known = PORT_STATEMENTS if in_port else PIN_STATEMENTS
        if keyword not in known and not keyword.startswith("ANTENNA"):
            raise LefError(f"PIN {name}: statement '{' '.join(statement)}' not understood")
        if keyword in ("DIRECTION", "USE", "LAYER") and len(statement) < 2:
            raise LefError(f"PIN {name}: {keyword} without a value")
        if keyword == "DIRECTION":
            pin["direction"] = statement[1]
        elif keyword == "USE":
            pin["use"] = statement[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = statement[1]
        elif keyword == "RECT" and in_port:
            if layer is None:
                raise LefError(f"PIN {name}: RECT before any LAYER")
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise LefError(f"PIN {name}: RECT needs four coordinates")
            x0, y0, x1, y1 = (number(value, name) for value in values)
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not pin["shapes"]:
        raise LefError(f"PIN {name} has no RECT")
    if pin["direction"] is None:
        raise LefError(f"PIN {name} has no DIRECTION")
    return pin, index


# EDGES AND GROUPS

def edge_of(pin, width, height):
    edges = set()
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if x0 <= TOLERANCE:
            edges.add("west")
        elif x1 >= width - TOLERANCE:
            edges.add("east")
        elif y0 <= TOLERANCE:
            edges.add("south")
        elif y1 >= height - TOLERANCE:
            edges.add("north")
    if len(edges) != 1:
        found = ", ".join(sorted(edges)) or "no edge"
        raise LefError(f"PIN {pin['name']} lies on {found}")
    return edges.pop()


def position(pin, edge):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if edge in ("north", "south"):
        return (x0 + x1) / 2
    return (y0 + y1) / 2


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def index_ranges(indices):
    runs = []
    for value in sorted(indices, reverse=True):
        if runs and runs[-1][1] == value + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def bit_order(indices_by_position, edge):
    if len(indices_by_position) < 2:
        return ""
    low_end = "west" if edge in ("north", "south") else "south"
    high_end = "east" if edge in ("north", "south") else "north"
    steps = [b - a for a, b in zip(indices_by_position, indices_by_position[1:])]
    if all(step > 0 for step in steps):
        return f"bit {min(indices_by_position)} at the {low_end} end"
    if all(step < 0 for step in steps):
        return f"bit {min(indices_by_position)} at the {high_end} end"
    return "not in bit order"


def signal_rows(pins, width, height, gap):
    groups = defaultdict(list)
    for pin in pins:
        edge = edge_of(pin, width, height)
        base, bit = split_bus(pin["name"])
        layers = sorted({shape[0] for shape in pin["shapes"]})
        key = (edge, base, "/".join(layers), pin["direction"].lower())
        groups[key].append((position(pin, edge), bit))

    rows = []
    for (edge, base, layer, direction), members in groups.items():
        bits = [bit for _, bit in members if bit is not None]
        if bits and len(bits) != len(members):
            raise LefError(f"{base} is both a bus and a single pin")
        members.sort()
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] > gap:
                clusters.append([])
            clusters[-1].append(member)
        for cluster in clusters:
            bits = [bit for _, bit in cluster if bit is not None]
            rows.append({
                "edge": edge,
                "name": f"{base}[{index_ranges(bits)}]" if bits else base,
                "direction": direction,
                "layer": layer,
                "count": len(cluster),
                "start": cluster[0][0],
                "end": cluster[-1][0],
                "order": bit_order(bits, edge) if bits else "",
            })
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["start"], row["name"]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        for layer in layers:
            shapes = sorted(shape for shape in pin["shapes"] if shape[0] == layer)
            vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
            centers = [((x0 + x1) if vertical else (y0 + y1)) / 2 for _, x0, y0, x1, y1 in shapes]
            centers.sort()
            widths = {round((x1 - x0) if vertical else (y1 - y0), 3) for _, x0, y0, x1, y1 in shapes}
            pitches = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
            rows.append({
                "name": pin["name"],
                "use": pin["use"].lower(),
                "layer": layer,
                "count": len(shapes),
                "width": format_set(widths),
                "pitch": format_set(pitches) if pitches else "",
                "axis": "x" if vertical else "y",
                "start": centers[0],
                "end": centers[-1],
                "span": (min(y0 for _, _, y0, _, _ in shapes), max(y1 for _, _, _, _, y1 in shapes))
                if vertical else (min(x0 for _, x0, _, _, _ in shapes), max(x1 for _, _, _, x1, _ in shapes)),
            })
    rows.sort(key=lambda row: (row["use"] != "power", row["name"], row["layer"]))
    return rows


def format_set(values):
    ordered = sorted(values)
    if len(ordered) == 1:
        return f"{ordered[0]:g}"
    return f"{ordered[0]:g} to {ordered[-1]:g}"


# OUTPUT

def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF abstract in reStructuredText.")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--run", default=None, help="run named in the table titles")
    parser.add_argument("--gap", type=float, default=10.0,
                        help="a bus is split into rows where two neighboring bits are further apart (um)")
    arguments = parser.parse_args()

    try:
        macro, (width, height), pins = read_macro(arguments.lef)
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        if not signals:
            raise LefError(f"MACRO {macro} has no signal PIN")
        rows = signal_rows(signals, width, height, arguments.gap)
        power = supply_rows(supplies)
    except OSError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    except LefError as error:
        print(f"pin_table: {arguments.lef}: {error}", file=sys.stderr)
        return 1

    source = f"LEF abstract of run {arguments.run}" if arguments.run else "LEF abstract"
    summary = (f"Block ``{macro}``, {width:g} x {height:g} um, {len(signals)} signal pins and "
               f"{len(supplies)} supply pins ({source}). Positions are pin centers in um, "
               "x from the west edge for north and south pins, y from the south edge for west "
               "and east pins.")
    out = [".. Generated by doc/pin_table.py from the LEF abstract of make views. Do not edit by hand.", ""]
    out += textwrap.wrap(summary, 79) + [""]
    out += list_table(
        f"Signal pins ({source})",
        ["edge", "pin", "dir", "layer", "pins", "position (um)", "order"],
        [[row["edge"], f"``{row['name']}``", row["direction"], row["layer"], row["count"],
          f"{row['start']:.3f} to {row['end']:.3f}" if row["count"] > 1 else f"{row['start']:.3f}",
          row["order"]] for row in rows],
        [8, 22, 8, 8, 6, 24, 24],
    )
    if power:
        out += list_table(
            f"Supply pins ({source})",
            ["net", "use", "layer", "straps", "width (um)", "pitch (um)", "strap centers (um)", "strap extent (um)"],
            [[f"``{row['name']}``", row["use"], row["layer"], row["count"], row["width"], row["pitch"],
              f"{row['axis']} = {row['start']:.3f} to {row['end']:.3f}",
              f"{'y' if row['axis'] == 'x' else 'x'} = {row['span'][0]:.3f} to {row['span'][1]:.3f}"]
             for row in power],
            [8, 8, 8, 8, 10, 10, 24, 24],
        )
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())

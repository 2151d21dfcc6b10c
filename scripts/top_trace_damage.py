# Damaged copies of the top's GDS for the wiring trace

import argparse
import collections
import re
import sys

import klayout.db as kdb

from top_trace import stack_layers

# Wires of the top carry their net's name in property 1, which the DEF reader gave them
NET_PROPERTY = 1


def two_pin_nets(database):
    """Signal nets of the database with exactly two pins, both on kit cells, and a plain name."""
    roles = {}
    pins = collections.defaultdict(list)
    ports = set()
    signals = set()
    with open(database) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "instance":
                roles[fields[1]] = fields[3]
            elif fields[0] == "terminal" and fields[3] != "-":
                pins[fields[3]].append(roles[fields[1]])
            elif fields[0] == "port":
                ports.add(fields[3])
            elif fields[0] == "net" and fields[2] == "SIGNAL":
                signals.add(fields[1])
    return {net for net in signals
            if pins[net] == ["cell", "cell"] and net not in ports and re.fullmatch(r"\w+", net)}


def shorted_nets(findings):
    """Nets that the shorts of an undamaged trace already join, by its findings."""
    nets = set()
    with open(findings) as handle:
        for line in handle:
            if line.startswith("short"):
                nets.update(re.findall(r"(\S+) at ", line.split(":", 1)[1]))
    return nets


def labelled_wires(layout, top, layer):
    wires = []
    for shape in top.shapes(layer).each():
        if shape.prop_id:
            name = dict(layout.properties(shape.prop_id)).get(NET_PROPERTY)
            if name:
                wires.append((name, shape))
    return wires


def shapes_touching(top, layer, box, skip=None):
    region = kdb.Region()
    found = top.begin_shapes_rec_touching(layer, box)
    while not found.at_end():
        if skip is None or not (found.cell_index() == top.cell_index() and found.shape() == skip):
            region.insert(found.shape().polygon.transformed(found.trans()))
        found.next()
    return region


def cut_wire(layout, top, layer, nets):
    """Remove the longest M4 wire of a two-pin net, where nothing else of M4 covers it."""
    candidates = sorted(((shape.bbox().width(), name, shape) for name, shape in labelled_wires(layout, top, layer)
                         if name in nets), key=lambda row: (-row[0], row[1]))
    for _, name, shape in candidates:
        wire = kdb.Region(shape.polygon)
        rest = shapes_touching(top, layer, shape.bbox(), shape)
        if (wire - rest).area() > wire.area() // 2:
            print(f"top_trace_damage: removed the M4 wire of {name} at {shape.bbox().to_dtype(layout.dbu)}")
            top.shapes(layer).erase(shape)
            return [name]
    sys.exit("top_trace_damage: no M4 wire of a two-pin net to remove")


def bridge_wires(layout, top, layer, nets):
    """Add an M4 rectangle from a two-pin net's wire to the wire on the next track."""
    wires = [(name, shape.bbox()) for name, shape in labelled_wires(layout, top, layer)]
    by_track = collections.defaultdict(list)
    for name, box in wires:
        by_track[box.center().y].append((name, box))
    tracks = sorted(by_track)
    step = int(0.2 / layout.dbu)
    for index, track in enumerate(tracks[:-1]):
        above = by_track[tracks[index + 1]]
        if tracks[index + 1] - track > step:
            continue
        for first, lower in sorted(by_track[track], key=lambda row: (row[0], row[1].left)):
            if first not in nets:
                continue
            for second, upper in sorted(above, key=lambda row: (row[0], row[1].left)):
                left = max(lower.left, upper.left) + step
                if second == first or second not in nets or left + step > min(lower.right, upper.right):
                    continue
                bridge = kdb.Box(left, lower.center().y, left + step // 2, upper.center().y)
                if shapes_touching(top, layer, bridge).count() != 2:
                    continue
                top.shapes(layer).insert(bridge)
                print(f"top_trace_damage: joined {first} and {second} with an M4 rectangle at "
                      f"{bridge.to_dtype(layout.dbu)}")
                return [first, second]
    sys.exit("top_trace_damage: no two neighbouring M4 wires of two-pin nets to join")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("open", "short"))
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True, help="export of scripts/top_trace_export.tcl")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True, help="file that receives the damaged nets' names")
    parser.add_argument("--avoid", help="findings of an undamaged trace, whose shorted nets are left alone")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*stack_layers(args.technology)["M4"])
    if layer is None:
        sys.exit(f"top_trace_damage: {args.gds} has no M4")
    nets = two_pin_nets(args.database)

    # Leave out the nets that the layout already shorts, so that the damage shows
    if args.avoid:
        nets -= shorted_nets(args.avoid)
    damaged = cut_wire(layout, top, layer, nets) if args.kind == "open" else bridge_wires(layout, top, layer, nets)
    layout.write(args.out)
    with open(args.nets, "w") as handle:
        handle.write("\n".join(damaged) + "\n")
    print(f"top_trace_damage: wrote {args.out}")


if __name__ == "__main__":
    main()

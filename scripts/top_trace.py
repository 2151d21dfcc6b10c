# Top-level wiring trace

import argparse
import collections
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

PARTITIONS = ("jam_slice", "jam_match")
SUPPLIES = ("VDD", "VSS")
ORIENTATIONS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MY": (2, True), "MXR90": (1, True), "MYR90": (3, True),
}
METALS = [f"M{number}" for number in range(1, 10)]
VIAS = [f"V{number}" for number in range(1, 9)]
EXAMPLES = 5
started = time.time()


class TraceError(Exception):
    pass


def progress(message):
    print(f"top_trace: {message} ({time.time() - started:.0f} s)", flush=True)


def peak_memory():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024


def stack_layers(technology):
    """Routing and cut layers by name from the kit's LEF/DEF layer map, as (layer, datatype)."""
    try:
        text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map")
    except (OSError, ElementTree.ParseError) as error:
        raise TraceError(f"cannot read {technology}: {error}")
    if not text or not text.startswith("layer_map("):
        raise TraceError(f"no LEF/DEF layer map in {technology}")
    entries = {}
    for entry in text[len("layer_map("):-1].split(";"):
        name, _, numbers = entry.strip("'").partition(" : ")
        layer, _, datatype = numbers.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            entries[name] = (int(layer), int(datatype))
    missing = [name for name in METALS + VIAS if name not in entries]
    if missing:
        raise TraceError(f"{technology} maps no GDS layer for {', '.join(missing)}")
    return {name: entries[name] for name in METALS + VIAS}


def connections():
    """Pairs of layers that touch in the stack: each cut layer with the metals below and above."""
    pairs = []
    for number, via in enumerate(VIAS, 1):
        pairs += [(via, f"M{number}"), (via, f"M{number + 1}")]
    return pairs


def read_database(path):
    """Instances, pin shapes, terminals, nets and ports that the OpenROAD export wrote."""
    database = {"instances": {}, "pins": collections.defaultdict(lambda: collections.defaultdict(list)),
                "terminals": [], "nets": {}, "ports": collections.defaultdict(list), "port_nets": {}}
    counts = collections.Counter()
    design = end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "design" and len(fields) == 3:
                    design = (fields[1], int(fields[2]))
                elif kind == "instance" and len(fields) == 7:
                    if fields[6] not in ORIENTATIONS:
                        raise ValueError
                    database["instances"][fields[1]] = (fields[2], fields[3], int(fields[4]), int(fields[5]),
                                                        fields[6])
                elif kind == "pin" and len(fields) == 9:
                    box = kdb.Box(*map(int, fields[5:9]))
                    database["pins"][fields[1]][fields[2]].append((fields[4], box, fields[3]))
                elif kind == "terminal" and len(fields) == 4:
                    database["terminals"].append((fields[1], fields[2], None if fields[3] == "-" else fields[3]))
                elif kind == "net" and len(fields) == 3:
                    database["nets"][fields[1]] = fields[2]
                elif kind == "port" and len(fields) == 9:
                    key = (fields[1], int(fields[2]))
                    database["ports"][key].append((fields[4], kdb.Box(*map(int, fields[5:9]))))
                    database["port_nets"][key] = None if fields[3] == "-" else fields[3]
                elif kind == "end" and len(fields) == 5:
                    end = tuple(map(int, fields[1:5]))
                else:
                    raise ValueError
            except ValueError:
                raise TraceError(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            counts[kind] += 1
    found = (counts["instance"], counts["pin"], counts["terminal"], counts["port"])
    if design is None or end is None or found != end:
        raise TraceError(f"{path} is incomplete: read {found}, its last line says {end}")
    database["design"], database["dbu"] = design
    return database


def read_macro_lef(path, macro):
    """Size and pin rectangles of one macro of a LEF abstract, in microns."""
    pins = collections.defaultdict(list)
    size = None
    inside = pin = layer = None
    in_port = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if inside is None:
            if words[:2] == ["MACRO", macro]:
                inside = macro
            continue
        if in_port:
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer:
                try:
                    pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
                except ValueError:
                    raise TraceError(f"{where}: cannot parse '{line.strip()}'")
            elif words == ["END"]:
                in_port = False
            else:
                raise TraceError(f"{where}: pin {pin} has a port shape that the trace cannot read: '{line.strip()}'")
        elif pin is not None:
            if words == ["PORT"]:
                in_port, layer = True, None
            elif words == ["END", pin]:
                pin = None
        elif words[0] in ("ORIGIN", "FOREIGN") and any(float(value) for value in words[-3:-1]):
            raise TraceError(f"{where}: {macro} has an offset origin, which the trace does not handle")
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
        elif words == ["END", macro]:
            break
    else:
        raise TraceError(f"{path} has no complete MACRO {macro}")
    if size is None or not pins:
        raise TraceError(f"{path} gives no size or no pins for {macro}")
    return size, pins


def to_units(value, scale, where):
    units = value * scale
    if abs(units - round(units)) > 1e-6:
        raise TraceError(f"{where}: {value} is off the layout grid")
    return int(round(units))


class Trace:
    def __init__(self, args):
        self.args = args
        self.layers = stack_layers(args.technology)
        self.order = [name for pair in zip(METALS, VIAS + [None]) for name in pair if name]
        self.database = read_database(args.database)
        progress(f"database: {len(self.database['instances'])} instances, {len(self.database['nets'])} nets, "
                 f"{len(self.database['terminals'])} instance pins, {len(self.database['ports'])} port pins")

        # Every pin, port and internal node of a cell is one item with its net and its shapes
        self.names = []
        self.nets = []
        self.pin_shapes = []
        self.terminals = {name: kdb.Region() for name in self.order}

    def add_item(self, name, net, shapes):
        index = len(self.names)
        self.names.append(name)
        self.nets.append(net)
        for layer, box in shapes:
            if layer not in self.terminals:
                raise TraceError(f"{name} has a shape on {layer}, which the trace does not cover")
            self.terminals[layer].insert(box)
            self.pin_shapes.append((index, layer, box))

    def read_layout(self):
        progress(f"reading {self.args.gds}")
        layout = kdb.Layout()
        try:
            layout.read(self.args.gds)
        except RuntimeError as error:
            raise TraceError(f"cannot read {self.args.gds}: {error}")
        top = layout.cell(self.database["design"])
        if top is None:
            raise TraceError(f"{self.args.gds} has no cell {self.database['design']}")
        microns = 1 / layout.dbu
        if abs(microns - round(microns)) > 1e-9 or round(microns) % self.database["dbu"]:
            raise TraceError(f"layout unit {layout.dbu} um does not divide the database's "
                             f"1/{self.database['dbu']} um")
        self.layout, self.top = layout, top
        self.scale = round(microns) // self.database["dbu"]
        self.microns = round(microns)
        self.indexes = {}
        for name, (number, datatype) in self.layers.items():
            index = layout.find_layer(number, datatype)
            self.indexes[name] = index if index is not None else layout.layer(number, datatype)

        # Empty the partitions, whose own sign-off judges their inside, so that only their pins count
        for name in PARTITIONS:
            cell = layout.cell(name)
            if cell is None:
                raise TraceError(f"{self.args.gds} has no cell {name}")
            cell.prune_subcells()
            cell.clear_shapes()
        progress(f"partitions emptied, {layout.cells()} cells left, peak memory {peak_memory():.2f} GB")

    def database_transform(self, name):
        master, _, x, y, orient = self.database["instances"][name]
        return kdb.Trans(*ORIENTATIONS[orient], x * self.scale, y * self.scale)

    def match_placement(self):
        """Hold every instance of the GDS's top cell to the database's placement."""
        instances = self.database["instances"]
        masters = {master for master, *_ in instances.values()}
        expected = collections.Counter()
        for name in instances:
            trans = self.database_transform(name)
            expected[(instances[name][0], trans.rot, trans.disp.x, trans.disp.y)] += 1
        placed = collections.Counter()
        foreign = collections.Counter()
        vias = 0
        for instance in self.top.each_inst():
            cell = instance.cell
            if instance.is_complex():
                raise TraceError(f"{cell.name} is placed with a magnification or an odd angle")
            for trans in instance.cell_inst.each_trans():
                if cell.name in masters:
                    placed[(cell.name, trans.rot, trans.disp.x, trans.disp.y)] += 1
                elif cell.name.startswith("VIA") and cell.child_cells() == 0:
                    vias += 1
                else:
                    foreign[cell.name] += 1
        missing = expected - placed
        extra = placed - expected
        progress(f"placement: {sum(placed.values())} cell and partition instances, {vias} vias in the GDS")
        problems = []
        if missing:
            problems.append(f"{sum(missing.values())} database instances not placed so in the GDS, "
                            f"e.g. {', '.join(str(key) for key in list(missing)[:EXAMPLES])}")
        if extra:
            problems.append(f"{sum(extra.values())} GDS instances not in the database, "
                            f"e.g. {', '.join(str(key) for key in list(extra)[:EXAMPLES])}")
        if foreign:
            problems.append(f"cells that are neither a database master nor a via: {', '.join(sorted(foreign))}")
        if problems:
            raise TraceError("; ".join(problems))

    def partition_pins(self):
        """Pin shapes of each partition from its LEF view, checked against the database's master."""
        self.partition_shapes = {}
        self.partition_sizes = {}
        for name in PARTITIONS:
            lef = self.args.lef[name]
            size, pins = read_macro_lef(lef, name)
            shapes = collections.defaultdict(list)
            for pin, rectangles in pins.items():
                for layer, corners in rectangles:
                    shapes[pin].append((layer, kdb.Box(*(to_units(value, self.microns, lef) for value in corners))))
            stored = self.database["pins"].get(name, {})
            from_database = {(pin, layer, str(box * self.scale))
                             for pin, rows in stored.items() for layer, box, _ in rows}
            from_lef = {(pin, layer, str(box)) for pin, rows in shapes.items() for layer, box in rows}
            if from_database != from_lef:
                differ = sorted(from_database ^ from_lef)
                raise TraceError(f"{lef} and the database's {name} differ in {len(differ)} pin shapes, "
                                 f"e.g. {', '.join(' '.join(row) for row in differ[:EXAMPLES])}")
            self.partition_shapes[name] = shapes
            self.partition_sizes[name] = kdb.Box(0, 0, *(to_units(value, self.microns, lef) for value in size))
            progress(f"{name}: {len(shapes)} pins from {lef}, as in the database")

    def cell_nodes(self, master, pins):
        """Check one kit cell's pins against its layout and find its internal nodes."""
        cell = self.layout.cell(master)
        extractor = kdb.LayoutToNetlist(master, self.layout.dbu)
        conductors = {}
        for name in self.order:
            region = kdb.Region(cell.begin_shapes_rec(self.indexes[name]))
            conductors[name] = region
            extractor.register(region, name)
        terminals = {name: kdb.Region() for name in self.order}
        for pin, shapes in pins.items():
            for layer, box in shapes:
                if layer not in terminals:
                    raise TraceError(f"pin {pin} of {master} lies on {layer}, which the trace does not cover")
                if not (kdb.Region(box) - conductors[layer]).is_empty():
                    raise TraceError(f"pin {pin} of {master} is not drawn on {layer} in its layout at {box}")
                terminals[layer].insert(box)
        for name in self.order:
            extractor.register(terminals[name], f"{name}.pin")
            extractor.connect(conductors[name])
            extractor.connect(terminals[name])
            extractor.connect(terminals[name], conductors[name])
        for lower, upper in connections():
            extractor.connect(conductors[lower], conductors[upper])
        extractor.extract_netlist()

        # Require one node of its own for each pin, and take every other node as internal
        owner = {}
        for pin, shapes in pins.items():
            nodes = {extractor.probe_net(terminals[layer], box.center()).cluster_id for layer, box in shapes}
            if len(nodes) != 1:
                raise TraceError(f"pin {pin} of {master} falls apart into {len(nodes)} pieces in its layout")
            node = nodes.pop()
            if node in owner:
                raise TraceError(f"pins {owner[node]} and {pin} of {master} are joined in its layout")
            owner[node] = pin
        internal = []
        circuit = extractor.netlist().circuit_by_name(master)
        for net in circuit.each_net() if circuit else []:
            if net.cluster_id in owner:
                continue
            for name in self.order:
                shapes = extractor.shapes_of_net(net, conductors[name], True)
                if not shapes.is_empty():
                    piece = next(iter(shapes.each())).decompose_convex()[0].bbox()
                    internal.append((name, piece))
                    break
        return internal

    def collect_items(self):
        instances = self.database["instances"]
        pins = self.database["pins"]
        nodes = {}
        for master in sorted({master for master, role, *_ in instances.values() if role == "cell"}):
            shapes = {pin: [(layer, box * self.scale) for layer, box, _ in rows]
                      for pin, rows in pins[master].items()}
            nodes[master] = self.cell_nodes(master, shapes)
        internal = sum(1 for master in nodes if nodes[master])
        progress(f"{len(nodes)} kit cells hold their pins as their LEF gives them, "
                 f"{internal} of them have internal nodes")

        # Add each instance pin, with the LEF shapes of its master where it is placed
        supplies = self.args.supplies
        skipped = 0
        for instance, pin, net in self.database["terminals"]:
            if net in SUPPLIES and not supplies:
                skipped += 1
                continue
            master, role = instances[instance][:2]
            trans = self.database_transform(instance)
            if role == "block":
                if master not in self.partition_shapes:
                    raise TraceError(f"{instance} is a block of master {master}, which the trace does not know")
                shapes = self.partition_shapes[master].get(pin)
            else:
                shapes = [(layer, box * self.scale) for layer, box, _ in pins[master].get(pin, [])]
            if not shapes:
                raise TraceError(f"pin {pin} of {instance} ({master}) has no shapes")
            self.add_item(f"{instance}/{pin}", net, [(layer, box.transformed(trans)) for layer, box in shapes])
        for instance, (master, role, *_) in instances.items():
            trans = self.database_transform(instance)
            for number, (layer, box) in enumerate(nodes.get(master, []), 1):
                self.add_item(f"{instance} internal node {number}", None, [(layer, box.transformed(trans))])

        # Add each port pin
        ports = self.database["ports"]
        for (port, index), shapes in ports.items():
            net = self.database["port_nets"][(port, index)]
            if net in SUPPLIES and not supplies:
                skipped += 1
                continue
            name = f"port {port}" if (port, 1) not in ports and index == 0 else f"port {port} #{index}"
            self.add_item(name, net, [(layer, box * self.scale) for layer, box in shapes])
        progress(f"{len(self.names)} pins and internal nodes with {len(self.pin_shapes)} shapes"
                 + ("" if supplies else f", {skipped} supply pins left out"))

    def conductors(self):
        """The top's own wiring and cells, flat, with each partition's pin shapes in its place."""
        regions = {}
        for name in self.order:
            regions[name] = kdb.Region(self.top.begin_shapes_rec(self.indexes[name]))
        self.outlines = []
        for instance, (master, role, *_) in self.database["instances"].items():
            if role != "block":
                continue
            trans = self.database_transform(instance)
            self.outlines.append((instance, master, self.partition_sizes[master].transformed(trans), trans))
            for shapes in self.partition_shapes[master].values():
                for layer, box in shapes:
                    regions[layer].insert(box.transformed(trans))
        count = sum(region.count() for region in regions.values())
        progress(f"{count} wiring, cell and partition pin shapes on {', '.join(self.order)}, "
                 f"peak memory {peak_memory():.2f} GB")
        return regions

    def intrusions(self):
        """Wiring of the top on a partition's layers inside its outline, or touching it, off its pins."""
        inside = []
        touching = []
        for instance, master, outline, trans in self.outlines:
            area = kdb.Region(outline)
            ring = kdb.Region(outline.enlarged(1)) - area
            for name in METALS[:5] + VIAS[:5]:
                pins = kdb.Region()
                below = name if name in METALS else f"M{name[1:]}"
                for shapes in self.partition_shapes[master].values():
                    for layer, box in shapes:
                        if layer == below:
                            pins.insert(box.transformed(trans))
                near = kdb.Region(self.top.begin_shapes_rec_touching(self.indexes[name], outline.enlarged(1)))
                for polygon in ((near & area) - pins).each():
                    inside.append(f"{instance} {name} at {polygon.bbox().to_dtype(self.layout.dbu)}")
                for polygon in ((near & ring) - pins.sized(1)).each():
                    touching.append(f"{instance} {name} at {polygon.bbox().to_dtype(self.layout.dbu)}")
        return inside, touching

    def extract(self, regions):
        extractor = kdb.LayoutToNetlist(self.database["design"], self.layout.dbu)
        extractor.threads = self.args.threads
        for name in self.order:
            extractor.register(regions[name], name)
            extractor.register(self.terminals[name], f"{name}.pin")
        for name in self.order:
            extractor.connect(regions[name])
            extractor.connect(self.terminals[name])
            extractor.connect(self.terminals[name], regions[name])
        for lower, upper in connections():
            extractor.connect(regions[lower], regions[upper])
        progress("extracting the nets")
        extractor.extract_netlist()
        progress(f"extracted, peak memory {peak_memory():.2f} GB")

        # Find the traced net under each pin shape, and join the shapes of one pin, which its
        # cell or partition connects inside
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        owners = collections.defaultdict(list)
        for number, (index, layer, box) in enumerate(self.pin_shapes):
            owners[(layer, str(box))].append(number)
        first = {}
        seen = set()
        for layer in self.order:
            if self.terminals[layer].is_empty():
                continue
            for shape in self.terminals[layer].nets(extractor, "net").each():
                node = find(str(shape.property("net")))
                for number in owners.get((layer, str(shape.bbox())), []):
                    seen.add(number)
                    index = self.pin_shapes[number][0]
                    if index in first:
                        parent[node] = find(first[index])
                    else:
                        first[index] = node
        if len(seen) < len(self.pin_shapes):
            missing = [self.names[index] for number, (index, *_) in enumerate(self.pin_shapes) if number not in seen]
            raise TraceError(f"{len(missing)} pin shapes not found on a traced net, "
                             f"e.g. {', '.join(missing[:EXAMPLES])}")
        progress(f"{len(seen)} pin shapes placed on traced nets")
        return [find(first[index]) for index in range(len(self.names))]

    def compare(self, groups):
        """Opens: a net's pins on more than one traced net. Shorts: pins of several nets on one."""
        by_net = collections.defaultdict(lambda: collections.defaultdict(list))
        by_group = collections.defaultdict(lambda: collections.defaultdict(list))
        for index, group in enumerate(groups):
            net = self.nets[index]
            if net is not None:
                by_net[net][group].append(self.names[index])
            by_group[group][net if net is not None else f"({self.names[index]})"].append(self.names[index])
        opens = []
        for net in sorted(by_net):
            pieces = sorted(by_net[net].values(), key=len, reverse=True)
            if len(pieces) > 1:
                opens.append((net, pieces))
        shorts = []
        for keys in by_group.values():
            if len(keys) > 1:
                nets = sorted(keys, key=lambda key: (key.startswith("("), key))
                shorts.append((nets, [keys[net][0] for net in nets]))
        shorts.sort(key=lambda short: (-len(short[0]), short[0]))
        return by_net, opens, shorts


def open_text(net, pieces, limit):
    stray = [name for piece in pieces[1:] for name in piece]
    return (f"{net}: {len(pieces)} pieces, {len(stray)} of {sum(map(len, pieces))} pins apart from the largest "
            f"({', '.join(stray[:limit])}{', ...' if len(stray) > limit else ''})")


def counted(rows, noun, plural="s"):
    return f"{len(rows)} {noun}{'' if len(rows) == 1 else plural}"


def short_text(nets, pins, limit):
    listed = [f"{net} at {pin}" for net, pin in zip(nets[:limit], pins)]
    return f"{len(nets)} nets joined: {', '.join(listed)}{', ...' if len(nets) > limit else ''}"


def main():
    parser = argparse.ArgumentParser(description="Trace the top level's own wiring in its GDS against its database")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True, help="export of scripts/top_trace_export.tcl")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--match-lef", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-supplies", dest="supplies", action="store_false")
    args = parser.parse_args()
    args.lef = {"jam_slice": args.slice_lef, "jam_match": args.match_lef}

    try:
        for path in (args.gds, args.database, args.slice_lef, args.match_lef, args.technology):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise TraceError(f"{path} is missing or empty")
        trace = Trace(args)
        trace.read_layout()
        trace.match_placement()
        trace.partition_pins()
        trace.collect_items()
        regions = trace.conductors()
        intrusions, touches = trace.intrusions()
        progress(f"{len(intrusions)} shapes of the top inside a partition off its pins, "
                 f"{len(touches)} touching its outline")
        groups = trace.extract(regions)
        by_net, opens, shorts = trace.compare(groups)
    except TraceError as error:
        print(f"TOP_TRACE FAIL: {error}")
        return 1

    # Write every finding to the report and the first ones to the log
    findings = [("open", open_text(net, pieces, 10**6), open_text(net, pieces, EXAMPLES)) for net, pieces in opens]
    findings += [("short", short_text(nets, pins, 10**6), short_text(nets, pins, EXAMPLES)) for nets, pins in shorts]
    findings += [("intrusion", text, text) for text in intrusions]
    notes = [("touch", text, text) for text in touches]
    with open(args.report, "w") as handle:
        for kind, full, _ in findings + notes:
            handle.write(f"{kind}\t{full}\n")
    for kind in ("open", "short", "intrusion", "touch"):
        rows = [brief for found, _, brief in findings + notes if found == kind]
        for row in rows[:20]:
            print(f"top_trace: {kind}: {row}")
        if len(rows) > 20:
            print(f"top_trace: {len(rows) - 20} more {kind}s in {args.report}")
    progress(f"done, peak memory {peak_memory():.2f} GB, report {args.report}")

    shorted = len({net for nets, _ in shorts for net in nets if not net.startswith("(")})
    supplies = "VDD and VSS traced" if args.supplies else "VDD and VSS left out"
    figures = (f"{len(by_net)} nets, {counted(opens, 'open')}, {counted(shorts, 'short')} joining {shorted} nets, "
               f"{counted(intrusions, 'partition intrusion')}, {counted(touches, 'outline touch', 'es')} not judged, "
               f"{supplies}")
    if findings:
        named = [net for net, _ in opens[:3]] + [" and ".join(nets[:2]) for nets, _ in shorts[:3]]
        print(f"TOP_TRACE FAIL: {figures}" + (f"; {', '.join(named)}" if named else ""))
        return 1
    print(f"TOP_TRACE PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

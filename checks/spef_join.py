#!/usr/bin/env python3
# ============================================================================
# spef_join.py : one flat SPEF of the top and its slices
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, parse  # noqa: E402

UNITS = {
    "*T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "*C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "*L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
TEXT_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW")
CONN_FIELDS = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}
MAPPED = re.compile(r"\*(\d+)(.*)$")
ESCAPE = re.compile(r"\\(.)")


class SpefError(Exception):
    pass


def open_text(path, mode="r"):
    if str(path).endswith(".gz"):
        return gzip.open(path, "wt", compresslevel=1) if mode == "w" else gzip.open(path, "rt")
    return open(path, mode)


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescaped_index(name, char):
    index = name.rfind(char)
    while index > 0:
        slashes = len(name[:index]) - len(name[:index].rstrip("\\"))
        if slashes % 2 == 0:
            break
        index = name.rfind(char, 0, index)
    return index


def values(text, where):
    try:
        return [float(part) for part in text.split(":")]
    except ValueError:
        raise SpefError(f"{where}: {text!r} is not a value") from None


def scaled(text, scale, where):
    if scale == 1.0:
        return text
    return ":".join(f"{value * scale:.9g}" for value in values(text, where))


# ----------------------------------------------------------------------------
# One file: header and name map, then one net at a time
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.line = line
        self.conn = []
        self.coords = []
        self.caps = []
        self.res = []

    def ports(self):
        return [parts[1] for parts in self.conn if parts[0] == "*P"]


class SpefFile:
    def __init__(self, path):
        self.path = str(path)
        self.stream = open_text(path)
        self.line_number = 0
        self.source = self.lines()
        self.header = []
        self.names = {}
        self.ports = []
        self.design = None
        self.units = {}
        self.divider = None
        self.delimiter = None
        self.bus = ("[", "]")
        self.first_net = None
        self.read_header()

    def fail(self, text):
        raise SpefError(f"{self.path} line {self.line_number}: {text}")

    def lines(self):
        for line in self.stream:
            self.line_number += 1
            if "//" in line:
                line = line[:line.index("//")]
            line = line.strip()
            if line:
                yield line
        self.stream.close()

    def read_header(self):
        section = None
        for line in self.source:
            if line.startswith("*D_NET"):
                self.first_net = line
                break
            parts = line.split()
            key = parts[0]
            if key in ("*NAME_MAP", "*PORTS") and len(parts) == 1:
                section = key
                continue
            if section == "*NAME_MAP" and key[0] == "*" and key[1:].isdigit():
                if len(parts) != 2:
                    self.fail(f"cannot read name map entry {line!r}")
                self.names[int(key[1:])] = parts[1]
                continue
            if section == "*PORTS" and (not key.startswith("*") or key[1:].isdigit()):
                self.ports.append(line)
                continue
            section = None
            if key in TEXT_KEYS:
                if key == "*DESIGN":
                    self.design = line.split(None, 1)[1].strip().strip('"')
            elif key in ("*DIVIDER", "*DELIMITER") and len(parts) == 2 and len(parts[1]) == 1:
                setattr(self, key[1:].lower(), parts[1])
            elif key == "*BUS_DELIMITER" and len("".join(parts[1:])) in (1, 2):
                marks = "".join(parts[1:])
                self.bus = (marks[0], marks[1:])
            elif key in UNITS and len(parts) == 3 and parts[2].upper() in UNITS[key]:
                self.units[key] = values(parts[1], self.path)[0] * UNITS[key][parts[2].upper()]
            else:
                self.fail(f"cannot read {line!r}")
            self.header.append(line)
        if self.first_net is None:
            self.fail("no *D_NET in the file")
        for key in ("*C_UNIT", "*R_UNIT"):
            if key not in self.units:
                self.fail(f"no {key} in the header")
        if not self.divider or not self.delimiter:
            self.fail("no *DIVIDER or *DELIMITER in the header")

    def nets(self):
        line = self.first_net
        while line is not None:
            yield self.read_net(line)
            line = next(self.source, None)
            if line is not None and not line.startswith("*D_NET"):
                self.fail(f"cannot read {line!r} between nets")

    def read_net(self, line):
        parts = line.split()
        if len(parts) != 3:
            self.fail(f"cannot read {line!r}")
        net = Net(parts[1], parts[2], self.line_number)
        values(net.total, f"{self.path} line {self.line_number}")
        section = None
        for line in self.source:
            parts = line.split()
            key = parts[0]
            if key in ("*CONN", "*CAP", "*RES") and len(parts) == 1:
                section = key
            elif key == "*END" and len(parts) == 1:
                return net
            elif section == "*CONN" and key in ("*P", "*I") and len(parts) >= 3:
                field = 3
                while field < len(parts):
                    size = CONN_FIELDS.get(parts[field])
                    if size is None or field + size >= len(parts):
                        self.fail(f"cannot read {line!r}")
                    field += 1 + size
                net.conn.append(parts)
            elif section == "*CONN" and key == "*N" and len(parts) == 5 and parts[2] == "*C":
                net.coords.append(parts)
            elif section == "*CAP" and key.isdigit() and len(parts) in (3, 4):
                net.caps.append((parts[1], parts[2], parts[3]) if len(parts) == 4 else (parts[1], None, parts[2]))
            elif section == "*RES" and key.isdigit() and len(parts) == 4:
                net.res.append((parts[1], parts[2], parts[3]))
            else:
                self.fail(f"cannot read {line!r} in net {net.name}")
        self.fail(f"file ends inside net {net.name}")


# ----------------------------------------------------------------------------
# Names across the levels
# ----------------------------------------------------------------------------

class Join:
    def __init__(self, top_path, block_path, instances, top=None, block=None):
        self.top = SpefFile(top_path)
        self.block = SpefFile(block_path)
        for spef, name in ((self.top, top), (self.block, block)):
            if name and spef.design and spef.design != name:
                raise SpefError(f"{spef.path}: *DESIGN is {spef.design}, not {name}")
        self.instances = list(instances)
        self.counts = dict(slice_nets=0, top_nets=0, joined=0, pieces=0, lone=0, open_pins=0)

        # Unit scales, slice to top
        self.cap_scale = self.block.units["*C_UNIT"] / self.top.units["*C_UNIT"]
        self.res_scale = self.block.units["*R_UNIT"] / self.top.units["*R_UNIT"]
        self.time_scale = self.block.units.get("*T_UNIT", 1.0) / self.top.units.get("*T_UNIT", 1.0)
        self.source_marks = (self.block.divider, self.block.delimiter, *self.block.bus)
        self.target_marks = (self.top.divider, self.top.delimiter, *self.top.bus)

        # Name map numbers of each instance
        self.offsets = []
        offset = max(self.top.names, default=0)
        for _ in self.instances:
            self.offsets.append(offset)
            offset += max(self.block.names, default=0)
        self.prefixes = [escape(instance) + self.top.divider for instance in self.instances]

        # Slice instances as the top file names them
        plain = {instance: index for index, instance in enumerate(self.instances)}
        self.top_ids = {number: plain[unescape(name)] for number, name in self.top.names.items()
                        if unescape(name) in plain}
        self.top_names = plain

    def translate(self, name):
        if self.source_marks == self.target_marks:
            return name
        table = dict(zip(self.source_marks, self.target_marks))
        out = []
        index = 0
        while index < len(name):
            char = name[index]
            if char == "\\" and index + 1 < len(name):
                out.append(name[index:index + 2])
                index += 2
                continue
            if char in table:
                out.append(table[char])
            elif char in self.target_marks:
                out.append("\\" + char)
            else:
                out.append(char)
            index += 1
        return "".join(out)

    def port_key(self, name):
        if name.startswith("*"):
            number = int(name[1:]) if name[1:].isdigit() else None
            if number not in self.block.names:
                raise SpefError(f"{self.block.path}: port {name} is not in the name map")
            name = self.block.names[number]
        return unescape(self.translate(name))

    # Slice names under one instance
    def slice_net(self, name, copy):
        match = MAPPED.match(name)
        if match:
            return f"*{int(match.group(1)) + self.offsets[copy]}{self.translate(match.group(2))}"
        return self.prefixes[copy] + self.translate(name)

    def slice_node(self, name, copy):
        return self.slice_name(self.slice_parts(name, "node"), copy)

    # A slice port joins its net at the top through an internal node of the
    # slice's net, because the instance pin is hierarchical and no leaf
    def junction(self, port, copy):
        name = self.junctions.get((port, copy))
        if name is None:
            if port not in self.port_nets:
                raise SpefError(f"{self.block.path}: port {port} is on no net's *CONN")
            net, number = self.port_nets[port]
            name = f"{self.slice_net(self.boundary[net].name, copy)}{self.top.delimiter}{number}"
            self.junctions[(port, copy)] = name
        return name

    def slice_pin(self, name):
        if name[0] == "*":
            position = name.find(self.top.delimiter)
            if position < 0 or not name[1:position].isdigit():
                return None
            copy = self.top_ids.get(int(name[1:position]))
            if copy is None:
                return None
            pin = name[position + 1:]
        else:
            position = unescaped_index(name, self.top.delimiter)
            if position < 0:
                return None
            copy = self.top_names.get(unescape(name[:position]))
            if copy is None:
                return None
            pin = name[position + 1:]
        if pin.isdigit():
            return None
        return copy, unescape(pin)

    def top_node(self, name):
        found = self.slice_pin(name)
        if found is None or found[1] not in self.port_nets:
            return name
        return self.junction(found[1], found[0])

    def conn_fields(self, parts):
        fields = list(parts[3:])
        index = 0
        while index < len(fields):
            key = fields[index]
            if key == "*L":
                fields[index + 1] = scaled(fields[index + 1], self.cap_scale, self.block.path)
            elif key == "*S":
                fields[index + 1:index + 3] = [scaled(value, self.time_scale, self.block.path)
                                               for value in fields[index + 1:index + 3]]
            index += 1 + CONN_FIELDS[key]
        return fields

    # ------------------------------------------------------------------------
    # Passes over the two files
    # ------------------------------------------------------------------------

    def write(self, out_path):
        # Slice nets that reach a port, kept until their top nets are read
        self.boundary = []
        self.port_nets = {}
        self.junctions = {}
        for net in self.block.nets():
            ports = net.ports()
            if not ports:
                continue
            numbers = [0]
            for node in [node for cap in net.caps for node in cap[:2] if node] + \
                        [node for res in net.res for node in res[:2]]:
                position = unescaped_index(node, self.block.delimiter)
                if position > 0 and node[position + 1:].isdigit():
                    numbers.append(int(node[position + 1:]))
            first = max(numbers) + 1
            for offset, port in enumerate(ports):
                key = self.port_key(port)
                if key in self.port_nets:
                    raise SpefError(f"{self.block.path} line {net.line}: port {port} on two nets")
                self.port_nets[key] = (len(self.boundary), first + offset)
            self.boundary.append(net)

        with open_text(out_path, "w") as out:
            self.write_header(out)

            # Slice nets inside each instance
            for net in SpefFile(self.block.path).nets():
                if net.ports():
                    continue
                template, names = self.slice_template(net)
                for copy in range(len(self.instances)):
                    out.write(template.format(*[self.slice_name(name, copy) for name in names]))
                    self.counts["slice_nets"] += 1

            # Top nets, those at slice pins kept for joining
            joined = []
            for net in self.top.nets():
                pins = [self.slice_pin(parts[1]) for parts in net.conn if parts[0] == "*I"]
                pins = [pin for pin in pins if pin]
                if pins:
                    joined.append((net, pins))
                    continue
                for node in [cap[0] for cap in net.caps if cap[1] is None] + \
                            [node for res in net.res for node in res[:2]]:
                    if self.slice_pin(node):
                        raise SpefError(f"{self.top.path} line {net.line}: {node} of net {net.name} "
                                        f"is not in its *CONN")
                self.write_net(out, net.name, net.total, net.conn,
                               [[parts[0], self.top_node(parts[1]), *parts[2:]] for parts in net.coords],
                               [(self.top_node(node), other and self.top_node(other), value)
                                for node, other, value in net.caps],
                               [(self.top_node(one), self.top_node(two), value) for one, two, value in net.res])
                self.counts["top_nets"] += 1

            self.write_joined(out, joined)
        return self.counts

    def write_header(self, out):
        for line in self.top.header:
            out.write(line + "\n")
        if self.top.names or self.block.names:
            out.write("\n*NAME_MAP\n")
            for number, name in self.top.names.items():
                out.write(f"*{number} {name}\n")
            for copy, prefix in enumerate(self.prefixes):
                for number, name in self.block.names.items():
                    out.write(f"*{number + self.offsets[copy]} {prefix}{self.translate(name)}\n")
        if self.top.ports:
            out.write("\n*PORTS\n")
            for line in self.top.ports:
                out.write(line + "\n")

    @staticmethod
    def write_net(out, name, total, conn, coords, caps, res):
        out.write(f"\n*D_NET {name} {total}\n*CONN\n")
        for parts in conn + coords:
            out.write(" ".join(parts) + "\n")
        if caps:
            out.write("*CAP\n")
            for index, (node, other, value) in enumerate(caps, 1):
                out.write(f"{index} {node} {other} {value}\n" if other else f"{index} {node} {value}\n")
        if res:
            out.write("*RES\n")
            for index, (one, two, value) in enumerate(res, 1):
                out.write(f"{index} {one} {two} {value}\n")
        out.write("*END\n")

    # A slice net is rendered once with its names as format fields, then
    # filled in for each instance
    def slice_template(self, net):
        where = f"{self.block.path} net {net.name}"
        fields = {}

        def field(name, kind):
            key = self.slice_parts(name, kind)
            return "{%d}" % fields.setdefault(key, len(fields))

        def text(value):
            return value.replace("{", "{{").replace("}", "}}")

        lines = [f"\n*D_NET {field(net.name, 'net')} {scaled(net.total, self.cap_scale, where)}", "*CONN"]
        for parts in net.conn:
            lines.append(" ".join([parts[0], field(parts[1], "node"), parts[2],
                                   *map(text, self.conn_fields(parts))]))
        for parts in net.coords:
            lines.append(" ".join([parts[0], field(parts[1], "node"), *parts[2:]]))
        if net.caps:
            lines.append("*CAP")
        for index, (node, other, value) in enumerate(net.caps, 1):
            names = field(node, "node") + (" " + field(other, "node") if other else "")
            lines.append(f"{index} {names} {scaled(value, self.cap_scale, where)}")
        if net.res:
            lines.append("*RES")
        for index, (one, two, value) in enumerate(net.res, 1):
            lines.append(f"{index} {field(one, 'node')} {field(two, 'node')} {scaled(value, self.res_scale, where)}")
        lines.append("*END\n")
        return "\n".join(lines), list(fields)

    def slice_parts(self, name, kind):
        match = MAPPED.match(name)
        if match:
            number, rest = int(match.group(1)), match.group(2)
            if number not in self.block.names:
                raise SpefError(f"{self.block.path}: {name} is not in the name map")
            if rest or kind == "net":
                return ("mapped", number, self.translate(rest))
            return ("port", self.port_key(name))
        if kind == "node" and unescaped_index(name, self.block.delimiter) < 0:
            return ("port", self.port_key(name))
        return ("named", self.translate(name))

    def slice_name(self, parts, copy):
        if parts[0] == "mapped":
            return f"*{parts[1] + self.offsets[copy]}{parts[2]}"
        if parts[0] == "named":
            return self.prefixes[copy] + parts[1]
        return self.junction(parts[1], copy)

    def slice_coords(self, parts, copy):
        return [parts[0], self.slice_node(parts[1], copy), *parts[2:]]

    # ------------------------------------------------------------------------
    # Boundary nets: the top's piece and the slices' pieces as one
    # ------------------------------------------------------------------------

    def write_joined(self, out, joined):
        parent = {}

        def root(piece):
            while parent.setdefault(piece, piece) != piece:
                parent[piece] = parent[parent[piece]]
                piece = parent[piece]
            return piece

        for index, (net, pins) in enumerate(joined):
            root(("top", index))
            for copy, port in pins:
                if port not in self.port_nets:
                    self.counts["open_pins"] += 1
                    continue
                parent[root(("slice", copy, self.port_nets[port][0]))] = root(("top", index))

        groups = {}
        for piece in list(parent):
            groups.setdefault(root(piece), []).append(piece)
        linked = set()
        for pieces in groups.values():
            tops = sorted(piece[1] for piece in pieces if piece[0] == "top")
            slices = sorted(piece[1:] for piece in pieces if piece[0] == "slice")
            if len(tops) > 1:
                names = ", ".join(joined[index][0].name for index in tops)
                raise SpefError(f"top nets {names} meet inside a slice, which the join does not handle")
            linked.update(slices)
            self.write_group(out, joined[tops[0]][0], slices)
            self.counts["joined"] += 1
            self.counts["pieces"] += 1 + len(slices)

        # Slice ports with no top net stay the slice's own net
        for copy in range(len(self.instances)):
            for index, net in enumerate(self.boundary):
                if (copy, index) not in linked:
                    self.write_group(out, None, [(copy, index)])
                    self.counts["lone"] += 1

    def write_group(self, out, top_net, slices):
        sums = {}
        conn, coords, res = [], [], []
        couplings = []

        def add(key, text, scale, where):
            parts = [value * scale for value in values(text, where)]
            if key not in sums:
                sums[key] = parts
            elif len(sums[key]) == len(parts):
                sums[key] = [one + two for one, two in zip(sums[key], parts)]
            else:
                raise SpefError(f"{where}: values with different corner counts")

        pieces = []
        if top_net is not None:
            where = f"{self.top.path} net {top_net.name}"
            add(None, top_net.total, 1.0, where)
            pins = [parts for parts in top_net.conn if parts[0] == "*P" or not self.slice_pin(parts[1])]
            conn += pins
            coords += [[parts[0], self.top_node(parts[1]), *parts[2:]] for parts in top_net.coords]
            caps = [(self.top_node(node), other and self.top_node(other), value)
                    for node, other, value in top_net.caps]
            resistors = [(self.top_node(one), self.top_node(two), value) for one, two, value in top_net.res]
            pieces.append((where, caps, resistors, pins, 1.0))
            name = top_net.name
        else:
            copy, index = slices[0]
            name = self.slice_net(self.boundary[index].name, copy)
        for copy, index in slices:
            net = self.boundary[index]
            where = f"{self.block.path} net {net.name} in {self.instances[copy]}"
            add(None, net.total, self.cap_scale, where)
            pins = [[parts[0], self.slice_node(parts[1], copy), parts[2], *self.conn_fields(parts)]
                    for parts in net.conn if parts[0] == "*I"]
            conn += pins
            coords += [self.slice_coords(parts, copy) for parts in net.coords]
            caps = [(self.slice_node(node, copy), other and self.slice_node(other, copy), value)
                    for node, other, value in net.caps]
            resistors = [(self.slice_node(one, copy), self.slice_node(two, copy),
                          scaled(value, self.res_scale, where)) for one, two, value in net.res]
            pieces.append((where, caps, resistors, pins, self.cap_scale))

        # A coupling capacitor is grounded on its own node here. sta drops one
        # whose node lies on a lower-level net of the joined net, and reading
        # without -keep_capacitive_coupling grounds the rest the same way.
        for where, caps, resistors, pins, scale in pieces:
            own = {node for node, other, _ in caps if other is None}
            own.update(node for one, two, _ in resistors for node in (one, two))
            own.update(parts[1] for parts in pins)
            for node, other, value in caps:
                if other is None:
                    add(node, value, scale, where)
                    continue
                ends = [end for end in (node, other) if end in own]
                if len(ends) != 1:
                    raise SpefError(f"{where}: coupling {node} {other} has {len(ends)} nodes on the net")
                couplings.append((ends[0], value, scale, where))
            res += resistors
        for node, value, scale, where in couplings:
            add(node, value, scale, where)

        total = sums.pop(None)
        text = lambda parts: ":".join(f"{value:.9g}" for value in parts)  # noqa: E731
        self.write_net(out, name, text(total), conn, coords,
                       [(node, None, text(parts)) for node, parts in sums.items()], res)


def join(top_spef, block_spef, instances, out_path, top=None, block=None):
    return Join(top_spef, block_spef, instances, top, block).write(out_path)


def slice_instances(top_netlist, top, block):
    try:
        modules = parse(top_netlist)
    except (NetlistError, OSError) as error:
        raise SpefError(str(error)) from None
    if top not in modules:
        raise SpefError(f"{top_netlist}: no module {top}")
    instances = [instance.name for instance in modules[top].instances if instance.cell == block]
    if not instances:
        raise SpefError(f"{top_netlist}: no instance of {block} in {top}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dfu_top")
    parser.add_argument("--block", default="dfu_slice")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        instances = slice_instances(args.top_netlist, args.top, args.block)
        counts = join(args.top_spef, args.block_spef, instances, args.out, args.top, args.block)
    except (SpefError, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    print(" ".join(f"{key} {value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()

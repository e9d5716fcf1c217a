"""Miter constraints on a flattened RTLIL design."""

import re

SHARED_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$anyinit"}


class MiterError(Exception):
    pass


# RTLIL reading

def parse_module(text, name):
    match = re.search(r"^module " + re.escape(name) + r"\n(.*?)^end\n", text, re.M | re.S)
    if not match:
        raise MiterError(f"module {name} not found")
    return match


# RTLIL selects bits from 0 whatever the wire's offset, so only widths count.
def wire_widths(body):
    widths = {}
    for match in re.finditer(r"^  wire (.*)$", body, re.M):
        parts = match.group(1).split()
        widths[parts[-1]] = int(parts[parts.index("width") + 1]) if "width" in parts else 1
    return widths


def cells(body):
    found = []
    for match in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", body, re.M | re.S):
        connections = {}
        parameters = {}
        for line in match.group(3).split("\n"):
            line = line.strip()
            if line.startswith("connect "):
                _, port, signal = line.split(" ", 2)
                connections[port] = signal
            elif line.startswith("parameter "):
                parts = line.split(" ", 2)
                parameters[parts[1]] = parts[2] if len(parts) > 2 else ""
        found.append({"type": match.group(1), "name": match.group(2), "connections": connections,
                      "parameters": parameters, "span": match.span()})
    return found


def signal_bits(signal, widths):
    tokens = signal.replace("{", " { ").replace("}", " } ").split()
    parts = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("{", "}"):
            continue
        constant = re.fullmatch(r"(\d+)'([01xzm-]*)", token)
        if constant:
            parts.append([("const", digit) for digit in reversed(constant.group(2))])
            continue
        if token not in widths:
            raise MiterError(f"unknown wire {token}")
        width = widths[token]
        low, high = 0, width - 1
        if index < len(tokens) and tokens[index].startswith("["):
            select = tokens[index][1:-1]
            index += 1
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
            else:
                high = low = int(select)
        parts.append([(token, bit) for bit in range(low, high + 1)])

    # a concatenation lists its most significant part first
    bits = []
    for part in reversed(parts):
        bits += part
    return bits


def bits_text(bits):
    parts = []
    for name, bit in reversed(bits):
        if name == "const":
            parts.append(f"1'{bit}")
        else:
            parts.append(f"{name} [{bit}]")
    return "{ " + " ".join(parts) + " }"


# constraints

class Builder:
    def __init__(self):
        self.wires = []
        self.lines = []
        self.count = 0

    def name(self, stem):
        self.count += 1
        return f"$formal${stem}${self.count}"

    def wire(self, stem, width=1):
        name = self.name(stem)
        self.wires.append(f"  wire width {width} {name}")
        return name

    def cell(self, kind, stem, parameters, connections):
        name = self.name(stem)
        self.lines.append(f"  cell {kind} {name}")
        for key, value in parameters.items():
            self.lines.append(f"    parameter {key} {value}")
        for key, value in connections.items():
            self.lines.append(f"    connect {key} {value}")
        self.lines.append("  end")
        return name

    def equal(self, left, right, width):
        result = self.wire("eq")
        self.cell("$eq", "eq", {"\\A_SIGNED": 0, "\\B_SIGNED": 0, "\\A_WIDTH": width, "\\B_WIDTH": width,
                                "\\Y_WIDTH": 1}, {"\\A": left, "\\B": right, "\\Y": result})
        return result

    def gate(self, kind, left, right=None):
        result = self.wire(kind.strip("$"))
        parameters = {"\\A_SIGNED": 0, "\\A_WIDTH": 1, "\\Y_WIDTH": 1}
        connections = {"\\A": left, "\\Y": result}
        if right is not None:
            parameters.update({"\\B_SIGNED": 0, "\\B_WIDTH": 1})
            connections["\\B"] = right
        self.cell(kind, kind.strip("$"), parameters, connections)
        return result

    def mux(self, select, low, high, width):
        result = self.wire("mux", width)
        self.cell("$mux", "mux", {"\\WIDTH": width}, {"\\A": low, "\\B": high, "\\S": select, "\\Y": result})
        return result

    def active(self, signal, polarity):
        if polarity.split("'")[-1] in ("1", "00000000000000000000000000000001"):
            return signal
        return self.gate("$not", signal)

    def next_state(self, cell, current):
        kind = cell["type"]
        width = int(cell["parameters"]["\\WIDTH"])
        connections, parameters = cell["connections"], cell["parameters"]
        data = connections["\\D"]
        if kind in ("$sdff", "$sdffce"):
            reset = self.active(connections["\\SRST"], parameters["\\SRST_POLARITY"])
            data = self.mux(reset, data, parameters["\\SRST_VALUE"], width)
        if kind in ("$dffe", "$sdffe", "$sdffce"):
            enable = self.active(connections["\\EN"], parameters["\\EN_POLARITY"])
            data = self.mux(enable, current, data, width)
        if kind == "$sdffe":
            reset = self.active(connections["\\SRST"], parameters["\\SRST_POLARITY"])
            data = self.mux(reset, data, parameters["\\SRST_VALUE"], width)
        if data == connections["\\D"]:
            wire = self.wire("next", width)
            self.lines.append(f"  connect {wire} {data}")
            data = wire
        return data

    def check(self, kind, condition, enable, label):
        self.lines.append(f'  attribute \\src "{label}"')
        self.cell(kind, "check", {}, {"\\A": condition, "\\EN": enable})


def build(text, top, boxes, clock_enables, report, share=False, differ=()):
    match = parse_module(text, top)
    body = match.group(1)
    widths = wire_widths(body)
    all_cells = cells(body)
    builder = Builder()
    rewrites = []

    def partner_of(bit):
        for gold, gate in (("\\gold.", "\\gate."), ("$flatten\\gold.", "$flatten\\gate.")):
            if bit[0].startswith(gold):
                return (gate + bit[0][len(gold):], bit[1])
        return None

    def copy_of(bit):
        for prefix in ("\\gold.", "$flatten\\gold."):
            if bit[0].startswith(prefix):
                return "gold", bit[0][len(prefix):]
        for prefix in ("\\gate.", "$flatten\\gate."):
            if bit[0].startswith(prefix):
                return "gate", bit[0][len(prefix):]
        return None, None

    # flop bits of both copies
    owner = {}
    for cell in all_cells:
        if cell["type"] in FLOP_TYPES and "\\Q" in cell["connections"]:
            for position, bit in enumerate(signal_bits(cell["connections"]["\\Q"], widths)):
                owner[bit] = (cell, position)
    paired = []
    unpaired = []
    gate_bits = {bit for bit in owner if copy_of(bit)[0] == "gate"}
    for bit in owner:
        if copy_of(bit)[0] != "gold":
            continue
        partner = partner_of(bit)
        if partner in gate_bits:
            paired.append((bit, partner))
            gate_bits.discard(partner)
        else:
            unpaired.append(bit)
    unpaired += sorted(gate_bits)

    # Flops outside the mutation's reach are shared: the mutated copy reads
    # the original's flop, and an assertion holds the next state that its
    # own flop would load equal to the original's. By induction over the
    # cycles this is the full miter, with far fewer flops to prove over.
    def may_differ(bit):
        name = copy_of(bit)[1]
        return any(name == stem or name.startswith(stem + ".") or name.startswith(stem + "[")
                   for stem in differ)

    shared = [(gold, gate) for gold, gate in paired if share and not may_differ(gold)
              and owner[gold][0]["type"] in SHARED_TYPES and owner[gate][0]["type"] in SHARED_TYPES
              and owner[gold][0]["connections"]["\\CLK"] == owner[gate][0]["connections"]["\\CLK"]]
    shared_set = {gate: gold for gold, gate in shared}
    kept = [(gold, gate) for gold, gate in paired if gate not in shared_set]
    if shared:
        next_of = {}
        for cell in {id(owner[bit][0]): owner[bit][0] for pair in shared for bit in pair}.values():
            bits = signal_bits(cell["connections"]["\\Q"], widths)
            current = bits_text([shared_set.get(bit, bit) for bit in bits])
            next_of[cell["name"]] = (builder.next_state(cell, current), len(bits))
        by_wire = {}
        for gold, gate in shared:
            by_wire.setdefault(copy_of(gold)[1], []).append((gold, gate))
        for name, pairs in sorted(by_wire.items()):
            left, right = [], []
            for gold, gate in pairs:
                for bit, side in ((gold, left), (gate, right)):
                    cell, position = owner[bit]
                    signal, width = next_of[cell["name"]]
                    side.append((signal, position))
            same = builder.equal(bits_text(left), bits_text(right), len(left))
            builder.check("$assert", same, "1'1", f"next:{name.lstrip(chr(92))}")
        cut = {}
        for gold, gate in shared:
            cut.setdefault(owner[gate][0]["name"], set()).add(gate)
        for cell in all_cells:
            if cell["name"] not in cut:
                continue
            bits = signal_bits(cell["connections"]["\\Q"], widths)
            spare = builder.wire("cut", len(bits))
            new_q = [(spare, position) if bit in cut[cell["name"]] else bit for position, bit in enumerate(bits)]
            rewrites.append((cell["span"], "    connect \\Q " + cell["connections"]["\\Q"] + "\n",
                             "    connect \\Q " + bits_text(new_q) + "\n"))
        builder.lines.append(f"  connect {bits_text([gate for _, gate in shared])} "
                             f"{bits_text([gold for gold, _ in shared])}")

    # equal start state of the flops not shared
    if kept:
        start = builder.wire("initstate")
        builder.cell("$initstate", "initstate", {}, {"\\Y": start})
        equal = builder.equal(bits_text([pair[0] for pair in kept]), bits_text([pair[1] for pair in kept]),
                              len(kept))
        builder.check("$assume", equal, start, "start:state:of:the:copies")
    names = sorted({bit[0] for bit in unpaired})
    report(f"{len(paired)} flop bits paired, {len(shared)} of them shared, {len(kept)} start equal, "
           f"{len(unpaired)} without a partner" + (f" ({', '.join(names[:4])})" if names else ""))

    # macros cut out and shared
    removed = []
    macros = 0
    for cell in all_cells:
        kind = cell["type"].lstrip("\\")
        if kind not in boxes or not cell["name"].startswith("\\gold."):
            continue
        partner_name = "\\gate." + cell["name"][len("\\gold."):]
        partner = next((other for other in all_cells if other["name"] == partner_name), None)
        if partner is None:
            raise MiterError(f"macro {cell['name']} has no partner in the mutated copy")
        ports = boxes[kind]["ports"]
        for port, (direction, width) in ports.items():
            key = "\\" + port
            if key not in cell["connections"] or key not in partner["connections"]:
                raise MiterError(f"macro {cell['name']} leaves port {port} open")
            if direction == "output":
                free = builder.wire("macro_out", width)
                builder.cell("$anyseq", "macro_out", {"\\WIDTH": width}, {"\\Y": free})
                builder.lines.append(f"  connect {cell['connections'][key]} {free}")
                builder.lines.append(f"  connect {partner['connections'][key]} {free}")

        # An edge of the macro clock changes the macro only with a strobe
        # high, so the copies must agree on every strobed edge and on the
        # pins that such an edge samples.
        gate_path = clock_enables.get(cell["name"][len("\\gold."):])
        if gate_path is None:
            raise MiterError(f"no clock gate named for macro {cell['name']}")
        opens = []
        for copy in ("gold", "gate"):
            enable, scan = (f"\\{copy}.{gate_path}.ENA", f"\\{copy}.{gate_path}.SE")
            for name in (enable, scan):
                if name not in widths:
                    raise MiterError(f"clock gate pin {name} not found")
            opens.append(builder.gate("$or", enable, scan))
        for strobes, sampled in boxes[kind]["actions"]:
            acting = []
            for copy_cell, copy_open in ((cell, opens[0]), (partner, opens[1])):
                signal = copy_open
                for strobe in strobes:
                    signal = builder.gate("$and", signal, copy_cell["connections"]["\\" + strobe])
                acting.append(signal)
            macro = cell["name"][len("\\gold."):]
            builder.check("$assert", builder.equal(acting[0], acting[1], 1), "1'1",
                          f"macro:{macro}:{'+'.join(strobes)}:edges")
            for port in sampled:
                key = "\\" + port
                same = builder.equal(cell["connections"][key], partner["connections"][key], ports[port][1])
                builder.check("$assert", same, acting[0], f"macro:{macro}:{port}:on:{'+'.join(strobes)}:edges")
        removed += [cell["span"], partner["span"]]
        macros += 1
    if macros:
        report(f"{macros} macro pairs cut out, their outputs shared and their strobed edges compared")

    # splice the new cells in place of the removed macros
    edits = [(span, None, None) for span in removed] + rewrites
    new_body = body
    for (start, end), old, new in sorted(edits, key=lambda edit: -edit[0][0]):
        if old is None:
            new_body = new_body[:start] + new_body[end:]
        else:
            block = new_body[start:end]
            if block.count(old) != 1:
                raise MiterError("a flop to share has no single Q connection")
            new_body = new_body[:start] + block.replace(old, new) + new_body[end:]
    new_body = "\n".join(builder.wires) + "\n" + new_body + "\n".join(builder.lines) + "\n"
    return text[:match.start(1)] + new_body + text[match.end(1):]


def box_ports(text, kind):
    match = parse_module(text, "\\" + kind)
    ports = {}
    for line in re.finditer(r"^  wire (.*)$", match.group(1), re.M):
        parts = line.group(1).split()
        width = int(parts[parts.index("width") + 1]) if "width" in parts else 1
        for direction in ("input", "output"):
            if direction in parts:
                ports[parts[-1].lstrip("\\")] = (direction, width)
    return ports

"""Projection and engine wiring of tpmi."""

import re

MARK = "  // wiring of u_proj and u_eng, taken from tpmi.sv\n"
RENAMES = {"core_clk": "clk", "core_rst": "rst"}
BLOCKS = {
    "u_proj": r"^  tpmi_proj u_proj \(\n.*?^  \);\n",
    "u_eng": r"^  for \(genvar (\w+) = 0; \1 < N_ENG; \1\+\+\) begin : u_eng\n.*?^  end\n",
}


class WiringError(Exception):
    pass


def harness_ports(template):
    header = template[:template.index(");")]
    return re.findall(r"^\s*(?:input|output)\b.*?(\w+)\s*,?\s*$", header, re.M)


def wiring(design, template):
    """Return the harness with the design's instances of u_proj and u_eng."""

    # Take each instance block exactly as the design has it
    blocks = []
    genvars = set()
    for name, pattern in BLOCKS.items():
        found = list(re.finditer(pattern, design, re.S | re.M))
        if len(found) != 1:
            raise WiringError(f"tpmi.sv holds {len(found)} blocks of {name}, not one")
        blocks.append(found[0].group(0))
        genvars.update(group for group in found[0].groups() if group)
    text = "".join(blocks)
    for old, new in RENAMES.items():
        text = text.replace(f"({old})", f"({new})")

    # Declare every other net as the design declares it
    ports = harness_ports(template)
    nets = []
    for expression in re.findall(r"\.\w+\(([^()]*)\)", text):
        for name in re.findall(r"\b[A-Za-z_]\w*\b", expression):
            if name in genvars or name.isupper() or name in ports or name in nets:
                continue
            nets.append(name)
    declarations = []
    for name in nets:
        lines = re.findall(rf"^  (?:logic|ctx_t)\b[^;\n]*\b{name};\n", design, re.M)
        if len(lines) != 1:
            raise WiringError(f"tpmi.sv declares {name} {len(lines)} times, not once")
        declarations.append(lines[0])

    # Every port of the harness must reach the instances
    unused = [port for port in ports if not re.search(rf"\(\s*{port}\b", text)]
    if unused:
        raise WiringError(f"the instances leave harness ports {', '.join(unused)} unconnected")
    if template.count(MARK) != 1:
        raise WiringError("the harness has no single place for the wiring")
    return template.replace(MARK, "".join(declarations) + "\n" + text)

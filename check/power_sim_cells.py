#!/usr/bin/env python3
# Four-state ASAP7 cell models for the power simulation

import glob
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\b")


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def block_at(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group at %d" % start)


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % kind, text):
        yield match.group(1), block_at(text, match.start())


def attribute(text, name):
    match = re.search(r"(?<![A-Za-z0-9_])%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def top_level(block):
    # Drop nested groups so that only the group's own attributes remain
    body = block[block.index("{") + 1:-1]
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# Translate a Liberty function into a Verilog expression
def expression(function, state_names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = "~" + primary()
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + function)
            value = "(" + value + ")"
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = state_names.get(token, token)
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def parse_and():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return " ^ ".join("(%s)" % term for term in terms) if len(terms) > 1 else terms[0]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return " | ".join("(%s)" % term for term in terms) if len(terms) > 1 else terms[0]

    value = parse_or()
    if peek() is not None:
        raise ValueError("trailing tokens in function: " + function)
    return value


def cell_model(name, block):
    pins = {}
    for pin, pin_block in groups(block, "pin"):
        own = top_level(pin_block)
        pins[pin] = (attribute(own, "direction"), attribute(own, "function"))
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    ports = outputs + inputs
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin in outputs:
        lines.append("  output %s;" % pin)
    for pin in inputs:
        lines.append("  input %s;" % pin)

    # integrated clock gate, transparent while the clock is low
    gating = attribute(top_level(block), "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError("%s: clock gate style %s is not modelled" % (name, gating))
        lines += [
            "  reg enabled;",
            "  wire want = ENA | SE;",
            "  always @(CLK or want)",
            "    if (CLK === 1'b0)",
            "      enabled = want;",
            "    else if (CLK !== 1'b1 && enabled !== want)",
            "      enabled = 1'bx;",
            "  assign %s = CLK & enabled;" % outputs[0],
            "endmodule",
        ]
        return "\n".join(lines)

    state_names = {}
    flops = list(groups(block, "ff"))
    latches = list(groups(block, "latch"))
    for variables, group in flops + latches:
        first, second = [part.strip() for part in variables.split(",")]
        state_names[first] = "state"
        state_names[second] = "(~state)"

    # flip-flop, unknown after an edge into an unknown clock
    # An edge out of an unknown clock loads the data, because exactly one edge has then happened.
    for variables, group in flops:
        own = top_level(group)
        clock = attribute(own, "clocked_on").replace(" ", "")
        if clock in ("CLK", "(CLK)"):
            edge, active = "posedge", "1'b1"
        elif clock in ("!CLK", "(!CLK)", "CLK'"):
            edge, active = "negedge", "1'b0"
        else:
            raise ValueError("%s: clock %s is not modelled" % (name, clock))
        clear = attribute(own, "clear")
        preset = attribute(own, "preset")
        if clear and preset and attribute(own, "clear_preset_var1") not in (None, "L"):
            raise ValueError("%s: state under clear and preset is not modelled" % name)
        lines += [
            "  reg state;",
            "  wire next = %s;" % expression(attribute(own, "next_state"), {}),
        ]
        if not clear and not preset:
            lines += [
                "  always @(%s CLK)" % edge,
                "    if (CLK === %s)" % active,
                "      state <= next;",
                "    else if (state !== next)",
                "      state <= 1'bx;",
            ]
        else:
            # asynchronous clear and preset, clear first, unknown while either is unknown
            lines += [
                "  wire clear = %s;" % (expression(clear, {}) if clear else "1'b0"),
                "  wire preset = %s;" % (expression(preset, {}) if preset else "1'b0"),
                "  always @(%s CLK or posedge clear or posedge preset)" % edge,
                "    if (clear === 1'b1)",
                "      state <= 1'b0;",
                "    else if (preset === 1'b1)",
                "      state <= 1'b1;",
                "    else if (clear !== 1'b0 || preset !== 1'b0)",
                "      state <= 1'bx;",
                "    else if (CLK === %s)" % active,
                "      state <= next;",
                "    else if (state !== next)",
                "      state <= 1'bx;",
            ]

    # latch, unknown when its enable is unknown
    for variables, group in latches:
        own = top_level(group)
        lines += [
            "  reg state;",
            "  wire open = %s;" % expression(attribute(own, "enable"), {}),
            "  wire data = %s;" % expression(attribute(own, "data_in"), {}),
            "  always @(open or data)",
            "    if (open === 1'b1)",
            "      state = data;",
            "    else if (open !== 1'b0 && state !== data)",
            "      state = 1'bx;",
        ]

    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function, state_names)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_sim_cells.py OUTPUT.v NETLIST_OR_SOURCE...")
    output = sys.argv[1]
    wanted = set()
    for path in sys.argv[2:]:
        wanted.update(CELL_NAME.findall(read_text(path)))
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_TT_*.lib*")))
    if not files:
        sys.exit("no ASAP7 Liberty files under " + library)

    # pick each wanted cell out of the typical-corner libraries
    models = {}
    for path in files:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in models:
                models[name] = cell_model(name, block_at(text, match.start()))
    # Physical-only cells carry no signal pins, so an empty module stands for each.
    for name in sorted(wanted - set(models)):
        if re.match(r"(TAPCELL|FILLER|FILLERxp5|DECAP)", name):
            models[name] = "module %s ();\nendmodule" % name
    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("no Liberty cell for: " + " ".join(missing))
    with open(output, "w") as handle:
        handle.write("// Generated by check/power_sim_cells.py from the ASAP7 Liberty files; do not edit\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print("power_sim_cells: %d cell models written to %s" % (len(models), output))


if __name__ == "__main__":
    main()

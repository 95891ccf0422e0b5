#!/usr/bin/env python3
"""ASAP7 cell models from Liberty"""

import glob
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                match = CELL_NAME.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_expression(function):
    expression = function.strip().strip('"')
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression in ("0", "1"):
        return "1'b" + expression
    return expression


def read_cells(path, wanted):
    """Read pins, directions, functions and storage groups of the wanted cells."""
    cells = {}
    cell = None
    group = None
    depth = 0
    cell_depth = 0
    with open_liberty(path) as text:
        for line in text:
            opened = line.count("{")
            closed = line.count("}")
            if cell is None:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match and match.group(1) in wanted:
                    cell = {"name": match.group(1), "pins": [], "direction": {}, "function": {},
                            "ff": None, "latch": None, "gate": False, "statetable": False}
                    cell_depth = depth
                    group = None
                depth += opened - closed
                continue

            # Open a pin or storage group one level inside the cell
            if depth == cell_depth + 1:
                match = re.match(r"\s*(pin|ff|latch)\s*\(\s*\"?([^)]*?)\"?\s*\)", line)
                if match:
                    kind = match.group(1)
                    names = [name.strip().strip('"') for name in match.group(2).split(",")]
                    if kind == "pin":
                        group = ("pin", names[0])
                    else:
                        group = (kind, names)
                        cell[kind] = {"state": names}
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
                elif re.match(r"\s*statetable\s*\(", line):
                    cell["statetable"] = True
            elif depth == cell_depth + 2 and group is not None:
                match = re.match(r"\s*([a-z_]+)\s*:\s*(.*?);?\s*$", line)
                if match:
                    key, value = match.group(1), match.group(2).strip().rstrip(";").strip()
                    if group[0] == "pin":
                        if key == "direction":
                            cell["pins"].append(group[1])
                            cell["direction"][group[1]] = value
                        elif key in ("function", "state_function"):
                            cell["function"][group[1]] = value
                    else:
                        cell[group[0]][key] = value.strip('"')

            depth += opened - closed
            if depth <= cell_depth + 1:
                group = None
            if depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
    return cells


def model(cell):
    """Write one cell as a Verilog module."""
    name = cell["name"]
    pins = [pin for pin in cell["pins"] if cell["direction"][pin] in ("input", "output")]
    inputs = [pin for pin in pins if cell["direction"][pin] == "input"]
    outputs = [pin for pin in pins if cell["direction"][pin] == "output"]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin};")

    # Integrated clock gate
    # The Liberty gives it as a state table, so the latch is written out here. It is open while CLK is low.
    if cell["gate"]:
        test = [pin for pin in inputs if pin == "SE"]
        enable = " | ".join(["ENA"] + test)
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA" + (" or SE" if test else "") + ")",
                  f"    if (!CLK) IQ <= {enable};",
                  "  assign GCLK = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)
    if cell["statetable"]:
        raise ValueError(f"{name} has a state table that is not a clock gate")

    # Flip-flop or latch
    for kind in ("ff", "latch"):
        storage = cell[kind]
        if storage is None:
            continue
        asynchronous = [key for key in ("clear", "preset") if key in storage]
        if asynchronous and kind == "latch":
            raise ValueError(f"{name} is a latch with an asynchronous clear or preset")
        if len(asynchronous) == 2 and storage.get("clear_preset_var1", "L") != "L":
            raise ValueError(f"{name} gives its state as {storage['clear_preset_var1']} under clear and preset")
        state, inverse = storage["state"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            clock = storage["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            events = [f"{edge} {clock.lstrip('!')}"]

            # Clear ahead of preset, as the Liberty's state under both asks
            for key in asynchronous:
                lines.append(f"  wire {key}_active = {verilog_expression(storage[key])};")
                events.append(f"posedge {key}_active")
            lines.append(f"  always @({' or '.join(events)})")
            if "clear" in storage:
                lines.append(f"    if (clear_active) {state} <= 1'b0; else")
            if "preset" in storage:
                lines.append(f"    if (preset_active) {state} <= 1'b1; else")
            lines.append(f"    {state} <= {verilog_expression(storage['next_state'])};")
        else:
            lines.append("  always @(*)")
            lines.append(f"    if ({verilog_expression(storage['enable'])}) {state} <= "
                         f"{verilog_expression(storage['data_in'])};")

    # Outputs
    for pin in outputs:
        if pin not in cell["function"]:
            raise ValueError(f"{name} output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell['function'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        print("usage: scan_shift_cells.py OUTPUT NETLIST...")
        return 2
    output = sys.argv[1]
    wanted = used_cells(sys.argv[2:])
    liberty_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")

    # Read each flavor's typical Liberty
    cells = {}
    flavors = {name.rsplit("_", 1)[1] for name in wanted}
    for flavor in sorted(flavors):
        paths = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_*_{FLAVORS[flavor]}_TT_nldm_*.lib*")))
        if not paths:
            print(f"error: no {FLAVORS[flavor]} Liberty in {liberty_dir}")
            return 1
        for path in paths:
            cells.update(read_cells(path, wanted))

    # Leave physical cells empty
    modules = []
    missing = []
    for name in sorted(wanted):
        if name in cells:
            try:
                modules.append(model(cells[name]))
            except (KeyError, ValueError) as error:
                print(f"error: cannot model {name}: {error}")
                return 1
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            modules.append(f"module {name};\nendmodule")
        else:
            missing.append(name)
    if missing:
        print(f"error: no Liberty for {', '.join(missing)}")
        return 1

    with open(output, "w") as text:
        text.write("// Cell models generated by check/scan_shift_cells.py from the ASAP7 Liberty\n\n")
        text.write("\n\n".join(modules) + "\n")
    print(f"wrote {len(modules)} cell models to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

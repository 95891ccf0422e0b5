#!/usr/bin/env python3
"""Scan chain trace and verdict"""

import argparse
import glob
import os
import re
import sys
from itertools import product

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_cells import FLAVORS, read_cells  # noqa: E402

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def parse_netlists(paths):
    """Read structural Verilog as written by OpenROAD."""
    modules = {}
    for path in paths:
        with open(path) as text:
            stream = list(tokens(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("eof", "")

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise ValueError(f"{path}: expected '{expected}', found '{token[1]}' at token {position}")
            position += 1
            return token

        def reference():
            kind, name = take()
            if kind == "const":
                return [name]
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        def expression():
            if peek()[1] == "{":
                take("{")
                bits = []
                while True:
                    bits += expression()
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            return reference()

        module = None
        while position < len(stream):
            kind, word = take()
            if word == "module":
                module = Module(take()[1])
                while take()[1] != ";":
                    pass
                modules[module.name] = module
            elif word == "endmodule":
                module = None
            elif module is None:
                continue
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if take()[1] == ";":
                        break
            elif word == "assign":
                target = expression()
                take("=")
                source = expression()
                take(";")
                module.assigns += list(zip(target, source))
            elif kind == "id":
                cell = word
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression() if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
    return modules


def evaluate(function, values):
    expression = function.strip().strip('"')
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, dict(values)))


class Library:
    """Pin directions and functions of the kit cells that the netlists use."""

    def __init__(self, cell_names):
        liberty_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
        self.cells = {}
        for flavor in sorted({name.rsplit("_", 1)[1] for name in cell_names}):
            pattern = f"asap7sc7p5t_*_{FLAVORS[flavor]}_TT_nldm_*.lib*"
            for path in sorted(glob.glob(os.path.join(liberty_dir, pattern))):
                self.cells.update(read_cells(path, cell_names))

    def outputs(self, cell):
        return [pin for pin in cell["pins"] if cell["direction"][pin] == "output"]

    def inputs(self, cell):
        return [pin for pin in cell["pins"] if cell["direction"][pin] == "input"]

    def is_scan_flop(self, cell):
        return cell["ff"] is not None and "SI" in cell["pins"]

    def flop_inverts(self, cell, output):
        """Whether the output shows the inverse of SI after one shift."""
        state, inverse = cell["ff"]["state"]
        shown = []
        for value in (False, True):
            pins = {pin: False for pin in self.inputs(cell)}
            pins.update(SE=True, SI=value)
            stored = evaluate(cell["ff"]["next_state"], pins)
            shown.append(evaluate(cell["function"][output], {state: stored, inverse: not stored}))
        return shown == [True, False]

    def passes(self, cell, pin):
        """Whether an input can reach the output, and if so whether it is inverted."""
        output = self.outputs(cell)[0]
        others = [other for other in self.inputs(cell) if other != pin]
        for values in product((False, True), repeat=len(others)):
            pins = dict(zip(others, values))
            low = evaluate(cell["function"][output], {**pins, pin: False})
            high = evaluate(cell["function"][output], {**pins, pin: True})
            if low != high:
                return True, high is False
        return False, False


class Tracer:
    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.top = top
        self.drivers = {}
        for name, module in modules.items():
            drivers = {}
            for port, direction in module.ports.items():
                if direction == "input":
                    for bit in self.port_bits(module, port):
                        drivers[bit] = ("port", bit)
            for instance in module.instances:
                cell_name, instance_name, pins = instance
                outputs = self.output_pins(cell_name)
                for pin, bits in pins.items():
                    if pin not in outputs:
                        continue
                    for index, bit in enumerate(bits):
                        drivers[bit] = ("pin", instance, pin, index)
            for target, source in module.assigns:
                drivers[target] = ("assign", source)
            self.drivers[name] = drivers

    def port_bits(self, module, port):
        if port in module.widths:
            high, low = module.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def output_pins(self, cell_name):
        if cell_name in self.modules:
            block = self.modules[cell_name]
            return {port for port, direction in block.ports.items() if direction == "output"}
        cell = self.library.cells.get(cell_name)
        if cell is None:
            return set()
        return set(self.library.outputs(cell))

    def source(self, module_name, bit):
        """Follow buffers, inverters and assigns back to the first other driver."""
        inverted = False
        for _ in range(256):
            driver = self.drivers[module_name].get(bit)
            if driver is None or driver[0] == "port":
                return driver, bit, inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, _ = driver
            cell = self.library.cells.get(instance[0])
            if cell is None or self.library.is_scan_flop(cell):
                return driver, bit, inverted
            inputs = self.library.inputs(cell)
            if len(inputs) != 1:
                return driver, bit, inverted
            inverted ^= self.library.passes(cell, inputs[0])[1]
            bit = instance[2][inputs[0]][0]
        return None, bit, inverted

    def on_chain(self, origin):
        """Whether a driver can carry a chain: a port, a partition pin or a scan flop."""
        if origin is None:
            return False
        if origin[0] == "port":
            return True
        cell_name = origin[1][0]
        cell = self.library.cells.get(cell_name)
        return cell_name in self.modules or (cell is not None and self.library.is_scan_flop(cell))

    def trace(self, chain):
        """Walk one chain back from its scan output port to a scan input port."""
        flops = []
        inverted = False
        stack = []
        module_name = self.top
        prefix = ""
        bit = f"scan_out[{chain}]"
        for _ in range(100000):
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                after = f" after {flops[-1]}" if flops else ""
                if re.match(r"\d+'", bit):
                    return flops, inverted, f"tied to {bit}{after}"
                return flops, inverted, f"{prefix}{bit} has no driver{after}"
            if driver[0] == "port":
                if not stack:
                    return flops, inverted, None if bit == f"scan_in[{chain}]" else f"starts at {bit}"
                module_name, prefix, instance = stack.pop()
                port, index = re.match(r"(\w+)(?:\[(\d+)\])?$", bit).groups()
                block = self.modules[instance[0]]
                position = self.port_bits(block, port).index(bit)
                bit = instance[2][port][position]
                continue
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, index = driver
            cell_name, instance_name, pins = instance

            # Enter a partition at its scan output
            if cell_name in self.modules:
                stack.append((module_name, prefix, instance))
                block = self.modules[cell_name]
                bit = self.port_bits(block, pin)[index]
                module_name = cell_name
                prefix = f"{prefix}{instance_name}/"
                continue
            cell = self.library.cells.get(cell_name)
            if cell is None:
                return flops, inverted, f"{prefix}{bit} is driven by {cell_name} {instance_name}"

            # Step back over a scan flop
            if self.library.is_scan_flop(cell):
                flops.append(prefix + instance_name)
                inverted ^= self.library.flop_inverts(cell, pin)
                if not pins.get("SI"):
                    return flops, inverted, f"{prefix}{instance_name} has no SI"
                bit = pins["SI"][0]
                continue

            # Pass a buffer or inverter
            inputs = [pin for pin in self.library.inputs(cell) if pins.get(pin)]
            if len(self.library.inputs(cell)) == 1 and inputs:
                inverted ^= self.library.passes(cell, inputs[0])[1]
                bit = pins[inputs[0]][0]
                continue

            # Pass a gate through the one input that comes from the chain
            candidates = []
            for input_pin in self.library.inputs(cell):
                if not pins.get(input_pin):
                    continue
                passes, flips = self.library.passes(cell, input_pin)
                origin, _, _ = self.source(module_name, pins[input_pin][0])
                if passes and self.on_chain(origin):
                    candidates.append((input_pin, flips))
            if len(candidates) != 1:
                return flops, inverted, f"{prefix}{instance_name} ({cell_name}) has {len(candidates)} chain inputs"
            input_pin, flips = candidates[0]
            inverted ^= flips
            bit = pins[input_pin][0]
        return flops, inverted, "chain does not end"

    def scan_flops(self, module_name=None, prefix=""):
        module_name = module_name or self.top
        found = []
        for cell_name, instance_name, _ in self.modules[module_name].instances:
            if cell_name in self.modules:
                found += self.scan_flops(cell_name, f"{prefix}{instance_name}/")
            elif cell_name in self.library.cells and self.library.is_scan_flop(self.library.cells[cell_name]):
                found.append(prefix + instance_name)
        return found


def read_simulation(path, chains):
    results = {}
    verdict = None
    if not path or not os.path.exists(path):
        return results, verdict
    with open(path) as text:
        for line in text:
            match = re.match(r"CHAIN (\d+)\s+(-?\d+)\s+(\d+)\s+([01])\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$", line)
            if match:
                chain = int(match.group(1))
                results[chain] = {"length": int(match.group(2)), "inverted": match.group(4) == "1",
                                  "status": match.group(8).strip()}
            elif line.startswith("RESULT "):
                verdict = line.split()[1]
    return results, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--simulation")
    parser.add_argument("--max-length", type=int, default=1500)
    parser.add_argument("--max-spread", type=float, default=10.0)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the netlists and the cells they use
    modules = parse_netlists(options.netlists)
    if options.top not in modules:
        print(f"error: no module {options.top} in {' '.join(options.netlists)}")
        return 1
    cell_names = {cell for module in modules.values() for cell, _, _ in module.instances
                  if re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)}
    library = Library(cell_names)
    tracer = Tracer(modules, library, options.top)
    simulation, verdict = read_simulation(options.simulation, options.chains)

    # Judge each chain
    failures = 0
    lengths = []
    chained = set()
    print(f"{'chain':>5} {'length':>7} {'flops':>6} {'inverted':>8}  {'status':<28} first and last flop")
    for chain in range(options.chains):
        flops, inverted, error = tracer.trace(chain)
        chained.update(flops)
        shifted = simulation.get(chain)
        problems = []
        if error:
            problems.append(f"trace: {error}")
        if shifted is None:
            problems.append("not simulated")
        else:
            if shifted["status"] != "PASS":
                problems.append("shift: " + shifted["status"][len("FAIL"):].strip())
            elif shifted["length"] != len(flops):
                problems.append(f"shifts {shifted['length']} but traces {len(flops)}")
            elif shifted["inverted"] != inverted:
                problems.append("polarity differs from trace")
            if shifted["length"] > 0:
                lengths.append(shifted["length"])
        length = shifted["length"] if shifted else -1
        if max(len(flops), length) > options.max_length:
            problems.append(f"over {options.max_length} flops")
        status = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        ends = f"{flops[-1]} .. {flops[0]}" if flops else "-"
        print(f"{chain:>5} {length:>7} {len(flops):>6} {str(inverted).lower():>8}  {status:<28} {ends}")

    # Judge the set of chains
    level_failures = 0
    if verdict is None:
        print("error: the simulation gave no result")
        level_failures += 1
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        print(f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread:.1f}% "
              f"(at most {options.max_spread:.0f}%)")
        if spread > options.max_spread:
            print("error: the chains are not balanced")
            level_failures += 1
    all_flops = tracer.scan_flops()
    unchained = len(set(all_flops) - chained)
    print(f"{len(all_flops)} scan flops, {unchained} on no chain")
    if unchained:
        level_failures += 1

    if failures or level_failures:
        print(f"LEVEL FAIL {options.top} {failures} of {options.chains} chains, {level_failures} other faults")
        return 1
    print(f"LEVEL PASS {options.top} {options.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

PARTITION = "sce_part"
CHAINS = {"sce_part": 4, "sce_top": 21}
CLOCKS = ("core_clk", "reg_clk")

# Shift with both test controls asserted and both resets released
HELD_HIGH = ("scan_en", "scan_mode", "core_rst_n", "reg_rst_n")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VTS = ("LVT", "RVT", "SLVT")
SRAM = "fakeram_256x128"

# Bits shifted after the longest chain is full
EXTRA_CYCLES = 256


def log(text):
    print(f"scan_shift: {text}", flush=True)


# Structural Verilog, as the flow writes it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, width, lsb)
        self.order = []
        self.wires = {}          # name: (width, lsb)
        self.instances = []      # (master, name, {pin: [bits, msb first]})
        self.assigns = []        # (left bit, right bit)


def parse_range(items, index):
    # [msb:lsb] at items[index], or none
    if index < len(items) and items[index] == "[":
        msb, lsb = int(items[index + 1]), int(items[index + 3])
        return abs(msb - lsb) + 1, min(msb, lsb), index + 5
    return 1, None, index


def read_modules(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        items = tokens(handle.read())
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        module = Module(items[index + 1])
        modules[module.name] = module
        index += 2
        while items[index] != ";":
            index += 1
        index += 1
        while items[index] != "endmodule":
            end = items.index(";", index)
            statement = items[index:end]
            index = end + 1
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg"):
                position = 1
                if position < len(statement) and statement[position] in ("wire", "reg", "logic"):
                    position += 1
                width, lsb, position = parse_range(statement, position)
                for name in statement[position:]:
                    if name == ",":
                        continue
                    if keyword in ("wire", "reg"):
                        module.wires[name] = (width, lsb)
                    else:
                        module.ports[name] = (keyword, width, lsb)
                        module.order.append(name)
                        module.wires.setdefault(name, (width, lsb))
            elif keyword == "assign":
                equal = statement.index("=")
                left = expand(module, statement[1:equal])
                right = expand(module, statement[equal + 1:])
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif keyword in ("always", "initial", "specify", "parameter", "localparam", "integer"):
                # Behavioural module (a model): ports are all that is needed
                while items[index] != "endmodule":
                    index += 1
                break
            elif len(statement) > 2 and statement[2] == "(":
                module.instances.append((keyword, statement[1], connections(module, statement[3:-1])))
        index += 1
    return modules


def connections(module, items):
    pins = {}
    index = 0
    while index < len(items):
        if items[index] == ".":
            pin = items[index + 1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if items[end] == "(":
                    depth += 1
                elif items[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expand(module, items[start:end])
            index = end + 1
        else:
            index += 1
    return pins


def expand(module, items):
    # Bits of an expression, most significant first; constants and open pins become None
    if not items:
        return []
    if items[0] == "{":
        bits = []
        depth = 0
        start = 1
        for position in range(1, len(items)):
            item = items[position]
            if item in ("{", "[", "("):
                depth += 1
            elif item in ("]", ")") or (item == "}" and depth > 0):
                depth -= 1
            if depth == 0 and item in (",", "}") and position >= start:
                bits.extend(expand(module, items[start:position]))
                start = position + 1
        return bits
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", items[0]):
        return [None] * len(items[0].split("'")[1][1:].replace("_", ""))
    if re.fullmatch(r"\d+'\w+|\d+", items[0]):
        return [None] * int(items[0].split("'")[0]) if "'" in items[0] else [None]
    name = items[0]
    if len(items) >= 4 and items[1] == "[" and items[3] == "]":
        return [f"{name}[{items[2]}]"]
    if len(items) >= 6 and items[1] == "[" and items[3] == ":":
        msb, lsb = int(items[2]), int(items[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    width, lsb = module.wires.get(name, (1, None))
    if lsb is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(lsb + width - 1, lsb - 1, -1)]


# Chain report of the flow
def read_chain_report(path):
    # Level, then each chain's header and its flip-flops in order from scan_in
    level = None
    chains = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            found = re.fullmatch(r"level (\S+)", line)
            if found:
                level = found.group(1)
                continue
            found = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] to scan_out\[(\d+)\], clock (\S+), (\d+) flip-flops",
                                 line)
            if found and len(set(found.group(1, 2, 3))) == 1:
                chain = int(found.group(1))
                chains[chain] = [int(found.group(5)), 0]
                continue
            found = re.fullmatch(r"(\d+) (\S+) (true|inverted)", line)
            if found and chain is not None and int(found.group(1)) == chains[chain][1]:
                chains[chain][1] += 1
                continue
            raise ValueError(f"{path}, line {number}: not a line of a chain report: {line}")
    if level is None:
        raise ValueError(f"{path} names no level")
    for chain, (stated, listed) in chains.items():
        if stated != listed:
            raise ValueError(f"{path}: chain {chain} states {stated} flip-flops and lists {listed}")
    return [(level, chain, listed) for chain, (_, listed) in sorted(chains.items())]


# Cell models from the kit's Liberty, written into the build folder
def kit_libraries(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for family in FAMILIES:
        for vt in VTS:
            files = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*")))
            # Take the oldest issue, which the platform reads; a later one exists for some flavours only
            if not files:
                raise RuntimeError(f"no {family} {vt} {corner} Liberty in {folder}")
            found.append(files[0])
    return found


def write_models(platform, folder, masters):
    os.makedirs(folder, exist_ok=True)
    libraries = []
    for path in kit_libraries(platform, "SS"):
        plain = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        if not os.path.exists(plain):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
        libraries.append(plain)
    cells = os.path.join(folder, "cells.v")
    if not os.path.exists(cells):
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(cells):
            raise RuntimeError(f"yosys could not write cell models: {run.stderr[-2000:]}")
    modelled = set(read_modules(cells))
    log(f"{len(modelled)} cell models from {len(libraries)} Liberty files in {cells}")

    # Write what Liberty leaves out: clock gates, the SRAM, and cells without logic
    extra = []
    for master in sorted(masters - modelled):
        if master.startswith("ICG"):
            # Latch the enable while the clock is low, as the cell does
            extra.append(f"module {master}(GCLK, ENA, SE, CLK);\n  input ENA, SE, CLK;\n  output GCLK;\n"
                         "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n")
        elif master == SRAM:
            extra.append(sram_stub(platform, folder))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master}();\nendmodule\n")
    path = os.path.join(folder, "extra.v")
    with open(path, "w") as handle:
        handle.write("// Models written by scripts/scan_shift.py\n" + "\n".join(extra))
    return [cells, path]


def sram_stub(platform, folder):
    # Ports from the SRAM's Liberty; the read data is held low, since no chain passes through an SRAM
    liberty = os.path.join(platform, "lib", "NLDM", f"{SRAM}.lib")
    ports = os.path.join(folder, f"{SRAM}_ports.v")
    run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -noattr -blackboxes {ports}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(ports):
        raise RuntimeError(f"yosys could not read {liberty}: {run.stderr[-2000:]}")
    kit = read_modules(ports)[SRAM]
    lines = [f"module {SRAM}({', '.join(kit.order)});"]
    for name in kit.order:
        direction, width, lsb = kit.ports[name]
        bus = f" [{lsb + width - 1}:{lsb}]" if lsb is not None else ""
        lines.append(f"  {direction}{bus} {name};")
        if direction == "output":
            lines.append(f"  assign {name} = {width}'d0;")
    return "\n".join(lines) + "\nendmodule\n"


# Follow each chain through the netlist: flip-flops, inverters and partition copies on it
class Tracer:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.cache = {}

    def outputs(self, master):
        module = self.modules.get(master) or self.models.get(master)
        if module is None:
            raise RuntimeError(f"no model or netlist gives the pins of {master}")
        return {name for name, (direction, _, _) in module.ports.items() if direction == "output"}

    def loads(self, module):
        if module.name in self.cache:
            return self.cache[module.name]
        table = {}
        for master, name, pins in module.instances:
            outputs = self.outputs(master)
            for pin, bits in pins.items():
                if pin in outputs:
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit is not None:
                        table.setdefault(bit, []).append((master, name, pin, width - 1 - position, pins))
        for left, right in module.assigns:
            if right is not None:
                table.setdefault(right, []).append(("assign", left, None, 0, None))
        self.cache[module.name] = table
        return table

    def successors(self, module, bit, depth=0):
        found = []
        if depth > 16:
            return found
        direction = module.ports.get(bit.split("[")[0], ("wire",))[0]
        if direction == "output" and bit.startswith("scan_out"):
            found.append(("port", bit))
        for master, name, pin, index, pins in self.loads(module).get(bit, []):
            if master == "assign":
                found.extend(self.successors(module, name, depth + 1))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", (name, pins["QN"][0])))
            elif master == PARTITION and pin == "scan_in":
                out_bits = pins["scan_out"]
                found.append(("partition", (name, index, out_bits[len(out_bits) - 1 - index])))
            elif re.match(r"(BUF|HB|INV)", master):
                output = pins.get("Y", [None])[0]
                if output is not None:
                    inverted = master.startswith("INV")
                    for kind, item in self.successors(module, output, depth + 1):
                        found.append((kind, item) if not inverted else ("inverted", (kind, item)))
        return found

    def chain(self, module, index):
        # Flip-flops (each inverts), inverters, partitions passed, and the end
        width = module.ports["scan_in"][1]
        bit = f"scan_in[{index}]" if width > 1 or module.ports["scan_in"][2] is not None else "scan_in"
        flops = 0
        inverters = 0
        passed = []
        seen = set()
        while True:
            found = self.successors(module, bit)
            if len(found) != 1:
                return flops, inverters, passed, f"{len(found)} successors after {flops} flip-flops at {bit}"
            kind, item = found[0]
            while kind == "inverted":
                inverters += 1
                kind, item = item
            if kind == "port":
                return flops, inverters, passed, None if item == f"scan_out[{index}]" else f"ends on {item}"
            if kind == "flop":
                name, bit = item
                if name in seen:
                    return flops, inverters, passed, f"loops at {name}"
                seen.add(name)
                flops += 1
            elif kind == "partition":
                name, inner, bit = item
                inner_flops, inner_inverters, _, problem = self.chain(self.modules[PARTITION], inner)
                if problem:
                    return flops, inverters, passed, f"inside {name}, chain {inner}: {problem}"
                flops += inner_flops
                inverters += inner_inverters
                passed.append(f"{name}:{inner}")


def flop_count(module, modules):
    count = 0
    for master, _, _ in module.instances:
        if master.startswith(("SDF", "DFF")):
            count += 1
        elif master in modules:
            count += flop_count(modules[master], modules)
    return count


# Copy a netlist, renaming instances that share a name with a net, which simulators refuse
def clean_copy(path, modules, folder):
    clashes = set()
    for module in modules.values():
        clashes |= {name for _, name, _ in module.instances} & set(module.wires)
    if not clashes:
        return path, 0
    copy = os.path.join(folder, os.path.basename(path))
    instance = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\?)(\S+)(\s*\()")
    with open(path) as source, open(copy, "w") as target:
        for line in source:
            found = instance.match(line)
            if found and found.group(3) in clashes:
                line = f"{found.group(1)}{found.group(2)}{found.group(3)}_instance{found.group(4)}" \
                    + line[found.end():]
            target.write(line)
    return copy, len(clashes)


def masters_of(modules):
    return {master for module in modules.values() for master, _, _ in module.instances} - set(modules)


# Testbench: every clock from one source
def write_bench(path, top, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 0;"]
    count = len(chains)
    lines.append(f"  reg [{count - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append(f"  reg [{count - 1}:0] applied [0:{cycles - 1}];")
    lines.append(f"  reg [31:0] lfsr [0:{count - 1}];")
    lines.append(f"  integer errors [0:{count - 1}];")
    lines.append(f"  integer checked [0:{count - 1}];")
    lines.append(f"  integer first [0:{count - 1}];")
    lines.append("  integer cycle, chain, expected;")
    connections = []
    for name in top.order:
        direction, width, _ = top.ports[name]
        if name in CLOCKS:
            value = "clock"
        elif name in HELD_HIGH:
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lengths = ", ".join(f"32'd{length}" for length, _ in reversed(chains))
    inversions = "".join(str(inverted) for _, inverted in reversed(chains))
    lines.append(f"  localparam [{32 * count - 1}:0] LENGTHS = {{{lengths}}};")
    lines.append(f"  localparam [{count - 1}:0] INVERTED = {count}'b{inversions};")
    lines.append("  always #5 clock = ~clock;")
    lines.append("  initial begin")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0F0F) ^ 32'h8000_0001;")
    lines.append("      errors[chain] = 0;")
    lines.append("      checked[chain] = 0;")
    lines.append("      first[chain] = -1;")
    lines.append("    end")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C1_1DB7 : 32'h0);")
    lines.append("        scan_in[chain] = lfsr[chain][0];")
    lines.append("      end")
    lines.append("      applied[cycle] = scan_in;")
    lines.append("      @(posedge clock);")
    lines.append("      @(negedge clock);")
    lines.append(f"      for (chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("        if (cycle + 1 >= LENGTHS[32 * chain +: 32]) begin")
    lines.append("          expected = applied[cycle + 1 - LENGTHS[32 * chain +: 32]][chain] ^ INVERTED[chain];")
    lines.append("          checked[chain] = checked[chain] + 1;")
    lines.append("          if (scan_out[chain] !== expected[0]) begin")
    lines.append("            if (errors[chain] == 0) first[chain] = cycle;")
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {count}; chain = chain + 1)")
    lines.append('      $display("CHAIN %0d length %0d checked %0d errors %0d first %0d", chain, '
                 "LENGTHS[32 * chain +: 32], checked[chain], errors[chain], first[chain]);")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("// Testbench written by scripts/scan_shift.py\n" + "\n".join(lines) + "\n")


def simulate(folder, sources, timeout):
    binary = os.path.join(folder, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources
    log(f"compiling with Icarus: {len(sources)} files")
    run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    if run.returncode != 0:
        raise RuntimeError(f"iverilog failed: {run.stderr[-3000:]}")
    log("shifting")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(folder, "simulation.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
        raise RuntimeError(f"the simulation did not finish: {(run.stdout + run.stderr)[-3000:]}")
    results = {}
    for line in run.stdout.splitlines():
        found = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
        if found:
            results[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--partition", help="the partition's stitched netlist, for the top")
    parser.add_argument("--chains", required=True, action="append",
                        help="the chain report of the level; for the top, also the partition's")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compiling and for simulating")
    args = parser.parse_args()

    failures = []
    try:
        for path in [args.netlist, args.partition] + args.chains:
            if path is not None and not os.path.isfile(path):
                raise RuntimeError(f"{path} is missing")
        if args.level == "sce_top" and args.partition is None:
            raise RuntimeError("the top needs --partition, the partition's netlist")
        os.makedirs(args.out, exist_ok=True)

        # Read the netlists and the chain reports
        modules = {}
        for path in [args.netlist, args.partition]:
            if path:
                log(f"reading {path}")
                modules.update(read_modules(path))
        top = modules.get(args.level)
        if top is None:
            raise RuntimeError(f"no module {args.level} in {args.netlist}")
        if args.level == "sce_top" and PARTITION not in modules:
            raise RuntimeError(f"no module {PARTITION} in {args.partition}")
        planned = {}
        for path in args.chains:
            log(f"reading {path}")
            for level, chain, flops in read_chain_report(path):
                planned[(level, chain)] = flops

        # Write the cell models
        models_folder = os.path.join(args.out, "models")
        sources = write_models(args.platform, models_folder, masters_of(modules))
        models = {}
        for path in sources:
            models.update(read_modules(path))
        missing = masters_of(modules) - set(models)
        if missing:
            raise RuntimeError(f"no model for {sorted(missing)[:10]}")

        # Trace each chain, and take its length from the chain report
        tracer = Tracer(modules, models)
        count = CHAINS[args.level]
        if top.ports.get("scan_in", (None, 0))[1] != count:
            raise RuntimeError(f"{args.level} has {top.ports.get('scan_in', (None, 0))[1]} scan inputs, "
                               f"not {count}")
        chains = []
        for chain in range(count):
            flops, inverters, passed, problem = tracer.chain(top, chain)
            length = chain_length(planned, args.level, chain, passed)
            through = f" through {', '.join(passed)}" if passed else ""
            if problem:
                log(f"chain {chain}: the netlist's chain stops, {problem}")
            else:
                log(f"chain {chain}: {flops} flip-flops and {inverters} inverters in the netlist{through}, "
                    f"{length} in the chain report")
            if length is None:
                failures.append(f"chain {chain} is not in the chain report")
                length = flops
            chains.append((length, (length + inverters) % 2))
        total = flop_count(top, modules)
        reported = sum(length for length, _ in chains)
        log(f"{total} flip-flops in the netlist, {reported} on the reported chains")
        if total != reported:
            failures.append(f"the chains hold {reported} flip-flops, the netlist {total}")

        # Shift a pattern through every chain
        cycles = max(length for length, _ in chains) + EXTRA_CYCLES
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        write_bench(bench, top, chains, cycles)
        netlists = []
        for path in [args.partition, args.netlist]:
            if path:
                copy, renamed = clean_copy(path, read_modules(path), args.out)
                if renamed:
                    log(f"{renamed} instances share a name with a net in {path}, so {copy} renames them")
                netlists.append(copy)
        results = simulate(args.out, sources + netlists + [bench], args.timeout)
        for chain in range(count):
            if chain not in results:
                failures.append(f"chain {chain} gave no result")
                continue
            length, checked, errors, first = results[chain]
            shifted = f"{checked} bits checked at scan_out[{chain}] after {length} cycles"
            if errors or checked < EXTRA_CYCLES:
                failures.append(f"chain {chain}: {errors} of {shifted}, the first at cycle {first}")
                print(f"FAIL  chain {chain}: {errors} errors in {shifted}", flush=True)
            else:
                print(f"PASS  chain {chain}: {shifted}, inverted {chains[chain][1]}", flush=True)
    except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"could not run: {error}")

    for failure in failures:
        print(f"FAIL  {failure}", flush=True)
    print(f"scan shift of {args.level}: {'PASS' if not failures else 'FAIL'}", flush=True)
    return 1 if failures else 0


def chain_length(planned, level, chain, passed):
    # A chain holds its level's own flip-flops, if any, plus those of each partition chain that it passes
    if (level, chain) not in planned and not passed:
        return None
    length = planned.get((level, chain), 0)
    for item in passed:
        inner = int(item.split(":")[1])
        if (PARTITION, inner) not in planned:
            return None
        length += planned[(PARTITION, inner)]
    return length


if __name__ == "__main__":
    sys.exit(main())

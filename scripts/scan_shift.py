#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
KIT_FLAVORS = ("L", "SL")
OUTPUT_DELAY_NS = 0.05
MESSAGE_LIMIT = 5


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


def base_name(cell_type):
    return CELL_SUFFIX.sub("", cell_type)


def run_logged(command, log_path, timeout, echo=None):
    """Run a tool into its log, echo the lines that start with echo, and fail on an error or a time-out."""
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    tail = []
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        for line in process.stdout:
            log.write(line)
            tail = (tail + [line])[-15:]
            if echo and line.startswith(echo):
                print(line, end="", flush=True)
    process.wait()
    if not timer.is_alive():
        fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    timer.cancel()
    if process.returncode != 0:
        print("".join(tail), end="")
        fail(f"{command[0]} exited with {process.returncode}, see {log_path}")


def read_kit_cells(kit):
    """Ports of every kit cell model, as {name: (ports, directions)}."""
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    cells = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"cell model {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, port_list, body = match.group(1), match.group(3) or "", match.group(4)
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            cells[name] = (ports, directions)
    return cells


def liberty_expression(text):
    """A Liberty function as a Verilog expression."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
        fail(f"cannot translate the Liberty function {text}")
    return expression


def read_storage_cells(library, delay, gates):
    """Flops and latches of the kit's sequential Liberty as Verilog models, with clock gates if asked."""
    models = {}
    for flavor, threshold in (("L", "LVT"), ("SL", "SLVT")):
        paths = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_SEQ_{threshold}_TT_nldm_*.lib")))
        if not paths:
            fail(f"no sequential Liberty for {threshold} in {library}")
        with open(paths[0]) as handle:
            text = handle.read()
        for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)(?=\n  cell \(|\Z)", text, re.S):
            name, body = match.groups()
            # The kit's clock gate model clocks its latch from a timing-check net, which Verilator leaves
            # undriven, so the gate is written here from its Liberty type instead.
            if gates and "clock_gating_integrated_cell : latch_posedge_precontrol" in body:
                models[name] = [f"module {name} (GCLK, ENA, SE, CLK);", "    output GCLK;", "    input ENA, SE, CLK;",
                                "    reg enable;", "    always @* if (!CLK) enable = ENA | SE;",
                                "    assign GCLK = CLK & enable;", "endmodule", ""]
                continue
            storage = re.search(r"\n    (ff|latch) \((\w+), *(\w+)\) \{(.*?)\n    \}", body, re.S)
            if storage is None or "clock_gating_integrated_cell" in body:
                continue
            kind, state, inverse, group = storage.groups()
            attributes = dict(re.findall(r'(\w+) : "([^"]*)"', group))
            if "clear" in attributes or "preset" in attributes:
                continue
            inputs = []
            outputs = []
            for pin, pin_body in re.findall(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+);", pin_body).group(1)
                function = re.search(r'\n      function : "([^"]*)"', pin_body)
                if direction == "output":
                    outputs.append((pin, liberty_expression(function.group(1))))
                else:
                    inputs.append(pin)
            lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
            lines += [f"    output {pin};" for pin, _ in outputs] + [f"    input {pin};" for pin in inputs]
            lines += [f"    reg {state};", f"    wire {inverse} = ~{state};"]
            if kind == "ff":
                clock = attributes["clocked_on"].strip()
                edge = "negedge" if clock.startswith("!") else "posedge"
                lines.append(f"    always @({edge} {clock.lstrip('!')}) {state} <= {liberty_expression(attributes['next_state'])};")
            else:
                lines.append(f"    always @* if ({liberty_expression(attributes['enable'])}) "
                             f"{state} = {liberty_expression(attributes['data_in'])};")
            lines += [f"    assign {'#' + str(delay) + ' ' if delay else ''}{pin} = {function};" for pin, function in outputs]
            models[name] = lines + ["endmodule", ""]
    return models


def write_cell_views(cells, storage, out):
    """Interfaces for Yosys, and for Icarus the storage models and wrappers of the RVT models for the rest."""
    interface_lines = []
    wrapper_lines = ["`timescale 1ns/10ps", ""]
    for model, (ports, directions) in sorted(cells.items()):
        if not model.endswith("_ASAP7_75t_R"):
            continue
        stem = model[: -len("R")]
        declarations = [f"    {directions[port]} {port};" for port in ports]
        for flavor in ("R",) + KIT_FLAVORS:
            interface_lines += [f"module {stem}{flavor} ({', '.join(ports)});"] + declarations + ["endmodule", ""]
        for flavor in KIT_FLAVORS:
            if stem + flavor in storage:
                wrapper_lines += storage[stem + flavor]
                continue
            wrapper_lines += [f"module {stem}{flavor} ({', '.join(ports)});"] + declarations
            if ports:
                connections = ", ".join(f".{port}({port})" for port in ports)
                wrapper_lines.append(f"    {model} u_cell ({connections});")
            wrapper_lines += ["endmodule", ""]
    interface_path = os.path.join(out, "cells_interface.v")
    wrapper_path = os.path.join(out, "cells_wrapper.v")
    with open(interface_path, "w") as handle:
        handle.write("\n".join(interface_lines))
    with open(wrapper_path, "w") as handle:
        handle.write("\n".join(wrapper_lines))
    return interface_path, wrapper_path


class Netlist:
    """The flattened top module: drivers and loads of every net bit."""

    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            fail(f"top module {top} is not in the netlist")
        module = modules[top]
        self.module = module
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.net_names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.loads = {}
        self.drivers = {}
        self.conflicts = []
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"no direction for pin {pin} of {name} ({cell['type']})")
                for bit in bits:
                    if directions[pin] == "output" and bit in self.drivers:
                        self.conflicts.append((bit, self.drivers[bit], ("cell", name, pin)))
                    elif directions[pin] == "output":
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def kind(self, name):
        base = base_name(self.cells[name]["type"])
        if base.startswith("SDFH"):
            return "flop"
        if base.startswith("DLL"):
            return "latch"
        if base.startswith("BUF") or base.startswith("HB"):
            return "buffer"
        if base.startswith("INV") or base.startswith("CKINV"):
            return "inverter"
        if base.startswith("ICG"):
            return "gate"
        if base.startswith(("DFF", "SDF", "DHL")):
            return "other_storage"
        return "logic"

    def pin_bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def next_stops(self, bit, scan_out):
        """Chain elements that a net reaches through buffers and inverters, with the inversion on the way."""
        stops = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            for kind, name, pin in self.loads.get(bit, []):
                if kind == "port":
                    if name == scan_out:
                        stops.append(("port", name, pin, parity))
                    continue
                cell_kind = self.kind(name)
                if cell_kind == "flop" and pin == "SI":
                    stops.append(("flop", name, pin, parity))
                elif cell_kind == "latch" and pin == "D":
                    stops.append(("latch", name, pin, parity))
                elif cell_kind in ("buffer", "inverter") and pin == "A":
                    pending.append((self.pin_bit(name, "Y"), parity ^ (cell_kind == "inverter")))
        return stops

    def source(self, bit, through_gates=False):
        """The port or cell pin that drives a net through buffers and inverters, with the inversion."""
        parity = 0
        for _ in range(1000):
            if isinstance(bit, str):
                return (f"constant {bit}", parity)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("nothing", parity)
            kind, name, pin = driver
            if kind == "port":
                return (name, parity)
            cell_kind = self.kind(name)
            if through_gates and cell_kind == "gate":
                bit = self.pin_bit(name, "CLK")
                continue
            if cell_kind not in ("buffer", "inverter"):
                return (f"{name}/{pin}", parity)
            parity ^= cell_kind == "inverter"
            bit = self.pin_bit(name, "A")
        return ("a loop", parity)


def trace_chain(netlist, scan_in, scan_out, index):
    """Flops in shift order, lockup latches, total inversion and every element in order from scan_in[index] to its scan_out."""
    bit = netlist.ports[scan_in]["bits"][index]
    flops = []
    latches = []
    order = []
    parity = 0
    on_chain = set()
    last = f"{scan_in}[{index}]"
    while True:
        stops = netlist.next_stops(bit, scan_out)
        if not stops:
            if not flops:
                fail(f"no stitched chain: {scan_in}[{index}] reaches no scan input")
            fail(f"chain {index} ends at {last} after {len(flops)} flops without reaching {scan_out}")
        if len(stops) > 1:
            names = ", ".join(f"{stop[1]}/{stop[2]}" for stop in stops[:4])
            fail(f"chain {index} forks after {last}: {names}")
        kind, name, pin, inversion = stops[0]
        parity ^= inversion
        if kind == "port":
            if pin != index:
                fail(f"chain {index} from {scan_in}[{index}] arrives at {scan_out}[{pin}]")
            if not flops:
                fail(f"chain {index} has no flops")
            return flops, latches, parity, order
        if name in on_chain:
            fail(f"chain {index} loops back to {name}")
        on_chain.add(name)
        order.append(name)
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            bit = netlist.pin_bit(name, "QN")
        else:
            latches.append(name)
            bit = netlist.pin_bit(name, "Q")
        last = name


def block_instances(paths, block):
    """Instance names of a hardened block in the netlist files, in natural order."""
    names = set()
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(rf"^\s*{block}\s+\\?(\S+)\s*\(", handle.read(), re.M):
                names.add(match.group(1))
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def check_blocks(netlist, index, flops, order, blocks, args):
    """Split a top chain into the top's own flops and one stretch for each block, in instance order. Each
    stretch must enter and leave through its block's own scan ports of the chain's index."""
    def level(name):
        return next((block for block in blocks if name.startswith(block + ".")), "top")

    segments = []
    for name in flops:
        if segments and segments[-1][0] == level(name):
            segments[-1][1].append(name)
        else:
            segments.append((level(name), [name]))
    levels = [segment[0] for segment in segments]
    expected = (["top"] if levels[0] == "top" else []) + blocks
    if levels != expected:
        fail(f"chain {index} passes through {', '.join(levels)}, not {', '.join(expected)}")
    names = netlist.module["netnames"]
    for block, members in segments:
        if block == "top":
            continue
        entry = netlist.next_stops(names[f"{block}.{args.scan_in}"]["bits"][index], args.scan_out)
        if [stop[1] for stop in entry] != [members[0]]:
            fail(f"chain {index} does not enter {block} at its {args.scan_in}[{index}]")
        origin, _ = netlist.source(names[f"{block}.{args.scan_out}"]["bits"][index])
        if origin != f"{members[-1]}/QN":
            fail(f"chain {index} does not leave {block} at its {args.scan_out}[{index}]")

    # Note each crossing between blocks that has no lockup latch
    crossings = []
    on_flops = set(flops)
    for before, after in zip(order, order[1:]):
        if before in on_flops and after in on_flops and level(before) != level(after) and level(before) != "top":
            crossings.append(f"{level(before)} to {level(after)}")
    return [(block, len(members)) for block, members in segments], crossings


def write_bench(netlist, args, cycles, out):
    """Shift bench: every clock at the shift period, scan enable high, every other input low."""
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    connections = []
    scan_width = len(netlist.ports[args.scan_in]["bits"])
    out_width = len(netlist.ports[args.scan_out]["bits"])
    lines += ["    reg clock = 1'b0;", f"    reg [{scan_width - 1}:0] scan_data = 0;",
              f"    wire [{out_width - 1}:0] scan_result;", f"    reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];",
              "    integer cycle;", "    integer result_file;", ""]
    for name, port in netlist.ports.items():
        if name in args.clock:
            connections.append(f".{name}(clock)")
        elif name == args.scan_enable:
            connections.append(f".{name}(1'b1)")
        elif name == args.scan_in:
            connections.append(f".{name}(scan_data)")
        elif name == args.scan_out:
            connections.append(f".{name}(scan_result)")
        elif port["direction"] == "input":
            connections.append(f".{name}({len(port['bits'])}'d0)")
    lines.append(f"    {args.top} u_dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines += ["    );", ""]
    step = args.period / 10.0
    lines += [
        "    initial begin",
        f'        $readmemb("{os.path.abspath(os.path.join(out, "stimulus.mem"))}", stimulus);',
        f'        result_file = $fopen("{os.path.abspath(os.path.join(out, "result.txt"))}", "w");',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            if (cycle % 1000 == 0)",
        f'                $display("scan_shift: shifted %0d of {cycles} cycles", cycle);',
        f"            #({step}) scan_data = stimulus[cycle];",
        f'            #({3 * step}) $fdisplay(result_file, "%b", scan_result);',
        f"            #({step}) clock = 1'b1;",
        f"            #({5 * step}) clock = 1'b0;",
        "        end",
        "        $fclose(result_file);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist")
    parser.add_argument("netlist", nargs="+", help="netlist files: the top and every hardened block below it")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port, one bit a chain")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port, one bit a chain")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--clock", action="append", help="clock port, pulsed at the shift period (repeatable; default clk)")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro (repeatable)")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus", help="simulator")
    parser.add_argument("--threads", type=int, default=1, help="Verilator's build jobs")
    parser.add_argument("--block", help="module of the hardened blocks whose chains the top chains pass through")
    parser.add_argument("--out", default="build/own/scan_shift", help="output folder")
    parser.add_argument("--timeout", type=int, default=7200, help="time limit of each tool in seconds")
    args = parser.parse_args()
    args.clock = args.clock or ["clk"]

    # Find the tools and the kit's cell models
    for tool in ("yosys",) + (("verilator",) if args.simulator == "verilator" else ("iverilog", "vvp")):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    out = args.out
    os.makedirs(out, exist_ok=True)

    # Write the cell interfaces and models
    cells = read_kit_cells(kit)
    verilator = args.simulator == "verilator"
    storage = read_storage_cells(os.path.join(flow_home, "platforms/asap7/lib/NLDM"), None if verilator else OUTPUT_DELAY_NS,
                                 verilator)
    interface_path, wrapper_path = write_cell_views(cells, storage, out)
    say(f"{len(cells)} kit cell models and {len(storage)} flop, latch and clock gate functions read, "
        f"models in {wrapper_path}")

    # Flatten the netlist
    json_path = os.path.join(out, "netlist.json")
    script = [f"read_verilog -lib {interface_path}"]
    script += [f"read_verilog -lib {path}" for path in args.model]
    script += [f"read_verilog {path}" for path in args.netlist]
    script += [f"hierarchy -check -top {args.top}", "delete t:FILLER* t:DECAP* t:TAPCELL*", "setattr -mod -unset keep_hierarchy",
               "flatten", f"hierarchy -top {args.top}", f"write_json {json_path}"]
    say(f"flattening {args.top} from {len(args.netlist)} netlist files with yosys")
    run_logged(["yosys", "-q", "-p", "; ".join(script)], os.path.join(out, "yosys.log"), args.timeout)
    netlist = Netlist(json_path, args.top)
    for bit, first, second in netlist.conflicts[:MESSAGE_LIMIT]:
        say(f"net {netlist.net_names.get(bit, bit)} is driven by {first[1]}/{first[2]} and {second[1]}/{second[2]}")
    if netlist.conflicts:
        fail(f"{len(netlist.conflicts)} nets have more than one driver")
    for port in [args.scan_in, args.scan_out, args.scan_enable] + args.clock:
        if port not in netlist.ports:
            fail(f"{args.top} has no port {port}")
    counts = {}
    for name in netlist.cells:
        counts[netlist.kind(name)] = counts.get(netlist.kind(name), 0) + 1
    say(f"{len(netlist.cells)} cells, {counts.get('flop', 0)} scan flops, {counts.get('gate', 0)} clock gates, "
        f"{counts.get('latch', 0)} latches")
    if counts.get("other_storage"):
        fail(f"{counts['other_storage']} flops or latches are neither SDFH scan flops nor DLL lockup latches")

    # Trace every chain
    chain_count = len(netlist.ports[args.scan_in]["bits"])
    if len(netlist.ports[args.scan_out]["bits"]) != chain_count:
        fail(f"{args.scan_in} and {args.scan_out} differ in width")
    blocks = block_instances(args.netlist, args.block) if args.block else []
    if args.block and not blocks:
        fail(f"no instance of {args.block} in the netlist")
    chains = []
    unlatched = []
    for index in range(chain_count):
        flops, latches, parity, order = trace_chain(netlist, args.scan_in, args.scan_out, index)
        chains.append((flops, latches, parity))
        say(f"chain {index}: {len(flops)} flops, {len(latches)} lockup latches, "
            f"{'inverting' if parity else 'not inverting'}")
        if blocks:
            segments, crossings = check_blocks(netlist, index, flops, order, blocks, args)
            say(f"chain {index}: " + ", ".join(f"{count} in {level}" for level, count in segments))
            unlatched += crossings
    if unlatched:
        say(f"note: {len(unlatched)} crossings from one block to the next have no lockup latch, "
            f"for example {unlatched[0]}")
    chained = sum(len(flops) for flops, _, _ in chains)
    if chained != counts.get("flop", 0):
        fail(f"{counts.get('flop', 0) - chained} scan flops are on no chain")

    # Check that every scan enable and clock-gate test pin follows the scan enable port
    enable_errors = []
    for name in netlist.cells:
        if netlist.kind(name) in ("flop", "gate"):
            origin, parity = netlist.source(netlist.pin_bit(name, "SE"))
            if origin != args.scan_enable or parity:
                enable_errors.append(f"{name}/SE is driven by {origin}{' inverted' if parity else ''}")
    for message in enable_errors[:MESSAGE_LIMIT]:
        say(message)
    if enable_errors:
        fail(f"{len(enable_errors)} scan enable pins do not follow {args.scan_enable}")
    say(f"every SE pin follows {args.scan_enable} through buffers")

    # Check that every flop, latch and clock gate is clocked from a clock port that the bench pulses
    clocked = {}
    clock_errors = []
    for name in netlist.cells:
        if netlist.kind(name) in ("flop", "latch", "gate"):
            origin, _ = netlist.source(netlist.pin_bit(name, "CLK"), through_gates=True)
            clocked[origin] = clocked.get(origin, 0) + 1
            if origin not in args.clock:
                clock_errors.append(f"{name}/CLK is driven by {origin}")
    for message in clock_errors[:MESSAGE_LIMIT]:
        say(message)
    if clock_errors:
        fail(f"{len(clock_errors)} clock pins are not fed from {', '.join(args.clock)}")
    say("clocked cells: " + ", ".join(f"{count} on {origin}" for origin, count in sorted(clocked.items())))

    # Build the patterns: a walking 1, then 0011 longer than the longest chain, both shifted by chain
    longest = max(len(flops) for flops, _, _ in chains)
    head = chain_count + 4
    pattern_end = head + longest + 4
    cycles = pattern_end + longest
    patterns = []
    for index in range(chain_count):
        pattern = [0] * cycles
        pattern[index + 1] = 1
        for position in range(head, pattern_end):
            pattern[position] = (0, 0, 1, 1)[(position - head + index) % 4]
        patterns.append(pattern)
    with open(os.path.join(out, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(chain_count))) + "\n")

    # Compile and shift
    bench_path = write_bench(netlist, args, cycles, out)
    sources = [wrapper_path] + args.netlist + args.model + sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    result_path = os.path.join(out, "result.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    if verilator:
        build = os.path.join(out, "verilator")
        options = os.path.join(out, "options.vlt")
        with open(options, "w") as handle:
            handle.write("`verilator_config\n" + (f'no_inline -module "{args.block}"\n' if args.block else ""))

        # The model runs on one thread, because Verilator 5.046 stops with an internal error (V3TSP) when it
        # partitions this netlist for several. Its C++ is compiled without optimization, which takes two
        # minutes off the build of the top and adds five seconds to the run.
        say(f"compiling {args.top} with verilator, {args.threads} build jobs")
        run_logged(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/10ps",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-fno-dfg", "-j", str(args.threads),
                    "--threads", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--Mdir", build, "-o", "scan_shift",
                    options, bench_path] + sources,
                   os.path.join(out, "compile.log"), args.timeout)
        command = [os.path.join(build, "scan_shift")]
    else:
        image = os.path.join(out, "scan_shift.vvp")
        say(f"compiling {args.top} with iverilog")
        run_logged(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench_path] + sources,
                   os.path.join(out, "compile.log"), args.timeout)
        command = ["vvp", "-n", image]
    say(f"shifting {cycles} cycles at {args.period} ns with {args.scan_enable} = 1")
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    run_logged(command, os.path.join(out, "sim.log"), args.timeout, echo="scan_shift:")
    if not os.path.isfile(result_path):
        fail("the simulation wrote no result")
    with open(result_path) as handle:
        results = [line.strip() for line in handle]
    if len(results) != cycles:
        fail(f"the simulation wrote {len(results)} of {cycles} cycles")

    # Compare every chain's output from its first predicted bit on
    errors = 0
    for index, (flops, latches, parity) in enumerate(chains):
        length = len(flops)
        mismatches = []
        for cycle in range(length, cycles):
            seen = results[cycle][chain_count - 1 - index]
            expected = str(patterns[index][cycle - length] ^ parity)
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        for cycle, expected, seen in mismatches[:MESSAGE_LIMIT]:
            say(f"chain {index} cycle {cycle}: expected {expected}, saw {seen}")
        arrival = index + 1 + length
        marker = results[arrival][chain_count - 1 - index]
        say(f"chain {index}: walking 1 due at {args.scan_out}[{index}] in cycle {arrival} as {1 ^ parity}, seen {marker}; "
            f"{cycles - length} cycles compared, {len(mismatches)} mismatches")
        errors += len(mismatches)
    if errors:
        fail(f"{errors} mismatches at {args.scan_out}")
    say(f"PASS: {chain_count} chains, {chained} flops, longest {longest}")


if __name__ == "__main__":
    main()

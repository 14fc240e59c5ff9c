import os
import random
import re
import sys

NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01xzXZ]+"
BUFFER = re.compile(r"(BUF|HB)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
FLOP = re.compile(r"(SDF|DFF)\w*")


def fail(message):
    print(f"scan: {message}")
    print("SCAN FAIL")
    sys.exit(1)


def nets(text, where):
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{") and text.endswith("}"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    for part in parts:
        if not re.fullmatch(NET, part):
            fail(f"{where}: cannot read net '{part}'")
    return parts


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    netlist = {"top": None, "ended": False, "ports": {}, "cells": {}, "pins": {}, "assigns": []}
    line = 1
    chunks = text.split(";")
    for number, chunk in enumerate(chunks):
        lead = len(chunk) - len(chunk.lstrip())
        where = f"{path}:" + str(line + chunk[:lead].count("\n"))
        line += chunk.count("\n")
        statement = chunk.strip()
        if statement.startswith("endmodule"):
            if statement != "endmodule" or number != len(chunks) - 1:
                fail(f"{where}: only one module is read")
            netlist["ended"] = True
            continue
        if statement == "" and number == len(chunks) - 1:
            continue

        # DECLARATIONS
        match = re.fullmatch(r"module\s+(\S+)\s*\(([^()]*)\)", statement, re.S)
        if match:
            if netlist["top"] is not None:
                fail(f"{where}: only one module is read")
            netlist["top"] = match[1]
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
        if match:
            width = None if match[2] is None else abs(int(match[2]) - int(match[3])) + 1
            netlist["ports"][match[4]] = (match[1], width)
            continue
        if re.fullmatch(r"wire\s+(?:\[\d+:\d+\]\s*)?\S+", statement):
            continue
        match = re.fullmatch(rf"assign\s+({NET})\s*=\s*({NET})", statement)
        if match:
            netlist["assigns"].append((match[1], match[2]))
            continue

        # INSTANCES
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, re.S)
        if match is None:
            fail(f"{where}: cannot parse '{statement[:60]}'")
        name = match[2]
        if name in netlist["cells"]:
            fail(f"{where}: instance {name} appears twice")
        body = match[3]
        pins = {}
        position = 0
        pin_pattern = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)", re.S)
        while body[position:].strip():
            pin = pin_pattern.match(body, position)
            if pin is None:
                fail(f"{where}: cannot parse the pins of {name}")
            pins[pin[1]] = nets(pin[2], where)
            position = pin.end()
        netlist["cells"][name] = match[1]
        netlist["pins"][name] = pins
    if netlist["top"] is None or not netlist["ended"]:
        fail(f"{path}: no complete module")
    return netlist


def port_width(netlist, name, direction):
    port = netlist["ports"].get(name)
    if port is None or port[0] != direction:
        fail(f"{netlist['top']} has no {direction} {name}")
    return port[1] or 1


# CHAIN TRACE
# From each scan_in bit the trace follows buffers and inverters to exactly one SI pin or
# scan_out bit, and goes on from the QN of every flop it reaches.
def trace(netlist):
    cells, pins = netlist["cells"], netlist["pins"]
    loads = {}
    for name, connections in pins.items():
        for pin, connected in connections.items():
            for net in connected:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for left, right in netlist["assigns"]:
        aliases.setdefault(right, []).append(left)

    def output(name, pin):
        connected = pins[name].get(pin, [])
        return connected[0] if len(connected) == 1 else None

    def follow(start):
        ends = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                ends.append(("port", int(port[1]), inverters))
            stack += [(alias, inverters) for alias in aliases.get(net, [])]
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if pin == "SI" and cell.startswith("SDF"):
                    ends.append(("flop", name, inverters))
                elif pin == "A" and BUFFER.fullmatch(cell) and output(name, "Y"):
                    stack.append((output(name, "Y"), inverters))
                elif pin == "A" and INVERTER.fullmatch(cell) and output(name, "Y"):
                    stack.append((output(name, "Y"), inverters + 1))
        return ends

    count = port_width(netlist, "scan_in", "input")
    if count != port_width(netlist, "scan_out", "output"):
        fail("scan_in and scan_out differ in width")
    chains = []
    chained = set()
    for chain in range(count):
        net, inversions = f"scan_in[{chain}]", 0
        stages = []
        while True:
            ends = follow(net)
            if not ends:
                fail(f"chain {chain} stops at net {net} after {len(stages)} flops without reaching scan_out[{chain}]")
            if len(ends) > 1:
                fail(f"chain {chain} branches at net {net} after {len(stages)} flops")
            kind, where, inverters = ends[0]
            inversions += inverters
            if kind == "port":
                if where != chain:
                    fail(f"chain {chain} ends at scan_out[{where}]")
                break
            if where in chained:
                fail(f"chain {chain} reaches {where} a second time")
            net = output(where, "QN")
            if net is None:
                fail(f"{where} has no QN net")
            chained.add(where)
            inversions += 1
            stages.append((where, inversions % 2))
        chains.append({"stages": stages, "inversions": inversions})
    loose = sorted(name for name, cell in cells.items() if FLOP.fullmatch(cell) and name not in chained)
    if loose:
        fail(f"{len(loose)} flops are on no chain, for example {loose[0]}")
    return chains


# CELL MODELS
# Liberty gives the clock gates a statetable, which Yosys does not model, so they get a
# latch here. Cells without signal pins (tap cells, fillers) get an empty module.
def write_models(netlist, model_files, path):
    known = set()
    for model in model_files:
        try:
            with open(model) as file:
                known.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
        except OSError as error:
            fail(f"cannot read {model}: {error.strerror}")
    used = {}
    for name, cell in netlist["cells"].items():
        used.setdefault(cell, []).append(name)
    lines = []
    for cell in sorted(set(used) - known):
        if cell.startswith("ICG"):
            lines += [f"module {cell} (GCLK, ENA, SE, CLK);",
                      "  output GCLK;",
                      "  input ENA, SE, CLK;",
                      "  reg enable;",
                      "  always @(CLK or ENA or SE)",
                      "    if (!CLK)",
                      "      enable <= ENA | SE;",
                      "  assign GCLK = CLK & enable;",
                      "endmodule", ""]
        elif not any(netlist["pins"][name] for name in used[cell]):
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            fail(f"no model for {cell}")
    with open(path, "w") as file:
        file.write("\n".join(lines))


# BENCH
def escaped(name):
    return name + " " if name.startswith("\\") else name


def write_bench(netlist, chains, path, seed):
    cycles = max(len(chain["stages"]) for chain in chains) + 64
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    count = len(chains)

    connections = []
    for port, (direction, width) in netlist["ports"].items():
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("rst_n", "scan_en"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({width or 1}'d0)")
        else:
            connections.append(f".{port}()")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CYCLES-1:0] stream [CHAINS];",
        "  int length [CHAINS];",
        "  int inversions [CHAINS];",
        "  int out_errors [CHAINS];",
        "  int flop_errors [CHAINS];",
        "  int failed;",
        "",
        f"  urbino_fpu dut ({', '.join(connections)});",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  task automatic flop_error(input int chain, input int t, input string name);",
        "    if (flop_errors[chain] < 3)",
        "      $display(\"chain %0d flop %s is wrong in cycle %0d\", chain, name, t);",
        "    flop_errors[chain]++;",
        "  endtask",
        "",
        "  task automatic check_flops(input int t);",
    ]

    # Two swapped stages leave the stream at scan_out as it was, so every flop is compared
    # with its place in the reference order, in each of the last 64 cycles.
    for index, chain in enumerate(chains):
        for position, (name, parity) in enumerate(chain["stages"], start=1):
            label = name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f"    if (dut.{escaped(name)}.QN !== (stream[{index}][t - {position}] ^ 1'b{parity})) "
                         f"flop_error({index}, t, \"{label}\");")
    lines += [
        "  endtask",
        "",
        "  initial begin",
    ]
    for index, chain in enumerate(chains):
        value = int("".join(str(bit) for bit in reversed(streams[index])), 2)
        lines += [f"    stream[{index}] = {cycles}'h{value:x};",
                  f"    length[{index}] = {len(chain['stages'])};",
                  f"    inversions[{index}] = {chain['inversions']};",
                  f"    out_errors[{index}] = 0;",
                  f"    flop_errors[{index}] = 0;"]
    lines += [
        "",
        "    // SHIFT",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      #1;",
        "      for (int c = 0; c < CHAINS; c++)",
        "        scan_in[c] = stream[c][t];",
        "      #3;",
        "      for (int c = 0; c < CHAINS; c++)",
        "        if (t >= length[c] && scan_out[c] !== (stream[c][t - length[c]] ^ inversions[c][0])) begin",
        "          if (out_errors[c] < 3)",
        "            $display(\"chain %0d scan_out in cycle %0d is %b\", c, t, scan_out[c]);",
        "          out_errors[c]++;",
        "        end",
        "      if (t >= CYCLES - 64)",
        "        check_flops(t);",
        "      #6;",
        "    end",
        "",
        "    // RESULT",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"chain %0d length %0d inversions %0d scan_out errors %0d flop errors %0d %s\", c, length[c],",
        "               inversions[c], out_errors[c], flop_errors[c], out_errors[c] + flop_errors[c] == 0 ? \"PASS\" : \"FAIL\");",
        "      if (out_errors[c] + flop_errors[c] != 0)",
        "        failed++;",
        "    end",
        "    $display(\"%s\", failed == 0 ? \"SCAN PASS\" : \"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return cycles


reference_path, netlist_path, out = sys.argv[1:4]
models = sys.argv[4:]
seed = int(os.environ.get("SCAN_SEED", "1"))

reference = read_netlist(reference_path)
chains = trace(reference)
netlist = reference if netlist_path == reference_path else read_netlist(netlist_path)
if netlist["top"] != reference["top"]:
    fail(f"{netlist_path} has top {netlist['top']}, {reference_path} has {reference['top']}")
port_width(netlist, "scan_in", "input")
port_width(netlist, "scan_out", "output")
for chain in chains:
    for name, _ in chain["stages"]:
        if not netlist["cells"].get(name, "").startswith("SDF"):
            fail(f"{netlist_path} has no scan flop {name}")

write_models(netlist, models, f"{out}/extra_cells.v")
cycles = write_bench(netlist, chains, f"{out}/scan_tb.sv", seed)
lengths = [len(chain["stages"]) for chain in chains]
print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops traced in {reference_path}, "
      f"{cycles} cycles, seed {seed}")

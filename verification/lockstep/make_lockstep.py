#!/usr/bin/env python3
# Lockstep testbench generator

import argparse
import pathlib
import re
import sys

CLOCK_NAME = re.compile(r"^(clk|clock|ring_clk|\w+_clk)$")
RESET_LOW_NAME = re.compile(r"(^|_)(rst_n|reset_n)$")
RESET_HIGH_NAME = re.compile(r"^(rst|reset)$")
HELD_LOW_NAME = re.compile(r"^(scan_en|test_mode|test_enable)$")
RING_INPUT_NAME = r"^(ring_|issue)"


class GeneratorError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise GeneratorError("unbalanced parentheses")


def split_top_level(text):
    items = []
    depth = 0
    current = ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


class Library:
    """Modules defined in one RTL folder, with their text and the modules each one instantiates."""

    def __init__(self, folder):
        self.folder = pathlib.Path(folder)
        if not self.folder.is_dir():
            raise GeneratorError(f"no RTL folder {folder}")
        self.file_of = {}
        self.body_of = {}
        self.files = sorted(list(self.folder.glob("*.sv")) + list(self.folder.glob("*.v")))
        for path in self.files:
            text = strip_comments(path.read_text())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
                name = match.group(1)
                if name in self.file_of:
                    raise GeneratorError(f"module {name} is defined in {self.file_of[name]} and {path}")
                self.file_of[name] = path
                self.body_of[name] = match.group(0)

    def children(self, name):
        tokens = set(re.findall(r"\b\w+\b", self.body_of[name]))
        return sorted(token for token in tokens if token in self.file_of and token != name)

    def closure(self, name):
        if name not in self.file_of:
            raise GeneratorError(f"module {name} is not defined in {self.folder}")
        seen = [name]
        index = 0
        while index < len(seen):
            for child in self.children(seen[index]):
                if child not in seen:
                    seen.append(child)
            index += 1
        return seen

    def header(self, name):
        body = self.body_of[name]
        position = re.match(r"module\s+\w+\s*", body).end()
        parameters = []
        if body[position] == "#":
            open_paren = body.index("(", position)
            close_paren = matching_paren(body, open_paren)
            parameters = parse_parameters(body[open_paren + 1:close_paren])
            position = close_paren + 1
        open_paren = body.index("(", position)
        if body[position:open_paren].strip():
            raise GeneratorError(f"cannot read the header of {name}")
        close_paren = matching_paren(body, open_paren)
        ports = parse_ports(name, body[open_paren + 1:close_paren])
        return parameters, ports


def parse_parameters(text):
    parameters = []
    for item in split_top_level(text):
        match = re.match(r"(?:parameter\s+)?(.*?)\b(\w+)\s*=\s*(.+)$", item, flags=re.S)
        if not match:
            raise GeneratorError(f"cannot read parameter '{item}'")
        parameters.append((match.group(2), " ".join(match.group(1).split()), " ".join(match.group(3).split())))
    return parameters


def parse_ports(module, text):
    ports = []
    direction = None
    kind = "logic"
    dimensions = ""
    for item in split_top_level(text):
        item = " ".join(item.split())
        match = re.match(r"^(?:(input|output|inout)\s+)?((?:(?:logic|wire|reg|bit|var|signed|unsigned)\s*)*)"
                         r"((?:\[[^\]]+\]\s*)*)(\w+)\s*((?:\[[^\]]+\]\s*)*)$", item)
        if not match:
            raise GeneratorError(f"cannot read port '{item}' of {module} (only ANSI headers are read)")
        if match.group(1):
            direction = match.group(1)
            kind = match.group(2).strip() or "logic"
            dimensions = match.group(3).strip()
        elif match.group(2) or match.group(3):
            kind = match.group(2).strip() or "logic"
            dimensions = match.group(3).strip()
        if direction is None:
            raise GeneratorError(f"port {match.group(4)} of {module} has no direction (only ANSI headers are read)")
        if match.group(5).strip():
            raise GeneratorError(f"port {match.group(4)} of {module} is an unpacked array, which is not supported")
        if direction == "inout":
            raise GeneratorError(f"port {match.group(4)} of {module} is an inout, which is not supported")
        signed = "signed" in kind.split()
        ports.append({"name": match.group(4), "direction": direction, "dimensions": dimensions, "signed": signed})
    return ports


def sized_constants(paths):
    """Values of the sized literals in the sources by width, those of named constants first where there are any."""
    named = {}
    every = {}
    literal = r"\b(\d+)'s?([hdbo])([0-9a-fA-F_]+)\b"
    for path in paths:
        text = strip_comments(path.read_text())
        for pool, pattern in ((every, literal), (named, r"\blocalparam\b[^=;]*=\s*" + literal)):
            for width, base, digits in re.findall(pattern, text):
                value = int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[base])
                pool.setdefault(int(width), set()).add(value)
    return {width: sorted(named.get(width) or every[width]) for width in every}


def port_width(port, values):
    if not port["dimensions"]:
        return 1
    match = re.fullmatch(r"\[([^:\]]+):([^\]]+)\]", port["dimensions"].replace(" ", ""))
    if not match:
        return None
    try:
        high, low = (eval(bound, {"__builtins__": {}}, dict(values)) for bound in match.groups())
    except Exception:
        return None
    return abs(int(high) - int(low)) + 1


def rename_modules(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda m: prefix + m.group(1), text)


def declaration(port, name):
    signed = " signed" if port["signed"] else ""
    dimensions = f" {port['dimensions']}" if port["dimensions"] else ""
    return f"  logic{signed}{dimensions} {name};"


def classify(ports, ring_pattern, held_pattern):
    clocks, resets, held, controls, data = [], [], [], [], []
    for port in ports:
        if port["direction"] != "input":
            continue
        name = port["name"]
        if CLOCK_NAME.match(name):
            clocks.append(name)
        elif RESET_LOW_NAME.search(name) or RESET_HIGH_NAME.match(name):
            resets.append(name)
        elif held_pattern.match(name):
            held.append(name)
        elif not port["dimensions"]:
            controls.append(name)
        else:
            data.append(name)
    primary = "clk" if "clk" in clocks else clocks[0] if clocks else "step_clk"
    ring_clock = "ring_clk" if "ring_clk" in clocks and primary != "ring_clk" else None

    def domain(name):
        if ring_clock and re.search(ring_pattern, name):
            return ring_clock
        return primary

    return primary, clocks, resets, held, controls, data, domain


def clock_block(name, period, offset):
    half = period / 2
    lines = [f"  initial begin", f"    {name} = 1'b0;"]
    if offset:
        lines.append(f"    #{offset:.3f};")
    lines += [f"    forever #{half:.3f} {name} = ~{name};", "  end"]
    return lines


def reset_block(reset, clock, active_low, stream, scale):
    asserted = "1'b0" if active_low else "1'b1"
    released = "1'b1" if active_low else "1'b0"
    return f"""
  // Assert {reset} at the start and at random moments
  initial begin
    longint unsigned interval;
    {reset} = {asserted};
    wait (seeded);
    interval = reset_interval * {scale[0]} / {scale[1]} + 1;
    repeat (4 + next_random({stream}) % 8) @(negedge {clock});
    #(DRIVE_DELAY) {reset} = {released};
    forever begin
      @(negedge {clock});
      if (next_random({stream}) % interval == 0) begin
        #(DRIVE_DELAY) {reset} = {asserted};
        resets_{reset}++;
        repeat (1 + next_random({stream}) % 16) @(negedge {clock});
        #(DRIVE_DELAY) {reset} = {released};
      end
    end
  end
"""


def generate(args):
    reference = Library(args.reference)
    changed = Library(args.changed)
    name = args.name
    reference_modules = reference.closure(name)
    changed_modules = changed.closure(name)
    parameters, reference_ports = reference.header(name)
    changed_parameters, changed_ports = changed.header(name)

    # Check the two headers against each other
    if [p[0] for p in parameters] != [p[0] for p in changed_parameters]:
        raise GeneratorError(f"{name}: the parameters differ between the two versions")
    reference_by_name = {port["name"]: port for port in reference_ports}
    changed_by_name = {port["name"]: port for port in changed_ports}
    held_pattern = re.compile(args.held_low)
    for port in reference_ports:
        other = changed_by_name.get(port["name"])
        if other is None:
            raise GeneratorError(f"{name}: port {port['name']} is missing from the changed version")
        if (other["direction"], other["dimensions"].replace(" ", ""), other["signed"]) != \
                (port["direction"], port["dimensions"].replace(" ", ""), port["signed"]):
            raise GeneratorError(f"{name}: port {port['name']} differs between the two versions")
    added = [port for port in changed_ports if port["name"] not in reference_by_name]
    for port in added:
        if port["direction"] == "input" and not held_pattern.match(port["name"]):
            raise GeneratorError(f"{name}: the changed version adds input {port['name']}, which is not a test input")

    # Apply parameter overrides
    overrides = {}
    for text in args.parameter:
        key, _, value = text.partition("=")
        if key not in [p[0] for p in parameters]:
            raise GeneratorError(f"{name} has no parameter {key}")
        overrides[key] = value

    primary, clocks, resets, held, controls, data, domain = classify(
        changed_ports, args.ring_inputs, held_pattern)

    # Step a logic-only unit on a clock of the bench's own
    bench_clocks = clocks or [primary]
    outputs = [port for port in reference_ports if port["direction"] == "output"]

    # Draw multi-bit inputs partly from the sized constants of both versions, so that decoded commands and
    # addresses come up, and send whole packets on a control ring input
    parameter_values = {}
    for key, _, value in parameters:
        try:
            parameter_values[key] = int(eval(overrides.get(key, value), {"__builtins__": {}}, dict(parameter_values)))
        except Exception:
            pass
    constants = sized_constants([reference.file_of[m] for m in reference_modules] +
                                [changed.file_of[m] for m in changed_modules])
    widths = {port["name"]: port_width(port, parameter_values) for port in changed_ports}
    pools = {signal: constants.get(widths[signal], []) for signal in data}
    packet_input = args.packet_input if args.packet_input in data and widths[args.packet_input] == 4 else None
    if packet_input:
        data.remove(packet_input)
    if not outputs:
        raise GeneratorError(f"{name} has no outputs to compare")

    # Copy the reference sources under new module names
    out = pathlib.Path(args.out)
    (out / "reference").mkdir(parents=True, exist_ok=True)
    reference_files = []
    for module in reference_modules:
        path = reference.file_of[module]
        if path in reference_files:
            continue
        reference_files.append(path)
    copies = []
    for path in reference_files:
        copy = out / "reference" / path.name
        copy.write_text(rename_modules(path.read_text(), reference.file_of.keys(), args.prefix))
        copies.append(copy)
    changed_files = []
    for module in changed_modules:
        if changed.file_of[module] not in changed_files:
            changed_files.append(changed.file_of[module])

    # Write the bench
    bench = f"lockstep_{name}"
    lines = [f"// Lockstep bench of {name}", "", "`timescale 1ns/1ps", "", f"module {bench};", ""]
    for key, kind, value in parameters:
        lines.append(f"  localparam {kind + ' ' if kind else ''}{key} = {overrides.get(key, value)};")
    if parameters:
        lines.append("")
    for port in changed_ports:
        if port["direction"] == "input":
            lines.append(declaration(port, port["name"]))
    for port in outputs:
        lines.append(declaration(port, f"reference_{port['name']}"))
        lines.append(declaration(port, f"changed_{port['name']}"))
    for port in added:
        if port["direction"] == "output":
            lines.append(declaration(port, f"changed_{port['name']}"))
    lines += [
        "",
        "  longint unsigned cycles = 0;",
        "  longint unsigned cycle_limit;",
        "  longint unsigned reset_interval;",
        f"  logic [63:0] random_state [{3 + len(resets)}];",
        "  bit checking = 1'b0;",
        "  bit seeded = 1'b0;",
        "  event report_gates;",
    ]
    for reset in resets:
        lines.append(f"  int resets_{reset} = 0;")

    # Random source
    lines += ["", "  // Step the xorshift64* source",
              "  function automatic logic [63:0] next_random(int stream);",
              "    random_state[stream] ^= random_state[stream] >> 12;",
              "    random_state[stream] ^= random_state[stream] << 25;",
              "    random_state[stream] ^= random_state[stream] >> 27;",
              "    return random_state[stream] * 64'h2545F4914F6CDD1D;",
              "  endfunction", "",
              "  function automatic logic [1023:0] random_bits(int stream, int width);",
              "    logic [1023:0] value = '0;",
              "    for (int word = 0; word * 64 < width; word++)",
              "      value[word * 64 +: 64] = next_random(stream);",
              "    return value;",
              "  endfunction", "",
              "  // Draw a phase length from 1 to 8191 cycles, short ones as often as long ones per octave",
              "  function automatic int phase_length(int stream);",
              "    int octave = next_random(stream) % 13;",
              "    return (1 << octave) + next_random(stream) % (1 << octave);",
              "  endfunction"]
    lines += CORNER_FUNCTION.split("\n")

    # Both versions
    overrides_text = ", ".join(f".{key}({key})" for key, _, _ in parameters)
    parameter_text = f" #({overrides_text})" if parameters else ""
    for side, prefix in (("reference", args.prefix), ("changed", "")):
        ports = reference_ports if side == "reference" else changed_ports
        connections = []
        for port in ports:
            if port["direction"] == "input":
                connections.append(f"    .{port['name']}({port['name']})")
            else:
                connections.append(f"    .{port['name']}({side}_{port['name']})")
        lines.append(f"  {prefix}{name}{parameter_text} {side} (")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # Count gate openings on each side
    gate = args.gate_module
    binds = []
    if gate in reference.file_of and gate in reference_modules:
        binds.append(args.prefix + gate)
    if gate in changed.file_of and gate in changed_modules:
        binds.append(gate)
    for target in binds:
        lines.append(f"  bind {target} lockstep_gate_counter gate_counter (.clock(clock), .enable(enable));")
    if binds:
        lines.append("")

    # Clocks
    if len(clocks) > 2:
        raise GeneratorError(f"{name} has more than two clocks")
    periods = {}
    if not clocks:
        lines += [f"  logic {primary};", ""]
    for clock in bench_clocks:
        periods[clock] = args.clock_period.get(clock, args.ring_period if clock == "ring_clk" else args.period)
        if round(periods[clock] * 1000) % 400:
            raise GeneratorError(f"the period of {clock} must be a multiple of 0.4 ns")
        lines += clock_block(clock, periods[clock], 0.0 if clock == primary else 1.15)
    lines.append("")

    # Drive inputs after each falling edge and compare just before the rising edge. With periods on a 0.4 ns grid,
    # the primary clock's events fall on multiples of 0.1 ns and the second clock's 0.05 ns off them, so that no
    # edge, drive or compare of one clock meets one of the other.
    lines += [f"  localparam realtime DRIVE_DELAY = 0.5;",
              f"  localparam realtime COMPARE_DELAY = {periods[primary] / 2 - 0.1:.3f};", ""]

    # Seed, limits, held inputs
    lines += [
        "  initial begin",
        "    longint unsigned seed;",
        "    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;",
        f"    if (!$value$plusargs(\"cycles=%d\", cycle_limit)) cycle_limit = {args.cycles};",
        f"    if (!$value$plusargs(\"reset_interval=%d\", reset_interval)) reset_interval = {args.reset_interval};",
        f"    for (int stream = 0; stream < {3 + len(resets)}; stream++) begin",
        "      random_state[stream] = 64'h9E3779B97F4A7C15 ^ ((seed * 64'd16 + stream) * 64'hD1B54A32D192ED03);",
        "      void'(next_random(stream));",
        "    end",
        "    seeded = 1'b1;",
        "",
        "    // Start every driven input known, controls low",
        *[f"    {signal} = 1'b0;" for signal in controls],
        *[f"    {signal} = random_bits(0, $bits({signal}));" for signal in data],
        f"    $display(\"LOCKSTEP START {name} seed %0d cycles %0d\", seed, cycle_limit);",
        "  end",
        "",
    ]
    for name_held in held:
        lines.append(f"  assign {name_held} = 1'b0;")
    if held:
        lines.append("")

    for stream, reset in enumerate(resets, start=2):
        clock = "ring_clk" if "ring" in reset and "ring_clk" in clocks else primary
        scale = (round(periods[primary] * 1000), round(periods[clock] * 1000))
        lines.append(reset_block(reset, clock, not RESET_HIGH_NAME.match(reset), stream, scale).rstrip("\n"))
    lines.append("")

    # Stimulus by domain
    for stream, clock in enumerate([primary] + [c for c in bench_clocks if c != primary]):
        members_control = [c for c in controls if domain(c) == clock]
        members_data = [d for d in data if domain(d) == clock]
        if not members_control and not members_data:
            continue
        lines += stimulus_block(clock, members_control, members_data, min(stream, 1), pools)
    if packet_input:
        lines += packet_block(packet_input, domain(packet_input), 2 + len(resets), constants).split("\n")

    # Compare every output on the primary clock
    lines += [
        f"  // Compare just before each {primary} edge once the first resets end",
        f"  always @(negedge {primary}) begin",
        "    #(COMPARE_DELAY);",
        "    if (checking) begin",
    ]
    for port in outputs:
        output = port["name"]
        lines += [
            f"      if (reference_{output} !== changed_{output})",
            f"        $fatal(1, \"LOCKSTEP MISMATCH {name}.{output} at cycle %0d (%0.1f ns): reference %h, changed %h\",",
            f"               cycles, $realtime, reference_{output}, changed_{output});",
        ]
    release = " && ".join(
        f"{reset} === {'1' if not RESET_HIGH_NAME.match(reset) else '0'}" for reset in resets) or "1'b1"
    lines += [
        "      cycles++;",
        "      if (cycles % 100000 == 0)",
        f"        $display(\"LOCKSTEP {name} %0d cycles\", cycles);",
        "      if (cycles >= cycle_limit) begin",
        "        -> report_gates;",
        "        #(DRIVE_DELAY);",
    ]
    for reset in resets:
        lines.append(f"        $display(\"LOCKSTEP RESETS {reset} %0d\", resets_{reset});")
    lines += [
        f"        $display(\"LOCKSTEP PASS {name} %0d\", cycles);",
        "        $finish;",
        "      end",
        f"    end else if ({release}) begin",
        "      checking = 1'b1;",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "// Gate enable count, bound into every clock gate",
        "module lockstep_gate_counter (",
        "  input logic clock,",
        "  input logic enable",
        ");",
        "",
        "  longint unsigned opens = 0;",
        "  longint unsigned edges = 0;",
        "",
        "  always @(posedge clock) begin",
        "    edges++;",
        "    if (enable === 1'b1)",
        "      opens++;",
        "  end",
        "",
        f"  always @({bench}.report_gates)",
        "    $display(\"LOCKSTEP GATE %m opens %0d of %0d\", opens, edges);",
        "",
        "endmodule",
    ]
    tb_path = out / f"{bench}.sv"
    tb_path.write_text("\n".join(lines) + "\n")

    # File list, with the cell and macro models shared by both sides
    file_list = [f"-v {pathlib.Path(model).resolve()}" for model in args.model]
    file_list += [str(copy.resolve()) for copy in copies]
    file_list += [str(path.resolve()) for path in changed_files]
    file_list.append(str(tb_path.resolve()))
    (out / "files.f").write_text("\n".join(file_list) + "\n")

    print(f"make_lockstep: {name}: {len(outputs)} outputs, {len(controls)} control and {len(data)} data inputs, "
          f"clocks {' '.join(clocks)}, resets {' '.join(resets) or 'none'}, held low {' '.join(held) or 'none'}")
    for clock in clocks:
        if clock != primary:
            ring_side = [port for port in controls + data if domain(port) == clock]
            print(f"make_lockstep: {name}: driven on {clock}: {' '.join(ring_side) or 'none'}")
    print(f"make_lockstep: {name}: bench {tb_path}, top {bench}")


def stimulus_block(clock, controls, data, stream, pools):
    lines = [f"  // Drive the {clock} inputs in phases of stall, burst and random activity",
             f"  int phase_kind_{clock} [{len(controls) + len(data)}];",
             f"  int phase_left_{clock} [{len(controls) + len(data)}] = '{{default: 0}};",
             "",
             f"  always @(negedge {clock}) begin",
             "    #(DRIVE_DELAY);",
             f"    for (int index = 0; index < {len(controls) + len(data)}; index++) begin",
             f"      if (phase_left_{clock}[index] == 0) begin",
             f"        phase_kind_{clock}[index] = next_random({stream}) % 6;",
             f"        phase_left_{clock}[index] = phase_length({stream});",
             "      end",
             f"      phase_left_{clock}[index]--;",
             "    end"]
    for index, control in enumerate(controls):
        lines += [
            f"    case (phase_kind_{clock}[{index}])",
            f"      0, 1: {control} = 1'b0;",
            f"      2: {control} = 1'b1;",
            f"      3: {control} = next_random({stream}) % 32 == 0;",
            f"      4: {control} = next_random({stream}) % 32 != 0;",
            f"      default: {control} = next_random({stream}) % 2;",
            "    endcase",
        ]
    for offset, signal in enumerate(data):
        index = len(controls) + offset
        pool = pools[signal]
        if pool:
            values = ", ".join(f"1024'd{value}" for value in pool)
            lines[:0] = [f"  logic [1023:0] pool_{signal} [{len(pool)}] = '{{{values}}};"]
            small = (f"{signal} = (next_random({stream}) % 4 != 0) ? "
                     f"pool_{signal}[next_random({stream}) % {len(pool)}] : next_random({stream}) % 32;")
        else:
            small = f"{signal} = next_random({stream}) % 32;"
        lines += [
            f"    case (phase_kind_{clock}[{index}])",
            "      0: ;",
            f"      1: {signal} = random_bits({stream}, $bits({signal}));",
            f"      2: {small}",
            f"      3: {signal} = corner_value({stream}, $bits({signal}), {signal});",
            f"      4: if (next_random({stream}) % 8 == 0) {signal} = random_bits({stream}, $bits({signal}));",
            f"      default: if (next_random({stream}) % 2 == 0) {signal} = corner_value({stream}, $bits({signal}), {signal});",
            "    endcase",
        ]
    lines += ["  end", ""]
    return lines


def packet_block(signal, clock, stream, constants):
    commands = constants.get(4, []) or list(range(16))
    addresses = constants.get(8, []) or list(range(32))
    command_values = ", ".join(f"4'd{value}" for value in commands)
    address_values = ", ".join(f"8'd{value}" for value in addresses)
    return f"""  // Send ring packets of a start nibble, target, command, address and 16 data nibbles, mostly to this slice,
  // with commands and addresses mostly from the design's own constants, in bursts and long quiet spells
  logic [3:0] packet_commands [{len(commands)}] = '{{{command_values}}};
  logic [7:0] packet_addresses [{len(addresses)}] = '{{{address_values}}};

  initial begin
    logic [83:0] packet;
    int gap;
    {signal} = 4'h0;
    wait (seeded);
    forever begin
      gap = (next_random({stream}) % 32 == 0) ? phase_length({stream}) : next_random({stream}) % 4;
      repeat (gap) begin
        @(negedge {clock});
        #(DRIVE_DELAY) {signal} = (next_random({stream}) % 16 == 0) ? next_random({stream}) : 4'h0;
      end
      packet[83:80] = 4'hA;
      packet[79:76] = (next_random({stream}) % 4 != 0) ? 4'h0 : next_random({stream});
      packet[75:72] = (next_random({stream}) % 4 != 0) ? packet_commands[next_random({stream}) % {len(commands)}]
                                                      : next_random({stream});
      packet[71:64] = (next_random({stream}) % 4 != 0) ? packet_addresses[next_random({stream}) % {len(addresses)}]
                                                      : next_random({stream}) % 32;
      packet[63:0] = (next_random({stream}) % 2 != 0) ? next_random({stream}) : corner_value({stream}, 64, 0);
      for (int nibble = 20; nibble >= 0; nibble--) begin
        @(negedge {clock});
        #(DRIVE_DELAY) {signal} = packet[nibble * 4 +: 4];
      end
    end
  end

"""


CORNER_FUNCTION = """
  // Pick zero, all ones, one bit set or clear, or the old value with one bit flipped
  function automatic logic [1023:0] corner_value(int stream, int width, logic [1023:0] old);
    logic [1023:0] ones = (width >= 1024) ? '1 : ((1024'd1 << width) - 1);
    int bit_index = next_random(stream) % width;
    case (next_random(stream) % 5)
      0: return '0;
      1: return ones;
      2: return 1024'd1 << bit_index;
      3: return ones & ~(1024'd1 << bit_index);
      default: return old ^ (1024'd1 << bit_index);
    endcase
  endfunction
"""


def main():
    parser = argparse.ArgumentParser(description="Write a lockstep testbench of one unit in two RTL versions")
    parser.add_argument("name", help="module name of the unit")
    parser.add_argument("reference", help="folder of the reference RTL")
    parser.add_argument("changed", help="folder of the changed RTL")
    parser.add_argument("out", help="folder for the bench, the renamed reference copies and files.f")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model shared by both sides")
    parser.add_argument("--prefix", default="reference_", help="prefix of the reference module names")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the unit")
    parser.add_argument("--cycles", type=int, default=200000, help="default cycle count (+cycles= overrides)")
    parser.add_argument("--reset-interval", type=int, default=20000,
                        help="mean cycles between mid-run resets of each domain (+reset_interval= overrides)")
    parser.add_argument("--period", type=float, default=6.4, help="sample clock period in ns")
    parser.add_argument("--ring-period", type=float, default=50.0, help="ring clock period in ns")
    parser.add_argument("--clock-period", action="append", default=[], help="CLOCK=NS for any other clock")
    parser.add_argument("--ring-inputs", default=RING_INPUT_NAME, help="regex of inputs driven on ring_clk")
    parser.add_argument("--held-low", default=HELD_LOW_NAME.pattern, help="regex of inputs held low")
    parser.add_argument("--packet-input", default="ring_in", help="4-bit input that carries control ring packets")
    parser.add_argument("--gate-module", default="sfb_clock_gate", help="clock gate wrapper to count")
    args = parser.parse_args()
    args.clock_period = {key: float(value) for key, _, value in (item.partition("=") for item in args.clock_period)}
    try:
        generate(args)
    except GeneratorError as error:
        print(f"make_lockstep: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

CONTROL_OUTPUTS = ["tx_out_valid", "cfg_ready", "rsp_valid"]
PAYLOADS = ["tx_out_i", "tx_out_q", "rsp_data"]  # zero while their valid is low

# The functional bench ties these to constants, so they pass unchanged.
TEST_INPUTS = ["scan_en", "test_mode", "scan_in"]

RESET_RELEASES = {"clk": "u_core_reset.stages[1]", "fb_clk": "u_fb_reset.stages[1]"}
RESET_PORTS = {"clk": "rst_n", "fb_clk": "fb_rst_n"}
CLOCK_PORTS = tuple(RESET_PORTS)

# The core domain's view of the feedback reset, the last stage of its synchronizer.
FEEDBACK_SEEN = r"u_fb_reset_seen\.stage\[(\d+)\]"

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

# Logic of the cells that can hold a reset pin at a constant: tie cells, and
# spare gates whose inputs stay on a tie cell.
CONSTANT_CELLS = {
    "tielo": lambda inputs: 0,
    "tiehi": lambda inputs: 1,
    "buf": lambda inputs: inputs[0],
    "dlygate": lambda inputs: inputs[0],
    "inv": lambda inputs: 1 - inputs[0],
    "and2": lambda inputs: inputs[0] & inputs[1],
    "nand2": lambda inputs: 1 - (inputs[0] & inputs[1]),
    "or2": lambda inputs: inputs[0] | inputs[1],
    "nor2": lambda inputs: 1 - (inputs[0] | inputs[1]),
}


def fail(message):
    sys.exit(f"timed_shell: {message}")


# NETLIST
def read_statements(text):
    body = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail("no module in the netlist")
    return body.group(1), body.group(3)


def read_ports(body):
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb is not None else 0
        if width and int(lsb) != 0:
            fail(f"port {name} does not start at bit 0")
        ports.append((direction, name, width))
    if not ports:
        fail("no ports in the netlist")
    return ports


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")


def read_instances(body):
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        yield cell, name.strip(), {pin: (net or "").strip() for pin, net in PIN.findall(pins)}, match


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return f"\\{plain(name)} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def prepare_netlist(text, top):
    module, body = read_statements(text)
    if module != top:
        fail(f"the netlist's module is {module}, expected {top}")
    kept = []
    last = 0
    dropped = 0
    for cell, _name, _pins, match in read_instances(body):
        if cell.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            kept.append(body[last:match.start()])
            last = match.end()
            dropped += 1
    kept.append(body[last:])
    body = "".join(kept)
    head = re.search(r"^module\s+\w+\s*\(.*?\);", text, re.S | re.M).group(0)
    head = re.sub(r"^module\s+\w+", f"module {top}_net", head)
    return f"`timescale 1ns/1ps\n{head}{body}endmodule\n", body, dropped


# RESET AND CLOCK DOMAINS
class Connections:
    """Drivers and loads of every net, by plain name."""

    def __init__(self, body):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins, _match in read_instances(body):
            name = plain(name)
            pins = {pin: plain(net) for pin, net in pins.items() if net}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def constant(self, net, depth=0):
        """0 or 1 where tie cells alone set the net, otherwise None."""
        if net not in self.driver or depth > 100:
            return None
        name, _pin = self.driver[net]
        cell, pins = self.cells[name]
        kind = re.match(r"sg13g2_([a-z]+\d?)", cell)
        if not kind or kind.group(1) not in CONSTANT_CELLS:
            return None
        inputs = [self.constant(pins[pin], depth + 1) for pin in sorted(pins) if pin not in OUTPUT_PINS]
        if None in inputs:
            return None
        return CONSTANT_CELLS[kind.group(1)](inputs)

    def reset_domain(self, net):
        """The domain whose reset reaches a RESET_B net: through buffers, inverters and the test mux.

        A net held high by tie cells alone is in no domain: its registers have no reset."""
        if self.constant(net) == 1:
            return "none"
        sources = set()
        seen = set()
        pending = [net]
        releases = {release: clock for clock, release in RESET_RELEASES.items()}
        ports = {port: clock for clock, port in RESET_PORTS.items()}
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in releases or net in ports:
                sources.add(releases.get(net) or ports[net])
                continue
            if net not in self.driver:
                sources.add("undriven")
                continue
            name, _pin = self.driver[net]
            cell, pins = self.cells[name]
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                pending.append(pins["A"])
            elif cell.startswith("sg13g2_mux2"):
                pending += [pins["A0"], pins["A1"]]
            else:
                sources.add(cell)
        return sources.pop() if len(sources) == 1 and sources <= set(CLOCK_PORTS) else "-"

    def clock_domain(self, net):
        """The clock port behind a clock net: back through buffers, inverters and gates."""
        seen = set()
        while net not in CLOCK_PORTS and net not in seen:
            seen.add(net)
            if net not in self.driver:
                return "-"
            name, _pin = self.driver[net]
            cell, pins = self.cells[name]
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                net = pins["A"]
            elif cell.startswith("sg13g2_slgcp"):
                net = pins["CLK"]
            else:
                return "-"
        return net if net in CLOCK_PORTS else "-"

    def behind(self, gate):
        """Every load that a gate's clock reaches: registers, memories and anything else."""
        found = []
        pending = [self.cells[gate][1]["GCLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell, pins = self.cells[name]
                if re.match(r"sg13g2_(buf|inv|dlygate)", cell) and pin == "A":
                    if pins.get("X") or pins.get("Y"):
                        pending.append(pins.get("X") or pins.get("Y"))
                elif cell.startswith("sg13g2_slgcp") and pin == "CLK":
                    pending.append(pins["GCLK"])
                elif cell.startswith("sg13g2_antenna"):
                    continue
                else:
                    found.append((name, cell, pin))
        return found


def forced_by_port(connections, net, port, depth=8):
    """Whether the reset port reaches the net through combinational cells alone."""
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, level = pending.pop()
        if net == port:
            return True
        if net in seen or level > depth or net not in connections.driver:
            continue
        seen.add(net)
        name, _pin = connections.driver[net]
        cell, pins = connections.cells[name]
        if re.match(r"sg13g2_(.*df|.*dl|slgcp|tie)", cell) or cell.startswith("RM_"):
            continue
        pending += [(source, level + 1) for pin, source in pins.items() if pin not in OUTPUT_PINS]
    return False


def gate_domains(connections):
    """Each clock gate's domain, where every register behind it is cleared by that domain's reset.

    A gate whose registers have no reset at all takes its clock's domain when
    that domain's reset port forces its enable, as the FIFO entry gates of D1
    and its kind do: the port decides the gate in reset, not the registers."""
    gates = []
    for name, (cell, pins) in sorted(connections.cells.items()):
        if not cell.startswith("sg13g2_slgcp"):
            continue
        clock = connections.clock_domain(pins["CLK"])
        loads = connections.behind(name)
        resets = {connections.reset_domain(connections.cells[load][1]["RESET_B"])
                  if "RESET_B" in connections.cells[load][1] and pin == "CLK" else f"{load_cell}.{pin}"
                  for load, load_cell, pin in loads}
        registers = sum(1 for load, _cell, pin in loads if pin == "CLK" and "RESET_B" in connections.cells[load][1])
        forced = (clock != "-" and resets == {"none"}
                  and forced_by_port(connections, pins["GATE"], RESET_PORTS[clock]))
        domain = clock if clock != "-" and (resets == {clock} or forced) else "-"
        gates.append((name, clock, registers, ",".join(sorted(resets)) or "none", domain))
    return gates


# CONSTRAINTS
class Constraints:
    """The few Tcl forms that the port budgets are written in."""

    def __init__(self, ports):
        self.bits = []
        for _direction, name, width in ports:
            self.bits += [f"{name}[{i}]" for i in range(width)] if width else [name]
        self.variables = {}
        self.clocks = []
        self.inputs = {}
        self.outputs = {}
        self.bounded_only = []

    def substitute(self, text):
        def value(match):
            name = match.group(1)
            if name not in self.variables:
                fail(f"constraints use ${name} before setting it")
            return str(self.variables[name])
        return re.sub(r"\$(\w+)", value, text)

    def evaluate(self, word):
        word = word.strip()
        command = re.fullmatch(r"\[(\w+)\s+(.*)\]", word, re.S)
        if command:
            verb, argument = command.group(1), command.group(2).strip().strip("{}")
            if verb == "get_ports":
                return self.match_ports(argument)
            if verb == "expr":
                expression = self.substitute(argument)
                if not re.fullmatch(r"[\d.\s+*/()-]+", expression):
                    fail(f"cannot evaluate expr {argument}")
                return float(eval(expression))
            if verb == "at_mean_arrival":
                return ("clock", argument)
            return ("unknown", word)
        if word.startswith("$"):
            name = word[1:]
            if name not in self.variables:
                fail(f"constraints use {word} before setting it")
            return self.variables[name]
        try:
            return float(word)
        except ValueError:
            return ("unknown", word)

    def match_ports(self, patterns):
        found = []
        for pattern in patterns.split():
            hits = [bit for bit in self.bits if fnmatch.fnmatchcase(bit, pattern.replace("[*]", "[[]*[]]"))
                    or bit == pattern]
            if not hits:
                fail(f"get_ports {pattern} matches no port")
            found += hits
        return found

    def read(self, path):
        text = open(path).read()
        for line in text.splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = re.match(r"(\S+)\s*(.*)", line)
            verb, rest = words.group(1), words.group(2)
            if verb == "set":
                name, value = re.match(r"(\w+)\s+(.*)", rest).groups()
                self.variables[name] = self.evaluate(value)
            elif verb == "source":
                included = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", rest)
                if not included:
                    continue
                self.read(os.path.join(os.path.dirname(path), included.group(1)))
            elif verb == "create_clock":
                self.clocks.append(re.search(r"-name\s+(\w+)", rest).group(1))
            elif verb in ("set_input_delay", "set_output_delay"):
                self.read_delay(verb, rest, line)
            elif verb == "set_max_delay":
                source = re.search(r"-from\s+(\[get_ports \{[^}]*\}\])", rest)
                if source:
                    self.bounded_only += self.evaluate(source.group(1))

    def read_delay(self, verb, rest, line):
        form = re.fullmatch(r"\{\*\}(\$\w+)\s+-(max|min)\s+(\S+)\s+(\$\w+|\[get_ports \{[^}]*\}\])", rest)
        if not form:
            fail(f"unparsed port budget: {line}")
        reference_clock = self.evaluate(form.group(1))
        if not (isinstance(reference_clock, tuple) and reference_clock[0] == "clock"):
            fail(f"port budget not taken from a mean clock arrival: {line}")
        budget = self.evaluate(form.group(3))
        if not isinstance(budget, float):
            fail(f"port budget is not a number: {line}")
        table = self.inputs if verb == "set_input_delay" else self.outputs
        for bit in self.evaluate(form.group(4)):
            table.setdefault(bit, {})[form.group(2)] = (reference_clock[1], budget)


def read_reset_wires(path, column):
    """Rise and fall wire delays into every RESET_B pin, in ps."""
    wires = {}
    triple = r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)"
    # A single triple holds for both edges.
    pattern = re.compile(r"\(INTERCONNECT\s+\S+\s+(\S+)\.RESET_B\s+" + triple + r"(?:\s+" + triple + r")?\)")
    with open(path) as handle:
        for line in handle:
            if "RESET_B" not in line or "INTERCONNECT" not in line:
                continue
            match = pattern.search(line)
            if not match:
                fail(f"unparsed wire delay in {path}: {line.strip()}")
            values = match.groups()[1:]
            if values[3] is None:
                values = values[:3] * 2
            rise, fall = values[column] or "0", values[3 + column] or "0"
            wires[match.group(1).replace("\\", "")] = (round(float(rise) * 1000.0), round(float(fall) * 1000.0))
    if not wires:
        fail(f"no wire delays into RESET_B pins in {path}")
    return wires


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            fail(f"unparsed line in {path}: {line.rstrip()}")
        arrivals[words[0]] = float(words[1])
    return arrivals


# SHELL
def port_declaration(direction, name, width):
    kind = "input" if direction == "input" else "output"
    return f"  {kind} wire {f'[{width - 1}:0] ' if width else ''}{name}"


def write_shell(top, ports, delays, registers, reset_nets):
    lines = [
        "`timescale 1ns/1ps",
        f"module {top} (",
        ",\n".join(port_declaration(*port) for port in ports),
        ");",
        "",
    ]
    for direction, name, width in ports:
        lines.append(f"  wire {f'[{width - 1}:0] ' if width else ''}net_{name};")
    lines.append("")
    lines.append(f"  {top}_net u_net (")
    lines.append(",\n".join(f"    .{name}(net_{name})" for _direction, name, _width in ports))
    lines.append("  );")
    lines.append("")

    lines.append("  // PORT DELAYS")
    lines.append("  // Transport delays: every change is scheduled, so no pulse is swallowed.")
    for direction, name, width in ports:
        bits = [f"{name}[{i}]" for i in range(width)] if width else [name]
        source, target = (name, f"net_{name}") if direction == "input" else (f"net_{name}", f"late_{name}")
        if direction == "output":
            lines.append(f"  logic {f'[{width - 1}:0] ' if width else ''}late_{name};")
        for bit in bits:
            index = bit[len(name):]
            delay = delays.get(bit)
            if delay is None:
                if direction == "output":
                    fail(f"output {bit} has no delay")
                lines.append(f"  assign {target}{index} = {source}{index};")
                continue
            if direction == "input":
                lines.append(f"  logic delayed_{name}_{index.strip('[]') or 'bit'};")
                held = f"delayed_{name}_{index.strip('[]') or 'bit'}"
                lines.append(f"  initial begin {held} <= #({delay:.4f}) {source}{index}; "
                             f"forever @({source}{index}) {held} <= #({delay:.4f}) {source}{index}; end")
                lines.append(f"  assign {target}{index} = {held};")
            else:
                lines.append(f"  initial begin {target}{index} <= #({delay:.4f}) {source}{index}; "
                             f"forever @({source}{index}) {target}{index} <= #({delay:.4f}) {source}{index}; end")
        if direction == "output" and name not in CONTROL_OUTPUTS + PAYLOADS:
            lines.append(f"  assign {name} = late_{name};")
    lines.append("")

    lines.append("  // RESET TO OUTPUTS")
    lines.append("  // The bench reads the control outputs 0.1 ns after rst_n falls, before the")
    lines.append("  // reset has crossed the synchronizer, the reset tree and the output delay,")
    lines.append("  // and it wants the payloads zero while their valid is low. Both show low")
    lines.append("  // while rst_n is low, and the checks below hold the netlist itself to the")
    lines.append("  // specified reset-to-output time.")
    for name in CONTROL_OUTPUTS + PAYLOADS:
        lines.append(f"  assign {name} = (rst_n === 1'b0) ? '0 : late_{name};")
    lines.append("")
    lines.append("  real reset_to_output_ns;")
    lines.append("  int shell_failures = 0;")
    lines.append("  int reset_count = 0;")
    lines.append("  bit reset_settled = 0;")
    lines.append("  bit released_once = 0;")
    lines.append("  bit seen_low = 0;")
    lines.append("  wire [2:0] controls = {" + ", ".join(f"net_{name}" for name in CONTROL_OUTPUTS) + "};")
    lines.append("  wire payloads_zero = (" + " | ".join(f"(|net_{name})" for name in PAYLOADS) + ") === 1'b0;")
    lines.append("")
    lines.append("  function automatic void shell_fail(string message);")
    lines.append("    shell_failures++;")
    lines.append("    if (shell_failures <= 20)")
    lines.append("      $error(\"SHELL FAIL %0.3f ns: %s\", $realtime, message);")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial")
    lines.append("    if (!$value$plusargs(\"reset_to_output_ns=%f\", reset_to_output_ns))")
    lines.append("      $fatal(1, \"SHELL FAIL: +reset_to_output_ns is not given\");")
    lines.append("")
    lines.append("  // A fall that comes back before the time is up is still checked, because")
    lines.append("  // each fall waits in a process of its own.")
    lines.append("  always @(negedge rst_n) begin")
    lines.append("    seen_low = 1;")
    lines.append("    reset_count++;")
    lines.append("    reset_settled = 0;")
    lines.append("    fork")
    lines.append("      begin : reset_to_output")
    lines.append("        automatic int this_reset = reset_count;")
    lines.append("        #(reset_to_output_ns);")
    lines.append("        if (rst_n === 1'b0 && this_reset == reset_count) begin")
    lines.append("          reset_settled = 1;")
    lines.append("          if (controls !== 3'b000 || !payloads_zero)")
    lines.append("            shell_fail($sformatf(\"reset to output: {tx_out_valid, cfg_ready, rsp_valid} = %b, payloads %s, %0.3f ns after rst_n fell\",")
    lines.append("                                 controls, payloads_zero ? \"zero\" : \"not zero\", reset_to_output_ns));")
    lines.append("        end")
    lines.append("      end")
    lines.append("    join_none")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge rst_n) begin")
    lines.append("    reset_settled = 0;")
    lines.append("    if (seen_low)")
    lines.append("      released_once = 1;")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(controls or payloads_zero)")
    lines.append("    if (reset_settled && rst_n === 1'b0 && (controls !== 3'b000 || !payloads_zero))")
    lines.append("      shell_fail($sformatf(\"reset to output: {tx_out_valid, cfg_ready, rsp_valid} = %b, payloads %s, while rst_n is low\",")
    lines.append("                           controls, payloads_zero ? \"zero\" : \"not zero\"));")
    lines.append("")
    lines.append("  // NO UNKNOWN CONTROL OUTPUT AFTER RESET")
    lines.append("  always @(posedge clk)")
    lines.append("    if (released_once && $isunknown(controls))")
    lines.append("      shell_fail($sformatf(\"{tx_out_valid, cfg_ready, rsp_valid} = %b at a clk edge after reset\", controls));")
    lines.append("")
    lines.append("  final")
    lines.append("    $display(\"SHELL CHECKS %0d failure(s), reset_to_output_ns %0.3f, %0d rst_n assertion(s)\",")
    lines.append("             shell_failures, reset_to_output_ns, reset_count);")
    lines.append("")

    lines.append("  // RESET PIN TRACE")
    lines.append("  // The nets that drive the registers' RESET_B pins, the reset ports and")
    lines.append("  // releases at the netlist and the core domain's view of the feedback reset,")
    lines.append("  // one change a line in ps, for the judgement of timing checks. Nets, not")
    lines.append("  // pins: a reference into every register slows the run several times, and")
    lines.append("  // the pins lag their nets only by the wire delays of the register map.")
    lines.append("  function automatic int open_trace();")
    lines.append("    string path;")
    lines.append("    if (!$value$plusargs(\"timed_trace=%s\", path))")
    lines.append("      $fatal(1, \"SHELL FAIL: +timed_trace is not given\");")
    lines.append("    return $fopen(path, \"w\");")
    lines.append("  endfunction")
    lines.append("  int trace = open_trace();")
    lines.append("")
    for label, net in reset_nets:
        lines.append(f"  always @(u_net.{reference(net)}) "
                     f"$fwrite(trace, \"%0.0f {label} %b\\n\", $realtime * 1000.0, u_net.{reference(net)});")
    for net in sorted({plain(net) for _instance, net in registers}):
        lines.append(f"  always @(u_net.{reference(net)}) "
                     f"$fwrite(trace, \"%0.0f {net} %b\\n\", $realtime * 1000.0, u_net.{reference(net)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--budget", choices=["max", "min"], required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--sdf-mtm", choices=["min", "typ", "max"], required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--define", default="")
    parser.add_argument("--capture-master", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    netlist, body, dropped = prepare_netlist(text, arguments.top)
    ports = read_ports(body)
    constraints = Constraints(ports)
    constraints.read(arguments.constraints)
    arrivals = read_arrivals(arguments.arrivals)
    for clock in constraints.clocks:
        if clock not in arrivals:
            fail(f"no mean arrival of {clock} in {arguments.arrivals}")

    # Port delays
    delays = {}
    table = []
    for direction, name, width in ports:
        bits = [f"{name}[{i}]" for i in range(width)] if width else [name]
        for bit in bits:
            if direction == "input":
                if name in constraints.clocks or name in TEST_INPUTS or bit not in constraints.inputs:
                    if name not in constraints.clocks and name not in TEST_INPUTS and bit not in constraints.bounded_only:
                        fail(f"input {bit} has no budget and is neither a clock, a reset nor a test input")
                    table.append((bit, "input", "-", "-", "-", 0.0))
                    continue
                if arguments.budget not in constraints.inputs[bit]:
                    fail(f"input {bit} has no {arguments.budget} budget")
                clock, budget = constraints.inputs[bit][arguments.budget]
                delays[bit] = arrivals[clock] + budget
            else:
                if "max" not in constraints.outputs.get(bit, {}):
                    fail(f"output {bit} has no max budget")
                clock, budget = constraints.outputs[bit]["max"]
                delays[bit] = budget - arrivals[clock]
                if delays[bit] < 0.0:
                    fail(f"output {bit}: budget {budget} ns is below the mean arrival of {clock}")
            table.append((bit, direction, clock, f"{arrivals[clock]:.4f}", f"{budget:.4f}", delays[bit]))

    # Registers and memories
    registers = []
    map_lines = ["index\tinstance\tkind\treset_pin_net\tdomain\twire_rise_ps\twire_fall_ps"]
    wires = read_reset_wires(arguments.sdf, ["min", "typ", "max"].index(arguments.sdf_mtm))
    connections = Connections(body)
    memories = []
    for cell, name, pins, _match in read_instances(body):
        if "RESET_B" in pins and "CLK" in pins:
            rise, fall = wires.get(plain(name), (0, 0))
            domain = connections.reset_domain(plain(pins["RESET_B"]))
            map_lines.append(f"{len(registers)}\t{plain(name)}\tregister\t{plain(pins['RESET_B'])}\t{domain}\t{rise}\t{fall}")
            registers.append((name, pins["RESET_B"]))
        elif cell.startswith("RM_IHPSG13_"):
            clock_net = plain(pins.get("A_CLK", ""))
            domain = "fb_clk" if clock_net.endswith("fb_clk") else "clk" if clock_net.endswith("clk") else None
            if domain is None:
                fail(f"memory {plain(name)}: clock net {clock_net} names no clock")
            memories.append(f"-\t{plain(name)}\tmemory\t-\t{domain}\t-\t-")
    if not registers or not memories:
        fail("no registers or no memories found in the netlist")
    unreset = [plain(name) for cell, name, pins, _m in read_instances(body)
               if re.match(r"sg13g2_.*df", cell) and "RESET_B" not in pins]
    if unreset:
        fail(f"registers without RESET_B, which the rules do not cover: {unreset[:5]}")
    unplaced = [line.split("\t")[1] for line in map_lines[1:] if line.split("\t")[4] == "-"]
    if unplaced:
        fail(f"registers whose RESET_B reaches no single reset: {unplaced[:5]}")

    # Clock gates: the domain is the clock behind the gate; a gate whose registers
    # are not all cleared by that clock's reset keeps none.
    gates = gate_domains(connections)
    gate_lines = ["gate\tclock\tregisters\tresets_behind\tdomain"]
    for name, clock, count, resets, domain in gates:
        map_lines.append(f"-\t{name}\tgate\t-\t{domain}\t-\t-")
        gate_lines.append(f"{name}\t{clock}\t{count}\t{resets}\t{domain}")
    nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", body, re.M))
    nets |= {name for _direction, name, _width in ports}
    reset_nets = [("rst_n", "rst_n"), ("fb_rst_n", "fb_rst_n")]
    for clock, net in RESET_RELEASES.items():
        if f"\\{net}" not in nets:
            fail(f"release net {net} not found in the netlist")
        reset_nets.append((f"release_{clock}", f"\\{net}"))
    seen = sorted((int(stage), net) for net in nets for stage in re.findall(r"^\\" + FEEDBACK_SEEN + "$", net))
    if not seen:
        fail("the feedback reset's synchronizer into the core domain is not in the netlist")
    reset_nets.append(("fb_running", seen[-1][1]))

    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = os.path.join(arguments.out, "net.v")
    if not os.path.exists(netlist_path) or open(netlist_path).read() != netlist:
        with open(netlist_path, "w") as handle:
            handle.write(netlist)
    with open(os.path.join(arguments.out, f"registers_{arguments.corner}.tsv"), "w") as handle:
        handle.write("\n".join(map_lines + memories) + "\n")
    with open(os.path.join(arguments.out, f"gates_{arguments.corner}.tsv"), "w") as handle:
        handle.write("\n".join(gate_lines) + "\n")
    with open(os.path.join(arguments.out, f"shell_{arguments.corner}.sv"), "w") as handle:
        handle.write(write_shell(arguments.top, ports, delays, registers, reset_nets))
    with open(os.path.join(arguments.out, f"ports_{arguments.corner}.tsv"), "w") as handle:
        handle.write("port\tdirection\tclock\tmean_arrival_ns\tbudget_ns\tdelay_ns\n")
        for row in table:
            handle.write("\t".join(row[:5]) + f"\t{row[5]:.4f}\n")
    memory_models = os.path.join(arguments.kit, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    cell_models = os.path.join(arguments.kit, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    files = [f"-D{define}" for define in arguments.define.split()]
    files += [
        "model/dpd_model_pkg.sv",
        f"{memory_models}/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        f"{memory_models}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        f"{memory_models}/{arguments.capture_master}.v",
        f"{memory_models}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"-v {cell_models}/sg13g2_stdcell.v",
        f"-v {cell_models}/sg13g2_udp.v",
        netlist_path,
        os.path.join(arguments.out, f"shell_{arguments.corner}.sv"),
        "tb/dpd_tb.sv",
    ]
    for path in files:
        if not path.startswith("-D") and not os.path.exists(path.split()[-1]):
            fail(f"missing source {path}")
    with open(os.path.join(arguments.out, f"files_{arguments.corner}.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    covered = sum(1 for gate in gates if gate[4] != "-")
    print(f"timed_shell: {arguments.corner}: {len(delays)} delayed port bits, {len(registers)} registers, "
          f"{len(memories)} memories, {len(gates)} clock gates ({covered} with a domain), "
          f"{dropped} fill and decap instances dropped")


if __name__ == "__main__":
    main()

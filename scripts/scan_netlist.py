# Flat netlist reader and scan chain tracer

import re
from pathlib import Path

SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
# Cells that pass a scan path on, with their input, output and inversion
PASSING = {r"sg13g2_buf_\d+": ("A", "X", 0), r"sg13g2_dlygate4sd\d_1": ("A", "X", 0), r"sg13g2_inv_\d+": ("A", "Y", 1)}


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def net_key(text):
    """One name for a net: escaped names keep their backslash and lose the closing space."""
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return "\\" + name + re.sub(r"\s+", "", rest)
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.aliases = []
        self.ports = {}
        self._read()
        self.loads = {}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                self.loads.setdefault(net, []).append((inst, pin))

    def _read(self):
        text = self.text
        modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{self.path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        statement = re.compile(r"(?:\\\S+\s|[^;\\])+;", re.S)
        body_start = text.index(";", text.index("module")) + 1
        for match in statement.finditer(text, body_start):
            item = match.group(0)[:-1].strip()
            item = re.sub(r"//[^\n]*", "", item).strip()
            if not item or item.startswith("endmodule"):
                continue
            word = item.split()[0]
            if word in ("input", "output", "inout"):
                found = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)", item, re.S)
                direction, high, low, names = found.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        self.ports[net_key(name)] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if word in ("wire", "supply0", "supply1", "tri"):
                continue
            if word == "assign":
                left, right = item[len("assign"):].split("=", 1)
                self.aliases.append((net_key(left), net_key(right)))
                continue
            found = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", item, re.S)
            if not found:
                raise ValueError(f"{self.path}: cannot read the statement '{item[:120]}'")
            master, name, connections = found.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = re.findall(r"\\\S+\s*(?:\[\d+\])?|[^\s,{}]+", net)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net_key(bit)
                elif net:
                    pins[pin] = net_key(net)
            self.instances[net_key(name)] = Instance(master, net_key(name), pins, match.start(), match.end())

    def drivers(self, outputs):
        """{net: [drivers]} of every net with more than one driver; outputs gives each master's output pins."""
        found = {}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs.get(inst.master, ()):
                    found.setdefault(net, []).append(f"{inst.name}/{pin}")
        for left, right in self.aliases:
            found.setdefault(left, []).append(f"assign from {right}")
        for net, direction in self.ports.items():
            if direction == "input":
                found.setdefault(net, []).append("input port")
        return {net: names for net, names in found.items() if len(names) > 1}

    def reach(self, net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters.

        Returns a list of (kind, target, inversion), kind being "flop" or "port".
        """
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                found.append(("port", net, inversion))
            for left, right in self.aliases:
                if right == net:
                    pending.append((left, inversion))
            for inst, pin in self.loads.get(net, []):
                if inst.master in SCAN_FLOPS and pin == "SCD":
                    found.append(("flop", inst, inversion))
                    continue
                for pattern, (input_pin, output_pin, inverts) in PASSING.items():
                    if re.fullmatch(pattern, inst.master) and pin == input_pin and output_pin in inst.pins:
                        pending.append((inst.pins[output_pin], inversion ^ inverts))
        return found

    def trace(self, chains, in_port="scan_in", out_port="scan_out"):
        """Follow each chain from its scan input. Returns one dict a chain."""
        results = []
        for chain in range(chains):
            flops = []
            problem = None
            end_inversion = 0
            net = f"{in_port}[{chain}]"
            if net not in self.ports:
                problem = f"no port {net}"
            inversion = 0
            inverting = 0
            while problem is None:
                targets = self.reach(net)
                flop_targets = [target for target in targets if target[0] == "flop"]
                port_targets = [target for target in targets if target[0] == "port" and target[1].startswith(out_port + "[")]
                if len(flop_targets) + len(port_targets) > 1:
                    names = [target[1].name if target[0] == "flop" else target[1] for target in flop_targets + port_targets]
                    where = flops[-1].name if flops else net
                    problem = f"forks after {where} into {', '.join(names[:4])}"
                elif port_targets:
                    port = port_targets[0][1]
                    end_inversion = inversion ^ port_targets[0][2]
                    inverting += port_targets[0][2]
                    if port != f"{out_port}[{chain}]":
                        problem = f"ends at {port}"
                    break
                elif not flop_targets:
                    where = flops[-1].name if flops else net
                    problem = f"stops after {len(flops)} flip-flops: nothing scan-related follows {where}"
                else:
                    flop = flop_targets[0][1]
                    if flop in flops:
                        problem = f"loops back to {flop.name}"
                        break
                    inversion ^= flop_targets[0][2]
                    inverting += flop_targets[0][2]
                    flops.append(flop)
                    if "Q" not in flop.pins:
                        problem = f"{flop.name} has no net on Q"
                    else:
                        net = flop.pins["Q"]
            results.append({"chain": chain, "flops": flops, "problem": problem, "inversion": end_inversion,
                            "inverting_links": inverting})
        return results

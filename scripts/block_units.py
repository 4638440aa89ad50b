"""Units of the block and the netlist readers that the power and register reports share: LEF masters, DEF
components and nets, the synthesized Verilog netlist, the clock tree and the attribution of flat cells to a
unit by connectivity."""

import collections
import glob
import gzip
import os
import re

LANES = 4
UNITS = ["u_quad_in", "u_scoreboard", "u_issue", "u_plane_in", "u_plane_store", "u_regs", "u_apb_bridge",
         "u_crossbar", "arbitration[*]"]
for _lane in range(LANES):
    UNITS += [f"lane_slice[{_lane}].u_lane.u_fma", f"lane_slice[{_lane}].u_lane (own)"]
CLOCK_TREE = "clock tree"
MEMORIES = "memories"
OTHER = "top/other"
UNITS += [CLOCK_TREE, MEMORIES, OTHER]

# top-level instances outside the units, counted as top/other
TOP_INSTANCES = ("u_core_reset", "u_apb_reset", "u_core_reset_pclk")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(name):
    """Unit of an instance from its RTL path, or None for a flat name that synthesis or layout made up."""
    if name.startswith("scan_lockup_"):
        return OTHER
    match = re.match(r"lane_slice\[(\d+)\]\.u_lane\.(u_fma\.)?", name)
    if match:
        return f"lane_slice[{match.group(1)}].u_lane.u_fma" if match.group(2) else \
            f"lane_slice[{match.group(1)}].u_lane (own)"
    if name.startswith("arbitration["):
        return "arbitration[*]"
    top = re.split(r"[.$]", name, maxsplit=1)[0]
    if top in UNITS:
        return top
    if top in TOP_INSTANCES or "$" in name:
        return OTHER
    return None


def read_lef(paths):
    """Class, size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def platform_lef(platform, macros=("fakeram_256x128", "fakeram_256x64")):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
    missing = [path for path in paths if not os.path.exists(path)]
    if len(paths) <= len(macros) or missing:
        raise SystemExit(f"error: cell or macro LEF missing under {platform}: {missing or 'no cell LEF'}")
    return paths, read_lef(paths)


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


class Netlist:
    """Instances (name to master) and nets (driver and loads) of a DEF or Verilog netlist. Ports are pins of
    the instance PIN; escapes are dropped from names, as sign-off's power table drops them."""

    def __init__(self, masters):
        self.masters = masters
        self.instances = {}
        self.port_direction = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.port_direction.get(pin) == "INPUT" else "INPUT"
        pins = self.masters[self.instances[instance]]["pins"]
        return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin), "INPUT")

    def connect(self, net, instance, pin):
        self.pin_net[(instance, pin)] = net
        if self.direction(instance, pin) == "OUTPUT":
            if net in self.driver:
                raise ValueError(f"net {net} has two drivers: {self.driver[net]} and {(instance, pin)}")
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def check_masters(self, source):
        unknown = sorted({master for master in self.instances.values() if master not in self.masters})
        if unknown:
            raise SystemExit(f"error: {source} uses {len(unknown)} cells that no LEF holds, such as "
                             f"{', '.join(unknown[:4])}")

    def outputs(self, instance):
        pins = self.masters[self.instances[instance]]["pins"]
        return [self.pin_net[(instance, pin)] for pin, direction in pins.items()
                if direction == "OUTPUT" and (instance, pin) in self.pin_net]

    def inputs(self, instance):
        pins = self.masters[self.instances[instance]]["pins"]
        return [self.pin_net[(instance, pin)] for pin, direction in pins.items()
                if direction != "OUTPUT" and (instance, pin) in self.pin_net]


def read_def(path, masters):
    """Components, pins and net connections of a DEF file; routing is skipped."""
    netlist = Netlist(masters)
    section = None
    connections = []
    port = None
    listing = False
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            stripped = line.strip().replace("\\", "")
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                netlist.instances[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    netlist.port_direction[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    connections.append((words[1], []))
                    stripped = stripped.split(None, 2)[2] if len(words) > 2 else ""
                    listing = True
                elif not stripped.startswith("("):
                    listing = False
                if listing:
                    cut = re.search(r"(^|\s)[+;]", stripped)
                    if cut:
                        stripped = stripped[:cut.start()]
                        listing = False
                    connections[-1][1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped))
    if not netlist.instances or not connections:
        raise SystemExit(f"error: {path} has no COMPONENTS or no NETS section")
    netlist.check_masters(path)
    for name, pins in connections:
        for instance, pin in pins:
            if instance != "PIN" and instance not in netlist.instances:
                raise SystemExit(f"error: net {name} of {path} connects {instance}, which is no component")
            netlist.connect(name, instance, pin)
    return netlist


def read_verilog(path, masters):
    """Cell instances of a flat structural Verilog netlist; bus connections are split into bits, MSB first."""
    netlist = Netlist(masters)
    text = open(path).read()
    module = re.search(r"^module\s+\S+?\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"error: no module in {path}")
    body = module.group(2)
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.port_direction[f"{name}[{bit}]"] = direction.upper()
            else:
                netlist.port_direction[name] = direction.upper()
    connections = []
    for master, name, pins in re.findall(r"^  (\S+) (\\\S+|\S+)\s*\((.*?)\n  \);", body, re.S | re.M):
        if master in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        netlist.instances[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections.append((bit, name, f"{pin}[{len(bits) - 1 - index}]"))
            elif net:
                connections.append((net.lstrip("\\"), name, pin))
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit(f"error: {path} has assign statements, which this reader does not follow")
    netlist.check_masters(path)
    for port, direction in netlist.port_direction.items():
        netlist.connect(port, "PIN", port)
    for net, instance, pin in connections:
        netlist.connect(net, instance, pin)
    return netlist


def clock_tree(netlist, roots=("clk", "pclk")):
    """Cells of the clock networks from the clock ports down to register and macro clock pins. Returns the
    tree's cells and, for each register, its root port and whether a clock gate is on its way."""
    tree = set()
    sinks = {}
    for root in roots:
        net = netlist.pin_net.get(("PIN", root))
        if net is None:
            raise SystemExit(f"error: no net on clock port {root}")
        queue = collections.deque([(net, False)])
        seen = {net}
        while queue:
            net, gated = queue.popleft()
            for instance, pin in netlist.loads.get(net, []):
                if instance == "PIN":
                    continue
                master = netlist.instances[instance]
                kind = netlist.masters[master]["class"]
                if SEQUENTIAL.match(master) or kind.startswith("BLOCK"):
                    sinks[instance] = (root, gated)
                    continue
                if CLOCK_GATE.match(master) and pin != "CLK":
                    continue
                tree.add(instance)
                for output in netlist.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, gated or bool(CLOCK_GATE.match(master))))
    return tree, sinks


class Attribution:
    """Unit of every cell: by RTL name where it has one, else from the registers that its output cone reaches
    first (majority by count), with ties and cones that reach no register settled by its input cone."""

    def __init__(self, netlist, clock_cells):
        self.netlist = netlist
        self.clock_cells = clock_cells
        self.unit = {}
        self.how = {}
        self.anchor = {}
        for instance, master in netlist.instances.items():
            kind = netlist.masters[master]["class"]
            named = unit_of(instance)
            if PHYSICAL.match(master) or "WELLTAP" in kind or "ENDCAP" in kind:
                self.unit[instance], self.how[instance] = None, "physical"
                continue
            if kind.startswith("BLOCK"):
                self.unit[instance], self.how[instance] = MEMORIES, "macro"
                self.anchor[instance] = named
            elif instance in clock_cells:
                self.unit[instance], self.how[instance] = CLOCK_TREE, "clock"
                if named:
                    self.anchor[instance] = named
            elif named:
                self.unit[instance], self.how[instance] = named, "name"
                if SEQUENTIAL.match(master) and named != OTHER:
                    self.anchor[instance] = named
        self.stops = {instance for instance, master in netlist.instances.items()
                      if SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or instance in clock_cells
                      or netlist.masters[master]["class"].startswith("BLOCK")}

    def cone(self, instance, forward):
        """Units of the anchors first reached from a cell, counted once each, level by level."""
        netlist = self.netlist
        seen = {instance}
        frontier = [instance]
        while frontier:
            found = collections.Counter()
            following = []
            for cell in frontier:
                nets = netlist.outputs(cell) if forward else netlist.inputs(cell)
                for net in nets:
                    ends = netlist.loads.get(net, []) if forward else [netlist.driver.get(net, ("PIN", None))]
                    for other, _ in ends:
                        if other == "PIN" or other in seen:
                            continue
                        seen.add(other)
                        if other in self.anchor:
                            found[self.anchor[other]] += 1
                        elif other not in self.stops:
                            following.append(other)
            if found:
                return found
            frontier = following
        return collections.Counter()

    def settle(self):
        for instance in self.netlist.instances:
            if instance in self.unit:
                continue
            ahead = self.cone(instance, True)
            best = ahead.most_common()
            tied = [unit for unit, count in best if count == best[0][1]] if best else []
            if len(tied) == 1:
                self.unit[instance], self.how[instance] = tied[0], "output cone"
                continue
            behind = self.cone(instance, False)
            best = behind.most_common()
            if len(best) > 1 and best[0][1] == best[1][1] and tied:
                best = collections.Counter({unit: behind[unit] for unit in tied if behind[unit]}).most_common()
            if best and (len(best) == 1 or best[0][1] > best[1][1]):
                self.unit[instance] = best[0][0]
                self.how[instance] = "input cone, tie" if tied else "input cone"
            else:
                self.unit[instance], self.how[instance] = None, "unattributed"
        return self

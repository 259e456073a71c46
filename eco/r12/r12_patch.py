# Functional netlist patch

import argparse
import glob
import gzip
import json
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of the start database (odb)")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL (odb)")
parser.add_argument("--start", required=True, help="routed start database")
parser.add_argument("--output", required=True, help="patched database")
parser.add_argument("--liberty", required=True, help="Liberty files of the cells, a glob")
parser.add_argument("--changed", required=True, help="registers whose next state changed, from r12_equiv.sh")
parser.add_argument("--report", required=True, help="JSON list of what was added, removed and reconnected")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def function_key(master):
    name = master.getName()
    match = re.match(r"^([A-Za-z0-9]+?)x(?:p?\d+)(?:p\d+)?f?_ASAP7_75t_\w+$", name)
    return match.group(1) if match else name


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("DFF", "SDF", "ASYNC")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TIEHI"):
        return "one"
    if name.startswith("TIELO"):
        return "zero"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


WIDEST = 16


def read_functions(pattern):
    """Output functions of the library cells, as Python expressions on integers."""
    functions = {}
    for path in glob.glob(pattern):
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        for block_text in text.split("cell (")[1:]:
            name = block_text.split(")", 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin \((\w+)\)\s*\{[^{}]*?function : "([^"]+)"', block_text):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(name, pin)] = compile(expression, name, "eval")
    return functions


CUT_WIDEST = 14
CUT_CONE = 200
CUT_DEPTH = 6
CUT_CANDIDATES = 400
CUT_STOPS = (WIDEST, 4, 0)


def cut_truth(netlist, net, order):
    """Truth table of a net over the nets whose signatures are in order, or None if the cone
    reaches any other leaf."""
    size = 1 << len(order)
    mask = (1 << size) - 1
    values = {}
    stack = [net]
    steps = 0
    while stack:
        top = stack[-1]
        if top.getId() in values:
            stack.pop()
            continue
        steps += 1
        if steps > 4 * CUT_CONE:
            return None
        value = netlist.memo.get(top.getId())
        if value in order and not (top.getId() == net.getId() and netlist.reference is not None):
            half = 1 << order.index(value)
            pattern = ((1 << half) - 1) << half
            width = 2 * half
            while width < size:
                pattern |= pattern << width
                width *= 2
            values[top.getId()] = pattern
            stack.pop()
            continue
        leaf = netlist.leaf(top)
        if leaf is not None:
            if leaf == ("constant", "one"):
                values[top.getId()] = mask
            elif leaf == ("constant", "zero"):
                values[top.getId()] = 0
            else:
                return None
            stack.pop()
            continue
        inst, pins = netlist.inputs(top)
        pending = [t.getNet() for t in pins if t.getNet() is not None and t.getNet().getId() not in values]
        if pending:
            stack.extend(pending)
            continue
        inputs = {t.getMTerm().getName(): values[t.getNet().getId()] if t.getNet() else 0 for t in pins}
        function = FUNCTIONS[(inst.getMaster().getName(), driver(top).getMTerm().getName())]
        values[top.getId()] = eval(function, {}, inputs) & mask
        stack.pop()
    return values[net.getId()]


class Netlist:
    """Signature of every net: leaves are ports and register, clock gate and macro outputs.

    Gates of the new netlist take the signature of an old net when their structure matches
    it, or when both have the same support of at most WIDEST leaves and the same truth table
    over it, so that logic that was only synthesized anew is matched to the old logic.
    """

    def __init__(self, block, ids, reference=None):
        self.block = block
        self.ids = ids
        self.reference = reference
        self.memo = {}
        self.support = {}
        self.tables = {}
        self.by_support = defaultdict(list)

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def leaf(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        iterm = driver(net)
        if iterm is None:
            return ("undriven", net.getName())
        inst = iterm.getInst()
        role = kind(inst.getMaster())
        if role in ("flop", "gate", "macro"):
            return ("state", inst.getName(), iterm.getMTerm().getName())
        if role in ("one", "zero"):
            return ("constant", role)
        return None

    def inputs(self, net):
        inst = driver(net).getInst()
        return inst, [t for t in signal_iterms(inst) if t.isInputSignal()]

    def truth(self, net, order):
        """Truth table of a net over the leaves in order, as an integer of 2**len(order) bits."""
        size = 1 << len(order)
        mask = (1 << size) - 1
        cache = self.tables.setdefault(order, {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top.getId() in cache:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf == ("constant", "one"):
                    cache[top.getId()] = mask
                elif leaf[0] in ("constant", "undriven"):
                    cache[top.getId()] = 0
                else:
                    half = 1 << order.index(self.ids[leaf])
                    pattern = ((1 << half) - 1) << half
                    width = 2 * half
                    while width < size:
                        pattern |= pattern << width
                        width *= 2
                    cache[top.getId()] = pattern
                stack.pop()
                continue
            inst, pins = self.inputs(top)
            pending = [t.getNet() for t in pins if t.getNet() is not None and t.getNet().getId() not in cache]
            if pending:
                stack.extend(pending)
                continue
            values = {t.getMTerm().getName(): cache[t.getNet().getId()] if t.getNet() else 0 for t in pins}
            function = FUNCTIONS[(inst.getMaster().getName(), driver(top).getMTerm().getName())]
            cache[top.getId()] = eval(function, {}, values) & mask
            stack.pop()
        return cache[net.getId()]

    def signature(self, net):
        if net.getId() in self.memo:
            return self.memo[net.getId()]
        stack = [net]
        while stack:
            top = stack[-1]
            if top.getId() in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                value = self.intern(leaf)
                self.memo[top.getId()] = value
                self.support[top.getId()] = frozenset() if leaf[0] in ("constant", "undriven") else frozenset([value])
                stack.pop()
                continue
            inst, pins = self.inputs(top)
            pending = [t.getNet() for t in pins if t.getNet() is not None and t.getNet().getId() not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = tuple((t.getMTerm().getName(), self.memo[t.getNet().getId()] if t.getNet() else -1) for t in pins)
            support = frozenset()
            for t in pins:
                part = self.support.get(t.getNet().getId()) if t.getNet() else frozenset()
                support = None if part is None or support is None else support | part
            if support is not None and len(support) > WIDEST:
                support = None
            self.support[top.getId()] = support
            if kind(inst.getMaster()) == "buffer":
                self.memo[top.getId()] = values[0][1]
            else:
                key = (function_key(inst.getMaster()), driver(top).getMTerm().getName(), values)
                self.memo[top.getId()] = self.match(top, key, support)
            stack.pop()
        return self.memo[net.getId()]

    def match(self, net, key, support):
        if self.reference is None:
            value = self.intern(key)
            if support is not None:
                self.by_support[support].append(net)
            return value
        if key in self.ids:
            return self.ids[key]
        if support:
            order = tuple(sorted(support))
            table = self.truth(net, order)
            for other in self.reference.by_support.get(support, []):
                if self.reference.truth(other, order) == table:
                    self.matched += 1
                    return self.reference.memo[other.getId()]
        for stop in CUT_STOPS:
            found = self.match_cut(net, stop)
            if found is not None:
                self.cut_matched += 1
                return found
        return self.intern(key)

    def match_cut(self, net, stop):
        """Match a net by its function over a cut of leaves and of nets that already match old
        ones, taking a matched net into the cut when its support is wider than stop leaves."""
        known = self.reference.nets_by_id
        cut = set()
        wide = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top.getId() in seen:
                continue
            seen.add(top.getId())
            inner = top.getId() == net.getId()
            value = None if inner else self.memo.get(top.getId())
            leaf = None if inner else self.leaf(top)
            if leaf is not None and leaf[0] in ("constant", "undriven"):
                pass
            elif leaf is not None:
                if value not in known:
                    return None
                cut.add(value)
            elif not inner and value in known and (self.support.get(top.getId()) is None
                                                   or len(self.support[top.getId()]) > stop):
                cut.add(value)
                wide.add(value)
            else:
                _, pins = self.inputs(top)
                stack.extend(t.getNet() for t in pins if t.getNet() is not None)
            if len(cut) > CUT_WIDEST or len(seen) > CUT_CONE:
                return None
        if not cut:
            return None
        order = tuple(sorted(cut))
        table = cut_truth(self, net, order)
        if table is None:
            return None
        for candidate in self.reference.fanout_nets(tuple(sorted(wide)) if wide else order):
            if cut_truth(self.reference, candidate, order) == table:
                return self.reference.memo[candidate.getId()]
        return None

    def fanout_nets(self, order):
        """Old nets a few gates after any net of the cut."""
        result = []
        seen = set()
        frontier = [n for value in order for n in self.nets_by_id.get(value, [])]
        for depth in range(CUT_DEPTH):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if kind(inst.getMaster()) in ("flop", "gate", "macro"):
                        continue
                    for out in signal_iterms(inst):
                        if out.isOutputSignal() and out.getNet() is not None and out.getNet().getId() not in seen:
                            seen.add(out.getNet().getId())
                            following.append(out.getNet())
            result.extend(following)
            frontier = following
            if len(result) > CUT_CANDIDATES:
                break
        return result[:CUT_CANDIDATES]

    def sinks(self):
        """Inputs of registers, clock gates and macros, and output ports, with their signatures."""
        result = {}
        for inst in self.block.getInsts():
            if kind(inst.getMaster()) not in ("flop", "gate", "macro"):
                continue
            for iterm in signal_iterms(inst):
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    result[(inst.getName(), iterm.getMTerm().getName())] = self.signature(iterm.getNet())
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
                result[("port", bterm.getName())] = self.signature(bterm.getNet())
        return result


print("r12_patch: reading the netlists")
FUNCTIONS = read_functions(args.liberty)
old_db, old_block = load(args.old)
new_db, new_block = load(args.new)
start_db, block = load(args.start)
ids = {}
old = Netlist(old_block, ids)
for net in old_block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        old.signature(net)
old.nets_by_id = defaultdict(list)
for net in old_block.getNets():
    if net.getId() in old.memo:
        old.nets_by_id[old.memo[net.getId()]].append(net)
new = Netlist(new_block, ids, old)
new.matched = 0
new.cut_matched = 0

old_sinks = old.sinks()
new_sinks = new.sinks()
print(f"r12_patch: {len(old_sinks)} sinks in the old netlist, {len(new_sinks)} in the new one, {new.matched} new nets matched by function over leaves, {new.cut_matched} over cuts")

# Anchor each old signature on the net that its source drives
anchors = defaultdict(list)
for net in old_block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    value = old.signature(net)
    leaf = old.leaf(net)
    if leaf is not None:
        anchors[value].append(leaf)
        continue
    iterm = driver(net)
    if kind(iterm.getInst().getMaster()) != "buffer":
        anchors[value].append(("logic", iterm.getInst().getName(), iterm.getMTerm().getName()))

old_flops = {inst.getName() for inst in old_block.getInsts() if kind(inst.getMaster()) == "flop"}
new_flops = {inst.getName(): inst for inst in new_block.getInsts() if kind(inst.getMaster()) == "flop"}
added_flops = sorted(set(new_flops) - old_flops)
removed_flops = sorted(old_flops - set(new_flops))
# Keep the data input of every register whose next state the equivalence proof keeps
proven_kept = 0
changed_registers = {line.strip() for line in open(args.changed) if line.strip()}


def register_name(name):
    return name.replace("\\", "").replace("/", ".")


changed = []
for key, value in sorted(new_sinks.items()):
    if key not in old_sinks or old_sinks[key] == value:
        continue
    inst = new_block.findInst(key[0]) if key[0] != "port" else None
    if inst is not None and kind(inst.getMaster()) == "flop" and key[1] == "D" \
            and register_name(key[0]) not in changed_registers:
        proven_kept += 1
        continue
    changed.append(key)
print(f"r12_patch: {proven_kept} register inputs differ in structure only, as the equivalence proof shows, and stay")
print(f"r12_patch: {len(added_flops)} registers added, {len(removed_flops)} removed, {len(changed)} register, gate or port inputs changed")

report = {"added_cells": [], "removed_cells": [], "reconnected": [], "scan": [], "clock": []}
scan_en = block.findBTerm("scan_en").getNet()
units = block.getDbUnitsPerMicron()
created = {}
net_count = [0]


def new_net():
    net_count[0] += 1
    return odb.dbNet_create(block, f"r12_net_{net_count[0]}")


def db_master(name):
    master = start_db.findMaster(name)
    if master is None:
        sys.exit(f"r12_patch: master {name} is not in the start database")
    return master


def anchor_net(anchor):
    if anchor[0] == "port":
        bterm = block.findBTerm(anchor[1])
        return bterm.getNet() if bterm is not None else None
    inst = block.findInst(anchor[1])
    if inst is None:
        return None
    iterm = inst.findITerm(anchor[2])
    return iterm.getNet() if iterm is not None else None


net_value = {}


def anchored_net(value):
    """A net of the start database that carries the old signature, or None."""
    for anchor in anchors.get(value, []):
        if anchor[0] in ("port", "state", "logic"):
            net = anchor_net(anchor)
            if net is not None:
                net_value[net.getId()] = value
                return net
    return None


def place_name(name):
    head, _, leaf = name.rpartition("/")
    return f"{head}/r12{leaf}" if head else f"r12{leaf}"


def create_copy(inst):
    """Copy a cell of the new netlist into the start database, flops under their own names."""
    name = inst.getName()
    if name in created:
        return created[name]
    master = inst.getMaster()
    if kind(master) == "flop":
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|R)$", master.getName())
        if not match:
            sys.exit(f"r12_patch: new register {name} is a {master.getName()}, which has no scan twin")
        copy = odb.dbInst_create(block, db_master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"), name)
        copy.findITerm("SE").connect(scan_en)
    else:
        copy = odb.dbInst_create(block, db_master(master.getName()), place_name(name))
    created[name] = copy
    report["added_cells"].append([copy.getName(), copy.getMaster().getName()])
    return copy


def resolve(net):
    """The start database's net for a net of the new netlist, copying logic where none exists."""
    value = new.signature(net)
    found = anchored_net(value)
    if found is not None:
        return found
    iterm = driver(net)
    if iterm is None:
        sys.exit(f"r12_patch: new net {net.getName()} has no driver and no match")
    inst = iterm.getInst()
    role = kind(inst.getMaster())
    if role == "buffer":
        return resolve([t for t in signal_iterms(inst) if t.isInputSignal()][0].getNet())
    if role in ("gate", "macro"):
        sys.exit(f"r12_patch: new {role} {inst.getName()} is not handled")
    if inst.getName() in created:
        return created[inst.getName()].findITerm(iterm.getMTerm().getName()).getNet()
    copy = create_copy(inst)
    output = new_net()
    copy.findITerm(iterm.getMTerm().getName()).connect(output)
    anchors[value].insert(0, ("logic" if role != "flop" else "state", copy.getName(), iterm.getMTerm().getName()))
    if role == "flop":
        return output
    for pin in signal_iterms(inst):
        if pin.isInputSignal() and pin.getNet() is not None:
            copy.findITerm(pin.getMTerm().getName()).connect(resolve(pin.getNet()))
    return output


def reconnect(iterm, net, why):
    before = iterm.getNet()
    if before is not None and before.getId() == net.getId():
        return
    iterm.disconnect()
    iterm.connect(net)
    report["reconnected"].append([iterm.getInst().getName(), iterm.getMTerm().getName(),
                                  before.getName() if before else None, net.getName(), why])


# Copy the new registers and the fan-in of every changed input
for name in added_flops:
    inst = new_flops[name]
    copy = create_copy(inst)
    qn = inst.findITerm("QN").getNet()
    if qn is not None and copy.findITerm("QN").getNet() is None:
        copy.findITerm("QN").connect(new_net())
        anchors[new.signature(qn)].insert(0, ("state", name, "QN"))

for name in added_flops:
    inst = new_flops[name]
    copy = created[name]
    reconnect(copy.findITerm("D"), resolve(inst.findITerm("D").getNet()), "new register")

for inst_name, pin in changed:
    if inst_name == "port":
        sys.exit(f"r12_patch: output port {pin} changed, which the patch does not handle")
    inst = new_block.findInst(inst_name)
    target = block.findInst(inst_name)
    if target is None:
        sys.exit(f"r12_patch: {inst_name} is not in the start database")
    reconnect(target.findITerm(pin), resolve(inst.findITerm(pin).getNet()), "changed fan-in")

# Remove the registers that the new netlist drops
for name in removed_flops:
    sys.exit(f"r12_patch: register {name} is removed, which the patch does not handle")


# Place each new cell at the centre of the cells it connects
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


position = {}
new_cells = list(created.values())
for inst in new_cells:
    position[inst.getName()] = None
for sweep in range(10):
    for inst in new_cells:
        points = []
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is None or net.getId() == scan_en.getId() or (len(net.getITerms()) > 24 and sweep < 8):
                continue
            for other in net.getITerms():
                peer = other.getInst()
                if peer.getId() == inst.getId():
                    continue
                if peer.getName() in position:
                    if position[peer.getName()] is not None:
                        points.append(position[peer.getName()])
                else:
                    points.append(centre(peer))
        if points:
            position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
unplaced = [name for name, point in position.items() if point is None]
if unplaced:
    sys.exit(f"r12_patch: no place found for {unplaced[:5]}")
for inst in new_cells:
    x, y = position[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")


# Tap each copied input from the nearest net that carries its signal
# The first match may be one net of the whole block, behind which the start database has a
# buffer tree, or a copy of the same gate in another unit. Each input of a copied cell, and
# each reconnected input, takes the nearest net among every match and its buffer tree, so
# that no old net collects the loads of all sixteen connection managers.
equivalents = {}


def equivalent_nets(value):
    if value in equivalents:
        return equivalents[value]
    found = {}
    stack = [net for net in (anchor_net(a) for a in anchors.get(value, []) if a[0] in ("state", "logic")) if net is not None]
    while stack:
        net = stack.pop()
        if net.getId() in found:
            continue
        found[net.getId()] = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and kind(inst.getMaster()) == "buffer" and not inst.getName().startswith("hold"):
                output = [t for t in signal_iterms(inst) if t.isOutputSignal()][0].getNet()
                if output is not None and not output.getBTerms():
                    stack.append(output)
    equivalents[value] = list(found.values())
    return equivalents[value]


def tap_cost(net, point):
    source = driver(net)
    if source is None:
        return None
    x, y = centre(source.getInst())
    loads = sum(1 for t in net.getITerms() if t.isInputSignal())
    return (abs(x - point[0]) + abs(y - point[1])) / units + 3.0 * max(0, loads - 10)


taps = [(iterm, position[iterm.getInst().getName()]) for inst in new_cells for iterm in signal_iterms(inst)
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getId() in net_value]
for inst_name, pin, _, _, _ in report["reconnected"]:
    target = block.findInst(inst_name)
    iterm = target.findITerm(pin)
    if iterm.getNet() is not None and iterm.getNet().getId() in net_value:
        taps.append((iterm, centre(target)))
retapped = 0
for iterm, point in taps:
    current = iterm.getNet()
    value = net_value[current.getId()]
    choices = [(tap_cost(net, point), net.getName(), net) for net in equivalent_nets(value)]
    choices = [choice for choice in choices if choice[0] is not None]
    if not choices:
        continue
    best = min(choices, key=lambda choice: (choice[0], choice[1]))[2]
    if best.getId() != current.getId():
        iterm.disconnect()
        iterm.connect(best)
        net_value[best.getId()] = value
        retapped += 1
print(f"r12_patch: {retapped} of {len(taps)} inputs retapped to a nearer net of the same signal")

# Clock each new register from the leaf net of the nearest register on the same clock
def clock_signature(netlist, inst):
    return netlist.signature(inst.findITerm("CLK").getNet())


peers = defaultdict(list)
for inst in old_block.getInsts():
    if kind(inst.getMaster()) == "flop" and inst.findITerm("CLK").getNet() is not None:
        target = block.findInst(inst.getName())
        if target is not None:
            peers[clock_signature(old, inst)].append(target)

for name in added_flops:
    copy = created[name]
    candidates = peers.get(clock_signature(new, new_flops[name]), [])
    if not candidates:
        sys.exit(f"r12_patch: no register of the start database shares the clock of {name}")
    x, y = position[name]
    nearest = min(candidates, key=lambda peer: (centre(peer)[0] - x) ** 2 + (centre(peer)[1] - y) ** 2)
    clock = nearest.findITerm("CLK").getNet()
    copy.findITerm("CLK").connect(clock)
    report["clock"].append([name, clock.getName(), nearest.getName()])


# Splice each new register into the scan chain ahead of the nearest scan flop of its clock
for name in added_flops:
    copy = created[name]
    nearest = None
    best = None
    x, y = position[name]
    for peer in [p for p in peers[clock_signature(new, new_flops[name])]]:
        si = peer.findITerm("SI")
        if si is None or si.getNet() is None:
            continue
        distance = (centre(peer)[0] - x) ** 2 + (centre(peer)[1] - y) ** 2
        if best is None or distance < best:
            best, nearest = distance, peer
    si_net = nearest.findITerm("SI").getNet()
    nearest.findITerm("SI").disconnect()
    copy.findITerm("SI").connect(si_net)
    nearest.findITerm("SI").connect(copy.findITerm("QN").getNet())
    report["scan"].append([name, nearest.getName()])
    # The spliced flop's place moves its neighbour's scan input to another register
    peers[clock_signature(new, new_flops[name])].append(copy)


# Sweep the logic that no longer drives anything
def unloaded(inst):
    outputs = [t for t in signal_iterms(inst) if t.isOutputSignal()]
    if not outputs:
        return False
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        if net.getBTerms() or any(t.isInputSignal() for t in net.getITerms()):
            return False
    return True


# Start from the drivers of the nets that lost a load, so that logic the start database left
# unloaded on its own stays as it is
def driver_of(name):
    net = block.findNet(name) if name else None
    iterm = driver(net) if net is not None else None
    return iterm.getInst().getName() if iterm is not None else None


touched = set()
for _, _, before, after, _ in report["reconnected"]:
    touched.update(name for name in (before, after) if name)
removed = 0
candidates = [driver_of(before) for _, _, before, _, _ in report["reconnected"]]
while candidates:
    name = candidates.pop()
    inst = block.findInst(name) if name else None
    if inst is None or kind(inst.getMaster()) in ("flop", "macro", "gate") or not unloaded(inst):
        continue
    nets = [t.getNet() for t in signal_iterms(inst) if t.getNet() is not None]
    touched.update(net.getName() for net in nets)
    report["removed_cells"].append([inst.getName(), inst.getMaster().getName()])
    odb.dbInst_destroy(inst)
    removed += 1
    for net in nets:
        if not net.getITerms() and not net.getBTerms() and not net.isSpecial():
            odb.dbNet_destroy(net)
        else:
            candidates.append(driver(net).getInst().getName() if driver(net) is not None else None)

for inst in created.values():
    touched.update(t.getNet().getName() for t in signal_iterms(inst) if t.getNet() is not None)
for inst_name, pin, _, _, _ in report["reconnected"]:
    net = block.findInst(inst_name).findITerm(pin).getNet()
    if net is not None:
        touched.add(net.getName())
report["touched_nets"] = sorted(name for name in touched if block.findNet(name) is not None)
added = len(report["added_cells"])
print(f"r12_patch: added {added} cells ({len(added_flops)} registers), removed {removed}, reconnected {len(report['reconnected'])} pins")
for name, master in report["added_cells"]:
    print(f"r12_patch: add {name} {master}")
for name, master in report["removed_cells"]:
    print(f"r12_patch: remove {name} {master}")
for inst, pin, before, after, why in report["reconnected"]:
    print(f"r12_patch: reconnect {inst}/{pin} from {before} to {after} ({why})")
for name, nearest in report["scan"]:
    print(f"r12_patch: scan {name} ahead of {nearest}")

# Trace every scan chain from its input to its output port
def next_flops(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if kind(inst.getMaster()) == "flop" and pin == "SI":
            found.append(inst)
        elif re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) and pin == "A" and depth < 40:
            output = [t for t in signal_iterms(inst) if t.isOutputSignal()][0].getNet()
            if output is not None:
                found.extend(next_flops(output, depth + 1))
    return found


def reaches_port(net, name, depth=0):
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) and depth < 40:
            output = [t for t in signal_iterms(inst) if t.isOutputSignal()][0].getNet()
            if output is not None and reaches_port(output, name, depth + 1):
                return True
    return False


domains = {}
for chain in range(32):
    domain = "core_clk" if chain < 28 else "link_clk" if chain < 30 else "reg_clk"
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    count = 0
    last = None
    while True:
        following = next_flops(net)
        if len(following) != 1:
            break
        last = following[0]
        count += 1
        net = last.findITerm("QN").getNet()
        if count > 2000:
            sys.exit(f"r12_patch: scan chain {chain} loops")
    if last is None or not reaches_port(net, f"scan_out[{chain}]"):
        loads = [(t.getInst().getName(), t.getMTerm().getName()) for t in net.getITerms()]
        print(f"r12_patch: chain {chain} stops at {last.getName() if last else None}, net {net.getName()}, "
              f"loads {loads[:8]}, next {[f.getName() for f in following]}")
        sys.exit(f"r12_patch: scan chain {chain} does not reach scan_out[{chain}] ({count} flops traced)")
    print(f"scan: chain {chain:2d} {domain:<8s} {count:4d} flops, ends on {last.getName()}")

odb.write_db(start_db, args.output)
with open(args.report, "w") as out:
    json.dump(report, out, indent=1)
print(f"r12_patch: wrote {args.output}")

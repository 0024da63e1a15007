"""Leak-15 patch of the cluster netlist"""

import collections
import glob
import gzip
import itertools
import json
import os
import re
import sys

import numpy as np

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
ALL = ~np.uint64(0)
PATCH_OPS = {"or": lambda a, x: a | x, "and~": lambda a, x: a & ~x, "xor": lambda a, x: a ^ x}


def read_functions():
    """Output functions of every standard cell, from the typical Liberty files"""
    cells = {}
    for path in sorted(glob.glob(os.path.join(LIB_DIR, "*_TT_nldm*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 3000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    if not cells:
        raise SystemExit(f"find_patch: no Liberty files under {LIB_DIR}")
    return cells


class Netlist:
    """A flat gate-level module, its gates in topological order"""

    def __init__(self, path, module, functions):
        with open(path) as handle:
            text = handle.read()
        start = text.find(f"module {module} ")
        if start < 0:
            raise SystemExit(f"find_patch: no module {module} in {path}")
        body = text[start:text.index("endmodule", start)]
        self.alias = {a.strip(): b.strip() for a, b in re.findall(r"assign\s+(.*?)\s*=\s*(.*?);", body)}
        self.gates = []
        self.flops = {}
        unknown = set()
        for match in re.finditer(r"\n\s+(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", body, re.S):
            cell, name, text_pins = match.groups()
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", text_pins)}
            if cell not in functions:
                unknown.add(cell)
                continue
            if any(kind in cell for kind in SEQUENTIAL):
                self.flops[name] = (cell, pins)
                continue
            library = functions[cell]
            outputs = [(pin, library[pin][1]) for pin in pins if library.get(pin, (None,))[0] == "output"]
            inputs = [pin for pin in pins if library.get(pin, (None,))[0] == "input"]
            if outputs and any(function is None for _, function in outputs):
                raise SystemExit(f"find_patch: cell {cell} has an output without a function")
            self.gates.append((name, cell, pins, outputs, inputs))
        self.unknown = unknown
        self.ports = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", body))
        self.loads = collections.defaultdict(list)
        for name, cell, pins, outputs, inputs in self.gates:
            for pin in inputs:
                self.loads[self.net(pins[pin])].append(name)
        for name, (cell, pins) in self.flops.items():
            for pin, net in pins.items():
                if pin not in ("Q", "QN"):
                    self.loads[self.net(net)].append(name)
        self.driver = {}
        for gate in self.gates:
            for pin, _ in gate[3]:
                self.driver[self.net(gate[2][pin])] = gate
        self.gates = self.ordered(self.gates)

    def net(self, name):
        for _ in range(50):
            if name not in self.alias:
                break
            name = self.alias[name]
        return name

    def ordered(self, gates):
        names = {gate[0] for gate in gates}
        order, state = [], {}
        for root in gates:
            stack = [(root, False)]
            while stack:
                gate, done = stack.pop()
                if done:
                    if state.get(gate[0]) != 2:
                        state[gate[0]] = 2
                        order.append(gate)
                    continue
                if state.get(gate[0]):
                    if state[gate[0]] == 1:
                        continue
                    continue
                state[gate[0]] = 1
                stack.append((gate, True))
                for pin in gate[4]:
                    source = self.driver.get(self.net(gate[2][pin]))
                    if source and source[0] in names and not state.get(source[0]):
                        stack.append((source, False))
        return order

    def escapes(self, names, flops):
        """registers and ports outside the given flops that the outputs of some gates reach"""
        by_name = {gate[0]: gate for gate in self.gates}
        found, seen, stack = set(), set(names), list(names)
        while stack:
            gate = by_name[stack.pop()]
            for pin, _ in gate[3]:
                net = self.net(gate[2][pin])
                if net.split("[")[0] in self.ports or net in self.ports:
                    found.add(net)
                for load in self.loads[net]:
                    if load in self.flops:
                        if load not in flops:
                            found.add(load)
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return found

    def cone(self, roots):
        """gates in the backward cone of some nets"""
        keep, stack, seen = set(), list(roots), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = self.driver.get(net)
            if gate:
                keep.add(gate[0])
                stack.extend(self.net(gate[2][pin]) for pin in gate[4])
        return [gate for gate in self.gates if gate[0] in keep]


def pack(bits):
    return np.packbits(bits.reshape(-1, 8)[:, ::-1], axis=1).reshape(-1).view(np.uint64)


def unpack(words):
    return np.unpackbits(words.view(np.uint8).reshape(-1, 1), axis=1)[:, ::-1].reshape(-1).astype(bool)


def signed16(value):
    return np.where(value >= 32768, value - 65536, value)


class Lane:
    """One lane's accumulator: its flops, the cone of their inputs and a bit-parallel simulator"""

    def __init__(self, netlist, lane):
        self.netlist = netlist
        self.prefix = f"\\g_lane[{lane}].u_lane/u_acc/"
        self.flops = {name: flop for name, flop in netlist.flops.items() if name.startswith(self.prefix)}
        if not self.flops:
            raise SystemExit(f"find_patch: no flops under {self.prefix}")
        roots = [netlist.net(pins["D"]) for _, pins in self.flops.values() if "D" in pins]
        self.gates = netlist.cone(roots)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for gate in self.gates:
            for pin, _ in gate[3]:
                self.driver[netlist.net(gate[2][pin])] = gate
            for pin in gate[4]:
                self.loads[netlist.net(gate[2][pin])].append((gate[0], pin))
        self.by_name = {gate[0]: gate for gate in self.gates}
        self.outputs = sorted({netlist.net(pins["D"]) for _, pins in self.flops.values() if "D" in pins}
                              & set(self.driver))
        self.code = {}

    def flop(self, name):
        for suffix in ("$_DFF_P_", "$_SDFF_PN0_", "$_DFFE_PP_"):
            if self.prefix + name + suffix in self.flops:
                return self.prefix + name + suffix
        raise KeyError(name)

    def output(self, name):
        """flop output net and whether it is inverted"""
        _, pins = self.flops[self.flop(name)]
        pin = "QN" if "QN" in pins else "Q"
        return self.netlist.net(pins[pin]), pin == "QN"

    def data(self, name):
        return self.netlist.net(self.flops[self.flop(name)][1]["D"])

    def tree(self, root, positive):
        """load pins below a tree of buffers and inverters, with the polarity that each sees"""
        found, stack = [], [(root, positive)]
        while stack:
            net, polarity = stack.pop()
            for name, pin in self.loads[net]:
                gate = self.by_name[name]
                if gate[1].startswith(("BUF", "INV")):
                    stack.append((self.netlist.net(gate[2][gate[3][0][0]]),
                                  polarity if gate[1].startswith("BUF") else not polarity))
                else:
                    found.append((name, pin, polarity))
        return found

    def simulate(self, values, words, pins=None):
        """every net of the cone; pins maps a load pin to a value, or to a function of its net's"""
        pins = pins or {}
        value = dict(values)
        ones, zeros = np.full(words, ALL), np.zeros(words, np.uint64)
        for name, cell, connections, outputs, inputs in self.gates:
            inputs_now = {}
            for pin in inputs:
                override = pins.get((name, pin))
                if override is not None and not callable(override):
                    inputs_now[pin] = override
                    continue
                net = self.netlist.net(connections[pin])
                inputs_now[pin] = value.get(net, ones if net.startswith(("1'h1", "1'b1")) else zeros)
                if override is not None:
                    inputs_now[pin] = override(inputs_now[pin])
            for pin, function in outputs:
                key = (cell, pin)
                if key not in self.code:
                    self.code[key] = compile(function.replace("!", "~").replace("*", "&").replace("+", "|"),
                                             cell, "eval")
                net = self.netlist.net(connections[pin])
                value[net] = eval(self.code[key], {}, inputs_now)
        return value


class Vectors:
    """Flop values for one slot: potentials, leaks, thresholds and the cycle's kind, the rest random

    mode "fire" is a fire cycle (add_fire without add_update), "update" an accumulate cycle, and
    "other" any of the three kinds that are not a fire cycle: accumulate, both flops set, or
    neither (a state load), which sign-off's equivalence check also sees.
    """

    def __init__(self, lane, slot, potentials, leaks, thresholds, mode, rng):
        count = len(potentials)
        self.words = count // 64
        self.values = {}
        for gate in lane.gates:
            for pin in gate[4]:
                net = lane.netlist.net(gate[2][pin])
                if net not in lane.driver and net not in self.values:
                    self.values[net] = rng.integers(0, 2 ** 63, self.words, dtype=np.uint64) * 2 + \
                        rng.integers(0, 2, self.words, dtype=np.uint64)
        self.lane = lane
        self.set_word("add_word", 16 * slot, potentials & 0xFFFF, 16)
        self.set_word("fire_leak", 0, leaks, 4)
        self.set_word("fire_threshold", 0, thresholds & 0xFFFF, 16)
        if mode == "fire":
            fire, update = np.ones(count, bool), np.zeros(count, bool)
        elif mode == "update":
            fire, update = np.zeros(count, bool), np.ones(count, bool)
        elif mode == "other":
            kind = rng.integers(0, 3, count)
            fire, update = kind == 2, kind >= 1
        else:
            raise ValueError(mode)
        self.set_flop("add_fire", fire)
        self.set_flop("add_update", update)
        self.fire_cycle = pack(fire & ~update)
        self.fire = pack(fire)
        self.kept = np.where(leaks == 15, potentials, potentials - (potentials >> leaks))
        self.thresholds = thresholds
        self.leak15 = np.full(self.words, ALL)
        for bit in range(4):
            self.leak15 &= self.flop_value(f"fire_leak[{bit}]")
        self.sign = self.flop_value(f"add_word[{16 * slot + 15}]")

    def set_flop(self, name, bits):
        net, inverted = self.lane.output(name)
        words = pack(np.asarray(bits, bool))
        self.values[net] = ~words if inverted else words

    def set_word(self, name, offset, value, width):
        for bit in range(width):
            self.set_flop(f"{name}[{offset + bit}]", ((value >> bit) & 1).astype(bool))

    def flop_value(self, name):
        net, inverted = self.lane.output(name)
        return ~self.values[net] if inverted else self.values[net]

    def mark(self, qualifier):
        """the mark of a kept sign: on every cycle, or on cycles with the fire flop set"""
        mark = self.leak15 & self.sign
        return mark & self.fire if qualifier == "fire" else mark


class Slot:
    """The patch of one slot

    A patch item is a net, an operation and, for each load pin of the net, the mark that the pin
    takes: "plain" (sign and leak 15) where the pin reaches the spike mask, which takes the
    threshold test on every cycle, and "fire" (sign, leak 15 and the fire flop) where it reaches
    only the write data, which takes the leaked potential on fire cycles only. Synthesis shares
    nets between the two, so a mark on the whole net is wrong on one of them (sign-off's
    equivalence check: write data with plain marks, run signoff-eco-1; spike mask with fire marks,
    run signoff-eco-2).
    """

    def __init__(self, lane, slot, rng, fault=""):
        self.lane, self.slot, self.fault = lane, slot, fault
        sign_net, inverted = lane.output(f"add_word[{16 * slot + 15}]")
        self.sign_net = sign_net
        self.loads = lane.tree(sign_net, not inverted)
        self.write = [lane.data(f"write_data[{16 * slot + bit}]") for bit in range(16)]
        self.fired = lane.data(f"spike_mask[{slot}]")
        self.fire = self.random_vectors("fire", rng)
        self.other = self.random_vectors("other", rng)
        self.other_base = lane.simulate(self.other.values, self.other.words)
        self.gated = []
        self.kept = []
        self.patch = []
        self.reach = {}

    def random_vectors(self, mode, rng, count=4096):
        potentials = rng.integers(-32768, 32768, count)
        potentials[:8] = [-32768, -1, 0, 1, 32767, -2, 16384, -16384]
        leaks = rng.integers(0, 16, count)
        leaks[:count // 2] = 15
        kept = np.where(leaks == 15, potentials, potentials - (potentials >> leaks))
        choice = np.arange(count) % 4
        thresholds = np.where(choice == 0, kept, np.where(choice == 1, np.minimum(kept + 1, 32767),
                              np.where(choice == 2, potentials - (potentials >> leaks),
                                       rng.integers(-32768, 32768, count))))
        return Vectors(self.lane, self.slot, potentials, leaks, thresholds, mode, rng)

    def reaches(self, name):
        """which of the slot's registers a gate reaches: write data, spike mask or others"""
        if name in self.reach:
            return self.reach[name]
        write, lane = set(self.write), self.lane
        found, seen, stack = set(), {name}, [name]
        while stack:
            gate = lane.by_name[stack.pop()]
            for pin, _ in gate[3]:
                net = lane.netlist.net(gate[2][pin])
                if net in write:
                    found.add("write")
                elif net == self.fired:
                    found.add("spike")
                elif net in lane.outputs:
                    found.add("other")
                for load, _ in lane.loads[net]:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
        self.reach[name] = found
        return found

    def qualifier(self, name):
        """the mark that a load pin takes, from what it reaches"""
        if self.fault == "plain":
            return "plain"
        if self.fault == "fire":
            return "fire"
        return "fire" if self.reaches(name) == {"write"} else "plain"

    def expand(self, patch):
        """(net, op) items with the mark of each load pin"""
        items = []
        for net, op in patch:
            loads = [[name, pin, self.qualifier(name)] for name, pin in self.lane.loads[net]]
            items.append([net, op, loads])
        return items

    def pin_values(self, vectors, gated, patch):
        gate = vectors.sign & ~vectors.leak15
        values = {(name, pin): (gate if positive else ~gate) for name, pin, positive in gated}
        for net, op, loads in patch:
            for name, pin, qualifier in loads:
                values[(name, pin)] = (lambda value, op=PATCH_OPS[op], mark=vectors.mark(qualifier): op(value, mark))
        return values

    def run(self, vectors, patch, gated=None):
        return self.lane.simulate(vectors.values, vectors.words,
                                  self.pin_values(vectors, self.gated if gated is None else gated, patch))

    def expected(self, vectors, base):
        """every register input of the lane as the patched RTL has it: release 1.2's, but for the
        slot's write data on fire cycles and its spike mask on every cycle, which take the kept
        potential"""
        expected = dict((net, base[net]) for net in self.lane.outputs)
        for bit, net in enumerate(self.write):
            kept = pack(((vectors.kept >> bit) & 1).astype(bool))
            expected[net] = (kept & vectors.fire_cycle) | (base[net] & ~vectors.fire_cycle)
        expected[self.fired] = pack(vectors.kept >= vectors.thresholds)
        return expected

    def errors(self, vectors, patch, gated=None, base=None):
        """vectors wrong in the slot's write data, its spike mask and the lane's other registers"""
        result = self.run(vectors, patch, gated)
        if base is None:
            base = self.lane.simulate(vectors.values, vectors.words)
        expected = self.expected(vectors, base)
        wrong = {"write": np.zeros(vectors.words, np.uint64), "spike": np.zeros(vectors.words, np.uint64),
                 "other": np.zeros(vectors.words, np.uint64)}
        write = set(self.write)
        for net in self.lane.outputs:
            kind = "write" if net in write else ("spike" if net == self.fired else "other")
            wrong[kind] |= result[net] ^ expected[net]
        return tuple(int(np.count_nonzero(unpack(wrong[kind]))) for kind in ("write", "spike", "other"))

    def other_unchanged(self, patch, gated=None, fired_too=True):
        """on cycles other than fire cycles, every register but the spike mask as in release 1.2,
        and the spike mask as the patched RTL has it"""
        write, spike, other = self.errors(self.other, patch, gated, self.other_base)
        return write == 0 and other == 0 and (spike == 0 or not fired_too)

    def back_cone(self, roots):
        return [gate[0] and self.lane.netlist.net(gate[2][gate[3][0][0]])
                for gate in self.lane.netlist.cone(roots) if gate[0] in self.lane.by_name]

    def solve(self, log):
        # Keep the sign bit on the accumulate path, gate it everywhere else
        for load in self.loads:
            if self.other_unchanged([], [load], fired_too=False):
                self.gated.append(load)
            else:
                self.kept.append(load)
        left = self.errors(self.fire, [])
        log(f"slot {self.slot}: {len(self.loads)} loads of the sign bit, {len(self.kept)} kept on the "
            f"accumulate path, {len(self.gated)} gated; errors left {left}")
        if left == (0, 0, 0) and self.other_unchanged([]):
            return

        # Find the write data's sign bit
        best = None
        for net in self.back_cone(self.write):
            for op in PATCH_OPS:
                trial = self.expand([(net, op)])
                written, fired, other = self.errors(self.fire, trial)
                if written or other:
                    continue
                rank = (fired, op == "xor")
                if (best is None or rank < best[0]) and self.other_unchanged(trial, fired_too=False):
                    best = (rank, net, op)
        if best is None:
            raise SystemExit(f"find_patch: slot {self.slot}: no single net mends the write data")
        self.patch = [(best[1], best[2])]
        log(f"slot {self.slot}: write data mended at {best[1]} ({best[2]}), spike mask errors left {best[0][0]}")
        if not best[0][0] and self.other_unchanged(self.expand(self.patch)):
            return

        # Mend the threshold test, by one net or by two
        singles = []
        for net in self.back_cone([self.fired]):
            if net == best[1]:
                continue
            for op in PATCH_OPS:
                written, fired, other = self.errors(self.fire, self.expand(self.patch + [(net, op)]))
                if not written and not other:
                    singles.append((fired, op == "xor", net, op))
        singles.sort()
        for fired, _, net, op in singles:
            if fired:
                break
            if self.other_unchanged(self.expand(self.patch + [(net, op)])):
                self.patch.append((net, op))
                log(f"slot {self.slot}: spike mask mended at {net} ({op})")
                return
        pairs = []
        for first, second in itertools.combinations([s for s in singles if s[0] < best[0][0]][:40], 2):
            if first[2] == second[2]:
                continue
            trial = self.patch + [(first[2], first[3]), (second[2], second[3])]
            if self.errors(self.fire, self.expand(trial)) == (0, 0, 0) and self.other_unchanged(self.expand(trial)):
                pairs.append((first[1] + second[1], trial[1:]))
        if not pairs:
            raise SystemExit(f"find_patch: slot {self.slot}: no net or pair of nets mends the spike mask")
        pairs.sort()
        self.patch += pairs[0][1]
        log(f"slot {self.slot}: spike mask mended at {pairs[0][1]}")

    def check(self, log, decode=15):
        """every register input of the lane against the patched RTL: on fire cycles every potential
        at every leak, on the other three kinds of cycle every potential at leaks 15, 14, 0 and one
        at random; thresholds at u, u + 1 and at random"""
        errors = [0, 0, 0]
        rng = np.random.default_rng(100 + self.slot)
        patch = self.expand(self.patch)
        runs = [("fire", part) for part in range(4)] + [("other", part) for part in range(2)]
        for mode, part in runs:
            index = np.arange(1 << 18) + part * (1 << 18)
            potentials = signed16(index & 0xFFFF)
            if mode == "fire":
                leaks = (index >> 16) & 0xF
            else:
                leaks = np.array([15, 14, 0, 0])[(index >> 16) & 3]
                leaks[(index >> 16) & 3 == 3] = rng.integers(0, 16, int(np.count_nonzero((index >> 16) & 3 == 3)))
            kept = np.where(leaks == 15, potentials, potentials - (potentials >> leaks))
            for choice in range(3):
                thresholds = kept if choice == 0 else (np.minimum(kept + 1, 32767) if choice == 1
                                                       else rng.integers(-32768, 32768, len(index)))
                vectors = Vectors(self.lane, self.slot, potentials, leaks, thresholds, mode, rng)
                if decode != 15:
                    vectors.leak15 = vectors.flop_value("fire_leak[1]") & vectors.flop_value("fire_leak[2]") & \
                        vectors.flop_value("fire_leak[3]")
                for kind, count in enumerate(self.errors(vectors, patch)):
                    errors[kind] += count
        log(f"slot {self.slot}: every register input of the lane, fire cycles at every potential and leak, "
            f"other cycles at every potential and 4 leaks, 3 thresholds each: {sum(errors)} errors "
            f"(write data {errors[0]}, spike mask {errors[1]}, other registers {errors[2]})")
        return sum(errors)

    def solution(self):
        return self.expand(self.patch)


NETLIST = None


def solve_lane(lane_index):
    """every slot of one lane, with the log kept for the caller"""
    lines = []
    fault = os.environ.get("FIND_PATCH_FAULT", "")
    lane = Lane(NETLIST, lane_index)
    lines.append(f"find_patch: lane {lane_index}: cone of {len(lane.gates)} gates")

    def log(message):
        lines.append(f"find_patch: lane {lane_index} {message}")

    slots, errors = [], 0
    for slot_index in range(4):
        slot = Slot(lane, slot_index, np.random.default_rng(7))
        slot.solve(log)
        # A fault check runs the solution with a wrong decode or with one mark for every load
        if fault in ("plain", "fire"):
            slot.fault = fault
        errors += slot.check(log, 14 if fault == "decode14" else 15)
        # The check sees the lane's accumulator registers only, so no changed pin may reach another
        changed = {name for name, _, _ in slot.gated} | {load[0] for _, _, loads in slot.solution() for load in loads}
        inside = lane.flops
        if fault == "escape":
            inside = {name: flop for name, flop in lane.flops.items() if "spike_mask" not in name}
        outside = NETLIST.escapes(changed, inside)
        if outside:
            log(f"slot {slot_index}: changed pins reach {len(outside)} registers or ports outside the "
                f"accumulator: {sorted(outside)[:5]}")
            errors += len(outside)
        leak_nets = [lane.output(f"fire_leak[{bit}]") for bit in range(4)]
        slots.append({
            "lane": lane_index, "slot": slot_index, "sign_net": slot.sign_net,
            "sign_inverted": lane.output(f"add_word[{16 * slot_index + 15}]")[1],
            "leak_nets": [net for net, _ in leak_nets], "leak_inverted": [inv for _, inv in leak_nets],
            "fire_net": lane.output("add_fire")[0], "fire_inverted": lane.output("add_fire")[1],
            "gated": [list(load) for load in slot.gated], "kept": [list(load) for load in slot.kept],
            "patch": slot.solution()})
    return lines, slots, errors


def main():
    global NETLIST
    netlist_path, lanes, out = sys.argv[1], [int(x) for x in sys.argv[2].split(",")], sys.argv[3]
    jobs = int(os.environ.get("FIND_PATCH_JOBS", "4"))
    NETLIST = Netlist(netlist_path, "nc_cluster", read_functions())
    print(f"find_patch: {len(NETLIST.gates)} gates and {len(NETLIST.flops)} flops read from {netlist_path}",
          flush=True)

    # Solve the lanes side by side, each process with its own copy of the netlist
    import multiprocessing
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.map(solve_lane, lanes)
    solution, errors = [], 0
    for lines, slots, lane_errors in results:
        print("\n".join(lines), flush=True)
        solution += slots
        errors += lane_errors
    with open(out, "w") as handle:
        json.dump(solution, handle, indent=1)
    print(f"find_patch: {len(solution)} slots, {errors} errors in the exhaustive check")
    if errors:
        raise SystemExit("find_patch: FAIL")
    print("find_patch: PASS")


if __name__ == "__main__":
    main()

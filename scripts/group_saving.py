#!/usr/bin/env python3
# Measured saving of the register gates

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
CLOCK_PORTS = ("clk", "reg_clk")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Name the estimate tables
CLUSTER_TABLE = "nc_cluster register groups on the workload, whole run, a cluster"
CORE_TABLE = "Register groups of the top's units on the workload"

# List the groups: a label, the estimate's row and the flop patterns of 1.1 and 1.2. A FIFO
# entry is 75 bits of entries[], and its note bits are 24 to 49.
LANE = r"^g_lane\[\d+\]\.u_lane/"
CLUSTER_GROUPS = [
    ("FIFO pushed bits", "FIFO entries, pushed bits",
     LANE + r"u_fifo/entries\[(\d+)\]\$", LANE + r"u_fifo/entries\[(\d+)\]\$"),
    ("FIFO note bits", "FIFO entries, note bits",
     LANE + r"u_fifo/entries\[(\d+)\]\$", LANE + r"u_fifo/entries\[(\d+)\]\$"),
    ("word_buffer", "generator's ``word_buffer``",
     LANE + r"u_agu/word_buffer\[", LANE + r"u_agu/word_buffer\["),
    ("fetch_addr, fetch_left", "generator's ``fetch_addr``, ``fetch_left``",
     LANE + r"u_agu/fetch_(addr|left)\[", LANE + r"u_agu/fetch_(addr|left)\["),
    ("fire_leak, fire_threshold", "accumulator's ``fire_leak``, ``fire_threshold``",
     LANE + r"u_acc/fire_(leak|threshold)\[", LANE + r"u_acc/fire_(leak|threshold)\["),
    ("record buffer", "packer's record buffer",
     r"^u_spike_packer/buffer_(word|mask)\[", r"^u_spike_packer/buffer_(word|mask)\["),
    ("hold_data", "packer's ``hold_data``",
     r"^u_spike_packer/hold_data\[", r"^u_spike_packer/hold_data\["),
]
ENTRY_BITS = 75
NOTE_BITS = range(24, 50)

CORE_GROUPS = [
    ("ingress backlog_*", "ingress: ``backlog_*``",
     r"^u_ingress/backlog_(count|events|fire)\[", r"^u_ingress/g_backlog\[\d+\]\.(count|events|fire)[\[$]"),
    ("ingress stage_*", "ingress: ``stage_*``",
     r"^u_ingress/stage_(fire|skip|count|events)[\[$]", r"^u_ingress/stage_(fire|skip|count|events)[\[$]"),
    ("ingress word0", "ingress: ``word0``", r"^u_ingress/word0\[", r"^u_ingress/word0\["),
    ("ingress word1", "ingress: ``word1``", r"^u_ingress/word1\[", r"^u_ingress/word1\["),
    ("ingress event_*", "ingress: ``event_fire``, ``event_op``",
     r"^u_ingress/event_(fire|op)[\[$]", r"^u_ingress/event_(fire|op)[\[$]"),
    ("ingress spare_*", "ingress: ``spare_*``",
     r"^u_ingress/spare_(type|target|lane|word|value)\[",
     r"^u_ingress/g_spare\[\d+\]\.(kind|target|lane|word|value)[\[$]"),
    ("broadcast pending_*", "broadcast: ``pending_fire``, ``pending_op``, ``pending_params``",
     r"^u_broadcast/pending_(fire|op|params)[\[$]", r"^u_broadcast/pending_(fire|op|params)[\[$]"),
    ("broadcast params_hold", "broadcast: ``params_hold``",
     r"^u_broadcast/params_hold\[", r"^u_broadcast/params_hold\["),
    ("broadcast access_read_data", "broadcast: ``access_read_data``",
     r"^u_broadcast/access_read_data\[", r"^u_broadcast/access_read_data\["),
    ("broadcast waiting_*", "broadcast: ``waiting_*``",
     r"^u_broadcast/waiting_(fire|op|entry|params)[\[$]",
     r"^u_broadcast/g_waiting\[\d+\]\.(fire|op|entry|params)[\[$]"),
    ("broadcast head_*", "broadcast: ``head_*``",
     r"^u_broadcast/head_(fire|op|entry|params)[\[$]", r"^u_broadcast/head_(fire|op|entry|params)[\[$]"),
    ("broadcast cmd_*", "broadcast: ``cmd_kind``, ``cmd_lane``, ``cmd_addr``, ``cmd_data``",
     r"^u_broadcast/cmd_(kind|lane|addr|data)\[", r"^u_broadcast/g_command\[\d+\]\.(kind|lane|addr|data)\["),
    ("egress slot_*", "egress: ``slot_kind``, ``slot_addr``, ``slot_data``",
     r"^u_egress/slot_(kind|addr|data)\[", r"^u_egress/g_cluster\[\d+\]\.g_slot\[\d+\]\.(kind|addr|data)[\[$]"),
    # Match stage_data by the port name that synthesis gave it.
    ("egress stage_data", "egress: ``stage_data``",
     r"^u_egress/buffer_write_data\[", r"^u_egress/buffer_write_data\["),
    ("egress word", "egress: ``word``", r"^u_egress/word\[\d+\]\[", r"^u_egress/g_word\[\d+\]\.value\["),
    ("egress mesh_out_flit", "egress: ``mesh_out_flit``",
     r"^u_egress/mesh_out_flit\[", r"^u_egress/mesh_out_flit\["),
    ("regport hold_* (reg_clk)", "register port (``reg_clk``): ``hold_we``, ``hold_addr``, ``hold_wdata``",
     r"^u_regport/hold_(we|addr|wdata)[\[$]", r"^u_regport/hold_(we|addr|wdata)[\[$]"),
    ("regport reg_rdata (reg_clk)", "register port (``reg_clk``): ``reg_rdata``",
     r"^u_regport/reg_rdata\[", r"^u_regport/reg_rdata\["),
    ("regport access copy", "register port: ``access_we``, ``access_addr``, ``access_wdata``",
     r"^u_regport/access_(we|addr|wdata)[\[$]", r"^u_regport/access_(we|addr|wdata)[\[$]"),
    ("regport table access", "register port: ``access_write``, ``access_index``, ``access_write_data``",
     r"^u_regport/access_(write|index|write_data)[\[$]", r"^u_regport/access_(write|index|write_data)[\[$]"),
    ("regport read_hold", "register port: ``read_hold``", r"^u_regport/read_hold\[", r"^u_regport/read_hold\["),
    ("regport dropped", "register port: ``dropped``", r"^u_regport/dropped\[", r"^u_regport/dropped\["),
]


def fail(message):
    # Stop with a message
    sys.exit(f"group saving: error: {message}")


def say(message):
    # Report progress
    print(f"group saving: {message}", flush=True)


def in_group(label, pattern, name):
    # Match a flop to a group
    found = re.search(pattern, name)
    if not found:
        return False
    # Split FIFO entry bits
    if label.startswith("FIFO"):
        note = int(found.group(1)) % ENTRY_BITS in NOTE_BITS
        return note == (label == "FIFO note bits")
    return True


def read_power(path):
    # Read the power table
    power = {}
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            fail(f"unknown header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            power[fields[0]] = float(fields[5]) * 1e3
            cells[fields[0]] = fields[1]
    if not power:
        fail(f"no instance in {path}")
    return power, cells


def read_netlist(path):
    # Parse the flat netlist
    text = pathlib.Path(path).read_text()
    start = text.find("module ")
    if start < 0:
        fail(f"no module in {path}")
    header_end = text.find(");", start)
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+?);", text, re.M))
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((\s*\..*?)\);\s*$", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    instances = {}
    for master, instance, pins in statement.findall(text, header_end):
        connections = {}
        for name, net in pin.findall(pins):
            connections[name] = [part.strip().lstrip("\\") for part in net.strip("{}").split(",") if part.strip()]
        instances[instance.lstrip("\\")] = (master, connections)
    if not instances:
        fail(f"no instance in {path}")
    return instances, outputs


# Hold one release of a level
class Level:
    def __init__(self, title, power_path, netlist_path):
        say(f"{title}: reading {power_path}")
        self.power, self.masters = read_power(power_path)
        say(f"{title}: reading {netlist_path}")
        self.instances, self.outputs = read_netlist(netlist_path)
        self.title = title
        missing = [name for name in self.instances if name not in self.power]
        say(f"{title}: {len(self.power)} instances with power, {len(self.instances)} in the netlist, "
            f"{len(missing)} of them without power")
        self.missing = set(missing)

        # Index drivers and loads
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, (master, connections) in self.instances.items():
            standard = "_ASAP7_" in master
            for name, nets in connections.items():
                for net in nets:
                    if standard and name in OUTPUT_PINS:
                        self.drivers[net] = instance
                    else:
                        self.loads[net].append((instance, name))
        self.trace_clocks()

    def trace_clocks(self):
        # Walk the clock trees
        self.clock_cells = {}
        self.register_sinks = collections.defaultdict(set)
        self.below = {}
        self.other_loads = []
        stack = [(port, None) for port in CLOCK_PORTS if port in self.loads]
        order = []
        while stack:
            net, driver = stack.pop()
            for instance, name in self.loads[net]:
                master = self.instances[instance][0]
                if master.startswith("ICG") and name == "CLK":
                    output = self.instances[instance][1].get("GCLK", [])
                elif CLOCK_BUFFER.match(master) and name == "A":
                    output = self.instances[instance][1].get("Y", [])
                elif (FLOP.match(master) and name == "CLK") or "_ASAP7_" not in master:
                    self.register_sinks[net].add(instance)
                    continue
                else:
                    self.other_loads.append((instance, name))
                    continue
                if instance in self.clock_cells:
                    continue
                self.clock_cells[instance] = (net, output[0] if output else None)
                order.append(instance)
                if output:
                    stack.append((output[0], instance))

        # Collect registers below cells
        for instance in reversed(order):
            output = self.clock_cells[instance][1]
            below = set(self.register_sinks.get(output, ()))
            for load, name in self.loads.get(output, []) if output else []:
                if load in self.clock_cells and self.clock_cells[load][0] == output:
                    below |= self.below[load]
            self.below[instance] = below
        gates = sum(1 for cell in self.clock_cells if self.instances[cell][0].startswith("ICG"))
        sinks = sum(len(registers) for registers in self.register_sinks.values())
        say(f"{self.title}: {len(self.clock_cells)} clock cells, {gates} of them gates, {sinks} register sinks, "
            f"{len(self.other_loads)} other loads on clock nets")

    def flops(self, label, pattern):
        # Match flops by name
        return {name for name, master in self.masters.items()
                if FLOP.match(master) and in_group(label, pattern, name)}

    def clock_share(self, flops, gates):
        # Charge a cell whole when only the group's registers lie below it, and a shared leaf by
        # the group's part of the registers that it drives. A dummy load goes with its net's driver.
        leaves = 0.0
        count = 0
        shared = 0
        for cell, (input_net, output) in self.clock_cells.items():
            if cell in gates:
                continue
            share = self.cell_share(cell, flops)
            if share == 0.0:
                # Charge dummy loads
                if self.below[cell] or input_net not in self.drivers:
                    continue
                driver = self.drivers[input_net]
                if driver not in self.clock_cells or driver in gates:
                    share = 1.0 if driver in gates else 0.0
                else:
                    share = self.cell_share(driver, flops)
                if share == 0.0:
                    continue
            if self.instances[cell][0].startswith("ICG"):
                fail(f"{self.title}: clock gate {cell} would count as a leaf")
            leaves += share * self.power.get(cell, 0.0)
            count += 1
            shared += share < 1.0
        return leaves, count, shared

    def cell_share(self, cell, flops):
        # Share a cell by sinks
        below = self.below[cell]
        if below and below <= flops:
            return 1.0
        direct = self.register_sinks.get(self.clock_cells[cell][1], set())
        if direct & flops:
            return len(direct & flops) / len(direct)
        return 0.0

    def cone(self, sinks):
        # Trace back from the pins
        targets = {(instance, name) for instance, name in sinks}
        cone = set()
        stack = [net for instance, name in sinks for net in self.instances[instance][1].get(name, [])]
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or driver in cone or driver in self.clock_cells:
                continue
            if FLOP.match(self.instances[driver][0]):
                continue
            cone.add(driver)
            stack.extend(net for name, nets in self.instances[driver][1].items()
                         if name not in OUTPUT_PINS for net in nets)

        # Keep exclusive cells only
        changed = True
        while changed:
            changed = False
            for instance in list(cone):
                for name, nets in self.instances[instance][1].items():
                    if name not in OUTPUT_PINS:
                        continue
                    for net in nets:
                        users = self.loads.get(net, [])
                        port = re.sub(r"\[\d+\]$", "", net) in self.outputs
                        if port or not users or any(
                                user not in cone and (user, pin) not in targets for user, pin in users):
                            cone.discard(instance)
                            changed = True
                            break
                    if instance not in cone:
                        break
        return cone, sum(self.power.get(cell, 0.0) for cell in cone)

    def hold_legs(self, cone, flops):
        # Find the hold legs
        outputs = set()
        for flop in flops:
            for name, nets in self.instances[flop][1].items():
                if name in OUTPUT_PINS:
                    outputs.update(nets)
        legs = set()
        for cell in cone:
            for name, nets in self.instances[cell][1].items():
                if name in OUTPUT_PINS:
                    continue
                for net in nets:
                    driver = self.drivers.get(net)
                    if driver in flops:
                        legs.add(cell)
                    elif driver is not None and PASS_CELL.match(self.instances[driver][0]):
                        if any(source in outputs for source in self.instances[driver][1].get("A", [])):
                            legs.add(cell)
        return legs, sum(self.power.get(cell, 0.0) for cell in legs)

    def gate_groups(self, groups):
        # Assign gates to groups
        assigned = collections.defaultdict(set)
        others = []
        for cell in self.clock_cells:
            if not self.instances[cell][0].startswith("ICG"):
                continue
            below = self.below[cell]
            owners = [label for label, flops in groups.items() if below and below <= flops]
            if owners:
                assigned[owners[0]].add(cell)
            else:
                others.append(cell)
        return assigned, others


def estimate_rows(path, title):
    # Read a record table
    lines = pathlib.Path(path).read_text().splitlines()
    start = next((number for number, line in enumerate(lines)
                  if line.startswith(".. list-table::") and title in line), None)
    if start is None:
        fail(f"no table '{title}' in {path}")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    return {row[0]: row for row in rows[1:]}


def figure(text):
    # Read a record figure
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"unreadable estimate figure '{text}'")


def measure(title, before, after, groups, estimates):
    # Match groups in both releases
    flops_before = {}
    flops_after = {}
    for label, row, pattern_before, pattern_after in groups:
        if row not in estimates:
            fail(f"{title}: no estimate row '{row}'")
        flops_before[label] = before.flops(label, pattern_before)
        flops_after[label] = after.flops(label, pattern_after)
        for release, flops, pattern in (("1.1", flops_before, pattern_before), ("1.2", flops_after, pattern_after)):
            if not flops[label]:
                fail(f"{title} {release}: group '{label}' matches no register (pattern {pattern})")
        say(f"{title}: {label}: {len(flops_before[label])} flops in 1.1, {len(flops_after[label])} in 1.2")
    for release, level, flops in (("1.1", before, flops_before), ("1.2", after, flops_after)):
        missing = set().union(*flops.values()) - set(level.instances)
        if missing:
            fail(f"{title} {release}: {len(missing)} group flops are not in the netlist, "
                 f"{sorted(missing)[0]} the first")

    # Check the gates
    assigned, others = after.gate_groups(flops_after)
    say(f"{title}: 1.2 gates of the groups {sum(len(gates) for gates in assigned.values())}, "
        f"other gates {len(others)}")
    stray_before, _ = before.gate_groups(flops_before)
    if stray_before:
        fail(f"{title} 1.1: gates over a group alone: {sorted(set().union(*stray_before.values()))[:3]}")
    results = []
    for label, row, _, _ in groups:
        gates = assigned.get(label, set())
        below = set().union(*(after.below[gate] for gate in gates)) if gates else set()
        if below != flops_after[label]:
            say(f"{title}: warning: {label}: gates cover {len(below)} of {len(flops_after[label])} flops")

        # Sum both releases. The muxes that left are the 1.1 D cone less the 1.2 one, which keeps
        # the selects that stayed.
        flop_before = sum(before.power[name] for name in flops_before[label])
        flop_after = sum(after.power[name] for name in flops_after[label])
        leaves_before, count_before, shared_before = before.clock_share(flops_before[label], set())
        leaves_after, count_after, shared_after = after.clock_share(flops_after[label], gates)
        gate_power = sum(after.power.get(gate, 0.0) for gate in gates)
        cone_before, data_before = before.cone([(name, "D") for name in flops_before[label]])
        cone_after, data_after = after.cone([(name, "D") for name in flops_after[label]])
        enable_cells, enable_power = after.cone([(gate, "ENA") for gate in gates])
        legs_before, legs_power = before.hold_legs(cone_before, flops_before[label])
        legs_after, _ = after.hold_legs(cone_after, flops_after[label])
        missing = (before.missing & (cone_before | set(before.clock_cells))) | \
                  (after.missing & (cone_after | gates | set(after.clock_cells)))
        if missing:
            say(f"{title}: warning: {label}: {len(missing)} counted cells have no power")
        saving = (flop_before + leaves_before + data_before) - (flop_after + leaves_after + gate_power + data_after)
        estimate = estimates[row]
        results.append({
            "label": label, "copies": len(gates),
            "bits": (len(flops_before[label]), len(flops_after[label])),
            "estimate": [figure(estimate[index]) for index in (4, 5, 6, 7)],
            "flops": flop_before - flop_after, "leaves": leaves_before - leaves_after,
            "gate": gate_power, "muxes": data_before - data_after, "saving": saving,
            "enable": enable_power, "clock": leaves_before, "clock after": leaves_after + gate_power,
        })
        say(f"{title}: {label}: flops {flop_before:.3f} -> {flop_after:.3f} mW; "
            f"leaves 1.1 {leaves_before:.3f} mW on {count_before} cells ({shared_before} shared), "
            f"1.2 {leaves_after:.3f} mW on {count_after} cells; gate {gate_power:.3f} mW; "
            f"D cone 1.1 {len(cone_before)} cells {data_before:.3f} mW, 1.2 {len(cone_after)} cells "
            f"{data_after:.3f} mW; cells reading the register back 1.1 {len(legs_before)} ({legs_power:.3f} mW), "
            f"1.2 {len(legs_after)}; enable cone 1.2 {len(enable_cells)} cells {enable_power:.3f} mW")
    return results


def level_totals(level):
    # Split as the breakdown does
    totals = collections.Counter()
    for name, power in level.power.items():
        master = level.masters[name]
        if name in level.clock_cells and not level.below[name] and not master.startswith("ICG"):
            totals["dummy loads"] += power
        elif name in level.clock_cells or master.startswith("ICG"):
            totals["clock network"] += power
        elif FLOP.match(master):
            totals["flops"] += power
        totals["table"] += power
    return totals


def print_table(title, results, before, after):
    # Print a level's table
    columns = ("group", "copies", "bits", "estimate", "measured", "difference", "estimate", "flops",
               "estimate", "leaves", "estimate", "gates", "muxes", "enable")
    units = ("", "", "", "net", "net", "", "flops", "", "leaves", "", "gates", "", "that left", "cells")
    widths = (28, 6, 6, 8, 8, 10, 8, 7, 8, 7, 8, 6, 9, 6)
    print()
    print(f"{title}, mW on the workload at 980 ps, typical; saving = 1.1 - 1.2")
    for names in (columns, units):
        print("  ".join(f"{name:>{width}}" if index else f"{name:<{width}}"
                        for index, (name, width) in enumerate(zip(names, widths))))
    total = collections.Counter()
    for result in results:
        flops, leaves, gates, net = result["estimate"]
        bits = result["bits"][0] if result["bits"][0] == result["bits"][1] else "%d/%d" % result["bits"]
        values = (result["label"], result["copies"], bits, net, result["saving"], result["saving"] - net,
                  flops, result["flops"], leaves, result["leaves"], gates, result["gate"],
                  result["muxes"], result["enable"])
        print(format_row(values, widths))
        for key, value in (("copies", result["copies"]), ("bits before", result["bits"][0]),
                           ("bits after", result["bits"][1]), ("net", net), ("saving", result["saving"]),
                           ("estimate flops", flops), ("flops", result["flops"]), ("estimate leaves", leaves),
                           ("leaves", result["leaves"]), ("estimate gates", gates), ("gate", result["gate"]),
                           ("muxes", result["muxes"]), ("enable", result["enable"])):
            total[key] += value
    bits = total["bits before"] if total["bits before"] == total["bits after"] else \
        "%d/%d" % (total["bits before"], total["bits after"])
    print(format_row(("total", total["copies"], bits, total["net"], total["saving"],
                      total["saving"] - total["net"], total["estimate flops"], total["flops"],
                      total["estimate leaves"], total["leaves"], total["estimate gates"], total["gate"],
                      total["muxes"], total["enable"]), widths))
    first = level_totals(before)
    second = level_totals(after)
    print("  whole level as scripts/power_breakdown.tcl groups it, 1.1 -> 1.2 (1.1 - 1.2): " + "; ".join(
        f"{key} {first[key]:.3f} -> {second[key]:.3f} ({first[key] - second[key]:+.3f})"
        for key in ("flops", "clock network", "dummy loads", "table")))
    clock_before = first["clock network"] + first["dummy loads"] - sum(result["clock"] for result in results)
    clock_after = second["clock network"] + second["dummy loads"] - sum(result["clock after"] for result in results)
    print(f"  clock cells charged to no group (trunks, lane gates, other leaves), 1.1 -> 1.2 (1.1 - 1.2): "
          f"{clock_before:.3f} -> {clock_after:.3f} ({clock_before - clock_after:+.3f})")


def format_row(values, widths):
    # Format a row
    cells = []
    for index, (value, width) in enumerate(zip(values, widths)):
        if isinstance(value, float) or (index > 2 and isinstance(value, int)):
            value = 0.0 if abs(value) < 0.0005 else float(value)
            cells.append(f"{value:>{width}.3f}")
        elif index:
            cells.append(f"{value!s:>{width}}")
        else:
            cells.append(f"{value!s:<{width}}")
    return "  ".join(cells)


def main():
    parser = argparse.ArgumentParser(description="Measured saving of the register gates, 1.1 against 1.2")
    parser.add_argument("cluster_before", help="release 1.1 nc_cluster power/instances.tsv")
    parser.add_argument("cluster_after", help="release 1.2 nc_cluster power/instances.tsv")
    parser.add_argument("core_before", help="release 1.1 nc_core power/instances.tsv")
    parser.add_argument("core_after", help="release 1.2 nc_core power/instances.tsv")
    parser.add_argument("--netlists", nargs=4, required=True, metavar="V",
                        help="the routed netlists (6_final.v) in the same order")
    parser.add_argument("--estimate", default=str(pathlib.Path(__file__).resolve().parent.parent
                                                  / "runs" / "release_1_2_estimate.rst"))
    arguments = parser.parse_args()

    # Read the estimate
    say(f"reading the estimate in {arguments.estimate}")
    cluster_estimates = estimate_rows(arguments.estimate, CLUSTER_TABLE)
    core_estimates = estimate_rows(arguments.estimate, CORE_TABLE)

    # Measure cluster, then top
    tables = []
    netlists = arguments.netlists
    for title, power_before, power_after, netlist_before, netlist_after, groups, estimates in (
            ("nc_cluster", arguments.cluster_before, arguments.cluster_after, netlists[0], netlists[1],
             CLUSTER_GROUPS, cluster_estimates),
            ("nc_core", arguments.core_before, arguments.core_after, netlists[2], netlists[3],
             CORE_GROUPS, core_estimates)):
        before = Level(f"{title} 1.1", power_before, netlist_before)
        after = Level(f"{title} 1.2", power_after, netlist_after)
        tables.append((title, measure(title, before, after, groups, estimates), before, after))

    # Print the tables
    for title, results, before, after in tables:
        heading = "nc_cluster, one cluster" if title == "nc_cluster" else "nc_core, the top's own registers"
        print_table(heading, results, before, after)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Clock gating estimate of the top

import argparse
import os
import pathlib
import re
import subprocess
import sys

# Release 1.1 on the workload at 980 ps, typical corner
FLOP_MW = 5.19
CLOCK_MW = 3.54
CLK_FLOPS = 4076
REG_FLOPS = 127
PERIOD_NS = {"clk": 0.98, "reg_clk": 10.0}
VOLTS = 0.7
CLOCK_SLEW_PS = 40.0
GATED_LOAD_FF = 5.76

# AO21x1 and NOR2x1 hold a bit behind a DFFHQNx1 in the release 1.1 synthesis
HOLD_MUX_UM2 = 0.17496

LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"

# Groups: unit, registers, domain, duty keys (one a gate), bits a gate, enable, hold multiplexer,
# and the reason for leaving a group ungated where the rule alone would gate it
GROUPS = [
    ("ingress", "backlog_*", "clk", [f"ingress.backlog{k}" for k in range(3)], 116,
     "``flit_valid``, channel 0, room, write pointer", True, None),
    ("ingress", "stage_*", "clk", ["ingress.stage"], 117,
     "``stage_load``", True, None),
    ("ingress", "word0", "clk", ["ingress.word0"], 58,
     "``pop_word``, ``read_pending``", True, None),
    ("ingress", "word1", "clk", ["ingress.word1"], 58,
     "``pop_word``, ``read_pending``", True, None),
    ("ingress", "event_fire, event_op", "clk", ["ingress.event_head"], 29,
     "``take_word`` or ``bypass``", True, None),
    ("ingress", "spare_*", "clk", [f"ingress.spare{k}" for k in range(7)], 79,
     "``flit_valid``, channel 1, room, write pointer", True, None),
    ("ingress", "load_*", "clk", ["ingress.load_head"], 79,
     "``load_load``", True, None),
    ("ingress", "flit_vc, flit_type, flit_count, flit_body", "clk", ["ingress.port_valid"], 120,
     "none, would be ``mesh_in_valid``", False,
     "loads every cycle, and its only enable would come straight from a core input port"),
    ("broadcast", "pending_fire, pending_op, pending_params", "clk", ["broadcast.pending"], 30,
     "``lookup``", True, None),
    ("broadcast", "params_hold", "clk", ["broadcast.params_hold"], 27,
     "``pending_valid`` and ``pending_params``", True, None),
    ("broadcast", "access_read_data", "clk", ["broadcast.access_read_data"], 28,
     "``access_pending``", True, None),
    ("broadcast", "waiting_*", "clk", [f"broadcast.waiting{k}" for k in range(2)], 80,
     "``push``, room, write pointer", True, None),
    ("broadcast", "head_*", "clk", ["broadcast.issue_head"], 80,
     "``head_load``", True, None),
    ("broadcast", "cmd_kind, cmd_lane, cmd_addr, cmd_data", "clk",
     [f"broadcast.command{c}" for c in range(4)], 78, "``send[c]``", True, None),
    ("egress", "slot_kind, slot_addr, slot_data", "clk",
     [f"egress.slot{c}.{k}" for c in range(4) for k in range(4)], 77,
     "``up_valid[c]``, write pointer", True, None),
    ("egress", "stage_data", "clk", ["egress.stage"], 64, "``grant_valid``", True, None),
    ("egress", "word", "clk", [f"egress.word{k}" for k in range(4)], 64,
     "``read_pending``, write pointer", True, None),
    ("egress", "mesh_out_flit", "clk", ["egress.flit"], 109,
     "reset, ``send`` or ``mesh_out_valid``", False, None),
    ("regport", "host_we, host_addr, host_wdata", "reg_clk", ["regport.host_valid"], 43,
     "none, would be ``reg_req``", False,
     "loads every cycle, and its only enable would come straight from a core input port"),
    ("regport", "hold_we, hold_addr, hold_wdata", "reg_clk", ["regport.hold"], 43,
     "``start``", True, None),
    ("regport", "reg_rdata", "reg_clk", ["regport.rdata"], 32,
     "reset, acknowledge or ``reg_ack``", False, None),
    ("regport", "access_we, access_addr, access_wdata", "clk", ["regport.access"], 43,
     "IDLE and ``request_seen`` and ``running``", True, None),
    ("regport", "access_write, access_index, access_write_data", "clk", ["regport.table_access"], 35,
     "DECODE", True, None),
    ("regport", "read_hold", "clk", ["regport.read_hold"], 32,
     "DECODE done or TABLE done", True, None),
    ("regport", "dropped", "clk", ["regport.dropped"], 16,
     "reset, clear or count", True, None),
]


def read_duty(path):
    duty = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[1].isdigit():
            duty[fields[0]] = int(fields[2]) / int(fields[3])
    return duty


# Run OpenSTA on one gate per key of a domain and return each gate's internal power and its clock
# pin's capacitance
def gate_power(keys, domain, duty, folder):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    names = {key: "g_" + re.sub(r"[^a-z0-9]", "_", key) for key in keys}
    netlist = folder / f"gates_{domain}.v"
    lines = ["module gates (input clk, input en, output [%d:0] gclk);" % (len(keys) - 1)]
    for index, key in enumerate(keys):
        lines.append(f"  ICGx1_ASAP7_75t_L {names[key]} (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk[{index}]));")
    lines.append("endmodule")
    netlist.write_text("\n".join(lines) + "\n")

    script = folder / f"gates_{domain}.tcl"
    period_ps = PERIOD_NS[domain] * 1000.0
    commands = [
        f"read_liberty {flow_home}/{LIBERTY}",
        f"read_verilog {netlist}",
        "link_design gates",
        f"create_clock -name {domain} -period {period_ps} [get_ports clk]",
        f"set_input_transition {CLOCK_SLEW_PS} [get_ports clk]",
        f"set_load {GATED_LOAD_FF} [get_ports gclk*]",
        "set_power_activity -input_port en -activity 0.02 -duty 0.01",
    ]
    for key in keys:
        commands.append(f"set_power_activity -pins {names[key]}/GCLK -activity {2.0 * duty[key]:.6f} "
                        f"-duty {duty[key] / 2.0:.6f}")
    commands += [
        "puts \"pin_cap [get_property [get_lib_pins */ICGx1_ASAP7_75t_L/CLK] capacitance]\"",
        "report_power -instances [get_cells *] -digits 8",
    ]
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (folder / f"gates_{domain}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"clock gate estimate: sta failed, see {folder}/gates_{domain}.log")

    internal = {}
    capacitance = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["pin_cap"]:
            capacitance = float(fields[1])
        elif len(fields) == 5 and fields[4] in names.values():
            internal[fields[4]] = float(fields[0]) * 1e3
    if capacitance is None or len(internal) != len(keys):
        sys.exit(f"clock gate estimate: unread power report in {folder}/gates_{domain}.log")
    return {key: internal[names[key]] for key in keys}, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("duty_table")
    parser.add_argument("--out", default="build/duty/estimate")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    duty = read_duty(args.duty_table)
    print(f"read {len(duty)} duties from {args.duty_table}")

    # Power a clk flop and its share of the clock network, reg_clk flops counted at their clock rate
    rate = {domain: PERIOD_NS["clk"] / PERIOD_NS[domain] for domain in PERIOD_NS}
    flops = CLK_FLOPS + REG_FLOPS * rate["reg_clk"]
    flop_mw = FLOP_MW / flops
    leaf_mw = CLOCK_MW / flops
    print(f"{flops:.1f} clk flops: {flop_mw * 1e3:.4f} uW a flop, {leaf_mw * 1e3:.4f} uW a leaf")

    # Gate power by domain
    gates = {}
    capacitance = {}
    for domain in PERIOD_NS:
        keys = [key for group in GROUPS if group[2] == domain for key in group[3]]
        print(f"timing {len(keys)} gates on {domain} with OpenSTA")
        power, capacitance[domain] = gate_power(keys, domain, duty, folder)
        gates.update(power)

    rows = []
    totals = [0.0] * 5
    for unit, registers, domain, keys, bits, enable, hold, reason in GROUPS:
        ghz = 1.0 / PERIOD_NS[domain]
        pin_mw = capacitance[domain] * VOLTS ** 2 * ghz * 1e-3
        mean = sum(duty[key] for key in keys) / len(keys)
        flop = sum(bits * flop_mw * rate[domain] * (1.0 - duty[key]) for key in keys)
        leaf = sum(bits * leaf_mw * rate[domain] * (1.0 - duty[key]) for key in keys)
        gate = sum(gates[key] + pin_mw for key in keys)
        net = flop + leaf - gate
        area = len(keys) * bits * HOLD_MUX_UM2 if hold else 0.0
        if reason:
            gated = f"no, {reason}"
        elif bits < 16:
            gated = "no, under 16 bits"
        elif max(duty[key] for key in keys) >= 0.5:
            gated = f"no, enable set in {mean:.1%} of cycles"
        else:
            gated = "yes"
            for index, figure in enumerate((flop, leaf, gate, net, area)):
                totals[index] += figure
        rows.append((unit, registers, domain, len(keys), bits, enable, mean, flop, leaf, gate, net, area, gated))

    print(f"{'unit':10} {'registers':44} {'domain':7} {'gates':>5} {'bits':>5} {'duty':>7} "
          f"{'flop':>7} {'leaf':>7} {'gate':>7} {'net':>7} {'area':>7}  gated")
    for unit, registers, domain, count, bits, enable, mean, flop, leaf, gate, net, area, gated in rows:
        print(f"{unit:10} {registers:44} {domain:7} {count:5d} {count * bits:5d} {mean:7.2%} "
              f"{flop:7.4f} {leaf:7.4f} {gate:7.4f} {net:7.4f} {area:7.2f}  {gated}")
    print(f"{'gated groups':80} {totals[0]:7.4f} {totals[1]:7.4f} {totals[2]:7.4f} {totals[3]:7.4f} "
          f"{totals[4]:7.2f}")
    print(f"clock pin of a gate {capacitance['clk']:.4f} fF; gate internal power at duty 0 and 1 is in "
          f"{folder}/gates_clk.log")

    # Write the list-table rows
    rst = folder / "estimate_rows.rst"
    with rst.open("w") as handle:
        for unit, registers, domain, count, bits, enable, mean, flop, leaf, gate, net, area, gated in rows:
            names = ", ".join(f"``{name}``" for name in registers.split(", "))
            place = "register port" if unit == "regport" else unit
            if domain != "clk":
                place += f" (``{domain}``)"
            cells = [f"{place}: {names}",
                     f"{count} x {bits}" if count > 1 else f"{bits}", enable, f"{mean * 100:.2f}",
                     f"{flop:.3f}", f"{leaf:.3f}", f"{gate:.3f}", f"{net:.3f}", f"{area:.1f}", gated]
            handle.write("   * - " + "\n     - ".join(cells) + "\n")
    print(f"clock gate estimate done: {len(rows)} groups, rows in {rst}")


if __name__ == "__main__":
    main()

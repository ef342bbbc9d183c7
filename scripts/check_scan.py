import argparse
import math
import os
import re
import shlex
import subprocess

from cell_models import write_cell_models
from layout import CheckError, Design, kit_lefs, need_file, plain, run

CHAINS = 16
CHAIN_CLOCKS = {"clk": 15, "reg_clk": 1}
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
FALLING_FLOP = re.compile(r"^(SDFL|DFFL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"(^|/)meta(\$|\[|_reg|$)")
ASYNCHRONOUS_PORTS = ("rst_n", "reg_rst_n")


def shift_cycles(falling):
    # falling-edge flops pass a bit on within the same cycle, so a chain can shift in fewer cycles than it has flops
    time = 0.25
    for edge in falling:
        phase = 0.5 if edge else 0.0
        time = math.floor(time - phase) + 1 + phase
    return math.floor(time - 0.25) + 1


class Chains:
    def __init__(self, design):
        self.design = design

    def master(self, instance):
        return self.design.layout.components[instance].master

    def output_net(self, instance):
        macro = self.design.master(instance)
        outputs = macro.signal_pins("OUTPUT")
        if len(outputs) != 1:
            raise CheckError(f"{plain(instance)} has {len(outputs)} outputs")
        return self.design.net_of.get((instance, outputs[0]))

    def input_net(self, instance, skip=None):
        macro = self.design.master(instance)
        inputs = [pin for pin in macro.signal_pins("INPUT") if pin != skip]
        return [self.design.net_of.get((instance, pin)) for pin in inputs]

    def port_behind_buffers(self, net, forward):
        # repair leaves buffers and inverter pairs on these nets, so the parity of inverters is returned with the port
        inverted = False
        for _ in range(64):
            if net is None:
                return None, inverted
            if forward:
                loads = self.design.loads.get(net, [])
                ports = [pin for instance, pin in loads if instance == "PIN"]
                if ports:
                    return ports[0], inverted
                buffers = [instance for instance, _ in loads
                           if instance != "PIN" and self.repeater(instance)]
                if len(buffers) != 1:
                    return None, inverted
                cell = buffers[0]
                net = self.output_net(cell)
            else:
                driver = self.design.driver.get(net)
                if driver is None:
                    return None, inverted
                if driver[0] == "PIN":
                    return driver[1], inverted
                cell = driver[0]
                if not self.repeater(cell):
                    return None, inverted
                net = self.input_net(cell)[0]
            inverted ^= bool(INVERTER.match(self.master(cell)))
        return None, inverted

    def repeater(self, instance):
        master = self.master(instance)
        return bool(BUFFER.match(master) or INVERTER.match(master))

    def successors(self, net, inverted, depth=0):
        found = []
        if net is None or depth > 64:
            return found
        for instance, pin in self.design.loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inverted))
                continue
            master = self.master(instance)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                found += self.successors(self.output_net(instance), inverted ^ bool(INVERTER.match(master)),
                                         depth + 1)
            elif AND_GATE.match(master):
                port, port_inverted = self.port_behind_buffers(self.output_net(instance), forward=True)
                if port and port.startswith("scan_out"):
                    other = self.input_net(instance, skip=pin)
                    enable, enable_inverted = self.port_behind_buffers(other[0], forward=False)
                    if enable_inverted:
                        enable = f"inverted {enable}"
                    found.append(("gate", port, inverted ^ port_inverted, enable))
        return found

    def clock_root(self, instance):
        net = self.design.net_of.get((instance, "CLK"))
        inverted = False
        for _ in range(256):
            driver = self.design.driver.get(net)
            if driver is None:
                return "undriven", inverted
            if driver[0] == "PIN":
                return driver[1], inverted
            master = self.master(driver[0])
            if CLOCK_GATE.match(master):
                net = self.design.net_of.get((driver[0], "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.input_net(driver[0])[0]
            else:
                return plain(driver[0]), inverted
        return "a loop", inverted

    def source_behind_buffers(self, net):
        for _ in range(64):
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not (BUFFER.match(self.master(driver[0])) or INVERTER.match(self.master(driver[0]))):
                return driver
            net = self.input_net(driver[0])[0]
        return None

    def first_stage(self, instance, clock):
        # by name, or by a data input straight from a reset pin or from a flop of another clock
        if FIRST_STAGE.search(plain(instance)):
            return True
        source = self.source_behind_buffers(self.design.net_of.get((instance, "D")))
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] in ASYNCHRONOUS_PORTS
        if not (SCAN_FLOP.match(self.master(source[0])) or PLAIN_FLOP.match(self.master(source[0]))):
            return False
        return self.clock_root(source[0])[0] != clock

    def trace(self, index):
        pin = self.design.layout.pins.get(f"scan_in[{index}]")
        if pin is None:
            raise CheckError(f"no port scan_in[{index}]")
        net = pin.net
        inverted = False
        flops = []
        seen = set()
        while True:
            found = self.successors(net, inverted)
            if len(found) != 1:
                where = plain(flops[-1]) if flops else f"scan_in[{index}]"
                kinds = ", ".join(f"{kind} {plain(str(item))}" for kind, item, *_ in found) or "nothing"
                raise CheckError(f"chain {index} after {where} reaches {kinds}")
            kind, item, inverted, *rest = found[0]
            if kind == "port":
                raise CheckError(f"chain {index} reaches port {item} without the scan-out gate")
            if kind == "gate":
                if item != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends at {item}")
                if rest[0] != "scan_en":
                    raise CheckError(f"the gate of {item} is not enabled by scan_en")
                return flops, inverted
            if item in seen:
                raise CheckError(f"chain {index} loops at {plain(item)}")
            seen.add(item)
            flops.append(item)
            macro = self.design.master(item)
            output = "QN" if "QN" in macro.pins else "Q"
            inverted ^= output == "QN"
            net = self.design.net_of.get((item, output))


def check_structure(report, design):
    chains = Chains(design)
    lengths = {}
    shifts = {}
    falling_flops = 0
    inverts = {}
    faults = []
    clocks = {}
    on_chains = set()
    first_stages = set()
    for name, component in design.layout.components.items():
        if SCAN_FLOP.match(component.master) or PLAIN_FLOP.match(component.master):
            if chains.first_stage(name, chains.clock_root(name)[0]):
                first_stages.add(name)
    for index in range(CHAINS):
        try:
            flops, inverted = chains.trace(index)
        except CheckError as error:
            faults.append(str(error))
            continue
        if not flops:
            faults.append(f"chain {index} holds no flop")
            continue
        lengths[index] = len(flops)
        inverts[index] = inverted
        on_chains.update(flops)
        clocking = [chains.clock_root(flop) for flop in flops]
        roots = {root for root, _ in clocking}
        falling = [clock_inverted ^ bool(FALLING_FLOP.match(chains.master(flop)))
                   for flop, (_, clock_inverted) in zip(flops, clocking)]
        falling_flops += sum(falling)
        shifts[index] = shift_cycles(falling)
        if len(roots) != 1:
            faults.append(f"chain {index} mixes clocks {' '.join(sorted(roots))}")
        else:
            root = roots.pop()
            clocks[root] = clocks.get(root, 0) + 1
        if flops[-1] in first_stages:
            faults.append(f"chain {index} ends on synchronizer stage {plain(flops[-1])}")

    scan_flops = [name for name, c in design.layout.components.items() if SCAN_FLOP.match(c.master)]
    plain_flops = [name for name, c in design.layout.components.items() if PLAIN_FLOP.match(c.master)]
    off_chains = [name for name in scan_flops if name not in on_chains] + plain_flops
    report.figure("scan_chains", len(lengths))
    report.figure("scan_flops", len(on_chains))
    report.figure("flops_off_chains", len(off_chains))
    report.figure("synchronizer_first_stages", len(first_stages))
    report.figure("falling_edge_scan_flops", falling_flops)
    if lengths:
        report.figure("longest_chain", max(lengths.values()))
        report.figure("shortest_chain", min(lengths.values()))
    for root, count in sorted(clocks.items()):
        report.figure(f"chains_on_{root}", count)
    if not first_stages:
        faults.append("no synchronizer first stage found")
    if clocks != CHAIN_CLOCKS and len(lengths) == CHAINS:
        faults.append(f"chains by clock {clocks}, not {CHAIN_CLOCKS}")
    if off_chains:
        faults.append(f"{len(off_chains)} flops on no chain, such as {plain(off_chains[0])}")
    reason = "; ".join(faults[:4]) if faults else (
        "16 chains from scan_in to their scan_out gates, 15 on clk and 1 on reg_clk, "
        "none ending on a synchronizer")
    report.check("scan_chains", not faults, reason)
    return shifts, inverts


def check_shift(report, arguments, lef, lengths, inverts):
    # a chain's length here is its shift latency, which falling-edge flops shorten
    if len(lengths) != CHAINS:
        report.check("scan_shift", False, "not run, because the chains could not be traced")
        return
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    files = [write_cell_models(arguments.platform, lef, folder)]
    files += [need_file(path) for path in arguments.model]
    files += [need_file(arguments.netlist), need_file(arguments.testbench)]
    file_list = os.path.join(folder, "scan_shift.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    plusargs = [f"+length{index}={lengths[index]}" for index in range(CHAINS)]
    plusargs += [f"+invert{index}={int(inverts[index])}" for index in range(CHAINS)]
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "scan_shift_tb"] + plusargs
    log_path = os.path.join(folder, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    with open(log_path) as log:
        lines = [line.split() for line in log if line.startswith("SHIFT ")]
    results = {}
    for words in lines:
        if words[1] == "chain":
            results[int(words[2])] = (int(words[8]), int(words[10]))
    done = any(words[1] == "DONE" for words in lines)
    if result.returncode != 0 or not done or len(results) != CHAINS:
        report.check("scan_shift", False, f"the simulation did not finish (exit {result.returncode}), see {log_path}")
        return
    failing = [index for index, (compared, errors) in results.items() if errors or compared == 0]
    report.figure("shift_bits_compared", sum(compared for compared, _ in results.values()))
    reason = f"{len(failing)} chains give a wrong pattern"
    if failing:
        reason += ": " + " ".join(f"{index} ({results[index][1]} errors)" for index in failing[:6])
    else:
        reason = "a pattern emerges from every chain after its length, with its inversion"
    report.check("scan_shift", not failing, reason)


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--testbench", default=os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv"))
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    if not arguments.simulator.strip():
        raise CheckError("no simulator command given")

    design = Design(arguments.def_path, kit_lefs(arguments.platform))
    lengths, inverts = check_structure(report, design)
    try:
        check_shift(report, arguments, design.lef, lengths, inverts)
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        report.check("scan_shift", False, f"could not run: {error}")


if __name__ == "__main__":
    run("scan_chains", main)

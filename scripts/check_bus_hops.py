import argparse
import heapq
import itertools
import re
from collections import deque

from layout import CheckError, Design, is_block, kit_lefs, plain, run

HOP_LIMIT_UM = 160.0
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

# (driver scope, load scope) of the register-to-register hops of each bus
BUSES = {
    "ring": [("u_ingress", "u_depth_ring"), ("u_depth_ring", "u_depth_ring")],
    "ring_drop": [("u_depth_ring", "u_compound")],
    "source_read": [("u_source_buffer", "u_source_buffer"), ("u_source_buffer", "u_compound")],
    "decision": [("u_cost_unit", "u_record_buffer"), ("u_record_buffer", "u_record_buffer"),
                 ("u_record_buffer", "u_egress"), ("u_egress", "u_egress"), ("u_egress", "PIN/dec_")],
}


def scope_of(name):
    return plain(name).split("/", 1)[0]


class Hops:
    def __init__(self, design):
        self.design = design
        self.routes = {}

    def kind(self, instance):
        if instance == "PIN":
            return "port"
        macro = self.design.master(instance)
        if is_block(macro):
            return "macro"
        if REGISTER.match(macro.name):
            return "register"
        if CLOCK_GATE.match(macro.name):
            return "gate"
        return "logic"

    def sources(self, instance):
        macro = self.design.master(instance)
        return [pin for pin in macro.signal_pins("OUTPUT") if (instance, pin) in self.design.net_of]

    def endpoints(self, instance, pin):
        start = self.design.net_of[(instance, pin)]
        previous = {start: None}
        queue = deque([start])
        found = []
        while queue:
            net = queue.popleft()
            for load, load_pin in self.design.loads.get(net, []):
                kind = self.kind(load)
                if kind == "port":
                    found.append((load, load_pin, net))
                elif kind == "register" and load_pin == "D":
                    found.append((load, load_pin, net))
                elif kind == "macro" and self.design.master(load).pins[load_pin].use != "CLOCK" \
                        and load_pin != "clk":
                    found.append((load, load_pin, net))
                elif kind == "logic":
                    for output in self.sources(load):
                        following = self.design.net_of[(load, output)]
                        if following not in previous:
                            previous[following] = (net, load, load_pin)
                            queue.append(following)
        return found, previous

    def route_length(self, net, start, end):
        graph = self.routes.get(net)
        if graph is None:
            graph = route_graph(self.design.layout.nets[net].wires)
            if graph:
                join_pins(graph, {pin: self.design.pin_box(*pin) for pin in self.design.layout.nets[net].connections})
            self.routes[net] = graph
        if not graph:
            return None
        length = shortest(graph, start, end)
        if length is None:
            raise CheckError(f"the wires of net {plain(net)} do not join its pins")
        return length

    def path_length(self, load, load_pin, net, previous):
        total = 0.0
        end = (load, load_pin)
        while True:
            step = previous[net]
            start = self.design.driver.get(net)
            length = self.route_length(net, start, end)
            if length is None:
                return None
            total += length
            if step is None:
                return total
            net, cell, cell_pin = step
            end = (cell, cell_pin)


BIT = re.compile(r"\[\d+\]|_\d+_|\$_\w+_\w*")


def group_long_hops(long_hops):
    # long hops grouped by the driver's and the load's register name without bit indices
    groups = {}
    for length, name in long_hops:
        start, end = name.split(" to ")
        key = (BIT.sub("", start.rsplit("/", 1)[0]), BIT.sub("", end.rsplit("/", 1)[0]))
        count, worst = groups.get(key, (0, 0.0))
        groups[key] = (count + 1, max(worst, length))
    return groups


def route_graph(wires):
    # a branch may start inside another segment, so segments are split at every point that lies on them
    # layers are not told apart, which can only shorten a path where a branch crosses another at a via
    segments = []
    points = set()
    for _, wire_points, vias in wires:
        points.update(wire_points)
        points.update(point for _, point in vias)
        segments += list(zip(wire_points, wire_points[1:]))
    by_x = {}
    by_y = {}
    for point in points:
        by_x.setdefault(point[0], []).append(point)
        by_y.setdefault(point[1], []).append(point)
    graph = {point: [] for point in points}
    for first, second in segments:
        if first[1] == second[1]:
            low, high = sorted((first[0], second[0]))
            inside = sorted(point for point in by_y[first[1]] if low <= point[0] <= high)
        elif first[0] == second[0]:
            low, high = sorted((first[1], second[1]))
            inside = sorted((point for point in by_x[first[0]] if low <= point[1] <= high),
                            key=lambda point: point[1])
        else:
            inside = [first, second]
        for near, far in zip(inside, inside[1:]):
            length = abs(far[0] - near[0]) + abs(far[1] - near[1])
            graph[near].append((far, length))
            graph[far].append((near, length))
    return graph


PIN_MARGIN_UM = 0.01


def join_pins(graph, boxes):
    # each pin is a node of its own, joined to every wire point on its shape, because the router may reach one pin
    # from two sides and leave the pin's own metal to join the branches; a pin that no point lies on is joined to the
    # nearest point by the distance to its middle
    wire_points = list(graph)
    for pin, (x0, y0, x1, y1) in boxes.items():
        inside = [point for point in wire_points if x0 - PIN_MARGIN_UM <= point[0] <= x1 + PIN_MARGIN_UM
                  and y0 - PIN_MARGIN_UM <= point[1] <= y1 + PIN_MARGIN_UM]
        if inside:
            links = [(point, 0.0) for point in inside]
        else:
            links = [nearest({point: None for point in wire_points}, ((x0 + x1) / 2, (y0 + y1) / 2))]
        graph[pin] = list(links)
        for point, length in links:
            graph[point].append((pin, length))


def nearest(graph, place):
    return min(((point, abs(point[0] - place[0]) + abs(point[1] - place[1])) for point in graph),
               key=lambda item: item[1])


def shortest(graph, begin, finish):
    # pin nodes and wire points don't compare, so ties in the queue go by the order of pushing
    distances = {begin: 0.0}
    order = itertools.count()
    queue = [(0.0, next(order), begin)]
    while queue:
        distance, _, point = heapq.heappop(queue)
        if point == finish:
            return distance
        if distance > distances[point]:
            continue
        for following, length in graph[point]:
            if distance + length < distances.get(following, float("inf")):
                distances[following] = distance + length
                heapq.heappush(queue, (distance + length, next(order), following))
    return None


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--groups", type=int, default=20, help="groups of long hops to list")
    arguments = parser.parse_args()

    design = Design(arguments.def_path, kit_lefs(arguments.platform), routes=True)
    routed = any(net.wires for net in design.layout.nets.values() if net.use not in ("POWER", "GROUND"))
    hops = Hops(design)
    pairs = {}
    for bus, scopes in BUSES.items():
        for driver_scope, load_scope in scopes:
            pairs.setdefault(driver_scope, []).append((load_scope, bus))

    worst = {bus: (0.0, None) for bus in BUSES}
    worst_routed = {bus: (0.0, None) for bus in BUSES}
    counts = {bus: 0 for bus in BUSES}
    long_hops = []
    unrouted = 0
    for instance in design.layout.components:
        driver_scope = scope_of(instance)
        if driver_scope not in pairs or hops.kind(instance) not in ("register", "macro"):
            continue
        for pin in hops.sources(instance):
            found, previous = hops.endpoints(instance, pin)
            start = design.pin_point(instance, pin)
            for load, load_pin, net in found:
                load_scope = f"PIN/{load_pin}" if load == "PIN" else scope_of(load)
                buses = [bus for scope, bus in pairs[driver_scope] if load_scope.startswith(scope)]
                if not buses:
                    continue
                end = design.pin_point(load, load_pin)
                distance = abs(start[0] - end[0]) + abs(start[1] - end[1])
                length = hops.path_length(load, load_pin, net, previous) if routed else None
                if routed and length is None:
                    unrouted += 1
                name = f"{plain(instance)}/{pin} to {plain(load)}/{load_pin}"
                for bus in buses:
                    counts[bus] += 1
                    if distance > worst[bus][0]:
                        worst[bus] = (distance, name)
                    if length is not None and length > worst_routed[bus][0]:
                        worst_routed[bus] = (length, name)
                if distance > HOP_LIMIT_UM or (length or 0.0) > HOP_LIMIT_UM:
                    long_hops.append((max(distance, length or 0.0), name))

    for bus in BUSES:
        report.figure(f"{bus}_hops", counts[bus])
        report.figure(f"{bus}_worst_hop_um", worst[bus][0])
        if routed:
            report.figure(f"{bus}_worst_routed_hop_um", worst_routed[bus][0])
    report.figure("worst_hop_um", max(distance for distance, _ in worst.values()))
    if routed:
        report.figure("worst_routed_hop_um", max(length for length, _ in worst_routed.values()))
    empty = [bus for bus, count in counts.items() if count == 0]
    long_hops.sort(reverse=True)
    if routed:
        report.figure("unrouted_hops", unrouted)
    longest = max(list(worst.values()) + list(worst_routed.values()))
    if empty:
        reason = f"no register-to-register hop found on the {', '.join(empty)} bus"
    elif unrouted:
        reason = f"{unrouted} hops of the routed layout have a net without wires"
    elif long_hops:
        reason = f"{len(long_hops)} hops over {HOP_LIMIT_UM:.0f} um, the longest {long_hops[0][0]:.1f} um from " \
                 f"{long_hops[0][1]}"
    else:
        measure = "placed and routed" if routed else "placed"
        reason = f"every {measure} hop within {HOP_LIMIT_UM:.0f} um, the longest {longest[0]:.1f} um from {longest[1]}"
    for (driver_group, load_group), (count, length) in sorted(group_long_hops(long_hops).items(),
                                                               key=lambda item: -item[1][0])[:arguments.groups]:
        print(f"LONG {count} hops from {driver_group} to {load_group}, the longest {length:.1f} um")
    report.check("bus_hops", not empty and not unrouted and not long_hops, reason)


if __name__ == "__main__":
    run("bus_hops", main)

#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of its level."""

import fnmatch
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread
from defread import ReadError, EDGE_AFTER_ORIENT

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of each level
# Pin rules are tried in order, so a narrower pattern must come before a wider one.
LEVELS = {
    "subchannel_scheduler": {
        "utilization_pct": 63.0,
        "scan_chains": 16,
        "srams": {"sram_2p_128x64": "middle"},
        "blocks": {},
        "pin_sides": [
            (("scan_out*",), "E"),
            (("scan_in*", "scan_en", "test_mode"), "W"),
            (("dfi_*",), "S"),
            (("req_*", "ret_*", "reg_*", "ref_*", "mbist_*", "clk", "rst_n"), "N"),
        ],
    },
    "bannerstone_sch": {
        "utilization_pct": 62.0,
        "scan_chains": 17,
        "srams": {"sram_1p_256x64": "south"},
        "blocks": {"subchannel_scheduler": "upright"},
        "partitions": 4,
        "pin_sides": [
            (("mesh*_*",), "N"),
            (("dfi*_*",), "S"),
            (("apb_*", "pclk", "presetn", "scan_*", "test_mode", "mbist_*"), "W"),
            (("clk", "rst_n"), "N"),
        ],
    },
}
UTILIZATION_CEILING_PCT = 75.0
SRAM_HALO_UM = 2.0
PIN_EDGE_UM = 1.0
SIDE_NAMES = {"N": "north", "S": "south", "E": "east", "W": "west"}


def show(items, limit=8):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def report(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")
    return passed


# Utilization

def check_utilization(design, library, level, partition, partition_fault):
    target = level["utilization_pct"]
    figure, cells, macros, core_area, instances = defread.utilization(design, library, level["blocks"], partition)
    passed = target <= figure <= UTILIZATION_CEILING_PCT
    text = [f"{figure:.2f}% (cells and taps {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)",
            f"at least {target:.0f}%, at most {UTILIZATION_CEILING_PCT:.0f}%"]

    # The top is counted flat: each partition instance stands for the partition's own content.
    if level["blocks"]:
        text.append(f"flat over {instances} partitions")
        if instances != level["partitions"]:
            passed = False
            text.append(f"expected {level['partitions']} partitions")
        if partition_fault:
            passed = False
            text.append(partition_fault)
    report("utilization", passed, "; ".join(text))
    return passed, f"utilization {figure:.1f}%"


# Keep-outs around the SRAM macros

def check_halos(design, library, level):
    dbu = design.dbu
    halo = round(SRAM_HALO_UM * dbu)
    srams = []
    unplaced = 0
    cells = []
    for component in design.components.values():
        macro = defread.master_of(component, library)
        if component.master in level["srams"]:
            if component.status == "UNPLACED":
                unplaced += 1
                continue
            box = defread.box_of(component, macro, dbu)
            srams.append((component.name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        elif not macro.is_block:
            if component.status == "UNPLACED":
                unplaced += 1
                continue
            cells.append((component.name, defread.box_of(component, macro, dbu), macro.kind != "CORE"))
    if not srams:
        report("halos", False, f"no placed macro of {show(level['srams'])} found")
        return False, "halos: no macros"

    intruders = []
    taps = 0
    for sram_name, keep_out in srams:
        for cell_name, box, physical in cells:
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                intruders.append(f"{cell_name} near {sram_name}")
                taps += physical
    passed = not intruders and unplaced == 0
    text = f"{len(srams)} macros, {len(cells)} cells, {SRAM_HALO_UM:g} um halo"
    if intruders:
        text += f"; {len(intruders)} cells inside a halo ({taps} of them taps or endcaps): {show(intruders)}"
    if unplaced:
        text += f"; {unplaced} instances unplaced, so the halos are not judged for them"
    report("halos", passed, text)
    return passed, f"halo intruders {len(intruders)}"


# Macro orientation

def pin_edge(macro):
    """The edge of a macro's own outline that carries all of its signal pins, or None."""
    edges = set()
    for name in macro.signal_pins():
        for _, x1, y1, x2, y2 in macro.pins[name].rects:
            distances = {"W": x1, "E": macro.width - x2, "S": y1, "N": macro.height - y2}
            edge = min(distances, key=distances.get)
            if distances[edge] > PIN_EDGE_UM:
                return None
            edges.add(edge)
    return edges.pop() if len(edges) == 1 else None


def check_orientation(design, library, level):
    core = defread.core_box(design, library)
    middle_x = (core[0] + core[2]) / 2
    rules = dict(level["srams"], **level["blocks"])
    faults = []
    judged = 0
    for component in sorted(design.components.values(), key=lambda c: c.name):
        macro = defread.master_of(component, library)
        if not macro.is_block:
            continue
        rule = rules.get(component.master)
        if rule is None:
            faults.append(f"{component.name} ({component.master}) has no orientation rule")
            continue
        if component.status == "UNPLACED":
            faults.append(f"{component.name} is not placed")
            continue
        judged += 1
        if rule == "upright":
            if component.orient != "N":
                faults.append(f"{component.name} is {component.orient}, not N")
            continue
        edge = pin_edge(macro)
        if edge is None:
            faults.append(f"{component.master} has signal pins on more than one edge")
            continue
        facing = EDGE_AFTER_ORIENT[component.orient][edge]
        if rule == "south":
            wanted = "S"
        else:
            box = defread.box_of(component, macro, design.dbu)
            centre_x = (box[0] + box[2]) / 2
            wanted = "E" if centre_x < middle_x else "W"
        if facing != wanted:
            faults.append(f"{component.name} ({component.orient}) has its pins {SIDE_NAMES[facing]}, "
                          f"not {SIDE_NAMES[wanted]}")
    passed = not faults and judged > 0
    text = f"{judged} macros judged"
    if faults:
        text += "; " + show(faults)
    report("orientation", passed, text)
    return passed, f"orientation faults {len(faults)}"


# Pin sides

def check_pin_sides(design, level):
    die = design.die
    edge_limit = round(PIN_EDGE_UM * design.dbu)
    faults = []
    counts = {side: 0 for side in SIDE_NAMES}
    for pin in sorted(design.pins.values(), key=lambda p: p.name):
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = None
        for patterns, side in level["pin_sides"]:
            if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns):
                wanted = side
                break
        if wanted is None:
            faults.append(f"{pin.name} has no side rule")
            continue
        if pin.location is None:
            faults.append(f"{pin.name} is not placed")
            continue
        x, y = pin.location
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > edge_limit:
            faults.append(f"{pin.name} is not on the die edge")
            continue
        counts[side] += 1
        if side != wanted:
            faults.append(f"{pin.name} {SIDE_NAMES[side]}, not {SIDE_NAMES[wanted]}")
    passed = not faults and sum(counts.values()) > 0
    text = ", ".join(f"{SIDE_NAMES[side]} {count}" for side, count in counts.items())
    if faults:
        text += f"; {len(faults)} misplaced: {show(faults)}"
    report("pin sides", passed, text)
    return passed, f"misplaced pins {len(faults)}"


# Routing layers

def layer_names(text, library):
    """Routing layers that a setting names, with a range such as M2-M6 taken at both ends."""
    names = []
    for word in re.split(r"[\s{}\[\]\"]+", text):
        for part in word.split("-"):
            if part and library.layer_rank(part) is not None:
                names.append(part)
    return names


def read_settings(paths):
    variables = {}
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"settings file {path} not found")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0].strip()
                if not code:
                    continue
                match = re.match(r"set\s+(\w+)\s+(.+)$", code)
                if match:
                    variables[match.group(1)] = match.group(2).strip()
                lines.append((path, number, code))
    return variables, lines


def check_settings(paths, library, top_layer):
    limit = library.layer_rank(top_layer)
    variables, lines = read_settings(paths)
    faults = []
    layer_settings = 0
    for name, value in variables.items():
        if "layer" not in name:
            continue
        layer_settings += 1
        for layer in layer_names(value, library):
            if library.layer_rank(layer) > limit:
                faults.append(f"{name} names {layer}")

    # Every command of the flow that bounds the router or places pins
    commands = 0
    for path, number, code in lines:
        if not re.search(r"set_routing_layers|routing_layer|place_pins?\b", code):
            continue
        if "set_routing_layers" in code:
            commands += 1
        resolved = re.sub(r"\$(?:::)?(\w+)", lambda m: variables.get(m.group(1), m.group(0)), code)
        for layer in layer_names(resolved, library):
            if library.layer_rank(layer) > limit:
                faults.append(f"{os.path.basename(path)}:{number} names {layer}")
    if commands == 0:
        faults.append("no set_routing_layers in the flow scripts given, so the router is not bounded")
    return faults, f"{layer_settings} layer settings and {commands} set_routing_layers in {len(paths)} files"


def via_top_rank(name, design, library):
    layers = design.via_layers.get(name) or library.via_layers.get(name)
    if layers is None:
        raise ReadError(f"via {name} is defined neither in the DEF nor in a LEF given")
    ranks = [library.layer_rank(layer) for layer in layers]
    return max(rank for rank in ranks if rank is not None)


def check_layers(design, library, top_layer, settings):
    limit = library.layer_rank(top_layer)
    if limit is None:
        raise ReadError(f"top layer {top_layer} is not a routing layer of the LEFs given")
    faults = []
    wired_nets = 0
    nets = list(design.nets.values())
    nets += [net for net in design.special_nets.values() if net.use not in ("POWER", "GROUND")]
    for net in nets:
        if net.use in ("POWER", "GROUND"):
            continue
        if net.wire_layers or net.vias:
            wired_nets += 1
        high = [layer for layer in net.wire_layers if (library.layer_rank(layer) or 0) > limit]
        high += [via for via in net.vias if via_top_rank(via, design, library) > limit]
        unknown = [layer for layer in net.wire_layers if library.layer_rank(layer) is None]
        if unknown:
            raise ReadError(f"net {net.name} is routed on unknown layer {unknown[0]}")
        if high:
            faults.append(f"net {net.name} on {show(high, 3)}")
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer in pin.layers:
            rank = via_top_rank(layer[4:], design, library) if layer.startswith("VIA:") else library.layer_rank(layer)
            if rank is None:
                raise ReadError(f"pin {pin.name} is on unknown layer {layer}")
            if rank > limit:
                faults.append(f"pin {pin.name} on {layer}")

    text = [f"top signal layer {top_layer}", f"{wired_nets} signal nets with wires"]
    if settings:
        setting_faults, setting_text = check_settings(settings, library, top_layer)
        faults += setting_faults
        text.append(setting_text)
    elif wired_nets == 0:
        faults.append("the DEF has no signal wires and no flow settings were given")
    else:
        text.append("flow settings not given, not judged")
    passed = not faults
    if faults:
        text.append(f"{len(faults)} faults: {show(faults)}")
    report("layers", passed, "; ".join(text))
    return passed, f"layer faults {len(faults)}"


# Scan chains

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.net_of = {}
        for net in design.nets.values():
            for owner, pin in net.connections:
                self.net_of[(owner, pin)] = net.name
        self.masters = {}
        self.kinds = {}
        for component in design.components.values():
            self.masters[component.name] = defread.master_of(component, library)

    def kind(self, owner):
        """How the chain trace treats a cell: scan, latch, buffer, flop, block or other."""
        macro = self.masters[owner]
        if macro.name not in self.kinds:
            self.kinds[macro.name] = self.kind_of(macro)
        return self.kinds[macro.name]

    @staticmethod
    def kind_of(macro):
        pins = macro.pins
        if macro.is_block:
            return "block"
        if "SI" in pins and "SE" in pins:
            return "scan"
        if macro.name.startswith("DLL"):
            return "latch"
        inputs = macro.signal_pins("INPUT")
        outputs = macro.signal_pins("OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1 and "CLK" not in pins and not macro.name.startswith("ICG"):
            return "buffer"
        if "DFF" in macro.name:
            return "flop"
        return "other"

    def output_net(self, owner):
        outputs = self.masters[owner].signal_pins("OUTPUT")
        return self.net_of.get((owner, outputs[0])) if outputs else None

    def ends(self, net_name):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        stack, seen = [net_name], set()
        while stack:
            name = stack.pop()
            if name is None or name in seen:
                continue
            seen.add(name)
            for owner, pin in self.design.nets[name].connections:
                if owner == "PIN":
                    if self.design.pins[pin].direction == "OUTPUT" and pin.startswith("scan_out["):
                        found.append(("port", pin, None))
                    continue
                if owner == "*":
                    continue
                kind = self.kind(owner)
                view = self.masters[owner].pins.get(pin)
                if view is None or view.direction != "INPUT":
                    continue
                if kind == "scan" and pin == "SI":
                    found.append(("scan", owner, None))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", owner, None))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", owner, pin))
                elif kind == "buffer":
                    stack.append(self.output_net(owner))
        return found, seen


def check_chains(design, library, level, allow_unstitched):
    netlist = Netlist(design, library)
    count = level["scan_chains"]
    inputs = sorted(name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name))
    outputs = sorted(name for name in design.pins if re.fullmatch(r"scan_out\[\d+\]", name))
    port_faults = []
    if len(inputs) != count or len(outputs) != count:
        port_faults.append(f"{len(inputs)} scan_in and {len(outputs)} scan_out ports, not {count}")
    faults = list(port_faults)

    # Scan enable tree
    enabled = set()
    if "scan_en" in design.pins and design.pins["scan_en"].net in design.nets:
        _, enable_nets = netlist.ends(design.pins["scan_en"].net)
        for name in enable_nets:
            for owner, pin in design.nets[name].connections:
                if pin == "SE":
                    enabled.add(owner)
    else:
        faults.append("no scan_en net")

    lengths = {}
    completed = set()
    on_chain = set()
    segments = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in design.pins or design.pins[port].net not in design.nets:
            faults.append(f"{port} has no net")
            continue
        net = design.pins[port].net
        flops = 0
        while True:
            ends, _ = netlist.ends(net)
            if len(ends) != 1:
                if not ends:
                    faults.append(f"chain {index} stops after {flops} flip-flops, at net {net}")
                else:
                    faults.append(f"chain {index} forks after {flops} flip-flops, at net {net}: "
                                  f"{show(end[1] for end in ends)}")
                break
            kind, owner, pin = ends[0]
            if kind == "port":
                if owner != f"scan_out[{index}]":
                    faults.append(f"chain {index} comes out at {owner}")
                completed.add(index)
                break
            if owner in on_chain and kind != "block":
                faults.append(f"chain {index} meets {owner} a second time")
                break
            if kind == "scan":
                on_chain.add(owner)
                flops += 1
                if owner not in enabled:
                    faults.append(f"{owner} on chain {index} is not on the scan_en tree")
                net = netlist.output_net(owner)
            elif kind == "latch":
                on_chain.add(owner)
                net = netlist.output_net(owner)
                after, _ = netlist.ends(net)
                if [end[:2] for end in after] != [("port", f"scan_out[{index}]")]:
                    faults.append(f"lockup latch {owner} of chain {index} does not drive scan_out[{index}] alone")
                    break
                completed.add(index)
                break
            else:
                segment = pin[len("scan_in["):-1]
                segments.setdefault((owner, segment), []).append(index)
                net = netlist.net_of.get((owner, f"scan_out[{segment}]"))
                if net is None:
                    faults.append(f"{owner} scan_out[{segment}] has no net")
                    break
            if net is None:
                faults.append(f"chain {index} runs into an output with no net at {owner}")
                break
        lengths[index] = flops

    scan_flops = [name for name in netlist.masters if netlist.kind(name) == "scan"]
    other_flops = [name for name in netlist.masters if netlist.kind(name) == "flop"]
    stitched = bool(completed) or any(lengths.values())
    if not stitched:
        passed = allow_unstitched and not port_faults
        note = " (allowed by --allow-unstitched)" if allow_unstitched else ""
        text = f"chains not stitched yet{note}; {len(scan_flops)} scan flip-flops, {len(other_flops)} other flip-flops"
        report("chains", passed, "; ".join([text] + port_faults))
        return passed, "chains not stitched"

    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flip-flops on no chain: {show(off_chain, 4)}")
    blocks = [name for name, macro in netlist.masters.items() if macro.is_block and netlist.kind(name) == "block"
              and any(pin.startswith("scan_in[") for pin in macro.pins)]
    for block in blocks:
        for pin in netlist.masters[block].pins:
            if pin.startswith("scan_in["):
                segment = pin[len("scan_in["):-1]
                used = segments.get((block, segment), [])
                if len(used) != 1:
                    faults.append(f"segment {segment} of {block} is on {len(used)} chains")

    counts = sorted(lengths.values())
    text = (f"{len(lengths)} chains of {counts[0]} to {counts[-1]} flip-flops, {len(on_chain)} elements; "
            f"{len(scan_flops)} scan flip-flops, {len(other_flops)} other flip-flops (not scanned)")
    if blocks:
        text += f"; {len(segments)} partition segments traced through (their own chains are judged at their level)"
    if faults:
        text += f"; {len(faults)} faults: {show(faults, 6)}"
    passed = not faults
    report("chains", passed, text)
    return passed, f"chains {len(lengths)}, longest {counts[-1]}"


# Main

def run():
    parser = defread.Arguments(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    parser.add_argument("--settings", nargs="+", action="extend", default=[],
                        help="flow scripts and settings that set the routing and pin layers")
    parser.add_argument("--partition-def", help="the partition's placed DEF, for the top's flat utilization")
    parser.add_argument("--allow-unstitched", action="store_true")
    parser.add_argument("--limits", help="limits file with [routing] top_layer (default: the level's own)")
    args = parser.parse_args()
    name = f"floorplan/{args.level}"
    level = LEVELS[args.level]

    limits_path = args.limits or os.path.join(ROOT, "signoff", f"{args.level}.limits.toml")
    if not os.path.isfile(limits_path):
        raise ReadError(f"limits file {limits_path} not found")
    with open(limits_path, "rb") as handle:
        top_layer = tomllib.load(handle).get("routing", {}).get("top_layer")
    if not top_layer:
        raise ReadError(f"{limits_path} has no [routing] top_layer")

    library = defread.read_lef(args.lef or defread.default_lefs())
    design = defread.read_def(args.def_file)
    if design.name != args.level:
        raise ReadError(f"{args.def_file} holds {design.name}, not {args.level}")
    print(f"read {args.def_file}: {len(design.components)} instances, {len(design.pins)} ports, "
          f"{len(design.nets)} nets")

    partition = partition_fault = None
    if args.partition_def:
        partition = defread.read_def(args.partition_def, keep_routes=False)
        partition_fault = defread.add_partition_view(partition, library, list(level["blocks"]))

    results = [
        check_utilization(design, library, level, partition, partition_fault),
        check_halos(design, library, level),
        check_orientation(design, library, level),
        check_pin_sides(design, level),
        check_layers(design, library, top_layer, args.settings),
        check_chains(design, library, level, args.allow_unstitched),
    ]
    names = ["utilization", "halos", "orientation", "pin sides", "layers", "chains"]
    failures = [names[i] for i, (passed, _) in enumerate(results) if not passed]
    return defread.finish(name, failures, [figure for _, figure in results])


if __name__ == "__main__":
    defread.main_guard("floorplan/" + (sys.argv[1] if len(sys.argv) > 1 else "?"), run)

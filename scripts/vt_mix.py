#!/usr/bin/env python3
"""Threshold-voltage mix of the kit cells in a netlist or a DEF."""

import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread

SLVT_MAX_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
# Taps, fill and decap carry no logic and are left out of the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}


def masters_in_def(path):
    design = defread.read_def(path, keep_routes=False)
    return [component.master for component in design.components.values()], f"DEF of {design.name}"


def masters_in_verilog(path):
    if not os.path.isfile(path):
        raise defread.ReadError(f"netlist {path} not found")
    masters = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("module "):
                modules += 1
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                masters.append(match.group(1))
    if modules != 1:
        raise defread.ReadError(f"{path} holds {modules} modules; only a flat netlist of one module is counted")
    return masters, "netlist"


def run():
    parser = defread.Arguments(description=__doc__)
    parser.add_argument("netlist_or_def")
    args = parser.parse_args()
    path = args.netlist_or_def
    if path.endswith(".def"):
        masters, source = masters_in_def(path)
    elif path.endswith((".v", ".sv")):
        masters, source = masters_in_verilog(path)
    else:
        raise defread.ReadError(f"{path} is neither a .def nor a .v file")

    flavours = Counter()
    physical = Counter()
    other = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            other[master] += 1
            continue
        flavour = FLAVOURS.get(match.group(2))
        if flavour is None:
            raise defread.ReadError(f"cell {master} has a threshold suffix that is not known")
        if PHYSICAL_ONLY.match(master):
            physical[flavour] += 1
        else:
            flavours[flavour] += 1
    total = sum(flavours.values())
    if total == 0:
        raise defread.ReadError(f"no kit cells found in {path}")

    print(f"read {path} ({source}): {len(masters)} instances")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{flavour:5} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f}%")
    print(f"left out: {sum(physical.values())} taps, fill and decap cells; "
          f"{sum(other.values())} other instances ({', '.join(sorted(other)) or 'none'})")
    share = 100.0 * flavours["SLVT"] / total
    failures = [] if share <= SLVT_MAX_PCT else ["SLVT share"]
    figures = [f"SLVT {share:.1f}% of {total} cells (at most {SLVT_MAX_PCT:g}%)",
               f"LVT {100.0 * flavours['LVT'] / total:.1f}%", f"RVT {100.0 * flavours['RVT'] / total:.1f}%"]
    return defread.finish("vt_mix", failures, figures)


if __name__ == "__main__":
    defread.main_guard("vt_mix", run)

#!/usr/bin/env python3
"""Logic difference of one module between two synthesized netlists, and the cells of the new netlist that make it."""

import argparse
import json
import pathlib
import re
import subprocess
import sys


class DiffError(Exception):
    pass


def run_yosys(script, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        done = subprocess.run(["yosys", "-q", "-l", str(log.with_suffix(".full.log")), "-s", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise DiffError(f"yosys stopped on {script}, see {log.with_suffix('.full.log')}")


def module_name(netlist, instance):
    """Name of the synthesized module of a top-level instance, e.g. apb_regs$renamer.u_apb_regs."""
    pattern = re.compile(r"^module\s+\\?(\S+\$renamer\." + re.escape(instance) + r")\s*\(", re.M)
    found = pattern.findall(netlist.read_text())
    if len(found) != 1:
        raise DiffError(f"{netlist} holds {len(found)} modules for instance {instance}")
    return found[0]


# cut at every sequential cell: its outputs become inputs of the module and its
# inputs outputs, named after the cell, so that the two netlists share their
# registers by name and only combinational logic is compared
def prepare(netlist, module, stem, functional):
    lines = [f"read_verilog -sv {netlist}",
             f"hierarchy -top {module_escape(module)}",
             "setattr -mod -unset keep_hierarchy",
             "flatten",
             "splitnets -ports",
             "opt_clean -purge" if functional else "opt_clean",
             f"rename {module_escape(module)} {stem}"]
    if functional:
        lines += ["expose -evert c:* t:$* %d", "splitnets -ports", "opt_clean -purge"]
    return lines


def module_escape(name):
    return "\\" + name


def compare(libraries, old, new, module, work):
    script = work / "compare.ys"
    lines = []
    for library in libraries:
        flag = "-lib" if "_SEQ_" in library or "fake" in library else "-ignore_miss_func"
        lines.append(f"read_liberty {flag} {library}")
    lines += prepare(new, module, "new", True)
    lines += ["design -stash new_design"]
    for library in libraries:
        flag = "-lib" if "_SEQ_" in library or "fake" in library else "-ignore_miss_func"
        lines.append(f"read_liberty {flag} {library}")
    lines += prepare(old, module, "old", True)
    lines += ["design -copy-from new_design -as new new",
              "flatten old new",
              "opt_clean -purge",
              f"write_json {work / 'compare.json'}"]
    script.write_text("\n".join(lines) + "\n")
    run_yosys(script, work / "compare.log")
    design = json.loads((work / "compare.json").read_text())
    ports = {}
    for stem in ("old", "new"):
        if stem not in design["modules"]:
            raise DiffError(f"module {stem} is missing from {work / 'compare.json'}")
        ports[stem] = design["modules"][stem]["ports"]
    return ports


def prove(ports, work):
    """Each output of the new module against the old one, by SAT on a miter with shared inputs."""
    old_in = {name for name, port in ports["old"].items() if port["direction"] == "input"}
    new_in = {name for name, port in ports["new"].items() if port["direction"] == "input"}
    old_out = {name for name, port in ports["old"].items() if port["direction"] == "output"}
    new_out = {name for name, port in ports["new"].items() if port["direction"] == "output"}
    only_new = sorted((new_in | new_out) - (old_in | old_out))
    only_old = sorted((old_in | old_out) - (new_in | new_out))
    common_out = sorted(old_out & new_out)

    # both modules side by side in one top, inputs shared by name
    top = ["module miter_top ("]
    declared = []
    for name in sorted(old_in | new_in):
        declared.append(f"  input {verilog_name(name)}")
    for name in common_out:
        declared.append(f"  output {verilog_name('old_' + name)}")
        declared.append(f"  output {verilog_name('new_' + name)}")
    top.append(",\n".join(declared))
    top.append(");")
    for stem, inputs, outputs in (("old", old_in, old_out), ("new", new_in, new_out)):
        connections = [f".{verilog_name(name)}({verilog_name(name)})" for name in sorted(inputs)]
        connections += [f".{verilog_name(name)}({verilog_name(stem + '_' + name)})" for name in sorted(outputs & set(common_out))]
        top.append(f"  {stem} u_{stem} (" + ", ".join(connections) + ");")
    top.append("endmodule")
    (work / "miter_top.v").write_text("\n".join(top) + "\n")

    script = work / "prove.ys"
    lines = [f"read_json {work / 'compare.json'}", f"read_verilog {work / 'miter_top.v'}",
             "hierarchy -top miter_top", "setattr -mod -unset keep_hierarchy", "flatten", "opt_clean"]
    for name in common_out:
        lines.append(f"tee -o {work / 'prove'}_{safe(name)}.txt sat -prove {sat_name('old_' + name)} {sat_name('new_' + name)} miter_top")
    script.write_text("\n".join(lines) + "\n")
    run_yosys(script, work / "prove.log")

    differing = []
    for name in common_out:
        text = (work / f"prove_{safe(name)}.txt").read_text()
        if "SAT proof finished - no model found: SUCCESS!" in text:
            continue
        if "SAT proof finished - model found: FAIL!" in text:
            differing.append(name)
            continue
        raise DiffError(f"the proof of {name} did not finish, see {work / 'prove.log'}")
    return differing, only_old, only_new, len(common_out)


def verilog_name(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name


def sat_name(name):
    return "\\" + name if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# cells of the new netlist that make the differing outputs, as instances
def cones(libraries, netlist, module, outputs, work):
    script = work / "cells.ys"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += prepare(netlist, module, "new", False)
    lines += [f"write_json {work / 'cells.json'}"]
    script.write_text("\n".join(lines) + "\n")
    run_yosys(script, work / "cells.log")
    design = json.loads((work / "cells.json").read_text())
    body = design["modules"]["new"]
    directions = {}
    for name, cell_module in design["modules"].items():
        if name != "new":
            directions[name] = {port: entry["direction"] for port, entry in cell_module["ports"].items()}
    drivers = {}
    for name, cell in body["cells"].items():
        for pin, bits in cell["connections"].items():
            if directions.get(cell["type"], {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    names = {}
    for name, net in body["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                if bit not in names or net.get("hide_name", 0) == 0:
                    names[bit] = label
    inputs = {}
    for name, port in body["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                inputs[bit] = name
    outputs_bits = {name: body["ports"][name]["bits"][0] for name in outputs}

    cells = {}
    leaves = {}
    roots = {}
    for output, bit in outputs_bits.items():
        if bit not in drivers:
            raise DiffError(f"output {output} of the new netlist has no driving cell")
        roots[output] = {"cell": drivers[bit][0], "pin": drivers[bit][1], "bit": bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in inputs:
                leaves[current] = {"kind": "input", "port": inputs[current]}
                continue
            if current in ("0", "1"):
                continue
            if current not in drivers:
                raise DiffError(f"net {names.get(current, current)} of the cone of {output} has no driver")
            cell_name, pin = drivers[current]
            cell = body["cells"][cell_name]
            if is_sequential(cell["type"]):
                leaves[current] = {"kind": "register", "cell": cell_name, "pin": pin}
                continue
            if cell_name in cells:
                continue
            cells[cell_name] = cell
            for cell_pin, bits in cell["connections"].items():
                if directions[cell["type"]][cell_pin] == "input":
                    stack.extend(bits)
    return body, cells, leaves, roots, names


def is_sequential(cell_type):
    return re.match(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)", cell_type) is not None


def old_drivers(libraries, netlist, module, outputs, work):
    """The old netlist's drivers of the differing outputs and the readers of each module input."""
    script = work / "old_cells.ys"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += prepare(netlist, module, "old", False)
    lines += [f"write_json {work / 'old_cells.json'}"]
    script.write_text("\n".join(lines) + "\n")
    run_yosys(script, work / "old_cells.log")
    design = json.loads((work / "old_cells.json").read_text())
    body = design["modules"]["old"]
    directions = {name: {port: entry["direction"] for port, entry in cell_module["ports"].items()}
                  for name, cell_module in design["modules"].items() if name != "old"}
    drivers = {}
    readers = {}
    for name, cell in body["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if directions.get(cell["type"], {}).get(pin) == "output":
                    drivers[bit] = (name, pin)
                else:
                    readers.setdefault(bit, []).append((name, pin))
    roots = {}
    for output in outputs:
        bit = body["ports"][output]["bits"][0]
        if bit not in drivers:
            raise DiffError(f"output {output} of the old netlist has no driving cell")
        roots[output] = {"cell": drivers[bit][0], "pin": drivers[bit][1]}
    input_readers = {}
    for name, port in body["ports"].items():
        if port["direction"] == "input":
            input_readers[name] = sorted(readers.get(port["bits"][0], []))
    return roots, input_readers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=pathlib.Path, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, type=pathlib.Path, help="synthesized netlist of the patched RTL")
    parser.add_argument("--instance", required=True, help="top-level instance of the changed module, e.g. u_apb_regs")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        for path in [args.old, args.new] + [pathlib.Path(library) for library in args.liberty]:
            if not path.is_file() or path.stat().st_size == 0:
                raise DiffError(f"{path} is missing or empty")
        args.work.mkdir(parents=True, exist_ok=True)
        old_module = module_name(args.old, args.instance)
        new_module = module_name(args.new, args.instance)
        if old_module != new_module:
            raise DiffError(f"module names differ: {old_module} and {new_module}")
        ports = compare(args.liberty, args.old, args.new, old_module, args.work)
        differing, only_old, only_new, compared = prove(ports, args.work)
        if only_old or only_new:
            raise DiffError(f"ports or registers of one netlist only: old {only_old[:10]}, new {only_new[:10]}")
        if not differing:
            raise DiffError("no output or register input of the module differs")
        registers = [name for name in differing if "." in name or "$" in name]
        if registers:
            raise DiffError(f"register inputs differ, which this ECO does not carry: {registers}")
        body, cells, leaves, roots, names = cones(args.liberty, args.new, new_module, differing, args.work)
        old_roots, input_readers = old_drivers(args.liberty, args.old, old_module, differing, args.work)
    except DiffError as error:
        print(f"logic_diff: FAIL, {error}")
        return 1

    edits = {"instance": args.instance, "module": new_module, "compared": compared, "differing": differing,
             "cells": [], "leaves": [], "roots": [], "old_roots": old_roots}
    for name, cell in sorted(cells.items()):
        edits["cells"].append({"name": name, "type": cell["type"],
                               "pins": {pin: bits[0] for pin, bits in sorted(cell["connections"].items())}})
    for bit, leaf in sorted(leaves.items(), key=lambda item: str(item[0])):
        entry = {"bit": bit, **leaf}
        if leaf["kind"] == "input":
            entry["readers"] = input_readers.get(leaf["port"], [])
            if not entry["readers"]:
                print(f"logic_diff: FAIL, module input {leaf['port']} has no reader in the old netlist")
                return 1
        edits["leaves"].append(entry)
    for output, root in sorted(roots.items()):
        edits["roots"].append({"output": output, **root})
    args.out.write_text(json.dumps(edits, indent=1) + "\n")
    print(f"logic_diff: {compared} outputs and register inputs of {new_module} compared, {len(differing)} differ: "
          f"{' '.join(differing)}")
    print(f"logic_diff: {len(cells)} cells in their cones of the new netlist, {len(leaves)} leaves "
          f"({sum(leaf['kind'] == 'register' for leaf in leaves.values())} register outputs)")
    for name, cell in sorted(cells.items()):
        print(f"logic_diff:   {cell['type']} {name}")
    print(f"logic_diff: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state Verilog models of the kit cells named in the given sources, from the platform Liberty."""

import argparse
import gzip
import pathlib
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:SRAM|SL|L|R))\b")
VT_TAG = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def clean(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def subgroups(body, kind):
    """Yield (arguments, body) for each group of this kind at the top level of body."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        inner = group_body(body, match.end() - 1)
        # skip matches nested in an earlier group at this level
        if body[:match.start()].count("{") == body[:match.start()].count("}"):
            yield match.group(1).strip().strip('"'), inner
        position = match.end() + len(inner)


def top_level(body):
    """Body with every nested group removed, so only its own attributes remain."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", top_level(body))
    if not match:
        return None
    return match.group(1).strip().strip('"').strip()


def expression(text):
    """Liberty Boolean expression to Verilog."""
    if "'" in text:
        raise ValueError("postfix negation is not handled: " + text)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S", text)
    previous = None
    out = []
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_0-9(!]", token)
        if previous is not None and operand_start and re.match(r"[A-Za-z_0-9)]", previous):
            raise ValueError("implicit AND is not handled: " + text)
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out)


def ff_model(arguments, body):
    state, inverse = [name.strip() for name in arguments.split(",")]
    clock = expression(attribute(body, "clocked_on"))
    following = expression(attribute(body, "next_state"))
    clear = attribute(body, "clear")
    preset = attribute(body, "preset")
    both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
    no_pin = "1'b0"
    lines = [
        f"  reg {state};",
        f"  reg {inverse};",
        f"  wire {state}_clock = {clock};",
        f"  wire {state}_clear = {expression(clear) if clear else no_pin};",
        f"  wire {state}_preset = {expression(preset) if preset else no_pin};",
        f"  always @(posedge {state}_clock or posedge {state}_clear or posedge {state}_preset) begin",
        f"    if ({state}_clear === 1'b1 && {state}_preset === 1'b1) begin",
        f"      {state} <= {both[attribute(body, 'clear_preset_var1') or 'X']};",
        f"      {inverse} <= {both[attribute(body, 'clear_preset_var2') or 'X']};",
        f"    end else if ({state}_clear === 1'b1) begin",
        f"      {state} <= 1'b0;",
        f"      {inverse} <= 1'b1;",
        f"    end else if ({state}_preset === 1'b1) begin",
        f"      {state} <= 1'b1;",
        f"      {inverse} <= 1'b0;",
        f"    end else if ({state}_clear !== 1'b0 || {state}_preset !== 1'b0) begin",
        f"      {state} <= 1'bx;",
        f"      {inverse} <= 1'bx;",
        "    end else begin",
        f"      {state} <= {following};",
        f"      {inverse} <= ~({following});",
        "    end",
        "  end",
    ]
    return lines


def latch_model(arguments, body):
    state, inverse = [name.strip() for name in arguments.split(",")]
    enable = expression(attribute(body, "enable"))
    data = expression(attribute(body, "data_in"))
    clear = attribute(body, "clear")
    preset = attribute(body, "preset")
    lines = [f"  reg {state};", "  always @* begin"]
    if clear:
        lines.append(f"    if (({expression(clear)}) !== 1'b0) {state} = ({expression(clear)}) === 1'b1 ? 1'b0 : 1'bx;")
        lines.append("    else")
    if preset:
        lines.append(f"    if (({expression(preset)}) !== 1'b0) {state} = ({expression(preset)}) === 1'b1 ? 1'b1 : 1'bx;")
        lines.append("    else")
    lines += [
        f"    if (({enable}) === 1'b1) {state} = {data};",
        f"    else if (({enable}) !== 1'b0 && {state} !== ({data})) {state} = 1'bx;",
        "  end",
        f"  wire {inverse} = ~{state};",
    ]
    return lines


def statetable_model(arguments, body):
    inputs, nodes = [part.strip().strip('"').split() for part in arguments.split(",")]
    rows = [row.strip() for row in attribute(body, "table").split(",") if row.strip()]
    values = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
    lines = [f"  reg {node};" for node in nodes]
    lines.append("  always @* begin")
    keyword = "if"
    for row in rows:
        given, current, following = [field.split() for field in row.split(":")]
        terms = []
        for name, value in list(zip(inputs, given)) + list(zip(nodes, current)):
            if value in ("L", "H"):
                terms.append(f"{name} === {values[value]}")
            elif value != "-":
                raise ValueError("statetable entry not handled: " + row)
        condition = " && ".join(terms) or "1'b1"
        assignments = []
        for node, value in zip(nodes, following):
            if value in values:
                assignments.append(f"{node} = {values[value]};")
            elif value not in ("N", "-"):
                raise ValueError("statetable entry not handled: " + row)
        lines.append(f"    {keyword} ({condition}) begin {' '.join(assignments)} end")
        keyword = "else if"
    lines.append("    else begin " + " ".join(f"{node} = 1'bx;" for node in nodes) + " end")
    lines.append("  end")
    return lines


def cell_model(name, body):
    ports = []
    assigns = []
    for pin, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        ports.append(f"{direction} {pin}")
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "output":
            if not function:
                raise ValueError(f"{name}: output {pin} has no function")
            assigns.append(f"  assign {pin} = {expression(function)};")
    state = []
    for kind, builder in (("ff", ff_model), ("latch", latch_model), ("statetable", statetable_model)):
        for arguments, group in subgroups(body, kind):
            state += builder(arguments, group)
    lines = [f"module {name} ("]
    lines.append(",\n".join("  " + port for port in ports))
    lines.append(");")
    lines += state + assigns
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-dir", required=True, type=pathlib.Path)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    options = parser.parse_args()

    wanted = set()
    for source in options.sources:
        wanted |= set(CELL_NAME.findall(source.read_text()))

    libraries = {}
    models = []
    for name in sorted(wanted):
        vt = VT_TAG[name.rsplit("_", 1)[1]]
        if vt not in libraries:
            files = sorted(options.liberty_dir.glob(f"asap7sc7p5t_*_{vt}_{options.corner}_nldm_*.lib*"))
            libraries[vt] = "\n".join(clean(read_text(path)) for path in files)
        match = re.search(r"\bcell\s*\(\s*\"?" + name + r"\"?\s*\)\s*\{", libraries[vt])
        if not match:
            sys.exit(f"liberty_models: {name} is not in the {vt} libraries under {options.liberty_dir}")
        models.append(cell_model(name, group_body(libraries[vt], match.end() - 1)))

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(models))
    print(f"liberty_models: {len(models)} cells written to {options.output}")


if __name__ == "__main__":
    main()

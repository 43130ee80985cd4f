#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_models.py
# Zero-delay Verilog cell models from Liberty functions
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


# Groups and simple attributes at the top level of a group body
GROUP_HEAD = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")


def split_body(body):
    groups = []
    flat = []
    position = 0
    while True:
        match = GROUP_HEAD.search(body, position)
        if not match:
            flat.append(body[position:])
            break
        flat.append(body[position:match.start()])
        end = block_end(body, match.end() - 1)
        groups.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end]))
        position = end + 1
    attributes = {}
    for name, value in re.findall(r"(\w+)\s*:\s*([^;]*);", "".join(flat)):
        attributes[name] = value.strip().strip('"')
    return groups, attributes


# Liberty boolean expression to Verilog
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def tokens(expression):
    found = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"cannot read function '{expression}'")
        found.append(match.group(1))
        position = match.end()
    return found


def to_verilog(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def factor():
        item = take()
        if item == "!":
            result = f"~{factor()}"
        elif item == "(":
            result = f"({either()})"
            if take() != ")":
                raise ValueError(f"unbalanced function '{expression}'")
        elif item in ("0", "1"):
            result = f"1'b{item}"
        elif re.match(r"[A-Za-z_]", item):
            result = item
        else:
            raise ValueError(f"unexpected '{item}' in '{expression}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"{result} ^ {factor()}"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {exclusive()}"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {both()}"
        return result

    result = either()
    if position != len(items):
        raise ValueError(f"trailing text in '{expression}'")
    return result


def clock_edge(expression):
    expression = expression.strip()
    if re.fullmatch(r"\w+", expression):
        return f"posedge {expression}"
    match = re.fullmatch(r"!\s*(\w+)|\(\s*!\s*(\w+)\s*\)", expression)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    raise ValueError(f"clock '{expression}' is not one pin")


def model(name, body):
    groups, attributes = split_body(body)
    lines = []
    ports = []
    declarations = []
    outputs = []
    for kind, argument, group_body in groups:
        if kind != "pin":
            continue
        _, pin = split_body(group_body)
        direction = pin.get("direction")
        if direction == "input":
            ports.append(argument)
            declarations.append(f"    input  {argument};")
        elif direction == "output":
            ports.append(argument)
            declarations.append(f"    output {argument};")
            function = pin.get("function") or pin.get("state_function")
            if function is None:
                raise ValueError(f"{name}: output {argument} has no function")
            outputs.append(f"    assign {argument} = {to_verilog(function)};")
        elif direction != "internal":
            raise ValueError(f"{name}: pin {argument} has direction {direction}")

    for kind, argument, group_body in groups:
        _, state = split_body(group_body)
        names = [part.strip() for part in argument.split(",")]
        if kind == "ff":
            if set(state) & {"clear", "preset", "clear_preset_var1", "clear_preset_var2"}:
                raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
            lines.append(f"    reg {names[0]};")
            lines.append(f"    always @({clock_edge(state['clocked_on'])}) {names[0]} <= {to_verilog(state['next_state'])};")
            if len(names) > 1 and names[1]:
                lines.append(f"    wire {names[1]} = ~{names[0]};")
        elif kind == "latch":
            if set(state) & {"clear", "preset"}:
                raise ValueError(f"{name}: latch clear or preset is not modelled")
            lines.append(f"    reg {names[0]};")
            lines.append(f"    always_latch if ({to_verilog(state['enable'])}) {names[0]} = {to_verilog(state['data_in'])};")
            if len(names) > 1 and names[1]:
                lines.append(f"    wire {names[1]} = ~{names[0]};")
        elif kind == "statetable":
            # Only integrated clock gates carry a state table here, so the
            # gating style stands in for the table.
            style = attributes.get("clock_gating_integrated_cell")
            if style != "latch_posedge_precontrol":
                raise ValueError(f"{name}: state table without a known clock gating style")
            pins = {}
            for pin_kind, pin_name, pin_body in groups:
                if pin_kind == "pin":
                    _, pin = split_body(pin_body)
                    for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                        if pin.get(role) == "true":
                            pins[role] = pin_name
            state_name = argument.split(",")[-1].strip().strip('"')
            lines.append(f"    reg {state_name};")
            lines.append(f"    always_latch if (!{pins['clock_gate_clock_pin']}) {state_name} = "
                         f"{pins['clock_gate_enable_pin']} | {pins['clock_gate_test_pin']};")

    text = [f"module {name} ({', '.join(ports)});"] + declarations + lines + outputs + ["endmodule", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="further cells, such as those the RTL instantiates")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere (macros)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Masters used in the netlist
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, flags=re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, flags=re.M))
    used -= defined | set(arguments.skip) | {"module", "input", "output", "inout", "wire", "assign"}
    used |= set(arguments.cells)

    # Cells from the Liberty files, first definition wins
    found = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in used and cell not in found:
                found[cell] = text[match.end():block_end(text, match.end() - 1)]

    missing = sorted(used - set(found))
    if missing:
        print(f"liberty_models: no Liberty cell for {', '.join(missing[:10])}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("// Generated by scripts/liberty_models.py from the Liberty files named below.\n")
        for path in arguments.liberty:
            handle.write(f"//   {path}\n")
        handle.write("\n")
        for cell in sorted(found):
            handle.write(model(cell, found[cell]))
    print(f"liberty_models: {len(found)} cells modelled in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

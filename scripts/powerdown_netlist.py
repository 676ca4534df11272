#!/usr/bin/env python3
"""Write what the power-down simulation needs to know of the top's netlist.

The include file written holds the top's flop outputs and output ports as
vectors with their names, the power controller's state and clamp controls,
and tasks that force and release the nets on the slice instances' outputs,
in two groups: the status outputs, whose clamps open in WAKE, and the data
outputs, whose clamps open on ON.

usage: powerdown_netlist.py --top TOP.v --slice SLICE.v --scope PATH --out FILE.svh
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
STATUS_PORTS = ("idle", "init_done")
CONTROLLER = "u_power_ctrl."


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules(text):
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    tokens = TOKEN.findall(body)
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def declared_bits(statement):
    """Names of each bit of an input or output declaration, most significant first."""
    rest = statement[1:]
    if rest and rest[0] in ("wire", "reg", "logic"):
        rest = rest[1:]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        width = (msb, lsb)
        rest = rest[close + 1:]
    bits = []
    for name in (token for token in rest if token != ","):
        if width is None:
            bits.append((name, None))
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits.extend((name, index) for index in range(msb, lsb + step, step))
    return bits


def split_items(tokens):
    """A connection as a list of bit expressions, most significant first."""
    if not tokens:
        return []
    if tokens[0] != "{":
        return [tokens]
    items, item, depth = [], [], 0
    for token in tokens[1:-1]:
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        if token == "," and depth == 0:
            items.append(item)
            item = []
        else:
            item.append(token)
    if item:
        items.append(item)
    return items


def instances(body):
    for statement in statements(body):
        if len(statement) < 3 or statement[2] != "(" or statement[0] in ("input", "output", "wire", "assign", "reg"):
            continue
        cell, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(statement):
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = statement[start:end]
                position = end + 1
            else:
                position += 1
        yield cell, name, pins


def reference(scope, tokens):
    """A hierarchical reference to a net of the top. An escaped name ends at a space."""
    return scope + "." + "".join(token + " " if token.startswith("\\") else token for token in tokens)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(argv)

    top_modules = modules(strip_comments(open(options.top).read()))
    slice_modules = modules(strip_comments(open(options.slice).read()))
    if "shp_top" not in top_modules:
        sys.exit(f"{options.top}: no module shp_top")
    if "shp_slice" not in slice_modules:
        sys.exit(f"{options.slice}: no module shp_slice")

    slice_outputs = set()
    for statement in statements(slice_modules["shp_slice"]):
        if statement[0] == "output":
            slice_outputs.update(name for name, _ in declared_bits(statement))

    top_body = top_modules["shp_top"]
    port_bits = []
    for statement in statements(top_body):
        if statement[0] == "output":
            port_bits.extend(declared_bits(statement))

    scope = options.scope
    flops = []
    controller = {}
    forced = {"status": [], "data": []}
    slices = 0
    for cell, name, pins in instances(top_body):
        if cell == "shp_slice":
            slices += 1
            for pin, tokens in sorted(pins.items()):
                if pin not in slice_outputs:
                    continue
                group = "status" if pin in STATUS_PORTS else "data"
                for item in split_items(tokens):
                    if item and not re.match(r"\d", item[0]):
                        forced[group].append(reference(scope, item))
            continue
        if not STATE_CELL.match(cell):
            continue
        output = "QN" if "QN" in pins else "Q"
        flops.append((plain(name), reference(scope, [name]) + "." + output, output == "QN"))
        controller[plain(name)] = flops[-1]

    if slices != 8:
        sys.exit(f"{options.top}: {slices} shp_slice instances, 8 expected")
    if not forced["status"] or not forced["data"]:
        sys.exit(f"{options.top}: no nets on the slice outputs")

    def control(name):
        entry = controller.get(CONTROLLER + name)
        if entry is None:
            sys.exit(f"{options.top}: no flop {CONTROLLER}{name}")
        return ("~" if entry[2] else "") + entry[1]

    lines = []
    lines.append(f"localparam int FLOPS = {len(flops)};")
    lines.append(f"localparam int PORT_BITS = {len(port_bits)};")
    lines.append(f"localparam int FORCED_NETS = {len(forced['status']) + len(forced['data'])};")
    lines.append("")
    lines.append("wire [FLOPS-1:0] flop_state;")
    for index, (_, pin, _) in enumerate(flops):
        lines.append(f"assign flop_state[{index}] = {pin};")
    lines.append("wire [PORT_BITS-1:0] port_state;")
    for index, (name, bit) in enumerate(port_bits):
        target = f"{scope}.{name}" + ("" if bit is None else f"[{bit}]")
        lines.append(f"assign port_state[{index}] = {target};")
    lines.append("")
    lines.append("wire [2:0] power_state = {" + ", ".join(control(f"state[{bit}]_reg") for bit in (2, 1, 0)) + "};")
    lines.append(f"wire status_open = {control('status_open_reg')};")
    lines.append(f"wire data_open = {control('data_open_reg')};")
    lines.append("")
    lines.append("function automatic string flop_name(int index);")
    lines.append("  case (index)")
    for index, (name, _, _) in enumerate(flops):
        lines.append(f"    {index}: return {quoted(name)};")
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic string port_name(int index);")
    lines.append("  case (index)")
    for index, (name, bit) in enumerate(port_bits):
        lines.append(f"    {index}: return {quoted(name + ('' if bit is None else f'[{bit}]'))};")
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    for group in ("status", "data"):
        for action in ("force", "release"):
            lines.append("")
            lines.append(f"task {action}_{group};")
            for net in forced[group]:
                lines.append(f"  {action} {net}" + (" = 1'bx;" if action == "force" else ";"))
            lines.append("endtask")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{options.out}: {len(flops)} flops, {len(port_bits)} output port bits, "
          f"{len(forced['status'])} status and {len(forced['data'])} data nets forced on {slices} slices")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# eco_match.py
# Nets of a base netlist that a change's logic can reuse
# ============================================================================

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path


class MatchError(Exception):
    pass


# ---------------------------------------------------------------- Liberty
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise MatchError("unbalanced braces in a Liberty file")


# Combinational outputs get their function; a cell with an ff, latch or
# clock-gating group is a cut point, and its outputs are free variables.
def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            name = match.group(1)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    if not cells:
        raise MatchError("no cells in the Liberty files")
    return cells


# Liberty expressions: ! and ' for not, * & or a space for and, + | for or, ^
def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = orexpr()
            if take() != ")":
                raise MatchError(f"unbalanced '{expression}'")
            value = value
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        elif token in inputs:
            value = f"v[{inputs.index(token)}]"
        else:
            raise MatchError(f"unknown name {token} in '{expression}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def andexpr():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xorexpr():
        value = andexpr()
        while peek() == "^":
            take()
            value = f"({value} ^ {andexpr()})"
        return value

    def orexpr():
        value = xorexpr()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xorexpr()})"
        return value

    body = orexpr()
    if position != len(tokens):
        raise MatchError(f"cannot read '{expression}'")
    return eval(f"lambda v, M: ({body}) & M")


# ---------------------------------------------------------------- netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
NET = re.compile(r"\\\S+\s|[^,{}\s]+(?:\s*\[\d+\])?")


# A concatenation gives one net a bit, most significant first.
def connection_nets(pin, net):
    if not net.startswith("{"):
        return {pin: clean(net)}
    names = [clean(name) for name in NET.findall(net[1:-1] + " ")]
    return {f"{pin}[{len(names) - 1 - index}]": name for index, name in enumerate(names)}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path, cells):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise MatchError(f"{path}: no module")
    body = module.group(3)
    inputs = set()
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if direction == "input":
                inputs.update(bits)
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s|[^;\s]+(?:\s*\[\d+\])?)\s*;", body)]
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections.update(connection_nets(pin, net))
        instances.append((cell, clean(name), connections))
    if not instances:
        raise MatchError(f"{path}: no instances")
    return inputs, assigns, instances


# ---------------------------------------------------------------- simulation
# Every cut point gets a value drawn from its own name, so that a register
# of the same name has the same value in both netlists.
def draw(key, width, seed):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.blake2b(f"{seed}:{key}:{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


def register_key(name):
    return re.sub(r"\$.*$", "", name)


# A biased bit is 1 with the given probability, from eight draws.
def draw_biased(key, width, seed, probability):
    level = round(probability * 256)
    bits = [draw(f"{key}:{index}", width, seed) for index in range(8)]
    mask = (1 << width) - 1
    result = 0
    # bit-serial compare of the eight-bit draw against the level
    less = 0
    equal = mask
    for index in range(7, -1, -1):
        level_bit = mask if (level >> index) & 1 else 0
        less |= equal & ~bits[index] & level_bit
        equal &= ~(bits[index] ^ level_bit)
    result = less & mask
    return mask if level >= 256 else result


BIASES = []


def register_value(key, width, seed):
    for pattern, probability in BIASES:
        if re.fullmatch(pattern, key):
            return draw_biased(f"register:{key}", width, seed, probability)
    return draw(f"register:{key}", width, seed)


def simulate(path, cells, width, seed, holds):
    inputs, assigns, instances = read_netlist(path, cells)
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}
    for name in inputs:
        values[name] = holds[name] if name in holds else draw(f"port:{name}", width, seed)

    gates = []
    drivers = {}
    macros = []
    for cell, name, connections in instances:
        if cell not in cells:
            macros.append((name, connections))
            continue
        library = cells[cell]
        outputs = [pin for pin, (direction, _) in library["pins"].items() if direction == "output" and pin in connections]
        if library["sequential"]:
            for pin in outputs:
                state = register_value(register_key(name), width, seed)
                values[connections[pin]] = state ^ mask if pin.endswith("N") else state
            continue
        for pin in outputs:
            direction, function = library["pins"][pin]
            if function is None:
                raise MatchError(f"{cell}/{pin} has no function")
            pin_inputs = [p for p, (d, _) in library["pins"].items() if d == "input"]
            gates.append((connections[pin], compile_function(function, pin_inputs),
                          [connections.get(p, "1'b0") for p in pin_inputs], f"{name}/{pin}"))
            drivers[connections[pin]] = len(gates) - 1

    # A macro's nets that no gate or port drives are its outputs, and free.
    for name, connections in macros:
        for pin, net in connections.items():
            if net not in values and net not in drivers:
                values[net] = draw(f"macro:{name}/{pin}", width, seed)

    pending = list(range(len(gates)))
    alias = dict(assigns)
    while pending:
        left = []
        for index in pending:
            net, function, operands, _ = gates[index]
            if all(operand in values for operand in operands):
                values[net] = function([values[operand] for operand in operands], mask)
            else:
                left.append(index)
        progress = len(left) < len(pending)
        for target, source in list(alias.items()):
            if source in values:
                values[target] = values[source]
                del alias[target]
                progress = True
        if not progress:
            missing = sorted({operand for index in left for operand in gates[index][2] if operand not in values and operand not in drivers})
            raise MatchError(f"{path}: {len(left)} gates cannot be evaluated (a loop or undriven nets such as {missing[:5]})")
        pending = left
    return values, instances


def cone(instances, cells, start_nets):
    driver = {}
    for cell, name, connections in instances:
        if cell not in cells or cells[cell]["sequential"]:
            continue
        for pin, (direction, _) in cells[cell]["pins"].items():
            if direction == "output" and pin in connections:
                driver[connections[pin]] = (cell, name, connections)
    seen = []
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.append(net)
        if net in driver:
            cell, _, connections = driver[net]
            for pin, (direction, _) in cells[cell]["pins"].items():
                if direction == "input" and pin in connections:
                    stack.append(connections[pin])
    return seen, driver


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Nets of a base netlist equal to nets of a changed one")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pin", action="append", required=True,
                        help="INSTANCE/PIN of the changed netlist whose cone is matched")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--bias", action="append", default=[],
                        help="REGEX=P: registers whose name matches hold 1 with probability P")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        for item in args.bias:
            pattern, probability = item.rsplit("=", 1)
            BIASES.append((pattern, float(probability)))
        cells = read_cells(args.liberty)
        mask = (1 << args.width) - 1
        holds = {}
        for item in args.hold:
            port, value = item.split("=")
            holds[port] = mask if value == "1" else 0
        base_values, _ = simulate(args.base, cells, args.width, args.seed, holds)
        changed_values, changed_instances = simulate(args.changed, cells, args.width, args.seed, holds)

        by_value = {}
        for net, value in base_values.items():
            by_value.setdefault(value, []).append(net)

        starts = []
        for item in args.pin:
            instance, pin = item.rsplit("/", 1)
            found = [c for _, n, c in changed_instances if n == instance or register_key(n) == instance]
            if not found or pin not in found[0]:
                raise MatchError(f"no pin {item} in {args.changed}")
            starts.append(found[0][pin])

        nets, driver = cone(changed_instances, cells, starts)
        lines = [f"# written by scripts/eco_match.py, {args.width} random cycles, seed {args.seed}",
                 f"# base {args.base}", f"# changed {args.changed}",
                 "# net of the changed netlist | driver | ones | equal nets of the base | complement nets of the base"]
        for net in nets:
            value = changed_values.get(net)
            if value is None:
                raise MatchError(f"net {net} has no value")
            same = by_value.get(value, [])
            inverse = by_value.get(value ^ mask, [])
            gate = f"{driver[net][0]} {driver[net][1]}" if net in driver else "cut point"
            ones = bin(value).count("1")
            lines.append(f"{net} | {gate} | {ones} | {' '.join(sorted(same)[:6]) or '-'} | {' '.join(sorted(inverse)[:6]) or '-'}")
        # The patch: gates of the cone back to the first nets that the base
        # already has, in true or complement form.
        lines.append("")
        lines.append("# patch logic: gate | output | inputs, each with its base net (= equal, ~ complement)")
        frontier = {}
        stack = list(starts)
        walked = set()
        while stack:
            net = stack.pop()
            if net in walked:
                continue
            walked.add(net)
            value = changed_values[net]
            if net not in starts and (by_value.get(value) or by_value.get(value ^ mask)):
                frontier[net] = ("=", by_value[value][0]) if by_value.get(value) else ("~", by_value[value ^ mask][0])
                continue
            if net not in driver:
                frontier[net] = ("?", "no base net")
                continue
            cell, name, connections = driver[net]
            inputs = [(pin, connections[pin]) for pin, (direction, _) in cells[cell]["pins"].items()
                      if direction == "input" and pin in connections]
            lines.append(f"{cell} {name} | {net} | " + " ".join(f"{pin}={operand}" for pin, operand in inputs))
            stack.extend(operand for _, operand in inputs)
        lines.append("")
        lines.append("# frontier: net of the changed netlist | base net")
        for net, (kind, base) in sorted(frontier.items()):
            lines.append(f"{net} | {kind}{base}")
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"eco_match: {len(nets)} nets in the cone of {', '.join(args.pin)}, "
              f"{sum(1 for n in nets if by_value.get(changed_values[n]) or by_value.get(changed_values[n] ^ mask))} with a base net")
    except (MatchError, OSError, ValueError) as problem:
        print(f"eco_match: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

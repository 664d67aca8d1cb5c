"""Combinational cones of a flat netlist, evaluated from the cell functions of a Liberty file."""
import re
from pathlib import Path


class LogicError(Exception):
    pass


def parse_function(text):
    """A Liberty function as nested tuples: ("pin", name), ("const", 0 or 1), ("not", node) and
    ("and", nodes), ("or", nodes) or ("xor", nodes)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise LogicError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise LogicError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def series(operator, lower, joined):
        items = [lower()]
        while peek() in joined:
            take()
            items.append(lower())
        return items[0] if len(items) == 1 else (operator, items)

    # a space between two operands is an AND too, so a name, ! or ( after an operand continues the product
    def product():
        items = [primary()]
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1")
                                      or re.fullmatch(r"[A-Za-z_]\w*", peek())):
            if peek() in ("*", "&"):
                take()
            items.append(primary())
        return items[0] if len(items) == 1 else ("and", items)

    def exclusive():
        return series("xor", product, ("^",))

    def either():
        return series("or", exclusive, ("+", "|"))

    node = either()
    if peek() is not None:
        raise LogicError(f"cannot read function {text!r}")
    return node


def read_functions(path):
    """Output pins of every cell with their functions, parsed; sequential outputs keep their state names."""
    text = Path(path).read_text(errors="replace")
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    if not starts:
        raise LogicError(f"no cells in {path}")
    cells = {}
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        outputs = {}
        for pin, attributes in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            if not re.search(r"direction\s*:\s*\"?output", attributes):
                continue
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            if function:
                outputs[pin] = parse_function(function.group(1))
        cells[name] = outputs
    return cells


def evaluate(node, value_of):
    """Three-valued: 0, 1 or None for unknown."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return value_of(node[1])
    if kind == "not":
        value = evaluate(node[1], value_of)
        return None if value is None else 1 - value
    values = [evaluate(item, value_of) for item in node[1]]
    if kind == "and":
        return 0 if 0 in values else (None if None in values else 1)
    if kind == "or":
        return 1 if 1 in values else (None if None in values else 0)
    if None in values:
        return None
    return sum(values) % 2


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return pins_of(node[1])
    return set().union(*(pins_of(item) for item in node[1]))


class Cones:
    """The logic in front of chosen nets, back to flip-flop outputs, ports and constants."""

    def __init__(self, instances, functions, flops, ports):
        """instances as name: (cell, pins); flops maps a flop instance to its state key; ports maps a
        top-level port to a fixed value or None, reached through input pads (pins pad and p2c)."""
        self.driver = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if net and (pin in outputs or pin == "p2c"):
                    self.driver[net] = (name, pin)
        self.instances = instances
        self.functions = functions
        self.flops = flops
        self.ports = ports
        self.cones = {}

    def cone(self, net):
        """The nets in front of a net in the order of evaluation, and the flops that it reads."""
        if net in self.cones:
            return self.cones[net]
        order, reads, done, open_nets = [], set(), set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            step = self.step(current)
            if expanded or step[0] != "cell":
                done.add(current)
                order.append((current, step))
                if step[0] == "flop":
                    reads.add(step[1])
                continue
            if current in open_nets:
                raise LogicError(f"combinational loop through {current}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((source, False) for source in step[2].values() if source not in done)
        self.cones[net] = (order, reads)
        return order, reads

    def step(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return ("const", int(net[-1]))
        if net not in self.driver:
            return ("unknown", net)
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        if pin == "p2c":
            port = re.sub(r"\s+", "", pins.get("pad", ""))
            return ("port", self.ports.get(port))
        function = self.functions[cell][pin]
        sources = pins_of(function)
        if name in self.flops and sources <= {"IQ", "IQN"}:
            return ("flop", self.flops[name], function)
        if not all(source in pins and pins[source] for source in sources):
            return ("unknown", net)
        return ("cell", function, {source: pins[source] for source in sources})

    def value(self, net, state):
        """The net's value for a state that maps each flop's key to its stored bit."""
        order, _ = self.cone(net)
        values = {}
        for current, step in order:
            kind = step[0]
            if kind == "const":
                values[current] = step[1]
            elif kind == "port":
                values[current] = step[1]
            elif kind == "flop":
                stored = state.get(step[1])
                values[current] = evaluate(step[2], lambda pin: stored if pin == "IQ" else
                                           (None if stored is None else 1 - stored))
            elif kind == "cell":
                values[current] = evaluate(step[1], lambda pin, sources=step[2]: values[sources[pin]])
            else:
                values[current] = None
        return values[net]

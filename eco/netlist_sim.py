import random
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = block_at(text, match.end() - 1)
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = block_at(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return text[start:]


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)'", r"(~\1)", expression)
    return expression


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Flat gate-level Verilog: ports, assigns and instances with named connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    inputs, outputs, assigns, instances = [], [], [], []
    position = 0

    def ranged(position):
        bits = None
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            bits = range(min(high, low), max(high, low) + 1)
            position += 5
        return bits, position

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire"):
            kind = token
            bits, position = ranged(position + 1)
            while True:
                name = unescape(tokens[position])
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                if kind == "input":
                    inputs.extend(names)
                elif kind == "output":
                    outputs.extend(names)
                position += 1
                if tokens[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif token == "assign":
            end = tokens.index(";", position)
            left, right = expand(tokens[position + 1:tokens.index("=", position)]), \
                expand(tokens[tokens.index("=", position) + 1:end])
            assigns.extend(zip(left, right))
            position = end + 1
        elif token in ("module", "endmodule"):
            position = tokens.index(";", position) + 1 if token == "module" else position + 1
        elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            cell, name = token, unescape(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth, start = 0, position + 2
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connection = expand(tokens[start + 1:end])
                    pins[pin] = connection[0] if connection else None
                    position = end + 1
                else:
                    position += 1
            instances.append((cell, name, pins))
            position = tokens.index(";", position) + 1
        else:
            position += 1
    return {"inputs": inputs, "outputs": outputs, "assigns": assigns, "instances": instances}


def expand(tokens):
    """A connection or assign side as a list of bit names (constants as '0'/'1')."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        inner = tokens[1:-1]
        part = []
        for token in inner + [","]:
            if token == ",":
                bits.extend(expand(part))
                part = []
            else:
                part.append(token)
        return bits
    token = tokens[0]
    if re.match(r"\d+'", token):
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
    name = unescape(token)
    if len(tokens) >= 4 and tokens[1] == "[":
        if len(tokens) >= 6 and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    return [name]


BIASES = [(1, None), (2, int.__and__), (2, int.__or__), (3, int.__and__),
          (3, int.__or__), (4, int.__and__), (4, int.__or__), (1, None)]


def register_name(instance):
    return instance.split("$")[0]


class Simulator:
    """Bit-parallel evaluation of a netlist's logic between registers, ports and macros."""

    def __init__(self, netlist, library, held, width):
        self.netlist = netlist
        self.library = library
        self.held = held
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.registers = {}
        self.gates = []
        self.loads = {}
        for cell, name, pins in netlist["instances"]:
            master = library.get(cell)
            if master is None:
                for pin, net in pins.items():
                    if net is not None:
                        self.driver.setdefault(net, ("macro", f"{name}/{pin}"))
                continue
            outputs = [(pin, function) for pin, (direction, function) in master["pins"].items()
                       if direction == "output" and pin in pins and pins[pin] is not None]
            for pin, net in pins.items():
                if net is not None and master["pins"].get(pin, ("input",))[0] == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            if master["sequential"]:
                key = register_name(name)
                for pin, _ in outputs:
                    net = pins[pin]
                    self.driver[net] = ("register", key if pin == "Q" else f"{key}/{pin}")
                self.registers[key] = (cell, name, pins)
                continue
            for pin, function in outputs:
                self.driver[pins[pin]] = ("gate", len(self.gates))
                self.gates.append((cell, name, pins, pin, function))
        for left, right in netlist["assigns"]:
            self.driver[left] = ("assign", right)

    def free_value(self, key, seed):
        if key in self.held:
            return self.mask if self.held[key] else 0
        # The patterns come in parts, and each input has its own chance of a one in each part,
        # so that decodes of several bits (an address, a state) are also met.
        draw = random.Random(f"{seed}:{key}")
        part = 256
        value = 0
        for index in range(self.width // part):
            words, combine = BIASES[draw.randrange(len(BIASES))]
            bits = draw.getrandbits(part)
            for _ in range(words - 1):
                bits = combine(bits, draw.getrandbits(part))
            value |= bits << (index * part)
        return value

    def run(self, seed):
        values = {"0": 0, "1": self.mask}
        for port in self.netlist["inputs"]:
            values[port] = self.free_value(port, seed)
        for net, (kind, key) in self.driver.items():
            if kind in ("macro", "register"):
                values[net] = self.free_value(key, seed)
        self.values = values
        self.compiled = {}
        for index in range(len(self.gates)):
            cell, name, pins, pin, function = self.gates[index]
            self.value_of(pins[pin])
        return values

    def value_of(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            kind, key = self.driver.get(top, ("undriven", None))
            if kind == "assign":
                if key in values:
                    values[top] = values[key]
                    stack.pop()
                else:
                    stack.append(key)
                continue
            if kind != "gate":
                values[top] = 0
                stack.pop()
                continue
            cell, name, pins, pin, function = self.gates[key]
            missing = [pins[input_pin] for input_pin in self.inputs_of(cell)
                       if pins.get(input_pin) is not None and pins[input_pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = self.evaluate(cell, pins, function)
            stack.pop()
        return values[net]

    def inputs_of(self, cell):
        return [pin for pin, (direction, _) in self.library[cell]["pins"].items() if direction == "input"]

    def evaluate(self, cell, pins, function):
        if function is None:
            return 0
        if function.strip() in ("0", "1"):
            return self.mask if function.strip() == "1" else 0
        key = (cell, function)
        if key not in self.compiled:
            names = self.inputs_of(cell)
            self.compiled[key] = (names, eval(f"lambda {', '.join(names) or '_'}: {python_function(function)}"))
        names, compute = self.compiled[key]
        arguments = [self.values.get(pins.get(pin), 0) if pins.get(pin) is not None else 0 for pin in names]
        return compute(*arguments) & self.mask

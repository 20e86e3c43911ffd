"""Builds the patch's logic from the spare kinds: inverter, nand, nor, mux and flop."""

import ast


class SpareLogic:
    def __init__(self, complement):
        self.complement = complement
        self.gates = []
        self.memo = {}
        self.negation = {}

    def gate(self, kind, pins):
        key = (kind, tuple(sorted(pins.items())))
        if key in self.memo:
            return self.memo[key]
        output = f"eco_{kind}_{len(self.gates)}"
        self.gates.append({"kind": kind, "pins": pins, "output": output})
        self.memo[key] = output
        return output

    def invert(self, signal):
        if signal in ("0", "1"):
            return "1" if signal == "0" else "0"
        if signal in self.negation:
            return self.negation[signal]
        output = self.gate("inverter", {"A": signal})
        self.negation[signal] = output
        self.negation[output] = signal
        return output

    def nand(self, first, second):
        output = self.gate("nand", {"A": first, "B": second})
        return output

    def nor(self, first, second):
        return self.gate("nor", {"A": first, "B": second})

    def mux(self, select, low, high):
        return self.gate("mux", {"S": select, "A0": low, "A1": high})

    # expressions: ("not", x), ("and", [..]), ("or", [..]), ("xor", a, b), or a signal name
    def build(self, expression):
        if isinstance(expression, str):
            return expression
        kind = expression[0]
        if kind in ("and", "or") and len(expression[1]) == 1:
            return self.build(expression[1][0])
        if kind == "not":
            inner = expression[1]
            if not isinstance(inner, str) and inner[0] in ("and", "or") and len(inner[1]) == 1:
                return self.build(("not", inner[1][0]))
            if not isinstance(inner, str) and inner[0] == "not":
                return self.build(inner[1])
            if not isinstance(inner, str) and inner[0] == "and":
                return self.nand_of([self.build(term) for term in inner[1]])
            if not isinstance(inner, str) and inner[0] == "or":
                return self.nor_of([self.build(term) for term in inner[1]])
            return self.invert(self.build(inner))
        # an AND of ORs is a NOR of their NORs, and an OR of ANDs a NAND of their NANDs
        if kind == "and":
            if self.compound(expression[1], "or"):
                return self.nor_of([self.build(("not", term)) for term in expression[1]])
            return self.invert(self.nand_of([self.build(term) for term in expression[1]]))
        if kind == "or":
            choice = self.as_mux(expression[1])
            if choice is not None:
                return choice
            if self.compound(expression[1], "and"):
                return self.nand_of([self.build(("not", term)) for term in expression[1]])
            return self.invert(self.nor_of([self.build(term) for term in expression[1]]))
        if kind == "xor":
            first, second = self.build(expression[1]), self.build(expression[2])
            return self.mux(first, second, self.invert(second))
        raise ValueError(expression)

    def compound(self, terms, kind):
        """Whether the terms' complements come cheaper than the complement of the result."""
        return sum(1 for term in terms if not isinstance(term, str) and term[0] in (kind, "not")) * 2 >= len(terms)

    def nand_of(self, signals):
        result = self.nand(signals[0], signals[1])
        for signal in signals[2:]:
            result = self.nand(self.invert(result), signal)
        return result

    def nor_of(self, signals):
        result = self.nor(signals[0], signals[1])
        for signal in signals[2:]:
            result = self.nor(self.invert(result), signal)
        return result

    def as_mux(self, terms):
        """(s & a) | (s' & b), with s' the complement of s, is one mux."""
        if len(terms) != 2 or any(isinstance(term, str) or term[0] != "and" or len(term[1]) != 2 for term in terms):
            return None
        for select in terms[0][1]:
            for other in terms[1][1]:
                if select == ("not", other) or other == ("not", select) or self.complement(select, other):
                    high = [term for term in terms[0][1] if term is not select][0]
                    low = [term for term in terms[1][1] if term is not other][0]
                    return self.mux(self.build(select), self.build(low), self.build(high))
        return None


def function_expression(function, pins):
    """A Liberty function as an expression over the nets on the cell's pins."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return convert(ast.parse(text.strip(), mode="eval").body, pins)


def convert(node, pins):
    if isinstance(node, ast.Name):
        return pins[node.id]
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return ("not", convert(node.operand, pins))
    if isinstance(node, ast.BinOp):
        left, right = convert(node.left, pins), convert(node.right, pins)
        if isinstance(node.op, ast.BitXor):
            return ("xor", left, right)
        kind = "and" if isinstance(node.op, ast.BitAnd) else "or"
        terms = []
        for part in (left, right):
            terms.extend(part[1] if not isinstance(part, str) and part[0] == kind else [part])
        return (kind, terms)
    raise ValueError(ast.dump(node))


def simplify(expression):
    """Removes double inversions, and turns an inverted AND-OR into the plain one."""
    if isinstance(expression, str):
        return expression
    if expression[0] == "not":
        inner = simplify(expression[1])
        if not isinstance(inner, str) and inner[0] == "not":
            return inner[1]
        return ("not", inner)
    if expression[0] in ("and", "or"):
        return (expression[0], [simplify(term) for term in expression[1]])
    return ("xor", simplify(expression[1]), simplify(expression[2]))

# ----------------------------------------------------------------------------
# eco_match.py : nets of two netlists proved equal
# ----------------------------------------------------------------------------

import random
import re
import subprocess

VECTOR_BITS = 1024
VECTOR_MASK = (1 << VECTOR_BITS) - 1
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()^])")


# ============================================================================
# Cell functions
# ============================================================================

def parse_function(text):
    """Tree of a Liberty function: ('var', pin), ('const', bit), ('not', t),
    ('and', [t]), ('or', [t]), ('xor', [t])"""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"function '{text}' is not understood")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            tree = expression()
            if take() != ")":
                raise ValueError(f"function '{text}' has an open parenthesis")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"function '{text}' is not understood")
        return ("var", token)

    def term():
        items = [factor()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            items.append(factor())
        return items[0] if len(items) == 1 else ("and", items)

    def exclusive():
        items = [term()]
        while peek() == "^":
            take()
            items.append(term())
        return items[0] if len(items) == 1 else ("xor", items)

    def expression():
        items = [exclusive()]
        while peek() == "+":
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else ("or", items)

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"function '{text}' has text after its end")
    return tree


def tree_pins(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return tree_pins(tree[1])
    pins = set()
    for item in tree[1]:
        pins |= tree_pins(item)
    return pins


def tree_python(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {tree_python(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(tree_python(item) for item in tree[1]) + ")"


def tree_smt(tree, terms):
    kind = tree[0]
    if kind == "var":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {tree_smt(tree[1], terms)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} " + " ".join(tree_smt(item, terms) for item in tree[1]) + ")"


class Functions:
    """Compiled output functions of the kit's cells"""

    def __init__(self, kit):
        self.kit = kit
        self.cache = {}

    def get(self, master, pin):
        key = (master, pin)
        if key not in self.cache:
            cell = self.kit.cell(master)
            text = (cell.functions or {}).get(pin) if cell else None
            if text is None:
                self.cache[key] = None
            else:
                tree = parse_function(text)
                code = eval(f"lambda v, M: {tree_python(tree)}")
                self.cache[key] = (tree, code)
        return self.cache[key]


# ============================================================================
# Simulation
# ============================================================================

def source_key(view, net):
    """Name of a net that no logic cell drives, or None"""
    if net.startswith("1'b"):
        return ("constant", net[-1])
    source = view.driver.get(net)
    if source is None:
        port = view.port_of.get(net)
        return ("port", port[0]) if port else ("open", net)
    path, pin = source
    kind = view.kind(path)
    if kind != "logic":
        return (kind, path, pin)
    return None


def source_vector(key, bias=0):
    """Random bits of a source: even, or one in 32 set (bias -1) or clear
    (bias +1), so that wide AND and OR terms also see both values"""
    if key[0] == "constant":
        return VECTOR_MASK if key[1] == "1" else 0
    generator = random.Random("/".join(key) + f"/{bias}")
    if bias == 0:
        return generator.getrandbits(VECTOR_BITS)
    words = [generator.getrandbits(VECTOR_BITS) for _ in range(5)]
    if bias < 0:
        return words[0] & words[1] & words[2] & words[3] & words[4]
    return words[0] | words[1] | words[2] | words[3] | words[4]


class Simulation:
    """Random vectors of a view's nets, from named sources"""

    def __init__(self, view, functions, bias=0):
        self.view = view
        self.functions = functions
        self.bias = bias
        self.memo = {}

    def driver_function(self, net):
        path, pin = self.view.driver[net]
        return self.functions.get(self.view.leaves[path].master, pin)

    def vector(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = source_key(self.view, current)
            function = None if key else self.driver_function(current)
            if key or function is None:
                key = key or ("opaque",) + self.view.driver[current]
                self.memo[current] = source_vector(key, self.bias)
                stack.pop()
                continue
            tree, code = function
            leaf = self.view.leaves[self.view.driver[current][0]]
            inputs = {pin: leaf.pins[pin] for pin in tree_pins(tree)}
            waiting = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = code({pin: self.memo[n] for pin, n in inputs.items()}, VECTOR_MASK) & VECTOR_MASK
            stack.pop()
        return self.memo[net]


# ============================================================================
# Proof
# ============================================================================

class Prover:
    """Equality of a net of one view and a net of another, by a solver

    Nets already proved equal are cut points: both cones read one free
    variable there, so a proof never rests on an unproved pair."""

    def __init__(self, first, second, functions, solver="z3", limit=6000, timeout_s=20):
        self.views = (first, second)
        self.functions = functions
        self.solver = solver
        self.limit = limit
        self.timeout_s = timeout_s
        self.cuts = ({}, {})
        self.calls = 0

    def cut(self, first_net, second_net):
        name = self.cuts[1].setdefault(second_net, f"cut{len(self.cuts[1])}")
        self.cuts[0][first_net] = name

    def cone(self, side, net, lines, variables):
        view = self.views[side]
        names = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            if current in self.cuts[side]:
                names[current] = self.cuts[side][current]
                variables.add(names[current])
                stack.pop()
                continue
            key = source_key(view, current)
            function = None
            if key is None:
                path, pin = view.driver[current]
                function = self.functions.get(view.leaves[path].master, pin)
                if function is None:
                    key = ("opaque", path, pin) if side == 0 else ("opaque2", path, pin)
            if key is not None:
                if key[0] == "constant":
                    names[current] = "true" if key[1] == "1" else "false"
                else:
                    names[current] = "s_" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(key)) + \
                                     f"_{abs(hash(key)) % 1000003}"
                    variables.add(names[current])
                stack.pop()
                continue
            tree, _ = function
            leaf = view.leaves[view.driver[current][0]]
            inputs = {pin: leaf.pins[pin] for pin in tree_pins(tree)}
            waiting = [input_net for input_net in inputs.values() if input_net not in names]
            if waiting:
                stack.extend(waiting)
                continue
            name = f"n{side}_{len(lines)}"
            lines.append(f"(define-fun {name} () Bool {tree_smt(tree, {pin: names[n] for pin, n in inputs.items()})})")
            names[current] = name
            stack.pop()
            if len(lines) > self.limit:
                return None
        return names[net]

    def equal(self, first_net, second_net, operator=None, term_net=None, negate=False):
        """first_net of the first view equals second_net of the second, or
        that net combined by operator ('and', 'or') with term_net of the first
        view, negated if asked"""
        lines = []
        variables = set()
        first = self.cone(0, first_net, lines, variables)
        second = self.cone(1, second_net, lines, variables) if first else None
        if second is None:
            return False
        if operator:
            term = self.cone(0, term_net, lines, variables)
            if term is None:
                return False
            term = f"(not {term})" if negate else term
            second = f"({operator} {second} {term})"
        return self.solve(variables, lines, first, second)

    def solve(self, variables, lines, first, second):
        text = "".join(f"(declare-const {name} Bool)\n" for name in sorted(variables))
        text += "\n".join(lines) + f"\n(assert (not (= {first} {second})))\n(check-sat)\n"
        self.calls += 1
        try:
            result = subprocess.run([self.solver, "-smt2", "-in", f"-T:{self.timeout_s}"], input=text,
                                    capture_output=True, text=True, timeout=self.timeout_s + 10)
        except subprocess.TimeoutExpired:
            return False
        answer = result.stdout.strip().splitlines()
        if answer and answer[-1] == "unsat":
            return True
        if answer and answer[-1] in ("sat", "unknown", "timeout"):
            return False
        raise RuntimeError(f"the solver gave no answer: {result.stdout.strip()} {result.stderr.strip()}")


class Vectors:
    """Vectors of a view's nets under even and skewed sources"""

    def __init__(self, view, functions):
        self.simulations = [Simulation(view, functions, bias) for bias in (0, -1, 1)]

    def vector(self, net):
        return tuple(simulation.vector(net) for simulation in self.simulations)

    @staticmethod
    def constant(vector):
        return all(value in (0, VECTOR_MASK) for value in vector)

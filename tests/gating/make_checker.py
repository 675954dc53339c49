#!/usr/bin/env python3
# Lockstep clock-gate checker

import argparse
import json
import os
import re
import shutil
import sys

GATE_MODULE = "qps_clock_gate"
SUFFIX = "_r12"
CHECKER = "qps_gating_check"
BENCH = "jorunna_qps_tb"
DUT = "jorunna_qps_tb.dut"
UNNAMED = "genblk?"
OPEN = ("(", "[", "{")
CLOSE = (")", "]", "}")


class GatingError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>(?:\d[\d_]*)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<op>===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|\*\*|::|~&|~\||~\^|\^~|->|\+\+|--
         |[-+*/%<>=!~&|^?:;,.#@()\[\]{}'])
""", re.X)


class Token:
    __slots__ = ("text", "kind", "start", "end", "line")

    def __init__(self, text, kind, start=0, end=0, line=0):
        self.text = text
        self.kind = kind
        self.start = start
        self.end = end
        self.line = line


def blank_comments(path, text):
    """Replace comments and harmless directives with spaces, keeping every offset."""
    out = list(text)
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            end = text.find("\n", i)
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            if end < 0:
                raise GatingError("%s: a block comment does not end" % path)
            end += 2
        elif text.startswith("(*", i) and not re.match(r"\(\*\s*\)", text[i:]):
            # An attribute such as (* keep *), but not the sensitivity list @(*)
            end = text.find("*)", i + 2)
            if end < 0:
                raise GatingError("%s: an attribute does not end" % path)
            end += 2
        elif text[i] == '"':
            i = text.find('"', i + 1) + 1
            continue
        elif text[i] == "`":
            word = re.match(r"`(\w+)", text[i:])
            if not word or word.group(1) not in ("timescale", "default_nettype", "resetall"):
                raise GatingError("%s: the directive %s is not read" % (path, text[i:i + 20].split()[0]))
            end = text.find("\n", i)
        else:
            i += 1
            continue
        end = len(text) if end < 0 else end
        for k in range(i, end):
            if out[k] != "\n":
                out[k] = " "
        i = end
    return "".join(out)


def tokenize(path, text):
    clean = blank_comments(path, text)
    tokens = []
    position = 0
    line = 1
    while position < len(clean):
        match = TOKEN.match(clean, position)
        if not match:
            raise GatingError("%s:%d: cannot read '%s'" % (path, line, clean[position:position + 20]))
        if match.lastgroup != "space":
            tokens.append(Token(match.group(), match.lastgroup, match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def join(tokens):
    """Write tokens back as source text, with spaces around the binary operators."""
    binary = {"&", "|", "^", "&&", "||", "==", "!=", "===", "!==", "<", ">", "<=", ">=", "<<", ">>",
              "+", "-", "*", "/", "%", "?", "=", ":"}
    text = ""
    depth = 0
    previous = None
    for token in tokens:
        if token.text == "[":
            depth += 1
        elif token.text == "]":
            depth -= 1
        if (token.text in binary and previous is not None and depth == 0
                and (previous.kind in ("name", "number") or previous.text in CLOSE)):
            text += " " + token.text + " "
        elif token.text == ",":
            text += ", "
        else:
            if text and token.kind in ("name", "number") and (text[-1].isalnum() or text[-1] == "_"):
                text += " "
            text += token.text
        previous = token
    return text.strip()


def matching(tokens, index):
    depth = 0
    for k in range(index, len(tokens)):
        if tokens[k].text in OPEN:
            depth += 1
        elif tokens[k].text in CLOSE:
            depth -= 1
            if depth == 0:
                return k
    raise GatingError("unbalanced brackets in %s" % join(tokens))


def split(tokens, *separators):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token.text in OPEN:
            depth += 1
        elif token.text in CLOSE:
            depth -= 1
        if depth == 0 and token.text in separators:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def lvalues(tokens, path=""):
    """Split an assignment target into (name, selects) pairs."""
    if not tokens:
        raise GatingError("%s: an empty assignment target" % path)
    if tokens[0].text == "{":
        found = []
        for chunk in split(tokens[1:-1], ","):
            found.extend(lvalues(chunk, path))
        return found
    if tokens[0].kind != "name":
        raise GatingError("%s:%d: cannot read the target %s" % (path, tokens[0].line, join(tokens)))
    selects = []
    k = 1
    while k < len(tokens):
        if tokens[k].text != "[":
            raise GatingError("%s:%d: cannot read the target %s" % (path, tokens[0].line, join(tokens)))
        close = matching(tokens, k)
        selects.append(tokens[k + 1:close])
        k = close + 1
    return [(tokens[0].text, selects)]


def target_key(name, selects):
    return (name, tuple(join(select) for select in selects))


def keeps_itself(lhs, rhs):
    """Tell whether a right-hand side is a choice one of whose arms is the target itself."""
    while len(rhs) > 2 and rhs[0].text == "(" and matching(rhs, 0) == len(rhs) - 1:
        rhs = rhs[1:-1]
    if [t.text for t in rhs] == [t.text for t in lhs]:
        return True
    depth = 0
    for k, token in enumerate(rhs):
        if token.text in OPEN:
            depth += 1
        elif token.text in CLOSE:
            depth -= 1
        elif depth == 0 and token.text == "?":
            arms = split(rhs[k + 1:], ":")
            if len(arms) < 2:
                return False
            first = arms[0]
            second = rhs[k + 1 + len(first) + 1:]
            return keeps_itself(lhs, first) or keeps_itself(lhs, second)
    return False


def reset_branch(tokens):
    """Tell which branch of an if is taken in reset, where its condition tests only a reset."""
    while len(tokens) > 2 and tokens[0].text == "(" and matching(tokens, 0) == len(tokens) - 1:
        tokens = tokens[1:-1]
    texts = [t.text for t in tokens]
    negated = False
    if len(texts) == 2 and texts[0] in ("!", "~"):
        name, negated = texts[1], True
    elif len(texts) == 3 and texts[1] in ("==", "===") and re.fullmatch(r"(1'b)?0", texts[2]):
        name, negated = texts[0], True
    elif len(texts) == 1:
        name = texts[0]
    else:
        return None
    if not re.fullmatch(r"[A-Za-z_]\w*", name) or not re.search(r"rst|reset", name, re.I):
        return None
    active_low = re.search(r"_[nb]$", name) is not None
    return "then" if active_low == negated else "else"


# ---------------------------------------------------------------------------
# Constant expressions

def parse_number(text):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return int(float(text)) if "." in text else int(text)
    base = text.split("'")[1].lstrip("sS")
    if re.search(r"[xXzZ?]", base[1:]):
        raise GatingError("unknown bits in the constant %s" % text)
    return int(base[1:], {"b": 2, "o": 8, "d": 10, "h": 16}[base[0].lower()])


class Evaluator:
    LEVELS = [
        ["||"], ["&&"], ["|"], ["^", "~^", "^~"], ["&"], ["==", "!=", "===", "!=="],
        ["<", "<=", ">", ">="], ["<<", ">>", "<<<", ">>>"], ["+", "-"], ["*", "/", "%"], ["**"],
    ]
    APPLY = {
        "||": lambda a, b: int(bool(a) or bool(b)), "&&": lambda a, b: int(bool(a) and bool(b)),
        "|": lambda a, b: a | b, "^": lambda a, b: a ^ b, "~^": lambda a, b: ~(a ^ b),
        "^~": lambda a, b: ~(a ^ b), "&": lambda a, b: a & b,
        "==": lambda a, b: int(a == b), "===": lambda a, b: int(a == b),
        "!=": lambda a, b: int(a != b), "!==": lambda a, b: int(a != b),
        "<": lambda a, b: int(a < b), "<=": lambda a, b: int(a <= b),
        ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b),
        "<<": lambda a, b: a << b, "<<<": lambda a, b: a << b,
        ">>": lambda a, b: a >> b, ">>>": lambda a, b: a >> b,
        "+": lambda a, b: a + b, "-": lambda a, b: a - b, "*": lambda a, b: a * b,
        "/": lambda a, b: int(a / b), "%": lambda a, b: a % b, "**": lambda a, b: a ** b,
    }

    def __init__(self, tokens, env):
        self.tokens = tokens
        self.env = env
        self.i = 0

    def peek(self):
        return self.tokens[self.i].text if self.i < len(self.tokens) else None

    def take(self, text=None):
        token = self.peek()
        if token is None or (text is not None and token != text):
            raise GatingError("expected '%s' in the constant %s" % (text, join(self.tokens)))
        self.i += 1
        return token

    def run(self):
        value = self.ternary()
        if self.i != len(self.tokens):
            raise GatingError("unexpected '%s' in the constant %s" % (self.peek(), join(self.tokens)))
        return value

    def ternary(self):
        condition = self.binary(0)
        if self.peek() != "?":
            return condition
        self.take("?")
        first = self.ternary()
        self.take(":")
        second = self.ternary()
        return first if condition else second

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        value = self.binary(level + 1)
        while self.peek() in self.LEVELS[level]:
            op = self.take()
            value = self.APPLY[op](value, self.binary(level + 1))
        return value

    def unary(self):
        token = self.peek()
        if token in ("+", "-", "!", "~"):
            self.take()
            value = self.unary()
            return {"+": value, "-": -value, "!": int(not value), "~": ~value}[token]
        if token == "(":
            self.take("(")
            value = self.ternary()
            self.take(")")
            return value
        if token == "$clog2":
            self.take()
            self.take("(")
            value = self.ternary()
            self.take(")")
            return max(0, (value - 1).bit_length())
        if token is None:
            raise GatingError("the constant %s ends early" % join(self.tokens))
        kind = self.tokens[self.i].kind
        self.take()
        if kind == "number":
            return parse_number(token)
        if kind != "name" or token not in self.env:
            raise GatingError("'%s' is not a constant" % token)
        value = self.env[token]
        while self.peek() == "[":
            self.take("[")
            high = self.ternary()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.ternary()
            self.take("]")
            value = (value >> low) & ((1 << (high - low + 1)) - 1)
        return value


def evaluate(tokens, env):
    return Evaluator(tokens, env).run()


def try_evaluate(tokens, env):
    try:
        return evaluate(tokens, env)
    except GatingError:
        return None


# ---------------------------------------------------------------------------
# Source items

class Scope:
    def __init__(self, label):
        self.label = label
        self.items = []


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.header_params = []
        self.ports = []
        self.scope = Scope(None)


class Param:
    def __init__(self, name, value, packed):
        self.name = name
        self.value = value
        self.packed = packed


class Decl:
    def __init__(self, kind, name, packed, unpacked):
        self.kind = kind
        self.name = name
        self.packed = packed
        self.unpacked = unpacked


class Assign:
    def __init__(self, lhs, rhs):
        self.lhs = lhs
        self.rhs = rhs


class Always:
    def __init__(self, events, targets, held):
        self.events = events
        self.targets = targets
        self.held = held


class Loop:
    def __init__(self, var, start, condition, step, block):
        self.var = var
        self.start = start
        self.condition = condition
        self.step = step
        self.block = block


class If:
    def __init__(self, condition, then_block, else_block):
        self.condition = condition
        self.then_block = then_block
        self.else_block = else_block


class Block:
    def __init__(self, block):
        self.block = block


class Inst:
    def __init__(self, type_name, name, params, connections, start):
        self.type_name = type_name
        self.name = name
        self.params = params
        self.connections = connections
        self.start = start


DECL_WORDS = {"wire", "reg", "logic", "integer", "int", "bit", "tri", "var", "input", "output", "inout",
              "signed", "unsigned", "genvar"}
KIND_WORDS = {"wire", "reg", "logic", "integer", "int", "bit", "genvar"}
PROCESS_WORDS = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
INTEGER_RANGE = [Token("31", "number"), Token(":", "op"), Token("0", "number")]


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = tokenize(path, text)
        self.i = 0

    def peek(self, offset=0):
        k = self.i + offset
        return self.tokens[k].text if k < len(self.tokens) else None

    def token(self, offset=0):
        return self.tokens[self.i + offset]

    def fail(self, message):
        line = self.tokens[min(self.i, len(self.tokens) - 1)].line if self.tokens else 0
        raise GatingError("%s:%d: %s" % (self.path, line, message))

    def take(self, text=None):
        if self.i >= len(self.tokens):
            self.fail("the file ends early")
        token = self.tokens[self.i]
        if text is not None and token.text != text:
            self.fail("expected '%s', found '%s'" % (text, token.text))
        self.i += 1
        return token

    def balanced(self, open_text):
        """Take a bracketed group and give the tokens inside it."""
        close_text = CLOSE[OPEN.index(open_text)]
        self.take(open_text)
        start = self.i
        depth = 1
        while depth:
            text = self.take().text
            if text in OPEN:
                depth += 1
            elif text in CLOSE:
                depth -= 1
        if self.tokens[self.i - 1].text != close_text:
            self.fail("'%s' closed by '%s'" % (open_text, self.tokens[self.i - 1].text))
        return self.tokens[start:self.i - 1]

    def until(self, stops):
        """Take tokens up to a stop at bracket depth 0, leaving the stop."""
        start = self.i
        depth = 0
        while True:
            text = self.peek()
            if text is None:
                self.fail("the file ends early")
            if depth == 0 and text in stops:
                return self.tokens[start:self.i]
            if text in OPEN:
                depth += 1
            elif text in CLOSE:
                depth -= 1
            self.i += 1

    def modules(self):
        found = []
        while self.i < len(self.tokens):
            if self.peek() not in ("module", "macromodule"):
                self.fail("expected a module, found '%s'" % self.peek())
            found.append(self.module())
        return found

    def module(self):
        self.take()
        module = Module(self.take().text, self.path)
        if self.peek() == "#":
            self.take("#")
            for chunk in split(self.balanced("("), ","):
                words = [t for t in chunk if t.text not in ("parameter", "localparam")]
                texts = [t.text for t in words]
                if "=" not in texts:
                    self.fail("a parameter of %s has no default" % module.name)
                equal = texts.index("=")
                module.header_params.append((words[equal - 1].text, words[equal + 1:]))
        if self.peek() == "(":
            self.port_list(module, self.balanced("("))
        self.take(";")
        self.items(module.scope, ("endmodule",))
        self.take("endmodule")
        return module

    def port_list(self, module, tokens):
        direction = None
        kind = "wire"
        packed = []
        for words in split(tokens, ","):
            if not words:
                continue
            if words[0].text in ("input", "output", "inout"):
                direction = words[0].text
                kind = "wire"
                words = words[1:]
                while words and words[0].text in DECL_WORDS:
                    if words[0].text in KIND_WORDS:
                        kind = words[0].text
                    words = words[1:]
                packed = []
                while words and words[0].text == "[":
                    close = matching(words, 0)
                    packed.append(words[1:close])
                    words = words[close + 1:]
            if not words or words[0].kind != "name" or direction is None:
                self.fail("cannot read the port list of %s" % module.name)
            module.ports.append((words[0].text, direction))
            module.scope.items.append(Decl(kind, words[0].text, packed, []))

    def items(self, scope, stops):
        while self.peek() not in stops:
            text = self.peek()
            if text is None:
                self.fail("the file ends early")
            if text in ("generate", "endgenerate", ";"):
                self.take()
            elif text in ("parameter", "localparam"):
                self.parameter(scope)
            elif text in DECL_WORDS:
                self.declaration(scope)
            elif text == "assign":
                self.take()
                while True:
                    lhs = self.until(("=",))
                    self.take("=")
                    scope.items.append(Assign(lhs, self.until((",", ";"))))
                    if self.take().text == ";":
                        break
            elif text in PROCESS_WORDS:
                self.process(scope)
            elif text in ("function", "task"):
                while self.peek() != "end" + text:
                    self.take()
                self.take()
            elif text == "for":
                self.generate_for(scope)
            elif text == "if":
                self.generate_if(scope)
            elif text == "begin":
                scope.items.append(Block(self.block()))
            elif self.token().kind == "name" and self.peek(1) is not None and (
                    self.peek(1) == "#" or self.token(1).kind == "name"):
                self.instance(scope)
            else:
                self.fail("cannot read '%s' here" % text)

    def parameter(self, scope):
        self.take()
        while self.peek() in ("integer", "signed", "unsigned", "logic", "bit", "int"):
            self.take()
        packed = self.balanced("[") if self.peek() == "[" else None
        while True:
            name = self.take().text
            self.take("=")
            scope.items.append(Param(name, self.until((",", ";")), packed))
            if self.take().text == ";":
                return

    def declaration(self, scope):
        kind = "wire"
        while self.peek() in DECL_WORDS:
            word = self.take().text
            if word in KIND_WORDS:
                kind = word
        packed = []
        while self.peek() == "[":
            packed.append(self.balanced("["))
        if kind in ("integer", "int"):
            packed = [INTEGER_RANGE]
        while True:
            name = self.take()
            if name.kind != "name":
                self.fail("expected a name in a declaration, found '%s'" % name.text)
            unpacked = []
            while self.peek() == "[":
                unpacked.append(self.balanced("["))
            scope.items.append(Decl(kind, name.text, packed, unpacked))
            if self.peek() == "=":
                self.take("=")
                scope.items.append(Assign([name], self.until((",", ";"))))
            if self.take().text == ";":
                return

    def process(self, scope):
        self.take()
        events = []
        if self.peek() == "@":
            self.take("@")
            if self.peek() == "(":
                for chunk in split(self.balanced("("), ",", "or"):
                    if chunk and chunk[0].text in ("posedge", "negedge"):
                        events.append((chunk[0].text, chunk[1:]))
                    else:
                        events.append(("any", chunk))
            else:
                self.take()
                events.append(("any", []))
        targets = []
        always = self.statement(targets)

        # A whole register that only its reset assigns is not held where a select of it is always assigned
        held = []
        for name, selects in targets:
            key = target_key(name, selects)
            if key in always or (not selects and any(k[0] == name for k in always)):
                continue
            if key not in [target_key(*t) for t in held]:
                held.append((name, selects))
        scope.items.append(Always(events, targets, held))

    def statement(self, targets):
        """Take one statement and note the targets of its nonblocking assignments.

        Give the keys of the targets that the statement assigns on every path, where the branch
        of a reset test does not count as a path.
        """
        text = self.peek()
        if text == "begin":
            self.take()
            if self.peek() == ":":
                self.take(":")
                self.take()
            always = set()
            while self.peek() != "end":
                if self.peek() in DECL_WORDS:
                    self.until((";",))
                    self.take(";")
                else:
                    always |= self.statement(targets)
            self.take("end")
            if self.peek() == ":":
                self.take(":")
                self.take()
            return always
        if text == "if":
            self.take()
            reset = reset_branch(self.balanced("("))
            then_always = self.statement(targets)
            else_always = set()
            has_else = self.peek() == "else"
            if has_else:
                self.take()
                else_always = self.statement(targets)
            if reset == "then":
                return else_always
            if reset == "else":
                return then_always
            return then_always & else_always if has_else else set()
        if text in ("for", "while", "repeat"):
            self.take()
            self.balanced("(")
            body = self.statement(targets)
            return body if text == "for" else set()
        if text in ("forever", "unique", "priority"):
            self.take()
            return self.statement(targets)
        if text in ("case", "casez", "casex"):
            self.take()
            self.balanced("(")
            branches = []
            has_default = False
            while self.peek() != "endcase":
                if self.peek() == "default":
                    has_default = True
                    self.take()
                    if self.peek() == ":":
                        self.take(":")
                else:
                    self.until((":",))
                    self.take(":")
                branches.append(self.statement(targets))
            self.take("endcase")
            if not has_default or not branches:
                return set()
            return set.intersection(*branches)
        if text in ("@", "#"):
            self.take()
            if self.peek() == "(":
                self.balanced("(")
            else:
                self.take()
            return self.statement(targets)
        if text == ";":
            self.take()
            return set()
        tokens = self.until((";",))
        self.take(";")
        depth = 0
        for k, token in enumerate(tokens):
            if token.text in OPEN:
                depth += 1
            elif token.text in CLOSE:
                depth -= 1
            elif depth == 0 and token.text in ("<=", "="):
                if token.text == "<=":
                    found = lvalues(tokens[:k], self.path)
                    targets.extend(found)
                    if keeps_itself(tokens[:k], tokens[k + 1:]):
                        return set()
                    return {target_key(name, selects) for name, selects in found}
                break
        return set()

    def generate_for(self, scope):
        self.take("for")
        parts = split(self.balanced("("), ";")
        if len(parts) != 3 or len(parts[0]) < 3 or parts[0][1].text != "=":
            self.fail("cannot read a generate loop header")
        if self.peek() != "begin":
            self.fail("a generate loop without begin")
        start, condition, step = parts
        scope.items.append(Loop(start[0].text, start[2:], condition, step, self.block()))

    def generate_if(self, scope):
        self.take("if")
        condition = self.balanced("(")
        then_block = self.block()
        else_block = None
        if self.peek() == "else":
            self.take("else")
            if self.peek() == "if":
                else_block = Scope(None)
                self.generate_if(else_block)
            else:
                else_block = self.block()
        scope.items.append(If(condition, then_block, else_block))

    def block(self):
        if self.peek() != "begin":
            block = Scope(None)
            self.items(block, (";",))
            return block
        self.take("begin")
        label = None
        if self.peek() == ":":
            self.take(":")
            label = self.take().text
        block = Scope(label)
        self.items(block, ("end",))
        self.take("end")
        if self.peek() == ":":
            self.take(":")
            self.take()
        return block

    def instance(self, scope):
        type_token = self.take()
        params = []
        if self.peek() == "#":
            self.take("#")
            for chunk in split(self.balanced("("), ","):
                if chunk and chunk[0].text == ".":
                    params.append((chunk[1].text, chunk[3:-1]))
                elif chunk:
                    params.append((None, chunk))
        while True:
            name = self.take()
            if self.peek() == "[":
                self.fail("the instance array %s is not read" % name.text)
            connections = {}
            for chunk in split(self.balanced("("), ","):
                if not chunk:
                    continue
                if len(chunk) < 4 or chunk[0].text != "." or chunk[2].text != "(" or chunk[-1].text != ")":
                    self.fail("the instance %s connects a port by order" % name.text)
                connections[chunk[1].text] = chunk[3:-1]
            scope.items.append(Inst(type_token.text, name.text, params, connections, type_token.start))
            if self.take().text == ";":
                return


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(path, text).modules():
            if module.name in modules:
                raise GatingError("the module %s is defined twice" % module.name)
            modules[module.name] = module
    return modules


# ---------------------------------------------------------------------------
# Elaboration

class ScopeInstance:
    def __init__(self, scope, rel, env, parent):
        self.scope = scope
        self.rel = rel
        self.env = env
        self.parent = parent
        self.decls = {}

    def lookup(self, name):
        here = self
        while here is not None:
            if name in here.decls:
                return here, here.decls[name]
            here = here.parent
        return None, None


class Instance:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.scopes = []
        self.gates = []
        self.processes = []
        self.assigns = []
        self.children = []

    def name(self, scope, text):
        return ".".join(p for p in (self.path, scope.rel, text) if p)


def join_rel(rel, name):
    return "%s.%s" % (rel, name) if rel else name


def elaborate(modules, top, path="", overrides=None, found=None):
    """Expand the generate blocks and instances below a module, by instance path."""
    found = {} if found is None else found
    module = modules[top]
    instance = Instance(path, module)
    found[path] = instance
    overrides = overrides or {}
    env = {}
    for name, value in module.header_params:
        env[name] = overrides[name] if name in overrides else evaluate(value, env)
    unknown = set(overrides) - set(env)
    if unknown:
        raise GatingError("%s has no parameter %s" % (top, ", ".join(sorted(unknown))))
    walk(modules, instance, ScopeInstance(module.scope, "", env, None), found)
    return instance, found


def walk(modules, instance, here, found):
    instance.scopes.append(here)
    for item in here.scope.items:
        if isinstance(item, Param):
            value = evaluate(item.value, here.env)
            if item.packed is not None:
                [(msb, lsb)] = dims([item.packed], here.env)
                value &= (1 << (abs(msb - lsb) + 1)) - 1
            here.env[item.name] = value
        elif isinstance(item, Decl):
            here.decls[item.name] = item
        elif isinstance(item, Assign):
            instance.assigns.append((here, item))
        elif isinstance(item, Always):
            instance.processes.append((here, item))
        elif isinstance(item, Loop):
            label = item.block.label or UNNAMED
            value = evaluate(item.start, here.env)
            for _ in range(100000):
                env = dict(here.env)
                env[item.var] = value
                if not evaluate(item.condition, env):
                    break
                rel = join_rel(here.rel, "%s[%d]" % (label, value))
                walk(modules, instance, ScopeInstance(item.block, rel, env, here), found)
                value = loop_step(item.step, item.var, env)
            else:
                raise GatingError("the generate loop over %s does not end" % item.var)
        elif isinstance(item, (If, Block)):
            if isinstance(item, If):
                block = item.then_block if evaluate(item.condition, here.env) else item.else_block
            else:
                block = item.block
            if block is not None:
                rel = join_rel(here.rel, block.label or UNNAMED) if block.items else here.rel
                if isinstance(item, If) and block.label is None and all(isinstance(i, If) for i in block.items):
                    rel = here.rel
                walk(modules, instance, ScopeInstance(block, rel, dict(here.env), here), found)
        elif isinstance(item, Inst):
            path = instance.name(here, item.name)
            if item.type_name == GATE_MODULE:
                instance.gates.append((here, item, path))
            if item.type_name in modules:
                overrides = {}
                for position, (param, value) in enumerate(item.params):
                    if param is None:
                        param = modules[item.type_name].header_params[position][0]
                    overrides[param] = evaluate(value, here.env)
                child, _ = elaborate(modules, item.type_name, path, overrides, found)
                instance.children.append((here, item, child))


def loop_step(step, var, env):
    texts = [t.text for t in step]
    if texts in ([var, "++"], ["++", var]):
        return env[var] + 1
    if texts in ([var, "--"], ["--", var]):
        return env[var] - 1
    if len(step) > 2 and texts[0] == var and texts[1] == "=":
        return evaluate(step[2:], env)
    raise GatingError("cannot read the generate loop step %s" % join(step))


# ---------------------------------------------------------------------------
# Registers and widths

def dims(ranges, env):
    out = []
    for tokens in ranges:
        parts = split(tokens, ":")
        if len(parts) == 2:
            out.append((evaluate(parts[0], env), evaluate(parts[1], env)))
        else:
            out.append((0, evaluate(tokens, env) - 1))
    return out


def shape(decl, env):
    packed = dims(decl.packed, env)
    unpacked = dims(decl.unpacked, env)
    width = 1
    for msb, lsb in packed:
        width *= abs(msb - lsb) + 1
    return packed, unpacked, width


def constant_select(tokens, env):
    """Give a select with numbers for indices, or None where it depends on a variable."""
    whole = try_evaluate(tokens, env)
    if whole is not None:
        return ("index", whole)
    parts = split(tokens, ":", "+:", "-:")
    ops = [t.text for t in tokens if t.text in (":", "+:", "-:")]
    values = [try_evaluate(p, env) for p in parts]
    if None in values or len(parts) > 2:
        return None
    if len(parts) == 1:
        return ("index", values[0])
    if ops[-1] == ":":
        return ("range", values[0], values[1])
    if ops[-1] == "+:":
        return ("range", values[0] + values[1] - 1, values[0])
    return ("range", values[0], values[0] - values[1] + 1)


def select_text(select):
    return str(select[1]) if select[0] == "index" else "%d:%d" % (select[1], select[2])


class Signal:
    """A register, an element of an array or a slice, in the scope that declares it."""

    def __init__(self, base, scope, selects, width):
        self.base = base
        self.scope = scope
        self.selects = selects
        self.width = width

    def text(self):
        return self.base + "".join("[%s]" % s for s in self.selects)


def expand(base, scope, decl, selects, env):
    """Turn an assignment target into signals, one for each element of an unpacked array."""
    packed, unpacked, width = shape(decl, scope.env)
    fixed = [constant_select(tokens, env) for tokens in selects]
    if None in fixed:
        fixed = []
    if len(fixed) > len(unpacked) + 1:
        raise GatingError("too many selects on %s" % base)
    elements = [[]]
    for level, (first, last) in enumerate(unpacked):
        if level < len(fixed):
            if fixed[level][0] != "index":
                raise GatingError("a range select on the array %s" % base)
            elements = [e + [str(fixed[level][1])] for e in elements]
        else:
            step = 1 if last >= first else -1
            elements = [e + [str(v)] for e in elements for v in range(first, last + step, step)]
    bits = width
    extra = []
    if len(fixed) > len(unpacked):
        select = fixed[len(unpacked)]
        extra = [select_text(select)]
        if select[0] == "index":
            bits = width // (abs(packed[0][0] - packed[0][1]) + 1) if packed else 1
        else:
            bits = abs(select[1] - select[2]) + 1
    return [Signal(base, scope, element + extra, bits) for element in elements]


def same_net(scope_a, tokens_a, scope_b, tokens_b):
    """Tell whether two references, each a name with constant selects, name the same net."""
    if not tokens_a or not tokens_b or tokens_a[0].text != tokens_b[0].text or tokens_a[0].kind != "name":
        return False
    declared_a, _ = scope_a.lookup(tokens_a[0].text)
    declared_b, _ = scope_b.lookup(tokens_b[0].text)
    if declared_a is None or declared_a is not declared_b:
        return False
    try:
        selects_a = [constant_select(s, scope_a.env) for s in lvalues(tokens_a)[0][1]]
        selects_b = [constant_select(s, scope_b.env) for s in lvalues(tokens_b)[0][1]]
    except GatingError:
        return False
    return None not in selects_a and selects_a == selects_b


class Gate:
    def __init__(self, instance, scope, inst, path):
        self.instance = instance
        self.scope = scope
        self.inst = inst
        self.path = path
        self.pairs = []
        self.held = []
        self.reference = None

    def enable(self):
        return join(self.inst.connections["en"])


def gated_registers(gate):
    """List the registers that the gate's gclk clocks, as signals of the gate's module."""
    instance = gate.instance
    if UNNAMED in gate.path:
        raise GatingError("the gate sits in an unnamed generate block")
    for port in ("clk", "en", "test_en", "gclk"):
        if port not in gate.inst.connections:
            raise GatingError("the port %s is open" % port)
    gclk = gate.inst.connections["gclk"]
    for here, inst, child in instance.children:
        if inst is gate.inst and here is gate.scope:
            continue
        for tokens in inst.connections.values():
            if same_net(here, tokens, gate.scope, gclk):
                raise GatingError("gclk clocks the instance %s, whose registers are not followed" % child.path)
    found = {}
    for here, process in instance.processes:
        if not any(edge == "posedge" and same_net(here, tokens, gate.scope, gclk) for edge, tokens in process.events):
            continue
        for name, selects in process.targets:
            scope, decl = here.lookup(name)
            if decl is None:
                raise GatingError("the register %s is not declared" % name)
            if UNNAMED in scope.rel:
                raise GatingError("the register %s sits in an unnamed generate block" % name)
            for signal in expand(name, scope, decl, selects, here.env):
                found.setdefault((id(scope), signal.text()), signal)
    if not found:
        raise GatingError("gclk clocks no register")

    # Keep a whole register where a slice of it is listed too
    wholes = {(id(s.scope), s.base) for s in found.values() if not s.selects}
    return [s for s in found.values() if not s.selects or (id(s.scope), s.base) not in wholes]


def held_registers(gate):
    """List the registers that the gate's own always blocks leave unassigned on some path."""
    gclk = gate.inst.connections["gclk"]
    held = []
    for here, process in gate.instance.processes:
        if not any(edge == "posedge" and same_net(here, tokens, gate.scope, gclk) for edge, tokens in process.events):
            continue
        for name, selects in process.held:
            text = name + "".join("[%s]" % join(select) for select in selects)
            if text not in held:
                held.append(text)
    return [text for text in held if "[" in text or not any(h.startswith(text + "[") for h in held)]


def read_map(path):
    """Read the listed counterparts: module, register under test, release 1.2 register."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise GatingError("%s:%d: expected a module and two registers" % (path, number))
            listed[(words[0], words[1])] = [words[2], False]
    return listed


def split_name(text):
    """Split 'g_x[2].name[3]' into the scope 'g_x[2]', the name and the name with its selects."""
    depth = 0
    cut = -1
    for k, char in enumerate(text):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = k
    rel, rest = (text[:cut], text[cut + 1:]) if cut >= 0 else ("", text)
    return rel, rest.split("[", 1)[0], rest


def counterpart(gate, signal, old_found, listed):
    """Name the release 1.2 register that holds what the signal holds, and its width."""
    instance = gate.instance
    old = old_found.get(instance.path)
    if old is None or old.module.name != instance.module.name:
        raise GatingError("release 1.2 has no %s at %s" % (instance.module.name, instance.path or "the top"))
    old_scopes = {s.rel: s for s in old.scopes}
    text = None

    # A counterpart given in the list
    key = (instance.module.name, join_rel(signal.scope.rel, signal.text()))
    if key in listed:
        listed[key][1] = True
        rel, name, text = split_name(listed[key][0])
        old_scope = old_scopes.get(rel)
        if old_scope is None or name not in old_scope.decls:
            raise GatingError("the listed counterpart %s is not in release 1.2" % listed[key][0])

    # The same register in the same scope
    if text is None:
        old_scope = old_scopes.get(signal.scope.rel)
        if old_scope is not None and signal.base in old_scope.decls:
            name = signal.base
            text = signal.text()

    # An assignment that gives the register's value to a release 1.2 register
    if text is None:
        for here, assign in instance.assigns:
            if len(assign.rhs) != 1 or assign.rhs[0].text != signal.base or here.lookup(signal.base)[0] is not signal.scope:
                continue
            [(name, selects)] = lvalues(assign.lhs, instance.module.path)
            target_scope, _ = here.lookup(name)
            old_scope = old_scopes.get(target_scope.rel) if target_scope else None
            if old_scope is None or name not in old_scope.decls:
                continue
            if signal.selects:
                raise GatingError("%s is a slice of a register that release 1.2 holds as %s, so list it"
                                  % (signal.text(), name))
            fixed = [constant_select(tokens, here.env) for tokens in selects]
            if None in fixed:
                raise GatingError("the assignment to %s has a variable select" % name)
            text = name + "".join("[%s]" % select_text(s) for s in fixed)
            break
    if text is None:
        raise GatingError("the register %s has no counterpart in release 1.2, so list it"
                          % instance.name(signal.scope, signal.text()))

    # Width of the counterpart
    decl = old_scope.decls[name]
    packed, unpacked, width = shape(decl, old_scope.env)
    selects = re.findall(r"\[([^\]]*)\]", text)
    if len(selects) < len(unpacked):
        raise GatingError("the release 1.2 array %s would be compared whole, so list the element" % text)
    rest = selects[len(unpacked):]
    if rest and ":" in rest[0]:
        msb, lsb = (int(v) for v in rest[0].split(":"))
        width = abs(msb - lsb) + 1
    elif rest:
        width = width // (abs(packed[0][0] - packed[0][1]) + 1) if packed else 1
    return old.name(old_scope, text), width


# ---------------------------------------------------------------------------
# Enable references

class Reference:
    def __init__(self, where, gate, pattern, variables, expression, tokens):
        self.where = where
        self.gate = gate
        self.pattern = pattern
        self.variables = variables
        self.expression = expression
        self.tokens = tokens
        self.used = False


def pattern_regex(where, pattern):
    """Turn a gate path with * or a variable for an index into a regular expression."""
    regex = ""
    variables = []
    for part in re.split(r"(\[[^\]]*\])", pattern):
        if not part.startswith("["):
            if not re.fullmatch(r"[A-Za-z0-9_.]*", part):
                raise GatingError("%s: cannot read the gate %s" % (where, pattern))
            regex += re.escape(part)
            continue
        index = part[1:-1].strip()
        if index == "*":
            regex += r"\[\d+\]"
        elif re.fullmatch(r"\d+", index):
            regex += re.escape("[%s]" % index)
        elif re.fullmatch(r"[A-Za-z_]\w*", index) and index not in variables:
            variables.append(index)
            regex += r"\[(?P<%s>\d+)\]" % index
        else:
            raise GatingError("%s: cannot read the index [%s] of %s" % (where, index, pattern))
    return re.compile(regex), variables


def read_enables(path):
    """Read the enable references: a gate's path, then its bank's write condition in release 1.2."""
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            where = "%s:%d" % (path, number)
            words = text.split(None, 1)
            if len(words) != 2:
                raise GatingError("%s: expected a gate and an expression" % where)
            regex, variables = pattern_regex(where, words[0])
            tokens = tokenize(where, words[1])
            depth = 0
            for token in tokens:
                if token.text in OPEN:
                    depth += 1
                elif token.text in CLOSE:
                    depth -= 1
                if depth < 0 or token.text in (".", ";", "=", "@", "#", "'") or token.kind == "string":
                    raise GatingError("%s: cannot read the expression %s" % (where, words[1]))
            if depth != 0:
                raise GatingError("%s: unbalanced brackets in %s" % (where, words[1]))
            found.append(Reference(where, words[0], regex, variables, words[1], tokens))
    return found


def parent_rel(rel):
    depth = 0
    cut = -1
    for k, char in enumerate(rel):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            cut = k
    return rel[:cut] if cut >= 0 else ""


def reference_text(gate, reference, bindings, old_found):
    """Write a reference as an expression over release 1.2's signals in the gate's module."""
    instance = gate.instance
    old = old_found.get(instance.path)
    if old is None or old.module.name != instance.module.name:
        raise GatingError("release 1.2 has no %s at %s" % (instance.module.name, instance.path or "the top"))
    old_scopes = {s.rel: s for s in old.scopes}
    rel = gate.scope.rel
    while rel not in old_scopes:
        rel = parent_rel(rel)
    scope = old_scopes[rel]

    # Give each name release 1.2's signal, or the value of an index or a parameter
    out = []
    for token in reference.tokens:
        if token.kind != "name" or token.text.startswith("$"):
            out.append(token)
        elif token.text in bindings:
            out.append(Token(str(bindings[token.text]), "number"))
        else:
            found, decl = scope.lookup(token.text)
            if decl is not None:
                out.append(Token("shadow." + old.name(found, token.text), "name"))
            elif token.text in scope.env:
                out.append(Token(str(scope.env[token.text]), "number"))
            else:
                raise GatingError("%s: release 1.2's %s at %s has no signal %s"
                                  % (reference.where, old.module.name, old.path or "the top", token.text))
    return join(out)


def attach_references(gates, references, old_found, path):
    """Give each gate its reference and list every line or gate that is wrong."""
    problems = []
    for reference in references:
        for gate in gates:
            match = reference.pattern.fullmatch(gate.path)
            if not match:
                continue
            reference.used = True
            if gate.reference is not None:
                problems.append("gate %s has two references, at %s and %s"
                                % (gate.path, gate.reference[0].where, reference.where))
                continue
            bindings = {name: int(match.group(name)) for name in reference.variables}
            try:
                gate.reference = (reference, reference_text(gate, reference, bindings, old_found))
            except GatingError as error:
                gate.reference = (reference, None)
                if str(error) not in problems:
                    problems.append(str(error))
        if not reference.used:
            problems.append("%s: %s matches no new clock gate" % (reference.where, reference.gate))
    for gate in gates:
        if gate.held and gate.reference is None:
            problems.append("gate %s has no reference in %s, and its bank keeps its own hold (%s)"
                            % (gate.path, path or "an enable list", ", ".join(gate.held)))
    return problems


# ---------------------------------------------------------------------------
# Release 1.2 copy with renamed modules

def rename_copy(paths, names, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens = tokenize(path, text)
        edits = []
        for k, token in enumerate(tokens):
            if token.kind != "name" or token.text not in names:
                continue
            before = tokens[k - 1].text if k else None
            after = tokens[k + 1] if k + 1 < len(tokens) else None
            if before in ("module", "macromodule") or (after is not None and (after.text == "#" or after.kind == "name")):
                edits.append(token)
        for token in reversed(edits):
            text = text[:token.start] + token.text + SUFFIX + text[token.end:]
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    return written


# ---------------------------------------------------------------------------
# Checker

def checker_text(gates, old_top, old_instance, new_ports):
    root = old_instance.scopes[0]
    outputs = []
    connections = []
    for name, direction in old_top.ports:
        if new_ports.get(name) != direction:
            raise GatingError("the port %s of release 1.2 is not an %s of the RTL under test" % (name, direction))
        if direction == "input":
            connections.append("    .%s (%s.%s)" % (name, DUT, name))
        else:
            outputs.append((name, shape(root.decls[name], root.env)[2]))
            connections.append("    .%s (shadow_%s)" % (name, name))
    widest = max([p[3] for gate in gates for p in gate.pairs] + [w for _, w in outputs])

    lines = ["// Lockstep clock-gate checker", "// Written by tests/gating/make_checker.py.", "",
             "module %s;" % CHECKER, ""]
    for name, width in outputs:
        lines.append("  wire %sshadow_%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", name))
    lines += ["", "  // Release 1.2 beside the RTL under test", "  %s%s shadow (" % (old_top.name, SUFFIX),
              ",\n".join(connections), "  );", ""]

    lines += ["  localparam int GATES = %d;" % len(gates),
              "  localparam int WIDEST = %d;" % widest,
              "  longint cycles = 0;",
              "  bit strict = 1'b0;",
              "  bit known = 1'b0;",
              "  bit failed = 1'b0;",
              "  string failure = \"\";",
              "  int open_cycles [GATES];",
              "  int changed_cycles [GATES];",
              "  int reference_cycles [GATES];",
              "  int unknown_cycles [GATES];",
              "  logic reference [GATES];",
              "  bit loose [GATES];"]
    for k, gate in enumerate(gates):
        lines.append("  logic [%d:0] bank_%d;" % (sum(p[3] for p in gate.pairs) - 1, k))
    lines.append("")

    lines += ["  // Find a bit that differs between the RTL and release 1.2",
              "  // A bit that release 1.2 holds unknown is skipped while the gate is loose, that is from an edge",
              "  // at which its enable was unknown until release 1.2's bank is wholly known again. Restructured",
              "  // logic may load a known value from unknown state where release 1.2 keeps the unknown, which is",
              "  // no fault of the enable. +gating_strict compares every bit, and +gating_known only known bits.",
              "  function automatic bit differs(input logic [WIDEST-1:0] dut_value,",
              "                                 input logic [WIDEST-1:0] shadow_value, input bit skip_unknown);",
              "    if (!skip_unknown)",
              "      return dut_value !== shadow_value;",
              "    for (int b = 0; b < WIDEST; b++)",
              "      if ((shadow_value[b] === 1'b0 || shadow_value[b] === 1'b1) && dut_value[b] !== shadow_value[b])",
              "        return 1'b1;",
              "    return 1'b0;",
              "  endfunction", ""]

    lines += ["  // Stop at the first difference",
              "  task automatic mismatch(string gate, string register, string dut_value, string shadow_value);",
              "    if (failed)",
              "      return;",
              "    failed = 1'b1;",
              "    failure = $sformatf(\"gate %s, register %s\", gate, register);",
              "    $display(\"MISMATCH [cycle %0d] gate %s register %s: RTL %s, release 1.2 %s\",",
              "             %s.cycle, gate, register, dut_value, shadow_value);" % BENCH,
              "    $finish;",
              "  endtask", "",
              "  task automatic enable_mismatch(string gate, logic enable, logic expected);",
              "    if (failed)",
              "      return;",
              "    failed = 1'b1;",
              "    failure = $sformatf(\"gate %s, enable\", gate);",
              "    $display(\"MISMATCH [cycle %0d] gate %s enable: RTL %b, release 1.2 reference %b\",",
              "             %s.cycle, gate, enable, expected);" % BENCH,
              "    $finish;",
              "  endtask", ""]

    lines += ["  // Check each register's width once", "  initial begin",
              "    strict = $test$plusargs(\"gating_strict\");",
              "    known = $test$plusargs(\"gating_known\") && !strict;",
              "    $display(\"gating: %0d new clock gates, %s\", GATES, strict ? \"every bit compared\" :",
              "             known ? \"bits unknown in release 1.2 not compared\" : \"loose gates compare known bits\");"]
    for gate in gates:
        for register, dut_text, shadow_text, width in gate.pairs:
            lines += ["    if ($bits(%s) != %d || $bits(%s) != %d)" % (dut_text, width, shadow_text, width),
                      "      mismatch(\"%s\", \"%s\", \"width\", \"width\");" % (gate.path, register)]
        if gate.reference is not None:
            lines += ["    if ($bits(%s) != 1)" % gate.reference[1],
                      "      mismatch(\"%s\", \"enable reference\", \"1 bit\", $sformatf(\"%%0d bits\", $bits(%s)));"
                      % (gate.path, gate.reference[1])]
    lines += ["  end", ""]

    lines += ["  // Take each enable at its gate's rising edge, ahead of the registers' update",
              "  // Where a gate has a reference, its enable must equal release 1.2's write condition in every",
              "  // cycle in which both are known."]
    for k, gate in enumerate(gates):
        enable = "%s.%s.en" % (DUT, gate.path)
        lines += ["  always @(posedge %s.%s.clk) begin" % (DUT, gate.path),
                  "    if (%s === 1'b1)" % enable,
                  "      open_cycles[%d]++;" % k,
                  "    else if (%s !== 1'b0 && !strict)" % enable,
                  "      loose[%d] = 1'b1;" % k]
        if gate.reference is not None:
            lines += ["    reference[%d] = %s;" % (k, gate.reference[1]),
                      "    if (reference[%d] === 1'b1)" % k,
                      "      reference_cycles[%d]++;" % k,
                      "    if ($isunknown(reference[%d]) || $isunknown(%s))" % (k, enable),
                      "      unknown_cycles[%d]++;" % k,
                      "    else if (%s !== reference[%d])" % (enable, k),
                      "      enable_mismatch(\"%s\", %s, reference[%d]);" % (gate.path, enable, k)]
        lines.append("  end")
    lines.append("")

    lines += ["  // Compare the banks and the outputs after every rising edge",
              "  always @(negedge %s.clk) begin" % DUT,
              "    cycles++;"]
    for k, gate in enumerate(gates):
        lines += ["", "    // %s" % gate.path]
        for register, dut_text, shadow_text, width in gate.pairs:
            lines += ["    if (%s !== %s && differs(%s, %s, known || loose[%d]))"
                      % (dut_text, shadow_text, dut_text, shadow_text, k),
                      "      mismatch(\"%s\", \"%s\", $sformatf(\"%%h\", %s), $sformatf(\"%%h\", %s));"
                      % (gate.path, register, dut_text, shadow_text)]
        value = "{%s}" % ", ".join(p[1] for p in gate.pairs)
        shadow = "{%s}" % ", ".join(p[2] for p in gate.pairs)
        lines += ["    if (cycles > 1 && %s !== bank_%d)" % (value, k),
                  "      changed_cycles[%d]++;" % k,
                  "    bank_%d = %s;" % (k, value),
                  "    if (!$isunknown(%s))" % shadow,
                  "      loose[%d] = 1'b0;" % k]
    lines += ["", "    // outputs, whose unknown bits in release 1.2 are never compared"]
    for name, width in outputs:
        dut_text = "%s.%s" % (DUT, name)
        lines += ["    if (%s !== shadow_%s && differs(%s, shadow_%s, !strict))" % (dut_text, name, dut_text, name),
                  "      mismatch(\"outputs\", \"%s\", $sformatf(\"%%h\", %s), $sformatf(\"%%h\", shadow_%s));"
                  % (name, dut_text, name)]
    lines += ["  end", ""]

    lines += ["  // Print the table and the verdict", "  final begin", "    int bench_errors;",
              "    $display(\"gating: %0d cycles compared\", cycles);"]
    for k, gate in enumerate(gates):
        if gate.reference is None:
            lines.append("    $display(\"GATE %%-64s %%10d %%10d %%10s %%10s\", \"%s\", open_cycles[%d], changed_cycles[%d],"
                         " \"-\", \"-\");" % (gate.path, k, k))
        else:
            lines.append("    $display(\"GATE %%-64s %%10d %%10d %%10d %%10d\", \"%s\", open_cycles[%d], changed_cycles[%d],"
                         " reference_cycles[%d], unknown_cycles[%d]);" % (gate.path, k, k, k, k))
    lines += ["    bench_errors = %s.bench_errors + %s.model.errors;" % (BENCH, BENCH),
              "    if (failed) begin",
              "      $display(\"gating: the RTL differs from release 1.2 at %s\", failure);",
              "      $display(\"GATING FAIL\");",
              "    end else if (GATES == 0) begin",
              "      $display(\"gating: no new clock gate\");",
              "      $display(\"GATING FAIL\");",
              "    end else if (!%s.finished) begin" % BENCH,
              "      $display(\"gating: the run ended without the bench's verdict\");",
              "      $display(\"GATING FAIL\");",
              "    end else if (bench_errors != 0) begin",
              "      $display(\"gating: the bench failed with %0d errors\", bench_errors);",
              "      $display(\"GATING FAIL\");",
              "    end else begin",
              "      $display(\"GATING PASS\");",
              "    end",
              "  end", "", "endmodule", "", "bind %s %s u_gating_check ();" % (BENCH, CHECKER), ""]
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Mutants of the enables

def without_reset(tokens):
    """Give the enable without its reset term, or None where it has none."""
    terms = split(tokens, "|", "||")
    keep = []
    for term in terms:
        core = term
        while len(core) > 2 and core[0].text == "(" and matching(core, 0) == len(core) - 1:
            core = core[1:-1]
        if not (len(core) == 2 and core[0].text in ("~", "!") and core[1].kind == "name"
                and re.search(r"rst|reset", core[1].text, re.I)):
            keep.append(term)
    if len(keep) == len(terms) or not keep:
        return None
    return " | ".join(join(term) for term in keep)


def write_mutants(gates, out_dir, rtl_paths):
    """Write a copy of the RTL for each mutant of each gate instantiation, and list them."""
    chosen = {}
    for gate in gates:
        chosen.setdefault((gate.instance.module.path, gate.inst.start), gate)
    listed = []
    for gate in sorted(chosen.values(), key=lambda g: g.path):
        path = gate.instance.module.path
        enable = gate.inst.connections["en"]
        label = re.sub(r"\[\d+\]", "", gate.path).replace(".", "_")
        listed.append((label + "_tied", path, (enable[0].start, enable[-1].end), "1'b1", "enable tied to 1"))

        # Look for the reset term in the port's expression, then in the net that drives the port
        text = without_reset(enable)
        span = (enable[0].start, enable[-1].end)
        note = "no reset term in the enable"
        single = enable[0].kind == "name" and (len(enable) == 1 or (enable[1].text == "[" and
                                                                    matching(enable, 1) == len(enable) - 1))
        if text is None and single:
            drivers = [a for here, a in gate.instance.assigns if same_net(here, a.lhs, gate.scope, enable)]
            if drivers:
                text = without_reset(drivers[0].rhs)
                span = (drivers[0].rhs[0].start, drivers[0].rhs[-1].end)
            else:
                note = "enable not driven by a continuous assignment, so no reset term was sought"
        if text is None:
            listed.append((label + "_no_reset", None, None, None, note))
        else:
            listed.append((label + "_no_reset", path, span, text, "enable without its reset term"))

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "mutants.txt"), "w") as listing:
        for name, path, span, text, what in listed:
            if path is None:
                listing.write("%s\tnone\t%s\n" % (name, what))
                continue
            folder = os.path.join(out_dir, name, "rtl")
            os.makedirs(folder, exist_ok=True)
            for source in rtl_paths:
                shutil.copy(source, folder)
            with open(path) as handle:
                original = handle.read()
            with open(os.path.join(folder, os.path.basename(path)), "w") as handle:
                handle.write(original[:span[0]] + text + original[span[1]:])
            listing.write("%s\t%s\t%s: %s\n" % (name, folder, what, " ".join(text.split())))
    return listed


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the lockstep clock-gate checker.")
    parser.add_argument("--old", required=True, help="folder with release 1.2's design.json and rtl/")
    parser.add_argument("--out", required=True, help="build folder for the checker and the renamed copy")
    parser.add_argument("--map", help="list of release 1.2 counterparts that the names do not give")
    parser.add_argument("--enables", help="list of the new gates' enables as release 1.2's write conditions")
    parser.add_argument("--mutants", help="folder for copies of the RTL with one enable changed")
    parser.add_argument("rtl", nargs="+", help="RTL files under test")
    args = parser.parse_args()

    try:
        # Read and expand both designs
        listed = read_map(args.map) if args.map else {}
        references = read_enables(args.enables) if args.enables else []
        with open(os.path.join(args.old, "design.json")) as handle:
            design = json.load(handle)
        top = design["top"]
        old_paths = [os.path.join(args.old, path) for path in design["files"]]
        old_modules = read_modules(old_paths)
        new_modules = read_modules(args.rtl)
        if top not in new_modules:
            raise GatingError("the RTL under test has no %s" % top)
        old_top, old_found = elaborate(old_modules, top)
        _, new_found = elaborate(new_modules, top)

        # Find the new gates by instance path
        old_gates = {path for instance in old_found.values() for _, _, path in instance.gates}
        gates = [Gate(instance, here, inst, path)
                 for instance in new_found.values() for here, inst, path in instance.gates
                 if path not in old_gates]
        print("gating: %d clock gates in release 1.2, %d in the RTL under test, %d new"
              % (len(old_gates), sum(len(i.gates) for i in new_found.values()), len(gates)))
        if not gates:
            raise GatingError("no new clock gate in the RTL under test")

        # Pair each gated register with its release 1.2 counterpart
        problems = []
        for gate in gates:
            try:
                for signal in gated_registers(gate):
                    shadow, width = counterpart(gate, signal, old_found, listed)
                    if width != signal.width:
                        raise GatingError("%s has %d bits and its release 1.2 counterpart %s has %d"
                                          % (signal.text(), signal.width, shadow, width))
                    register = gate.instance.name(signal.scope, signal.text())
                    gate.pairs.append((register, "%s.%s" % (DUT, register), "shadow.%s" % shadow, width))
            except GatingError as error:
                problems.append("gate %s: %s" % (gate.path, error))
        for (module, register), (_, used) in sorted(listed.items()):
            if not used:
                problems.append("the listed register %s of %s is not clocked by a new gate" % (register, module))

        # Find the banks that keep their own hold, and give each gate its enable reference
        for gate in gates:
            gate.held = held_registers(gate)
        problems += attach_references(gates, references, old_found, args.enables)
        for problem in problems:
            print("gating: %s" % problem)
        if problems:
            raise GatingError("%d problem%s, so no checker was written" % (len(problems), "s"[:len(problems) > 1]))

        # Write the renamed release 1.2, the checker and the list of pairs
        os.makedirs(args.out, exist_ok=True)
        written = rename_copy(old_paths, set(old_modules), os.path.join(args.out, "rtl_r12"))
        checker = os.path.join(args.out, CHECKER + ".sv")
        with open(checker, "w") as handle:
            handle.write(checker_text(gates, old_modules[top], old_top, dict(new_modules[top].ports)))
        with open(os.path.join(args.out, "files.txt"), "w") as handle:
            handle.write("\n".join(written + [checker]) + "\n")
        with open(os.path.join(args.out, "gates.txt"), "w") as handle:
            for gate in gates:
                handle.write("%s\ten %s\n" % (gate.path, gate.enable()))
                if gate.reference is not None:
                    handle.write("  reference\t%s\n" % gate.reference[1])
                for register, _, shadow, width in gate.pairs:
                    handle.write("  %s\t%s\t%d bits\n" % (register, shadow[len("shadow."):], width))
        for gate in gates:
            notes = ["en %s" % gate.enable()]
            if gate.held:
                notes.append("hold in %s" % ", ".join(gate.held))
            if gate.reference is not None:
                notes.append("reference at %s" % gate.reference[0].where)
            print("gating: %s (%s): %s" % (gate.path, "; ".join(notes), ", ".join(p[0] for p in gate.pairs)))
        print("gating: %d new gates keep a hold in their banks, %d have an enable reference"
              % (sum(1 for g in gates if g.held), sum(1 for g in gates if g.reference is not None)))
        print("gating: checker in %s" % checker)

        if args.mutants:
            listed_mutants = write_mutants(gates, args.mutants, args.rtl)
            print("gating: %d mutants in %s" % (sum(1 for m in listed_mutants if m[1]), args.mutants))
    except (GatingError, OSError, KeyError, ValueError) as error:
        print("gating: %s" % error)
        print("GATING FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

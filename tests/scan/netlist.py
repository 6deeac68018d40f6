# ----------------------------------------------------------------------------
# netlist.py : reader of flat structural Verilog netlists
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> (direction, msb, lsb)
        self.instances = []      # (master, name, {pin bit: net})
        self.aliases = []        # (left net, right net) of assign statements
        self.wires = {}          # bus name -> (msb, lsb)

    def bits(self, name):
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return [name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield escaped
        else:
            yield word or number or symbol


class Reader:
    """Reads module headers, port and wire declarations, instances and
    assign statements. Behavioural text is skipped statement by statement."""

    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.words = list(tokens(text))
        self.position = 0
        while self.position < len(self.words):
            if self.words[self.position] == "module":
                self.position += 1
                self.module()
            else:
                self.position += 1
        return self

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        depth = 0
        while self.position < len(self.words):
            word = self.take()
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            if word == ";" and depth == 0:
                break
            words.append(word)
        return words

    def range_of(self, words, start):
        if start < len(words) and words[start] == "[":
            close = words.index("]", start)
            inner = words[start + 1:close]
            if ":" in inner:
                colon = inner.index(":")
                return int("".join(inner[:colon])), int("".join(inner[colon + 1:])), close + 1
        return None, None, start

    def module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        header = self.statement()
        ansi = [index for index, word in enumerate(header) if word in ("input", "output", "inout")]
        for index in ansi:
            self.declare(module, header[index:], stop={",", ")"})
        while self.position < len(self.words):
            word = self.peek()
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declare(module, self.statement())
            elif word == "assign":
                self.assign(module, self.statement()[1:])
            elif word in ("always", "initial", "always_ff", "always_comb", "always_latch", "specify",
                          "function", "task", "generate", "primitive", "table"):
                self.skip_block(word)
            elif re.match(r"[A-Za-z_]", word or "") and word not in ("parameter", "localparam", "timeunit",
                                                                      "timeprecision", "integer", "logic",
                                                                      "bit", "genvar"):
                self.instance(module, self.statement())
            else:
                self.statement()

    def skip_block(self, word):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                "generate": "endgenerate", "primitive": "endprimitive", "table": "endtable"}
        if word in ends:
            while self.position < len(self.words) and self.take() != ends[word]:
                pass
            return
        self.take()
        depth = 0
        while self.position < len(self.words):
            current = self.take()
            if current in ("begin", "fork", "case", "casez", "casex"):
                depth += 1
            elif current in ("end", "join", "endcase"):
                depth -= 1
                if depth == 0:
                    return
            elif current == ";" and depth == 0:
                return

    def declare(self, module, words, stop=(";",)):
        kind = words[0]
        index = 1
        while index < len(words) and words[index] in ("wire", "reg", "logic", "signed", "tri"):
            index += 1
        msb, lsb, index = self.range_of(words, index)
        for word in words[index:]:
            if word in stop or word in ("input", "output", "inout", "="):
                break
            if word == ",":
                continue
            if kind in ("input", "output", "inout"):
                module.ports[word] = (kind, msb, lsb)
            else:
                module.wires[word] = (msb, lsb)

    def assign(self, module, words):
        if "=" not in words:
            return
        equal = words.index("=")
        left = self.nets(module, words[:equal])
        right = self.nets(module, words[equal + 1:])
        for net_left, net_right in zip(left, right):
            module.aliases.append((net_left, net_right))

    def nets(self, module, words):
        """Bit nets of an expression: a net, a bit, a range or a concatenation."""
        if not words:
            return []
        if words[0] == "{":
            result = []
            depth = 0
            part = []
            for word in words[1:-1]:
                if word in "{[(":
                    depth += 1
                elif word in "}])":
                    depth -= 1
                if word == "," and depth == 0:
                    result += self.nets(module, part)
                    part = []
                else:
                    part.append(word)
            return result + self.nets(module, part)
        name = words[0]
        if re.match(r"\d+'", name):
            width, value = name.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            return [f"const:{(number >> bit) & 1 if number is not None else 'x'}"
                    for bit in range(int(width) - 1, -1, -1)]
        if len(words) > 1 and words[1] == "[":
            inner = words[2:words.index("]")]
            if ":" in inner:
                colon = inner.index(":")
                msb, lsb = int("".join(inner[:colon])), int("".join(inner[colon + 1:]))
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{''.join(inner)}]"]
        return module.bits(name)

    def instance(self, module, words):
        master = words[0]
        index = 1
        if words[index] == "#":
            depth = 0
            while True:
                index += 1
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        if index >= len(words) or words[index] == "(":
            return
        name = words[index]
        index += 1
        if index < len(words) and words[index] == "[":
            index = words.index("]", index) + 1
        pins = {}
        body = words[index + 1:-1]
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                depth = 0
                start = position + 2
                end = start
                while end < len(body):
                    if body[end] in "([{":
                        depth += 1
                    elif body[end] in ")]}":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = body[start + 1:end]
                position = end + 1
            else:
                position += 1
        module.instances.append((master, name, pins))


def pin_bits(reader, module, master, pins):
    """Pin bit -> net bit of one instance, buses split by the master's ports."""
    sub = reader.modules.get(master)
    result = {}
    for pin, words in pins.items():
        nets = reader.nets(module, words) if words else []
        if sub and pin in sub.ports and sub.ports[pin][1] is not None:
            names = sub.bits(pin)
            for pin_bit, net in zip(names[-len(nets):] if len(nets) < len(names) else names, nets):
                result[pin_bit] = net
        elif len(nets) == 1:
            result[pin] = nets[0]
    return result

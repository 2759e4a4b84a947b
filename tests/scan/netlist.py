#!/usr/bin/env python3
"""Reader of the flat gate-level netlists that OpenROAD writes.

netlist.py copy NETLIST.v COPY.v
    Writes the copy that the simulations read.
"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = [token[1:] if token[0] == "\\" else token for token in TOKEN.findall(text)]
        self.name = None
        self.ports = {}        # port: (direction, msb, lsb)
        self.widths = {}       # bus: (msb, lsb)
        self.instances = {}    # instance: (cell, {pin bit: net bit})
        self.assigns = []      # (target net bit, source net bit)
        self.declared = set()  # ports and wires
        statement = []
        for token in tokens:
            if token == ";":
                self._statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if self.name is None:
            raise ValueError(f"{path} holds no module")

    def _statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            if self.name is not None:
                raise ValueError(f"a second module {words[1]} after {self.name}")
            self.name = words[1]
        elif head in ("input", "output", "inout", "wire"):
            msb = lsb = None
            rest = words[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                self.declared.add(name)
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if head != "wire":
                    self.ports[name] = (head, msb, lsb)
        elif head == "assign":
            equals = words.index("=")
            targets = self._expression(words[1:equals])
            sources = self._expression(words[equals + 1:])
            if len(targets) != len(sources):
                raise ValueError(f"assign of {len(sources)} bits to {len(targets)}")
            self.assigns += list(zip(targets, sources))
        else:
            self._instance(words)

    def _instance(self, words):
        cell, name = words[0], words[1]
        if words[2] != "(" or words[-1] != ")":
            raise ValueError(f"cannot read the statement of {name}")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise ValueError(f"{name}: pins must be connected by name")
            pin = words[position + 1]
            depth, end = 0, position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self._expression(words[position + 3:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            position = end + 1
        self.instances[name] = (cell, pins)

    def _expression(self, words):
        """Net bits of an expression, most significant first."""
        if not words:
            return [None]
        if words[0] == "{":
            bits, part, depth = [], [], 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self._expression(part)
                    part = []
                    continue
                depth += (word == "{") - (word == "}")
                part.append(word)
            return bits + self._expression(part)
        name = words[0]
        if re.match(r"\d+'", name):
            digits = name.split("'")[1][1:]
            width = int(name.split("'")[0])
            if name.split("'")[1][0] in "bB" and len(digits) == width:
                return [f"1'b{digit}" for digit in digits]
            raise ValueError(f"constant {name} is not written in bits")
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) == 1 and name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) == 1:
            return [name]
        raise ValueError(f"cannot read the expression {' '.join(words)}")



INSTANCE_START = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()")


def write_simulation_copy(source, target):
    """Copies a netlist, renaming every instance that shares its name with a net, which
    Verilog forbids. Returns the renamed instances."""
    netlist = Netlist(source)
    clashes = {name for name in netlist.instances if name in netlist.declared}
    with open(source) as text, open(target, "w") as out:
        for line in text:
            match = INSTANCE_START.match(line)
            if match:
                written = match[2]
                name = written[1:].rstrip() if written[0] == "\\" else written
                if name in clashes:
                    line = f"{match[1]}\\{name}_cell {match[3]}{line[match.end():]}"
            out.write(line)
    return sorted(clashes)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "copy":
        sys.exit(__doc__)
    renamed = write_simulation_copy(sys.argv[2], sys.argv[3])
    if renamed:
        print(f"netlist: {len(renamed)} instances of {sys.argv[2]} share their names with nets "
              f"({', '.join(renamed[:3])}{', ...' if len(renamed) > 3 else ''}), renamed with _cell in {sys.argv[3]}")

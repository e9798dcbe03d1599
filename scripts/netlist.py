import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module as written by the layout tools: ports, cell instances and assign aliases."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self._parse(Path(path).read_text())
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            raise NetlistError(f"{instance}/{pin} is not connected to one net")
        return self.find(nets[0])

    def port_net(self, port):
        if port not in self.ports:
            raise NetlistError(f"no port {port}")
        return self.find(port)

    # PARSER
    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        modules = 0
        ended = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise NetlistError(f"expected '{value}' at token {position}, found '{tokens[position]}'")
            position += 1

        def identifier():
            nonlocal position
            word = tokens[position]
            position += 1
            return word[1:] if word.startswith("\\") else word

        def net_reference():
            nonlocal position
            word = tokens[position]
            if word == "{":
                position += 1
                nets = []
                while True:
                    nets.extend(net_reference())
                    if tokens[position] == "}":
                        position += 1
                        return nets
                    expect(",")
            if "'" in word:
                position += 1
                return [word]
            name = identifier()
            if tokens[position] == "[":
                position += 1
                index = tokens[position]
                position += 1
                if tokens[position] == ":":
                    raise NetlistError(f"part select of {name} is not supported")
                expect("]")
                name = f"{name}[{index}]"
            return [name]

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module; a flat netlist is expected")
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                ended += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    name = identifier()
                    if word != "wire":
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                    if tokens[position] == ",":
                        position += 1
                position += 1
            elif word == "assign":
                position += 1
                left = net_reference()
                expect("=")
                right = net_reference()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {left} has unequal widths")
                for a, b in zip(left, right):
                    self.parent[self.find(a)] = self.find(b)
            else:
                master = identifier()
                name = identifier()
                if tokens[position] != "(":
                    raise NetlistError(f"cannot read the statement at {master} {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = identifier()
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else net_reference()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise NetlistError(f"instance {name} appears twice")
                self.instances[name] = (master, pins)
        if modules != 1 or ended != 1:
            raise NetlistError("the netlist holds no whole module")

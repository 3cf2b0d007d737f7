"""Edits of a placed DEF for the floorplan check's bad cases: python3 CASE.py < IN.def > OUT.def"""

import re
import sys


class PlacedDef:
    def __init__(self, text):
        head, rest = text.split("\nNETS ", 1)
        count, rest = rest.split(" ;\n", 1)
        body, tail = rest.split("\nEND NETS\n", 1)
        self.head = head
        self.count = count
        self.nets = [statement + " ;" for statement in (body + "\n").split(" ;\n") if statement.strip()]
        self.tail = tail

    @classmethod
    def stdin(cls):
        return cls(sys.stdin.read())

    def write(self):
        sys.stdout.write(f"{self.head}\nNETS {self.count} ;\n" + "\n".join(self.nets)
                         + f"\nEND NETS\n{self.tail}")

    def net_with(self, pattern):
        found = [index for index, net in enumerate(self.nets) if re.search(pattern, net)]
        if len(found) != 1:
            sys.exit(f"{len(found)} nets match {pattern}")
        return found[0]

    def net_of(self, connection):
        return self.net_with(re.escape(connection))

    def connections(self, index):
        return re.findall(r"\( \S+ \S+ \)", self.nets[index])

    def remove(self, connection):
        index = self.net_of(connection)
        self.nets[index] = self.nets[index].replace(" " + connection, "", 1)

    def add(self, index, connection):
        name_end = self.nets[index].index(" (")
        self.nets[index] = self.nets[index][:name_end] + " " + connection + self.nets[index][name_end:]

    def port_feed(self, port):
        """The connection that drives an output port, before its port buffer if it has one."""
        net = self.connections(self.net_of(f"( PIN {port} )"))
        cells = [connection for connection in net if not connection.startswith("( PIN ")]
        if not cells:
            return f"( PIN {port} )"
        cell = cells[0].split()[1]
        return f"( {cell} A )"

    def port_loads(self, port):
        net = self.connections(self.net_of(f"( PIN {port} )"))
        return [connection for connection in net if not connection.startswith("( PIN ")]

    def move_component(self, name, dx, dy):
        pattern = re.compile(rf"^(    - {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
        self.head, count = pattern.subn(
            lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}{match.group(4)}",
            self.head)
        if count != 1:
            sys.exit(f"component {name} not found")

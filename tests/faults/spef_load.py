#!/usr/bin/env python3
"""Deliberate test bug: add ground capacitance at one port of the hand-off SPEF."""

import re
import sys
from pathlib import Path

spef = Path(sys.argv[1])
port, added = sys.argv[2], float(sys.argv[3])
text = spef.read_text()

# the port's net goes by its index in the name map
index = re.search(rf"^\*(\d+) {re.escape(port)}$", text, re.MULTILINE).group(1)
net = re.search(rf"^\*D_NET \*{index} (\S+)$", text, re.MULTILINE)
text = text[:net.start(1)] + f"{float(net.group(1)) + added:g}" + text[net.end(1):]

node = re.compile(rf"^(\d+ {re.escape(port)}) (\S+)$", re.MULTILINE)
match = node.search(text, net.end())
text = text[:match.start(2)] + f"{float(match.group(2)) + added:g}" + text[match.end(2):]
spef.write_text(text)
print(f"{port}: {added} pF more at the port")

#!/usr/bin/env python3
"""Deliberate test bug: move one pin of the hand-off LEF along its edge."""

import re
import sys
from pathlib import Path

lef = Path(sys.argv[1])
pin, step = sys.argv[2], float(sys.argv[3])
text = lef.read_text()

block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.MULTILINE | re.DOTALL)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
left, bottom, right, top = (float(value) for value in rect.groups())

# a pin on the west or east edge moves in y, one on the north or south edge in x
if right - left < top - bottom:
    moved = f"RECT  {left + step:g} {bottom:g} {right + step:g} {top:g} ;"
else:
    moved = f"RECT  {left:g} {bottom + step:g} {right:g} {top + step:g} ;"
start = block.start(1) + rect.start()
text = text[:start] + moved + text[block.start(1) + rect.end():]
lef.write_text(text)
print(f"{pin}: {moved}")

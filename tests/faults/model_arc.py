#!/usr/bin/env python3
"""Deliberate test bug: raise every setup constraint of one input pin in a hand-off Liberty."""

import re
import sys
from pathlib import Path

liberty = Path(sys.argv[1])
pin, added = sys.argv[2], float(sys.argv[3])
text = liberty.read_text()

start = text.index(f'pin("{pin}")')
end = text.index("pin(", start + 1)
block = text[start:end]
raised = re.sub(r'(timing_type : setup_\w+;\s*rise_constraint\(scalar\) \{\s*values\(")(\S+?)("\);\s*\}\s*'
                r'fall_constraint\(scalar\) \{\s*values\(")(\S+?)("\))',
                lambda match: (f"{match.group(1)}{float(match.group(2)) + added:.5f}{match.group(3)}"
                               f"{float(match.group(4)) + added:.5f}{match.group(5)}"), block)
if raised == block:
    sys.exit(f"{pin}: no setup arc in {liberty}")
liberty.write_text(text[:start] + raised + text[end:])
print(f"{pin}: setup {added:+g} ps in {liberty}")

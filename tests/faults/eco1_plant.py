#!/usr/bin/env python3
"""Deliberate test bug: apply one of the ECO's fault patches to the patched copy of the sources."""

import subprocess
import sys
from pathlib import Path

# patch refuses a path through a link, and the build folder may be one, so it runs inside the copy.
copy, fault = Path(sys.argv[1]), Path(sys.argv[2]).resolve()
subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "-d", str(copy), "-i", str(fault)], check=True)

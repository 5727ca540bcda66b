#!/usr/bin/env python3
"""Copy of a netlist without the scan outputs, which eqcheck compares only where the RTL has them."""

import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()
header = re.search(r"module %s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
text = text[: header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, found = re.subn(r"^(\s*)output (\[\d+:\d+\] )?%s;" % re.escape(port), r"\1wire \2%s;" % port, text, count=1, flags=re.M)
if len(ports) == header.group(1).count(",") + 1 or not found:
    sys.exit(f"equiv_netlist: {top} has no output {port}")
open(target, "w").write(text)

#!/usr/bin/env python3
"""Drops the parameter list from instances of a black-boxed module in a Yosys netlist.

OpenSTA's Verilog reader stops on '#(...)' in an instance, and a hardened block's instances
carry their RTL parameters through synthesis as a black box.
"""

import re
import sys

module, source, target = sys.argv[1:4]
text = open(source).read()
text, count = re.subn(rf"\b({module})\s+#\(.*?\)\s*(\\?[\w\[\].]+\s*\()", r"\1 \2", text, flags=re.S)
open(target, "w").write(text)
print(f"strip_parameters: {count} instances of {module}")

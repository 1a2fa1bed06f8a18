#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main(source, target, ports):
    text = open(source).read()
    for port in ports:
        text = re.sub(rf"(\bmodule\s+\w+\s*\([^;]*?)\b{re.escape(port)}\b\s*,?", r"\1", text, count=1, flags=re.S)
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
        if count != 1:
            print(f"remove_ports: no output {port} in {source}", file=sys.stderr)
            return 1
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))

#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Netlist copy without the named output ports
# ============================================================================

import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"strip_ports: no module {top}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(";")
    header = module[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*\\?" + re.escape(port) + r"\b\s*", " ", header)
        if count == 0:
            sys.exit(f"strip_ports: {port} is not in the port list of {top}")
    body = module[header_end:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda m: "wire" + (m.group(1) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: no single declaration of output {port}")
    return text[:start.start()] + header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(strip(text, top, ports))


if __name__ == "__main__":
    main()

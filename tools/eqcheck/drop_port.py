#!/usr/bin/env python3
# usage: drop_port.py PORT < netlist.v > netlist_without_port.v
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# the port leaves the module header and stays as an inner wire
header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
names = [name.strip() for name in match.group(2).split(",")]
kept = ", ".join(name for name in names if name != port)
text = text[: match.start(2)] + kept + text[match.end(2) :]
text = re.sub(r"\boutput(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text)
sys.stdout.write(text)

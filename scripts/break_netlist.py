#!/usr/bin/env python3
import re
import sys


def instance_span(text, name):
    name = name.replace("\\", "")
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"instance {name} not found")
    end = text.find(");", start)
    return start, end


def tie_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^)]*\)", "." + pin + "(" + value + ")", body)
    if count != 1:
        sys.exit(f"pin {pin} of {name} not found")
    return text[:start] + changed + text[end:]


mode, source, target = sys.argv[1:4]
text = open(source).read()
# scan cuts chain 0 at its middle flop; reset takes the out_lock register's reset away and has it hold
# its own value, so that it stays unknown
if mode == "scan":
    chain = [line.rstrip("\n").split("\t") for line in open(sys.argv[4]) if line.startswith("0\t")]
    name = chain[len(chain) // 2][3]
    text = tie_pin(text, name, "SCD", "1'b0")
elif mode == "reset":
    match = re.search(r"^\s*sky130_fd_sc_hd__\w*dfrtp\w* (\\?\S*out_lock\S*) ", text, re.M)
    if not match:
        sys.exit("out_lock register not found")
    name = match.group(1).lstrip("\\")
    text = tie_pin(text, name, "RESET_B", "1'b1")
    start, end = instance_span(text, name)
    output = re.search(r"\.Q\(([^)]*)\)", text[start:end])
    if not output:
        sys.exit(f"output of {name} not found")
    text = tie_pin(text, name, "D", output.group(1))
else:
    sys.exit(f"unknown mode {mode}")
open(target, "w").write(text)
print(f"{mode}: {name} changed in {target}")

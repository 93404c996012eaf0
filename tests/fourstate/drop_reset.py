#!/usr/bin/env python3
import re
import sys

# Copy an RTL file without the reset value of one register, as a known bad
# input for the four-state run: the first assignment to the register inside
# an "if (rst)" branch is deleted.
if len(sys.argv) != 4:
    sys.exit("usage: drop_reset.py RTL_FILE REGISTER OUTPUT")
source, register, output = sys.argv[1:]

with open(source) as handle:
    lines = handle.readlines()

in_reset = False
depth = 0
removed = None
for number, line in enumerate(lines):
    if not in_reset:
        if re.search(r"\bif\s*\(\s*rst\s*\)\s*begin\b", line):
            in_reset = True
            depth = 1
        continue
    depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
    if depth <= 0:
        in_reset = False
        continue
    if re.match(r"\s*" + re.escape(register) + r"\s*<=", line):
        removed = number
        break

if removed is None:
    sys.exit(f"drop_reset: no reset value of {register} in {source}")
print(f"drop_reset: {source} line {removed + 1} removed: {lines[removed].strip()}")
del lines[removed]
with open(output, "w") as handle:
    handle.writelines(lines)

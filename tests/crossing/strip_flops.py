#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_flops.py
# Cell model copy without its flip-flop modules
# ----------------------------------------------------------------------------

# Usage: strip_flops.py CELL_MODELS COPY
# Every module built on a flip-flop primitive is left out, so that a flop
# cell without a model of our own stops the elaboration.

import re
import sys

source, copy = sys.argv[1], sys.argv[2]
with open(source) as models:
    text = models.read()

modules = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
removed = set()


def keep_or_drop(match):
    if "udp_dff" in match.group(0):
        removed.add(match.group(1))
        return ""
    return match.group(0)


text = modules.sub(keep_or_drop, text)
if not removed:
    sys.exit(f"no flip-flop module in {source}")
with open(copy, "w") as target:
    target.write(text)
print(f"{len(removed)} flip-flop cells left out of {copy}")

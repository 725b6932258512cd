#!/usr/bin/env python3
"""Writes a faulty copy of a clock report: the mean register arrival at SS 12 ps later, the port offsets as they were."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
line = re.search(r"^SS\s+[0-9,]+\s+[0-9.]+\s+([0-9.]+)\s", text, re.MULTILINE)
start, end = line.span(1)
text = text[:start] + f"{float(line.group(1)) + 12.0:.1f}" + text[end:]
open(target, "w").write(text)

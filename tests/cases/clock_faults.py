#!/usr/bin/env python3
"""Writes a faulty copy of revision B's clock report: its mean register arrival at SS 12 ps after the base's."""

import re
import sys

base, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
mean_at_ss = re.compile(r"^SS\s+[0-9,]+\s+[0-9.]+\s+([0-9.]+)\s", re.MULTILINE)
base_mean = float(mean_at_ss.search(open(base).read()).group(1))
text = open(source).read()
start, end = mean_at_ss.search(text).span(1)
text = text[:start] + f"{base_mean + 12.0:.1f}" + text[end:]
open(target, "w").write(text)

#!/usr/bin/env python3
"""Flip bit 0 of one line of a vector file, for a run that must fail."""
import sys

path, line = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split("\n")
width = len(lines[line])
lines[line] = "%0*x" % (width, int(lines[line], 16) ^ 1)
open(path, "w").write("\n".join(lines))

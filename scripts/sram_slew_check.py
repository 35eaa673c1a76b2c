#!/usr/bin/env python3
# SRAM address pin slew check

import sys

# Read the pin report and hold every pin to the limit
report, limit = sys.argv[1], float(sys.argv[2])
pins = 0
over = []
for line in open(report):
    words = line.split()
    if not words or words[0] == "pin":
        continue
    if len(words) != 2:
        sys.exit("sram_slew_check: unparsed line in %s: %s" % (report, line.rstrip()))
    pins += 1
    if float(words[1]) > limit:
        over.append((words[0], float(words[1])))

if pins == 0:
    sys.exit("sram_slew_check: no pin in " + report)
worst = max(float(line.split()[1]) for line in open(report) if len(line.split()) == 2 and line.split()[0] != "pin")
print("sram_slew_check: %d pins, worst %.4f ns, limit %.3f ns" % (pins, worst, limit))
for pin, slew in over:
    print("sram_slew_check: %s at %.4f ns is over" % (pin, slew))
sys.exit(1 if over else 0)

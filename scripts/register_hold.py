#!/usr/bin/env python3
"""Register groups by power and by the share of clocked cycles in which they hold.

Reads sign-off's workload activity (activity/activity.tcl) and power by instance
(power/instances.tsv) of one level, and prints each register group, named without bit
indices, with its registers' total power and the share of their clocked cycles that leave Q
unchanged.
"""
import collections, re, sys

if len(sys.argv) != 3:
    sys.exit("usage: register_hold.py ACTIVITY_TCL INSTANCES_TSV")
activity_path, instances_path = sys.argv[1:]

# Read the workload's pin activity
pattern = re.compile(r'^set "::so::activity\((.+)\.(\w+)\)" \{(\S+) (\S+)\}$')
pins = {}
with open(activity_path) as source:
    for line in source:
        match = pattern.match(line.strip())
        if match:
            name = match.group(1).replace('\\', '')
            pins[(name, match.group(2))] = float(match.group(3))
if not pins:
    sys.exit("register_hold: no activity entries read")

# Read each instance's power
power = {}
with open(instances_path) as source:
    header = source.readline().split('\t')
    if header[:2] != ['instance', 'cell']:
        sys.exit("register_hold: unexpected header in " + instances_path)
    for line in source:
        fields = line.rstrip('\n').split('\t')
        power[fields[0].replace('\\', '').replace('/', '.')] = (fields[1], float(fields[5]))

# Group the registers by name without bit index and bank
groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
missing = []
for (name, pin), rate in pins.items():
    if pin != 'CLK' or (name, 'Q') not in pins:
        continue
    group = re.sub(r'\[\d+\]', '[]', name)
    group = re.sub(r'\$_?\w*$', '', group)
    entry = groups[group]
    entry[0] += 1
    entry[1] += rate
    entry[2] += pins[(name, 'Q')]
    if name not in power:
        missing.append(name)
        continue
    entry[3] += power[name][1]
if missing:
    sys.exit("register_hold: %d registers have no power entry, first %s" % (len(missing), missing[0]))
if not groups:
    sys.exit("register_hold: no register with CLK and Q activity")

# A clock pin makes two transitions a cycle, and Q one for each change
print("registers  power_uW  cycles_held_pct  group")
for group, (count, clock, output, watts) in sorted(groups.items(), key=lambda item: -item[1][3]):
    held = 100.0 * (1.0 - 2.0 * output / clock) if clock else 0.0
    print(f"{count:9d}  {watts * 1e6:8.1f}  {held:15.1f}  {group}")

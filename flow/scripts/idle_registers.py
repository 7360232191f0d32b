#!/usr/bin/env python3
# ============================================================================
# idle_registers.py   Registers clocked far more often than they change
# ============================================================================
#
# flow/scripts/idle_registers.py SIGNOFF_OUT [--clock-rate HZ] [--top N]
#
# Reads the power table and the workload activity of a sign-off run
# (SIGNOFF_OUT/power/instances.tsv, SIGNOFF_OUT/activity/activity.tcl) and
# lists the register groups whose flip-flops see at least 80 % of clock
# edges while their outputs toggle in under 5 % of cycles.
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_out")
parser.add_argument("--clock-rate", type=float, default=2.0 / 0.889e-9)
parser.add_argument("--top", type=int, default=20)
args = parser.parse_args()

# Activity, toggles a second by pin. The file ends with the loop that
# applies it, which is skipped.
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(f"{args.signoff_out}/activity/activity.tcl") as handle:
    for line in handle:
        match = pattern.match(line)
        if not match:
            continue
        activity[match.group(1).replace("\\", "")] = float(match.group(2))

if not activity:
    sys.exit("idle_registers.py: no pin activity in activity.tcl")

# Power by instance
power = {}
with open(f"{args.signoff_out}/power/instances.tsv") as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit("idle_registers.py: instances.tsv has an unknown header")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = (fields[1], float(fields[-1]))

# Groups of scan flip-flops by register name
groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
for instance, (cell, watts) in power.items():
    if not cell.startswith("SDFH"):
        continue
    try:
        clock = activity[f"{instance}.CLK"] / args.clock_rate
        output = activity[f"{instance}.QN"] / args.clock_rate
    except KeyError as missing:
        sys.exit(f"idle_registers.py: no activity for {missing}")
    name = re.sub(r"_reg$", "", re.sub(r"\[\d+\]", "", instance))
    group = groups[name]
    group[1] += 1
    group[3] += watts
    if clock > 0.8 and output < 0.05:
        group[0] += 1
        group[2] += watts

if not groups:
    sys.exit("idle_registers.py: no scan flip-flops in the power table")

idle = [item for item in groups.items() if item[1][0] > 0]
idle.sort(key=lambda item: -item[1][2])
print(f"Idle flip-flops: {sum(g[0] for _, g in idle)} of {sum(g[1] for g in groups.values())}, "
      f"{sum(g[2] for _, g in idle) * 1e3:.3f} mW")
print(f"{'register':48s} {'idle':>5s} {'all':>5s} {'idle mW':>8s}")
for name, group in idle[:args.top]:
    print(f"{name:48s} {group[0]:5d} {group[1]:5d} {group[2] * 1e3:8.3f}")

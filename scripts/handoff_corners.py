# =============================================================================
# handoff_corners.py : SS and FF timing models kept apart
# =============================================================================

import re
import sys

# Each arc is read at the first entry of its table: the sharpest clock edge and
# the smallest load or data transition. The model gives an output's earliest
# clock-to-output in the group that carries an sdf_cond.
PIN = re.compile(r'\n    pin\("([^"]+)"\) \{')
ARC = re.compile(r'timing\(\) \{(.*?)\n      \}\n', re.S)
GROUPS = ["adc_", "ui_", "cap_", "trig_", "apb_", "scan_", "rst_n", "presetn", "clk", "pclk"]


def read_arcs(liberty):
    text = open(liberty).read()
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    arcs = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        for arc in ARC.finditer(text[start:end]):
            body = arc.group(1)
            kind = re.search(r"timing_type : (\w+);", body)
            if not kind:
                continue
            kind = kind.group(1)
            if kind == "rising_edge":
                kind = "clock_to_output_min" if "sdf_cond" in body else "clock_to_output_max"
            values = [float(table.split(",")[0]) for table in re.findall(
                r'(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\("([^"]+)"', body)]
            if values:
                arcs.setdefault((name, kind), []).append(min(values) if kind.endswith("min") else max(values))
    return {key: (min(found) if key[1].endswith("min") else max(found)) for key, found in arcs.items()}


def group_of(name):
    return next(group for group in GROUPS if name.startswith(group))


failures = 0
for slow_file, fast_file in zip(sys.argv[1::2], sys.argv[2::2]):
    slow, fast = read_arcs(slow_file), read_arcs(fast_file)
    print(f"{slow_file} against {fast_file}")
    ranges = {}
    for key, value in slow.items():
        if key not in fast:
            print(f"ERROR: {key[0]} has a {key[1]} arc at SS only")
            failures += 1
            continue
        if key[1].startswith("clock_to_output") and fast[key] >= value:
            print(f"ERROR: {key[0]} leaves the clock {fast[key]:.1f} ps late at FF, {value:.1f} ps at SS")
            failures += 1
        ranges.setdefault((group_of(key[0]), key[1]), []).append((value, fast[key]))
    print(f"  {'ports':<9}{'arc':<22}{'SS (ps)':>18}{'FF (ps)':>18}")
    for (group, kind), pairs in sorted(ranges.items()):
        slow_values = [pair[0] for pair in pairs]
        fast_values = [pair[1] for pair in pairs]
        print(f"  {group:<9}{kind:<22}{min(slow_values):>8.1f} to {max(slow_values):>6.1f}"
              f"{min(fast_values):>8.1f} to {max(fast_values):>6.1f}")

print("HANDOFF CORNERS FAIL" if failures else "HANDOFF CORNERS PASS")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : metal-only patch of release 2.1 on spare cells
# =============================================================================
"""Plans the metal-only change of release 2.1 on the final database of 2.0.

usage: eco_patch.py LAYOUT.def SLACK.txt EDITS.tcl REPORT.txt LIBERTY...

The netlist's nets are matched by function to the signals that the patch
reads, the patch's gates are taken from the nearest spare group with a free
cell of their type, and the new flip-flop is spliced into a scan chain. The
edits are written as OpenROAD Tcl for the database stage.
"""

import gzip
import os
import random
import re
import sys
from collections import defaultdict

def_file, slack_file, edits_file, report_file = sys.argv[1:5]
liberty_files = sys.argv[5:]

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# =============================================================================
# The change, as registers and gates
# =============================================================================

# Signals that the patch reads, as functions of the 2.0 registers (Q values).
# Each must be found on a net of the start netlist, in either polarity.
REGS = "q('u_regs.access_valid') & q('u_regs.access_register')"
TAPS = {
    "rst":          "q('u_clock_control.rst')",
    "missed":       "q('u_ui_output.ui_active') & q('u_capture.trigger_seen')"
                    " & ~(q('u_capture.write_active') & ~q('u_capture.triggered')"
                    " & at_least(bus('u_capture.armed_words', 8), bus('u_regs.pre_depth', 8)))",
    "write":        f"{REGS} & q('u_regs.access_write')",
    "wdata5":       "table_high() & q('u_apb_bridge.request_low[5]')"
                    " | ~table_high() & q('u_apb_bridge.request_wdata[5]')",
    "index_high":   "~q('u_regs.access_index[3]') & q('u_regs.access_index[2]')",
    "index_low":    "q('u_regs.access_index[1]') & ~q('u_regs.access_index[0]')",
    "read_status":  f"{REGS} & ~q('u_regs.access_write') & index(6) & ~q('u_clock_control.rst')",
    "read_id":      f"{REGS} & ~q('u_regs.access_write') & index(0) & ~q('u_clock_control.rst')",
}

# Response bits that the patch changes, each with its term: an OR term sets
# the bit, an AND term clears it
CUTS = {
    "rdata5": ("u_regs.resp_rdata[5]", "or", "read_status & flag"),
    "rdata0": ("u_regs.resp_rdata[0]", "and", "read_id"),
    "rdata1": ("u_regs.resp_rdata[1]", "or", "read_id"),
}

# The new flip-flop's next state, in order. An input is a tap (~tap for its
# complement), an earlier gate's output or the flip-flop's QN (flag_n). A
# signal that no net carries in the polarity asked for costs a spare
# inverter.
#
#   clear     = write & index(6) & wdata5
#   flag_next = ~rst & (missed | (flag & ~clear))
FLAG_GATES = [
    ("clear_data_n", "NAND2", {"A": "write", "B": "wdata5"}),
    ("index6_n",     "NAND2", {"A": "index_high", "B": "index_low"}),
    ("clear",        "NOR2",  {"A": "clear_data_n", "B": "index6_n"}),
    ("flag_keep",    "NOR2",  {"A": "flag_n", "B": "clear"}),
    ("flag_hold_n",  "NOR2",  {"A": "missed", "B": "flag_keep"}),
    ("flag_next",    "NOR2",  {"A": "rst", "B": "flag_hold_n"}),
]

# Each cut is made at the flip-flop's D pin when that pin has the setup
# slack for each spare gate that the old D signal then passes, with its wire
# there and back (CUT_COST, ps, from the first trial's loss of 105 ps). Else it
# moves down the D cone to the input pin with the most slack to spare at
# which n & ~term (AND and NAND gates) or n | term (OR and NOR gates) gives
# the same function, which is proved on the signatures before it is taken.
# The last gate of each variant drives the cut pin, and old:CUT is the net
# that the pin had.
CUT_COST = 120.0
CUT_GATES = {
    ("rdata5", "D"):     [("rdata5_new",   "OAI21", {"A1": "~read_status", "A2": "flag_n", "B": "~old:rdata5"})],
    ("rdata5", "and"):   [("rdata5_term",  "NOR2",  {"A": "~read_status", "B": "flag_n"}),
                          ("rdata5_new",   "NOR2",  {"A": "~old:rdata5", "B": "rdata5_term"})],
    ("rdata5", "or"):    [("rdata5_new",   "OAI21", {"A1": "~read_status", "A2": "flag_n", "B": "~old:rdata5"})],
    ("rdata0", "D"):     [("rdata0_new",   "NOR2",  {"A": "~old:rdata0", "B": "read_id"})],
    ("rdata0", "and"):   [("rdata0_new",   "NOR2",  {"A": "~old:rdata0", "B": "read_id"})],
    ("rdata0", "or"):    [("rdata0_new",   "NAND2", {"A": "~old:rdata0", "B": "~read_id"})],
    ("rdata1", "D"):     [("rdata1_new",   "NAND2", {"A": "~old:rdata1", "B": "~read_id"})],
    ("rdata1", "and"):   [("rdata1_new",   "NOR2",  {"A": "~old:rdata1", "B": "read_id"})],
    ("rdata1", "or"):    [("rdata1_new",   "NAND2", {"A": "~old:rdata1", "B": "~read_id"})],
}

FLAG_D = "flag_next"
NET_PREFIX = "eco21_"

# =============================================================================
# Cell functions from Liberty
# =============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            depth, position = 1, match.end()
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "liberty", "eval")


# =============================================================================
# Netlist
# =============================================================================

def read_def(path):
    """Cells with their masters, places and pin nets, and the ports by direction."""
    text = open(path).read().replace("\\", "")
    instances = {}
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        instances[match.group(1)] = (match.group(2), {})
        places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000.0,
                                  int(match.group(4)) / 1000.0)
    ports = {"input": [], "output": []}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", section):
        if match.group(2) in ("INPUT", "OUTPUT"):
            ports[match.group(2).lower()].append(match.group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"\n\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", section):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if instance != "PIN" and instance in instances:
                instances[instance][1][pin] = match.group(1)
    return instances, ports, places


# =============================================================================
# Signatures by random simulation
# =============================================================================

def flop_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def simulate(instances, ports, cells, forced=None):
    """Net values on random register states, with some registers held where forced says."""
    forced = forced or {}
    rng = random.Random(2021)
    value = {}
    drivers = {}
    state = {}
    functions = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell.get(pin, ("", None))[0] == "output":
                drivers[net] = (name, pin)
    for net in ports["input"]:
        value[net] = rng.getrandbits(WIDTH)
    for name, (master, pins) in instances.items():
        if master.startswith(("SDFH", "DFF")):
            bits = rng.getrandbits(WIDTH)
            if flop_name(name) in forced:
                bits = MASK if forced[flop_name(name)] else 0
            state[flop_name(name)] = bits
            if "QN" in pins:
                value[pins["QN"]] = ~bits & MASK
            if "Q" in pins:
                value[pins["Q"]] = bits
        elif master.startswith(("fakeram", "ICG")):
            for pin, net in pins.items():
                if cells.get(master, {}).get(pin, ("", None))[0] == "output" or master.startswith("fakeram"):
                    if net in drivers and drivers[net][0] == name:
                        value[net] = rng.getrandbits(WIDTH)

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in drivers:
                value[top] = 0
                stack.pop()
                continue
            instance, pin = drivers[top]
            master, pins = instances[instance]
            inputs = [pins[p] for p, (direction, _) in cells[master].items()
                      if direction == "input" and p in pins]
            missing = [n for n in inputs if n not in value]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = python_function(cells[master][pin][1])
            scope = {p: value[pins[p]] for p, (direction, _) in cells[master].items()
                     if direction == "input" and p in pins}
            value[top] = eval(functions[key], {}, scope) & MASK
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return value, state, drivers


# =============================================================================
# Taps by function
# =============================================================================

cells = read_liberty(liberty_files)
instances, ports, places = read_def(def_file)
value, state, drivers = simulate(instances, ports, cells)

# Rare states get simulations of their own: the register decodes that the
# patch relies on are held true, so that a net which differs from a signal
# only there is found.
ACCESS = {"u_regs.access_valid": 1, "u_regs.access_register": 1, "u_clock_control.rst": 0}
CONDITIONS = {
    "read_status": {**ACCESS, "u_regs.access_write": 0, **{f"u_regs.access_index[{bit}]": (6 >> bit) & 1 for bit in range(4)}},
    "read_id": {**ACCESS, "u_regs.access_write": 0, **{f"u_regs.access_index[{bit}]": 0 for bit in range(4)}},
    "write_status": {**ACCESS, "u_regs.access_write": 1, **{f"u_regs.access_index[{bit}]": (6 >> bit) & 1 for bit in range(4)}},
}
conditioned = {}
for condition, forced in CONDITIONS.items():
    held_value, held_state, _ = simulate(instances, ports, cells, forced)
    conditioned[condition] = (held_value, held_state)

register = {flop_name(name): name for name, (master, _) in instances.items()
            if master.startswith("SDFH") and not name.startswith("spare_")}


def q(name):
    return state[name]


def bus(name, width):
    return [state[f"{name}[{bit}]"] for bit in range(width)]


def at_least(left, right):
    greater, equal = 0, MASK
    for bit in reversed(range(len(left))):
        greater |= equal & left[bit] & ~right[bit]
        equal &= ~(left[bit] ^ right[bit]) & MASK
    return (greater | equal) & MASK


def table_high():
    address = [q(f"u_apb_bridge.request_addr[{bit}]") for bit in (15, 14, 13, 2)]
    return ~address[0] & ~address[1] & address[2] & address[3] & MASK


def index(number):
    match = MASK
    for bit in range(4):
        level = state[f"u_regs.access_index[{bit}]"]
        match &= level if (number >> bit) & 1 else ~level
    return match & MASK


def place_of_net(net):
    if net in drivers:
        return places[drivers[net][0]][1:]
    return None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


nets_by_value = defaultdict(list)
for net, bits in value.items():
    nets_by_value[bits].append(net)

cut_flops = {cut: register[name] for cut, (name, _, _) in CUTS.items()}
cut_places = [places[flop][1:] for flop in cut_flops.values()]
centre = (sum(p[0] for p in cut_places) / len(cut_places), sum(p[1] for p in cut_places) / len(cut_places))

taps = {}
report = []
missing = []
def holds_everywhere(net, expression, polarity):
    """The net carries the signal in every conditioned simulation too."""
    global state
    kept = state
    try:
        for held_value, held_state in conditioned.values():
            state = held_state
            bits = eval(expression) & MASK
            if held_value.get(net) != (bits if polarity == "+" else ~bits & MASK):
                return False
    finally:
        state = kept
    return True


for tap, expression in TAPS.items():
    bits = eval(expression) & MASK
    found = {}
    for polarity, wanted in (("+", bits), ("-", ~bits & MASK)):
        nets = [net for net in nets_by_value.get(wanted, [])
                if place_of_net(net) and holds_everywhere(net, expression, polarity)]
        if nets:
            found[polarity] = min(nets, key=lambda net: distance(place_of_net(net), centre))
    if not found:
        missing.append(tap)
    taps[tap] = found
    report.append((tap, found.get("+", "none"), found.get("-", "none")))

# -----------------------------------------------------------------------------
# Cut points, by setup slack and function
# -----------------------------------------------------------------------------
slack = {}
for line in open(slack_file):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "pin":
        name, pin = fields[1].rsplit("/", 1)
        slack[(name.replace("\\", ""), pin)] = float(fields[2])

load_count = defaultdict(int)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if cells.get(master, {}).get(pin, ("", None))[0] == "input":
            load_count[net] += 1
for port in ports["output"]:
    load_count[port] += 1


loads_of = defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if cells.get(master, {}).get(pin, ("", None))[0] == "input":
            loads_of[net].append(name)


def fanout_nets(instance):
    """Nets that the instance's output reaches through logic, which a cut there may not read."""
    seen = set()
    stack = [instance]
    while stack:
        master, pins = instances[stack.pop()]
        for pin, net in pins.items():
            if cells.get(master, {}).get(pin, ("", None))[0] != "output" or net in seen:
                continue
            seen.add(net)
            stack += [load for load in loads_of[net]
                      if not instances[load][0].startswith(("SDFH", "fakeram", "ICG"))]
    return seen


def output_value(instance, inputs):
    master, pins = instances[instance]
    pin = next(p for p in pins if cells[master].get(p, ("", None))[0] == "output")
    return eval(python_function(cells[master][pin][1]), {}, inputs) & MASK


def cut_candidates(flop, depth=3):
    """Input pins in the D cone whose path up to D has one load a net."""
    found = []
    frontier = [(instances[flop][1]["D"], [])]
    for _ in range(depth):
        deeper = []
        for net, path in frontier:
            if net not in drivers or load_count[net] != 1:
                continue
            instance = drivers[net][0]
            master, pins = instances[instance]
            for pin, (direction, _) in cells[master].items():
                if direction == "input" and pin in pins:
                    found.append((instance, pin, pins[pin], [instance] + path))
                    deeper.append((pins[pin], [instance] + path))
        frontier = deeper
    return found


def path_output(path, pin, values, modify):
    """D after the path from the cut pin, with the pin's value changed by modify."""
    changed = {}
    for step, cell in enumerate(path):
        master, pins = instances[cell]
        inputs = {}
        for name, (direction, _) in cells[master].items():
            if direction != "input" or name not in pins:
                continue
            inputs[name] = changed.get(pins[name], values[pins[name]])
            if step == 0 and name == pin:
                inputs[name] = modify(inputs[name])
        for output, (direction, function) in cells[master].items():
            if direction == "output" and output in pins and function:
                changed[pins[output]] = eval(python_function(function), {}, inputs) & MASK
    return changed


def cut_holds(instance, pin, path, term, kind, flop, form, condition):
    """True when n & ~term (and) or n | term (or) at the pin gives D | term or D & ~term.

    Checked on the random states and again where the term's decode is held
    true, in which D must then read 1 (or) or 0 (and)."""
    d_net = instances[flop][1]["D"]

    def modify_with(bits):
        return lambda level: (level & ~bits if form == "and" else level | bits) & MASK

    new = path_output(path, pin, value, modify_with(term)).get(d_net)
    if new != ((value[d_net] | term) if kind == "or" else (value[d_net] & ~term)) & MASK:
        return False
    held_value, _ = conditioned[condition]
    held_term = MASK if condition != "read_status" else flag_bits
    new = path_output(path, pin, held_value, modify_with(held_term)).get(d_net)
    old = held_value[d_net]
    return new == ((old | held_term) if kind == "or" else (old & ~held_term)) & MASK


flag_bits = random.Random(2).getrandbits(WIDTH)
term_scope = {"read_status": eval(TAPS["read_status"]) & MASK, "read_id": eval(TAPS["read_id"]) & MASK,
              "flag": flag_bits}
cut_pins = {}
for cut, (name, kind, term_text) in CUTS.items():
    flop = cut_flops[cut]
    term = eval(term_text, {}, term_scope) & MASK
    d_slack = slack.get((flop, "D"))
    if d_slack is None:
        sys.exit(f"eco_patch: no slack for {flop}/D in {slack_file}")
    d_net = instances[flop][1]["D"]
    options = [(d_slack, "D", flop, "D", d_net)]
    options += [(slack.get((instance, pin), -1.0), form, instance, pin, net)
                for instance, pin, net, path in cut_candidates(flop) for form in ("and", "or")
                if cut_holds(instance, pin, path, term, kind, flop, form, term_text.split()[0])]

    # The old signal passes one gate, or two where no net outside the cut's
    # own fanout carries its complement
    def margin(option):
        forbidden = fanout_nets(option[2]) if option[1] != "D" else set()
        complements = [net for net in nets_by_value.get(~value[option[4]] & MASK, []) if net not in forbidden]
        return option[0] - CUT_COST * (1 if complements else 2)

    best = options[0] if margin(options[0]) >= 0 else max(options, key=margin)
    if margin(best) < 0 and not os.environ.get("ECO_CUT_ANY"):
        sys.exit(f"eco_patch: no cut for {cut} leaves {CUT_COST:.0f} ps a gate of setup slack")
    cut_pins[cut] = (best[1], best[2], best[3], best[4], best[0])

forbidden = set()
for variant, instance, _, _, _ in cut_pins.values():
    if variant != "D":
        forbidden |= fanout_nets(instance)
for tap, found in taps.items():
    for polarity in list(found):
        if found[polarity] in forbidden:
            bits = value[found[polarity]]
            others = [net for net in nets_by_value[bits] if place_of_net(net) and net not in forbidden]
            if others:
                found[polarity] = min(others, key=lambda net: distance(place_of_net(net), centre))
            else:
                del found[polarity]
    if not found:
        sys.exit(f"eco_patch: {tap} is carried only behind a cut")

for cut, (variant, instance, pin, old, cut_slack) in cut_pins.items():
    complements = [net for net in nets_by_value.get(~value[old] & MASK, [])
                   if place_of_net(net) and net not in forbidden]
    taps["old:" + cut] = {"+": old}
    if complements:
        taps["old:" + cut]["-"] = min(complements, key=lambda net: distance(place_of_net(net), places[instance][1:]))
    report.append(("old:" + cut, old, taps["old:" + cut].get("-", "none")))

if missing:
    sys.exit(f"eco_patch: no net carries {', '.join(missing)}; see the plan for what the change needs")

# =============================================================================
# Spare cells
# =============================================================================

SPARE_TYPES = {"nand": "NAND2", "nor": "NOR2", "inv": "INV", "buf": "BUF", "aoi": "AOI21",
               "oai": "OAI21", "flop": "SDFH"}
OUTPUT_PIN = {"NAND2": "Y", "NOR2": "Y", "INV": "Y", "BUF": "Y", "AOI21": "Y", "OAI21": "Y",
              "SDFH": "QN"}

spares = defaultdict(list)
for name, (master, pins) in instances.items():
    match = re.match(r"(spare_c\d+_r\d+)_([a-z]+)\d+$", name)
    if not match or match.group(2) not in SPARE_TYPES:
        continue
    kind = SPARE_TYPES[match.group(2)]
    if OUTPUT_PIN[kind] in pins:
        continue
    spares[kind].append(name)
spares_before = {kind: len(names) for kind, names in spares.items()}
tie_net = {name: pins for name, (_, pins) in instances.items() if name.startswith("spare_")}


def take_spare(kind, near):
    if not spares[kind]:
        sys.exit(f"eco_patch: no free spare {kind} is left")
    name = min(spares[kind], key=lambda spare: (distance(places[spare][1:], near), spare))
    spares[kind].remove(name)
    return name


# =============================================================================
# The new flip-flop, its clock leaf and its place in a scan chain
# =============================================================================

def clock_source(net):
    """Walks from a clock net to its root: the clk port, a clock gate or a tie."""
    while net in drivers:
        instance, _ = drivers[net]
        master, pins = instances[instance]
        if master.startswith("ICG"):
            return "gated"
        if master.startswith("TIE"):
            return "tie"
        net = pins.get("A")
        if net is None:
            return "other"
    return net


flop_inputs = [place_of_net(taps[tap].get("+") or taps[tap].get("-")) for tap in ("missed", "write", "wdata5", "rst")]
flop_target = (sum(p[0] for p in flop_inputs + [centre]) / 5, sum(p[1] for p in flop_inputs + [centre]) / 5)
flag_flop = take_spare("SDFH", flop_target)
flag_place = places[flag_flop][1:]

leaf_nets = set()
for name, (master, pins) in instances.items():
    if master.startswith("SDFH") and "CLK" in pins and not name.startswith("spare_"):
        leaf_nets.add(pins["CLK"])
# Before the tree is built, the clk port's net is the one ungated leaf
ungated = [net for net in leaf_nets if clock_source(net) == "clk"]
leaf = min(ungated, key=lambda net: (distance(place_of_net(net) or flag_place, flag_place), net))

# Chains from scan_in, through SI and any hold buffers of a hop
def scan_source(net):
    while net in drivers:
        instance, _ = drivers[net]
        master, pins = instances[instance]
        if master.startswith("SDFH"):
            return instance
        net = pins.get("A")
        if net is None:
            return None
    return net


next_in_chain = {}
for name, (master, pins) in instances.items():
    if master.startswith("SDFH") and pins.get("SI"):
        source = scan_source(pins["SI"])
        if source:
            next_in_chain[source] = name
chains = []
for port in sorted(ports["input"]):
    if port.startswith("scan_in") and port in next_in_chain:
        chain = [next_in_chain[port]]
        while chain[-1] in next_in_chain:
            chain.append(next_in_chain[chain[-1]])
        chains.append((port, chain))

clk_chains = [(net, chain) for net, chain in chains
              if clock_source(instances[chain[0]][1]["CLK"]) in ("clk", "gated")]
shortest = min(len(chain) for _, chain in clk_chains)
candidates = []
for net, chain in clk_chains:
    if len(chain) != shortest:
        continue
    for before, after in zip(chain, chain[1:]):
        if instances[before][1]["CLK"] != leaf or instances[after][1]["CLK"] != leaf:
            continue
        added = (distance(places[before][1:], flag_place) + distance(flag_place, places[after][1:])
                 - distance(places[before][1:], places[after][1:]))
        candidates.append((added, net, before, after))
if not candidates:
    sys.exit(f"eco_patch: no hop of a shortest clk chain lies on leaf {leaf}")
added_wire, chain_port, chain_before, chain_after = min(candidates)

# =============================================================================
# Gates on spares
# =============================================================================

signal_net = {"flag_n": NET_PREFIX + "flag_n"}
signal_place = {"flag_n": flag_place}
for tap, found in taps.items():
    for polarity, net in found.items():
        name = tap if polarity == "+" else "~" + tap
        signal_net[name] = net
        signal_place[name] = place_of_net(net)

GATES = list(FLAG_GATES)
sinks = {FLAG_D: [flag_place]}
for cut, (variant, instance, pin, old, _) in cut_pins.items():
    GATES += CUT_GATES[(cut, variant)]
    sinks[CUT_GATES[(cut, variant)][-1][0]] = [places[instance][1:]]

used = []
connections = []
for gate, kind, inputs in GATES:
    for pin, signal in inputs.items():
        if signal in signal_net:
            continue
        plain = signal.lstrip("~")
        other = plain if signal.startswith("~") else "~" + plain
        if other not in signal_net:
            sys.exit(f"eco_patch: signal {signal} of gate {gate} is not defined")
        inverter = take_spare("INV", signal_place[other])
        label = plain.replace(":", "_") + ("_n" if signal.startswith("~") else "")
        net = NET_PREFIX + label
        used.append((label, "INV", inverter))
        connections.append((inverter, "A", signal_net[other]))
        connections.append((inverter, "Y", net))
        signal_net[signal] = net
        signal_place[signal] = places[inverter][1:]
    points = [signal_place[signal] for signal in inputs.values()] + sinks.get(gate, [])
    target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    spare = take_spare(kind, target)
    used.append((gate, kind, spare))
    for pin, signal in inputs.items():
        connections.append((spare, pin, signal_net[signal]))
    signal_net[gate] = NET_PREFIX + gate
    signal_place[gate] = places[spare][1:]
    connections.append((spare, OUTPUT_PIN[kind], signal_net[gate]))

# New flip-flop and the cut D inputs
after_si = instances[chain_after][1]["SI"]
connections += [
    (flag_flop, "CLK", leaf),
    (flag_flop, "D", signal_net[FLAG_D]),
    (flag_flop, "SE", instances[chain_after][1]["SE"]),
    (flag_flop, "SI", after_si),
    (flag_flop, "QN", signal_net["flag_n"]),
    (chain_after, "SI", signal_net["flag_n"]),
]
for cut, (variant, instance, pin, old, _) in cut_pins.items():
    connections.append((instance, pin, signal_net[CUT_GATES[(cut, variant)][-1][0]]))

# =============================================================================
# Edits and report
# =============================================================================

touched = sorted({net for _, _, net in connections} |
                 {instances[spare][1][pin] for spare, pin, _ in connections
                  if spare.startswith("spare_") and pin in instances[spare][1]} |
                 {old for _, _, _, old, _ in cut_pins.values()} |
                 {after_si})

loads = defaultdict(int)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if cells.get(master, {}).get(pin, ("", None))[0] == "input":
            loads[net] += 1
for instance, pin, net in connections:
    old = instances[instance][1].get(pin)
    if old:
        loads[old] -= 1
    loads[net] += 1
released = sorted(net for net in touched if loads[net] <= 0 and net in drivers
                  and not net.startswith(NET_PREFIX))

with open(edits_file, "w") as handle:
    handle.write("# " + "=" * 77 + "\n")
    handle.write("# Connections of the release 2.1 patch, written by flow/eco_patch.py\n")
    handle.write("# " + "=" * 77 + "\n")
    for instance, pin, net in connections:
        handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
    handle.write("\nset eco_nets {\n")
    for net in touched:
        handle.write(f"    {{{net}}}\n")
    handle.write("}\n")
    handle.write("\n# Old D nets that keep their driver and lose their last load\nset eco_released {\n")
    for net in released:
        handle.write(f"    {{{net}}}\n")
    handle.write("}\n")

lines = ["Taps found by function", ""]
lines += [f"{tap:14s} {positive:24s} {negative}" for tap, positive, negative in report]
lines += ["", "Cut points", ""]
lines += [f"{cut:14s} {variant:6s} {instance}/{pin} (net {old}, setup slack {cut_slack:.1f} ps)"
          for cut, (variant, instance, pin, old, cut_slack) in cut_pins.items()]
lines += ["", "Spare cells used", ""]
lines += [f"{gate:14s} {kind:6s} {spare:24s} {places[spare][1]:8.3f} {places[spare][2]:8.3f}"
          for gate, kind, spare in used]
lines += [f"{'flag':14s} {'SDFH':6s} {flag_flop:24s} {flag_place[0]:8.3f} {flag_place[1]:8.3f}"]
lines += ["", f"clock leaf     {leaf} (driver {drivers[leaf][0] if leaf in drivers else 'port'}"
          f" at {place_of_net(leaf)})",
          f"scan chain     {chain_port}: {chain_before} -> {flag_flop} -> {chain_after}"
          f" ({shortest} flip-flops, {added_wire:.1f} um of added hop length)",
          f"clk chains     {', '.join(f'{port} {len(chain)}' for port, chain in clk_chains)}",
          "", "Spare cells left by type", ""]
lines += [f"{kind:6s} {len(spares[kind]):4d} of {spares_before[kind]}" for kind in sorted(spares_before)]
lines += ["", f"nets touched   {len(touched)}", f"nets released  {' '.join(released) or 'none'}"]
open(report_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

#!/usr/bin/env python3
# =============================================================================
# abstract_compare.py : pin names, sides and order against a released abstract
# =============================================================================
"""Compares the pins of an abstract LEF view with those of a released one.

usage: abstract_compare.py REFERENCE CANDIDATE
"""

import re
import sys
from fractions import Fraction

SIDES = ("west", "east", "south", "north")
SUPPLY = ("POWER", "GROUND")


class LefError(Exception):
    pass


def verdict_fail(message):
    print(f"ABSTRACT PINS FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def statement(stream, first):
    words = [first]
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError(f"{first} statement has no end")


def read_port(stream, name, pin):
    layer = None
    for word in stream:
        if word == "END":
            return
        words = statement(stream, word)
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            if len(words) > 2 and words[1] == "MASK":
                del words[1:3]
            values = [Fraction(value) for value in words[1:]]
            if layer is None:
                raise LefError(f"pin {name} has a shape before its LAYER")
            count = len(values)
            if not (count == 4 if word == "RECT" else count >= 6 and count % 2 == 0):
                raise LefError(f"pin {name} has a {word} of {len(values)} values")
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, word, min(xs), min(ys), max(xs), max(ys)))
        else:
            pin["other"].append(f"pin {name} port: " + " ".join(words))
    raise LefError(f"a PORT of pin {name} has no END")


def read_pin(stream, name):
    pin = {"DIRECTION": "(none)", "USE": "(none)", "shapes": [], "other": []}
    for word in stream:
        if word == "END":
            if next(stream) != name:
                raise LefError(f"pin {name} ends under another name")
            return pin
        if word == "PORT":
            read_port(stream, name, pin)
            continue
        words = statement(stream, word)
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(words[1:])
        else:
            pin["other"].append(f"pin {name}: " + " ".join(words))
    raise LefError(f"pin {name} has no END")


def read_obs(stream, other):
    layer = None
    for word in stream:
        if word == "END":
            return
        words = statement(stream, word)
        if word == "LAYER":
            layer = words[1]
        else:
            other.append(f"OBS {layer} " + " ".join(words))
    raise LefError("OBS has no END")


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", text, flags=re.M)
    words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macros = words.count("MACRO")
    if macros != 1:
        raise LefError(f"holds {macros} macros, 1 expected")

    stream = iter(words[words.index("MACRO") + 1:])
    abstract = {"MACRO": next(stream), "pins": {}, "other": []}
    for word in stream:
        if word == "END":
            if next(stream) != abstract["MACRO"]:
                raise LefError(f"macro {abstract['MACRO']} ends under another name")
            break
        if word == "PIN":
            name = next(stream)
            if name in abstract["pins"]:
                raise LefError(f"pin {name} is defined twice")
            abstract["pins"][name] = read_pin(stream, name)
            abstract["other"].extend(abstract["pins"][name]["other"])
        elif word == "OBS":
            read_obs(stream, abstract["other"])
        else:
            words = statement(stream, word)
            if word in ("FOREIGN", "CLASS", "ORIGIN", "SIZE"):
                abstract[word] = words[1:]
            else:
                abstract["other"].append(" ".join(words))
    else:
        raise LefError(f"macro {abstract['MACRO']} has no END")

    if len(abstract.get("SIZE", [])) != 3 or abstract["SIZE"][1] != "BY":
        raise LefError("has no SIZE width BY height")
    if not abstract["pins"]:
        raise LefError("has no pins")

    # LEF takes a missing ORIGIN as 0 0
    origin = [Fraction(value) for value in abstract.get("ORIGIN", ["0", "0"])]
    width, height = Fraction(abstract["SIZE"][0]), Fraction(abstract["SIZE"][2])
    abstract["edges"] = (-origin[0], width - origin[0], -origin[1], height - origin[1])
    abstract["origin"] = origin
    return abstract


def parse(path):
    try:
        return read_abstract(path)
    except OSError as error:
        verdict_fail(f"cannot read {path} ({error.strerror})")
    except (LefError, ValueError, ZeroDivisionError) as error:
        verdict_fail(f"cannot parse {path}: {error}")
    except StopIteration:
        verdict_fail(f"cannot parse {path}: it ends inside a statement")


# -----------------------------------------------------------------------------
# Signal pins by side
# -----------------------------------------------------------------------------

def number(value):
    return str(float(value))


def place(abstract, name, faults, label):
    """Returns the side and the position along it of a signal pin, or None."""
    pin = abstract["pins"][name]
    if len(pin["shapes"]) != 1:
        faults.append(f"{label} pin {name} has {len(pin['shapes'])} shapes, 1 expected")
        return None
    _, kind, left, bottom, right, top = pin["shapes"][0]
    if kind != "RECT":
        faults.append(f"{label} pin {name} is a {kind}, not a RECT")
        return None
    west, east, south, north = abstract["edges"]
    hits = (left == west, right == east, bottom == south, top == north)
    touched = [side for side, hit in zip(SIDES, hits) if hit]
    if len(touched) != 1:
        faults.append(f"{label} pin {name} touches {' and '.join(touched) or 'no'} edge of the die")
        return None
    if touched[0] in ("west", "east"):
        return touched[0], (bottom + top) / 2
    return touched[0], (left + right) / 2


def stacks(pins):
    names = {}
    for position, name in pins:
        names.setdefault(position, set()).add(name)
    return sorted(sorted(group) for group in names.values() if len(group) > 1)


reference = parse(sys.argv[1])
candidate = parse(sys.argv[2])
faults = []

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

if reference["MACRO"] != candidate["MACRO"]:
    faults.append(f"macro {candidate['MACRO']}, reference {reference['MACRO']}")
for keyword in ("FOREIGN", "CLASS"):
    old = " ".join(reference.get(keyword, ["(none)"]))
    new = " ".join(candidate.get(keyword, ["(none)"]))
    if old != new:
        faults.append(f"{keyword} {new}, reference {old}")
if reference["origin"] != candidate["origin"]:
    old = " ".join(number(value) for value in reference["origin"])
    new = " ".join(number(value) for value in candidate["origin"])
    faults.append(f"ORIGIN {new}, reference {old}")

differences = sorted(set(reference["other"]) ^ set(candidate["other"]))
for line in differences[:20]:
    owner = "reference" if line in reference["other"] else "candidate"
    print(f"other difference ({owner} only): {line}")
print(f"other differences: {len(differences)} lines")

size_reference = f"{reference['SIZE'][0]} x {reference['SIZE'][2]} um"
size_candidate = f"{candidate['SIZE'][0]} x {candidate['SIZE'][2]} um"
print(f"size: reference {size_reference}, candidate {size_candidate}")

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

missing = [name for name in reference["pins"] if name not in candidate["pins"]]
added = [name for name in candidate["pins"] if name not in reference["pins"]]
for names, state in ((missing, "missing"), (added, "not in the reference")):
    if names:
        more = f" and {len(names) - 5} more" if len(names) > 5 else ""
        noun = "pin" if len(names) == 1 else "pins"
        faults.append(f"{len(names)} {noun} {state}: {', '.join(names[:5])}{more}")

sides_reference = {side: [] for side in SIDES}
sides_candidate = {side: [] for side in SIDES}
for name, old in reference["pins"].items():
    new = candidate["pins"].get(name)
    supply = old["USE"] in SUPPLY
    place_old = None if supply else place(reference, name, faults, "reference")
    if place_old:
        sides_reference[place_old[0]].append((place_old[1], name))
    if new is None:
        continue
    for keyword in ("DIRECTION", "USE"):
        if old[keyword] != new[keyword]:
            faults.append(f"pin {name}: {keyword} {new[keyword]}, reference {old[keyword]}")

    # Supply pins
    if supply:
        layers_old = sorted(set(shape[0] for shape in old["shapes"]))
        layers_new = sorted(set(shape[0] for shape in new["shapes"]))
        print(f"supply {name}: {len(new['shapes'])} shapes on {' '.join(layers_new) or 'no layer'} "
              f"(reference {len(old['shapes'])} on {' '.join(layers_old) or 'no layer'})")
        if not old["shapes"] or not new["shapes"]:
            faults.append(f"supply pin {name} has no shape")
        elif layers_old != layers_new:
            faults.append(f"supply pin {name} on {' '.join(layers_new)}, "
                          f"reference {' '.join(layers_old)}")
        continue

    # Signal pins
    place_new = place(candidate, name, faults, "candidate")
    if not place_new:
        continue
    sides_candidate[place_new[0]].append((place_new[1], name))
    if not place_old:
        continue
    layer_old, _, left, bottom, right, top = old["shapes"][0]
    shape_old = (right - left, top - bottom)
    layer_new, _, left, bottom, right, top = new["shapes"][0]
    shape_new = (right - left, top - bottom)
    if layer_old != layer_new:
        faults.append(f"pin {name} on {layer_new}, reference {layer_old}")
    if shape_old != shape_new:
        faults.append(f"pin {name} is {number(shape_new[0])} x {number(shape_new[1])} um, "
                      f"reference {number(shape_old[0])} x {number(shape_old[1])} um")
    if place_old[0] != place_new[0]:
        faults.append(f"pin {name} on the {place_new[0]} side, reference {place_old[0]}")

# -----------------------------------------------------------------------------
# Order along each side
# -----------------------------------------------------------------------------

counts = []
for side in SIDES:
    start = "south" if side in ("west", "east") else "west"
    old = [name for _, name in sorted(sides_reference[side])]
    new = [name for _, name in sorted(sides_candidate[side])]
    counts.append(f"{side} {len(new)}")
    print(f"{side} side: {len(new)} signal pins (reference {len(old)})")
    if old and not new:
        faults.append(f"{side} side has no pins, reference {len(old)}")
        continue

    # Pins that are missing or on another side are faults of their own
    shared = set(old) & set(new)
    old = [name for name in old if name in shared]
    new = [name for name in new if name in shared]
    for position, (name_old, name_new) in enumerate(zip(old, new), 1):
        if name_old != name_new:
            faults.append(f"{side} side out of order at pin {position} from the {start} end: "
                          f"{name_new}, reference {name_old}")
            break

    # Pins that share a position have no order of their own
    if stacks(sides_reference[side]) != stacks(sides_candidate[side]):
        faults.append(f"{side} side: the pins that share a position are not those of the reference")

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

for fault in faults[:20]:
    print(fault)
if len(faults) > 20:
    print(f"({len(faults) - 20} more faults)")
if faults:
    noun = "fault" if len(faults) == 1 else "faults"
    verdict_fail(f"{len(faults)} {noun} in outline or pins, the first: {faults[0]}")
signals = sum(len(pins) for pins in sides_candidate.values())
supplies = len(candidate["pins"]) - signals
print(f"ABSTRACT PINS PASS: {len(candidate['pins'])} pins, {signals} signal pins "
      f"({', '.join(counts)}) in the reference's order and {supplies} supply pins, "
      f"size {size_candidate}")

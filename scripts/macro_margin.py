# =============================================================================
# macro_margin.py : summary and verdict of the SRAM margin
# =============================================================================

import argparse
import sys

# SS against TT of DFFHQNx1_ASAP7_75t_L clock-to-QN (falling QN, 40 ps clock
# slew, 5.76 fF), the largest ratio of that flip-flop's clock-to-output and of
# the BUFx2_ASAP7_75t_L delay at that slew and load. The flip-flop's setup
# times are a few ps and change sign across the table, so they give no ratio.
SS_NEED = 1.43

# At FF the same flip-flop holds 3 to 6% shorter than at TT (falling D, 20 to
# 40 ps slews) and every delay is shorter, so an FF macro is asked for no more
# than its typical view.
FF_NEED = 1.00

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
GROUPS = ["tables", "banks"]
TIMED = ["setup", "hold"]
CLASSES = {
    "tables": {"read_address": TIMED, "read_enable": TIMED, "write_address": TIMED,
               "write_data": TIMED, "write_enable": TIMED, "write_mask": ["tied"],
               "read_clock": ["period"], "write_clock": ["period"], "read": TIMED},
    "banks": {"address": TIMED, "data": TIMED, "enable": TIMED, "clock": ["period"], "read": TIMED},
}

# The tables' write mask is tied high: every one of its pins must sit on a tie
# cell, and it has no path to time.
TIED_PINS = {("tables", "write_mask"): 8 * 64}
COLUMNS = ["group", "class", "check", "paths", "slack_ps", "macro_ps", "factor", "pin",
           "scale", "scaled_slack_ps"]

# Scaled by its own factor, a group must reach 0 ps on its first path within this
CONFIRM_PS = 1.0


def number(text):
    return None if text == "-" else float(text)


def read_session(path):
    lines = open(path).read().splitlines()
    if len(lines) < 4 or lines[-1] != "# end":
        raise ValueError("no end line, the table is cut short")
    head = lines[0].split()
    totals = lines[1].split()
    if head[:2] != ["#", "mode"] or head[3:4] != ["corner"] or totals[:2] != ["#", "all_paths"]:
        raise ValueError("no mode, corner or all-path line")
    if (head[2], head[4]) not in SESSIONS:
        raise ValueError(f"unknown mode and corner {head[2]} {head[4]}")
    if lines[2].split("\t") != COLUMNS:
        raise ValueError("unexpected columns")
    rows = {}
    for line in lines[3:-1]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"unparsed line: {line}")
        row = dict(zip(COLUMNS, fields))
        for column in ["slack_ps", "macro_ps", "factor", "scale", "scaled_slack_ps"]:
            row[column] = number(row[column])
        row["paths"] = int(row["paths"])
        key = row["group"], row["class"]
        if row["check"] == "tied":
            if key not in TIED_PINS or row["paths"] != TIED_PINS[key]:
                raise ValueError(f"{row['paths']} pins on tie cells, {TIED_PINS.get(key, 0)} expected: {line}")
        elif row["paths"] == 0 or row["slack_ps"] is None or row["scaled_slack_ps"] is None:
            raise ValueError(f"no timed path: {line}")
        rows[row["group"], row["class"], row["check"]] = row
    for group in GROUPS:
        for name, checks in CLASSES[group].items():
            for check in checks:
                if (group, name, check) not in rows:
                    raise ValueError(f"no row for {group} {name} {check}")
            if checks != ["tied"] and all(rows[group, name, check]["factor"] is None for check in checks):
                raise ValueError(f"no factor for {group} {name}")
    return {"mode": head[2], "corner": head[4], "rows": rows,
            "setup_ps": float(totals[3]), "hold_ps": float(totals[5])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ff-need", type=float, default=FF_NEED)
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    needs = {"SS": SS_NEED, "FF": arguments.ff_need}

    sessions = {}
    faults = []
    for path in arguments.tables:
        try:
            session = read_session(path)
            sessions[session["mode"], session["corner"]] = session
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{path}: {error}")
    for key in SESSIONS:
        if key not in sessions:
            faults.append(f"no table of {' '.join(key)}")

    # Slack and factor of each pin class
    print(f"{'group':8} {'class':14} {'mode':6} {'corner':6} {'setup_ps':>9} {'hold_ps':>9} "
          f"{'factor':>7} {'need':>5}  limited by")
    short = {}
    for (mode, corner), session in sessions.items():
        need = needs[corner]
        for group in GROUPS:
            for name, checks in CLASSES[group].items():
                rows = {check: session["rows"][group, name, check] for check in checks}
                if checks == ["tied"]:
                    print(f"{group:8} {name:14} {mode:6} {corner:6} {'-':>9} {'-':>9} {'-':>7} {'-':>5}  "
                          f"{rows['tied']['paths']} pins tied, no path")
                    continue
                for check, row in rows.items():
                    if row["slack_ps"] < 0.0:
                        short.setdefault(group, []).append(
                            f"{name} {check} {mode} {corner} slack {row['slack_ps']:.1f} ps")
                rated = [row for row in rows.values() if row["factor"] is not None]
                worst = min(rated, key=lambda row: row["factor"])
                if worst["factor"] < need:
                    short.setdefault(group, []).append(
                        f"{name} {worst['check']} {mode} {corner} {worst['factor']:.2f} < {need:.2f}")
                first = rows.get("setup", rows.get("period"))
                hold = f"{rows['hold']['slack_ps']:9.1f}" if "hold" in rows else f"{'-':>9}"
                print(f"{group:8} {name:14} {mode:6} {corner:6} {first['slack_ps']:9.1f} {hold} "
                      f"{worst['factor']:7.2f} {need:5.2f}  {worst['check']}")
    print("Hold out of the read data pins has no factor, since a slower macro only adds to it.")

    # Timing with each group scaled by its smallest factor
    print()
    print(f"{'group':8} {'mode':6} {'corner':6} {'scale':>6} {'first_ps':>9}  all paths")
    for (mode, corner), session in sessions.items():
        for group in GROUPS:
            scaled = [row for (row_group, _, check), row in session["rows"].items()
                      if row_group == group and row["factor"] is not None and check != "period"]
            first = min(row["scaled_slack_ps"] for row in scaled) + 0.0
            scale = scaled[0]["scale"]
            print(f"{group:8} {mode:6} {corner:6} {scale:6.3f} {first:9.3f}  "
                  f"setup {session['setup_ps']:.1f} ps, hold {session['hold_ps']:.1f} ps")
            if abs(first) > CONFIRM_PS:
                faults.append(f"{group} {mode} {corner}: scaled by {scale:.3f}, "
                              f"the first path is at {first:.1f} ps and not at 0")

    for fault in faults:
        print(f"ERROR: {fault}")
    if faults or short:
        groups = "; ".join(f"{group} ({', '.join(items)})" for group, items in short.items())
        print(f"MACRO MARGIN FAIL {groups}".rstrip())
        return 1
    print("MACRO MARGIN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Tables of flat timing and the flat clock report, as a reStructuredText fragment.

usage: measure_tables.py FLAT_TIMING CLOCK_REPORT RUN > fragment.rst
"""
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SLICES = tuple(f"u_slice{index}" for index in range(4))
CROSSINGS = (
    ("cull", "spine to slice"), ("cull", "slice to spine"), ("sv", "slice to spine"),
    ("cfg", "spine to slice"), ("rt", "spine to slice"), ("rc", "slice to spine"),
    ("dr", "spine to slice"), ("dr", "slice to spine"), ("scan", "spine to slice"),
    ("scan", "slice to spine"),
)
SRAMS = ("u_bank0/u_ram", "u_bank1/u_ram", "u_bank2/u_ram", "u_bank3/u_ram", "u_sample_count/u_qcnt/u_rf")
SRAM_CLOCKS = ("u_bank0/u_ram/clk", "u_bank1/u_ram/clk", "u_bank2/u_ram/clk", "u_bank3/u_ram/clk",
               "u_sample_count/u_qcnt/u_rf/rclk", "u_sample_count/u_qcnt/u_rf/wclk")
CULL_STEPS = ("port to E0", "E0 to E1", "E1 to E2", "E2 to E3 bank read", "E2 to E3 pass register",
              "E3 to E4", "E4 to E5", "E5 to E6", "E6 to port")
COUNTER_STEPS = ("C0 to read port", "C1 read to C2", "C3 bypass to C2", "C2 add to C3", "C3 to write port")

NUMBER = r"([-+]?\d+(?:\.\d+)?)"
FLAT_LINES = {
    "timing": rf"(setup|hold): wns {NUMBER} ps, tns {NUMBER} ps",
    "budget": rf"budget (\S+) (\S+)\s+(in|out)\s+(max|min):\s+{NUMBER} ps against\s+{NUMBER} ps, "
              rf"margin\s+{NUMBER} ps \((\S+)\)",
    "idle": rf"budget (\S+) (\S+)\s+(in|out)\s+(max|min):\s+{NUMBER} ps, idle in \w+ with scan_en low, "
            r"held to the shift budget \((\S+)\)",
    "constant": r"budget (\S+) (\S+)\s+(in|out)\s+(max|min): constant in \w+ \((\S+)\)",
    "clock pin": rf"clock pin (\S+)/clk: {NUMBER} ps, window {NUMBER} to {NUMBER} ps",
    "crossing": rf"crossing (\S+) (\w+) (spine to slice|slice to spine): hold {NUMBER} ps, setup {NUMBER} ps, "
                rf"(\d+) endpoints, hold buffers (\d+), at most (\d+) on a path \(worst hold at (\S+)\)",
    "reference": rf"coarse-cull reference (\S+): {NUMBER} ps",
    "coarse-cull": rf"coarse-cull (in|out): (\d+) flops at {NUMBER} to {NUMBER} ps, offset {NUMBER} to {NUMBER} ps, "
                   rf"mean {NUMBER} ps; setup slack {NUMBER} ps of the (\d+) ps inside \((\S+) to (\S+)\); "
                   rf"hold {NUMBER} ps",
    "sram": rf"sram (\S+) (inputs|outputs): clock {NUMBER} ps, (\d+) flops at {NUMBER} to {NUMBER} ps, "
            rf"mean offset {NUMBER} ps; hold {NUMBER} ps, setup {NUMBER} ps",
    "path": rf"path (cull|counter) (.+): setup {NUMBER} ps, (\S+) to (\S+)",
}
# lines that the tables do not use, each still read against a pattern
FLAT_OTHER = (
    r"\S+: (database|parasitics|clock tree) .*", r"clocks propagated", r"clocks ideal, .*",
    rf"u_slice\d: \d+ registers, mean clock arrival {NUMBER} ps", rf"slice clock pins: spread {NUMBER} ps, budget .*",
    r"not connected inside the slice, .*",
)
CLOCK_LINES = {
    "skew": rf"skew across both levels, SRAM pins included: {NUMBER} ps \((\S+) at {NUMBER}, (\S+) at {NUMBER}\), "
            rf"limit {NUMBER} ps",
    "largest": rf"largest insertion: {NUMBER} ps at (\S+), limit {NUMBER} ps",
    "flops": rf"(spine|u_slice\d) flops: earliest {NUMBER} ps at (\S+), latest {NUMBER} ps at (\S+)",
    "pin": rf"pin (\S+)(?: at \S+)?: {NUMBER} ps",
}
CLOCK_OTHER = (r"\S+: (database|parasitics|clock tree) .*",)


class Missing(Exception):
    pass


def read_sessions(path, title, prefix, patterns, others):
    """{(mode, corner): {kind: [groups]}, ...} and the verdict line of each session."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")
    sessions = {}
    verdicts = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        header = re.match(rf"{title}, mode (\w+), corner (\w+)", line)
        if header:
            current = sessions.setdefault(header.groups(), {})
            continue
        if not line.strip() or re.fullmatch(r"\|[^|]*(\|[^|]*)*\|", line):
            continue
        verdict = re.match(rf"{prefix} (PASS|FAIL) (\w+) (\w+)", line)
        if verdict:
            verdicts.setdefault(verdict.group(2, 3), set()).add(verdict.group(1))
            continue
        if current is None or not line.startswith("  "):
            raise Missing(f"{path}:{number}: unread line: {line}")
        body = line[2:]
        for kind, pattern in patterns.items():
            found = re.fullmatch(pattern, body)
            if found:
                current.setdefault(kind, []).append(found.groups())
                break
        else:
            if not any(re.fullmatch(pattern, body) for pattern in others):
                raise Missing(f"{path}:{number}: unread line: {line}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in sessions:
                raise Missing(f"{path}: no session for mode {mode} at {corner}")
            if (mode, corner) not in verdicts:
                raise Missing(f"{path}: no verdict for mode {mode} at {corner}")
    return sessions, verdicts


def need(session, kind, key, where, width):
    """The one entry of a kind whose first fields are the key."""
    found = [entry for entry in session.get(kind, []) if tuple(entry[:width]) == key]
    if len(found) != 1:
        raise Missing(f"{where}: {len(found)} {kind} lines for {' '.join(key)}")
    return found[0]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{float(value):.1f}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    flat_path, clock_path, run = sys.argv[1:]
    flat, flat_verdicts = read_sessions(flat_path, "flat timing", "FLAT", FLAT_LINES, FLAT_OTHER)
    clock, clock_verdicts = read_sessions(clock_path, "flat clock report", "CLOCK", CLOCK_LINES, CLOCK_OTHER)
    out = [f"Tables generated by ``make measure-tables`` (``scripts/measure_tables.py``) from the flat timing and "
           f"clock reports of {run}.", ""]

    def section(title):
        out.extend([title, "-" * len(title), ""])

    # timing and verdicts
    section("Flat timing")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            where = f"{flat_path} {mode} {corner}"
            session = flat[(mode, corner)]
            setup = need(session, "timing", ("setup",), where, 1)
            hold = need(session, "timing", ("hold",), where, 1)
            failed = sum(1 for line in open(flat_path) if line.startswith(f"FLAT FAIL {mode} {corner}:"))
            rows.append((mode, corner, ps(setup[1]), ps(hold[1]), failed))
    out += [table(("mode", "corner", "setup WNS (ps)", "hold WNS (ps)", "failed lines"), rows), ""]

    # slice budgets, worst over the four slices and both corners
    section("Slice budgets")
    buses = {}
    for mode in MODES:
        for corner in CORNERS:
            session = flat[(mode, corner)]
            if not session.get("budget"):
                raise Missing(f"{flat_path} {mode} {corner}: no budget lines")
            for slice_name, bus, direction, side, value, budget, margin, port in session["budget"]:
                entry = buses.setdefault((bus, direction, side), {}).setdefault(mode, {})
                if "margin" not in entry or float(margin) < entry["margin"]:
                    entry.update(margin=float(margin), value=value, budget=budget,
                                 where=f"{slice_name} {corner}")
            for slice_name, bus, direction, side, value, port in session.get("idle", []):
                entry = buses.setdefault((bus, direction, side), {}).setdefault(mode, {})
                if "idle" not in entry or float(value) > float(entry["idle"]):
                    entry.update(idle=value, where=f"{slice_name} {corner}")
            for slice_name, bus, direction, side, port in session.get("constant", []):
                buses.setdefault((bus, direction, side), {}).setdefault(mode, {}).setdefault("constant", True)
    rows = []
    for (bus, direction, side), modes in sorted(buses.items()):
        row = [bus, direction, side]
        for mode in MODES:
            entry = modes.get(mode)
            if entry is None:
                raise Missing(f"{flat_path}: no {mode} budget line for {bus} {direction} {side}")
            if "margin" in entry:
                verdict = "met" if entry["margin"] >= 0 else "missed"
                row += [entry["budget"], f"{ps(entry['value'])} ({entry['where']})", verdict]
            elif "idle" in entry:
                row += ["shift", f"{ps(entry['idle'])} ({entry['where']})", "idle"]
            else:
                row += ["", "", "constant"]
        rows.append(row)
    out += [table(("ports", "dir", "delay", "func budget", "func worst", "func", "shift budget", "shift worst",
                   "shift"), rows), ""]

    # slice budgets in each of the four placed contexts: the worst bit of each bus, per slice and corner
    section("Slice budgets in each placed context")
    out += ["Each figure is the worst bit's delay outside the slice in ps, read in that slice's placed context "
            "at that corner; a maximum delay must stay at or under the budget, a minimum delay at or over it. "
            "The scan ports' maximum delay in ``func`` is idle with ``scan_en`` low and held to the ``shift`` "
            "budget (marked idle), and ``scan_en`` itself is constant in ``func``. A figure under a missed budget "
            "is marked with an asterisk.", ""]
    for mode in MODES:
        values = {}
        budgets = {}
        for corner in CORNERS:
            session = flat[(mode, corner)]
            for slice_name, bus, direction, side, value, budget, margin, port in session["budget"]:
                key = (bus, direction, side)
                budgets.setdefault(key, set()).add(budget)
                mark = "" if float(margin) >= 0 else "*"
                values.setdefault(key, {})[slice_name, corner] = f"{ps(value)}{mark}"
            for slice_name, bus, direction, side, value, port in session.get("idle", []):
                key = (bus, direction, side)
                budgets.setdefault(key, set()).add("shift")
                values.setdefault(key, {})[slice_name, corner] = "idle"
            for slice_name, bus, direction, side, port in session.get("constant", []):
                key = (bus, direction, side)
                budgets.setdefault(key, set()).add("")
                values.setdefault(key, {})[slice_name, corner] = "constant"
        rows = []
        for key in sorted(values):
            if len(budgets[key]) != 1:
                raise Missing(f"{flat_path} {mode}: budgets {sorted(budgets[key])} for {' '.join(key)}")
            row = list(key) + [budgets[key].pop()]
            for slice_name in SLICES:
                for corner in CORNERS:
                    if (slice_name, corner) not in values[key]:
                        raise Missing(f"{flat_path} {mode} {corner}: no budget line for {slice_name} {' '.join(key)}")
                    row.append(values[key][slice_name, corner])
            rows.append(row)
        header = ["ports", "dir", "delay", f"{mode} budget"]
        header += [f"{slice_name[2:]} {corner}" for slice_name in SLICES for corner in CORNERS]
        out += [f"Mode ``{mode}``:", "", table(header, rows), ""]

    rows = []
    for slice_name in SLICES:
        row = [f"{slice_name}/clk"]
        for corner in CORNERS:
            windows = set()
            for mode in MODES:
                entry = need(flat[(mode, corner)], "clock pin", (slice_name,), f"{flat_path} {mode} {corner}", 1)
                windows.add((ps(entry[1]), ps(entry[2]), ps(entry[3])))
            if len(windows) != 1:
                raise Missing(f"{flat_path} {corner}: {slice_name}/clk differs between the modes")
            latency, low, high = windows.pop()
            verdict = "met" if float(low) <= float(latency) <= float(high) else "missed"
            row += [f"{low} to {high}", latency, verdict]
        rows.append(row)
    out += ["Clock latency at each slice clock pin from the top's clock port (the same in both modes):", "",
            table(("slice clock pin", "SS window", "SS (ps)", "SS", "FF window", "FF (ps)", "FF"), rows), ""]

    # crossings
    section("Crossings between spine and slices")
    rows = []
    for slice_name in SLICES:
        for class_name, direction in CROSSINGS:
            key = (slice_name, class_name, direction)
            cells = [slice_name, class_name, direction]
            for mode in MODES:
                hold = need(flat[(mode, "FF")], "crossing", key, f"{flat_path} {mode} FF", 3)
                setup = need(flat[(mode, "SS")], "crossing", key, f"{flat_path} {mode} SS", 3)
                cells += [ps(hold[3]), ps(setup[4])]
            buffers = need(flat[("func", "FF")], "crossing", key, f"{flat_path} func FF", 3)
            cells += [buffers[6], buffers[7]]
            rows.append(cells)
    out += [table(("slice", "class", "direction", "func hold FF", "func setup SS", "shift hold FF",
                   "shift setup SS", "hold buffers", "most on a path"), rows), ""]

    # coarse-cull port
    section("Coarse-cull port")
    rows = []
    references = []
    for corner in CORNERS:
        where = f"{flat_path} func {corner}"
        session = flat[("func", corner)]
        reference = session.get("reference", [])
        if len(reference) != 1:
            raise Missing(f"{where}: {len(reference)} coarse-cull reference lines")
        references.append(f"``{reference[0][0]}`` at {corner}")
        for direction in ("in", "out"):
            entry = need(session, "coarse-cull", (direction,), where, 1)
            rows.append((corner, direction, ps(reference[0][1]), f"{ps(entry[2])} to {ps(entry[3])}",
                         f"{entry[4]} to {entry[5]}", ps(entry[7]), ps(entry[11])))
    out += [f"The port delays count from {' and from '.join(references)}.", ""]
    out += [table(("corner", "dir", "reference (ps)", "``cc_`` flops (ps)", "offset (ps)", "setup of 350 (ps)",
                   "hold (ps)"), rows), ""]

    # SRAMs
    section("SRAM clock pins against their flops")
    rows = []
    for slice_name in SLICES:
        for ram in SRAMS:
            name = f"{slice_name}/{ram}"
            cells = [name]
            entries = {}
            for corner in CORNERS:
                for direction in ("inputs", "outputs"):
                    entries[corner, direction] = need(flat[("func", corner)], "sram", (name, direction),
                                                      f"{flat_path} func {corner}", 2)
            cells += [ps(entries["SS", "inputs"][2]), entries["SS", "inputs"][6], entries["FF", "inputs"][6],
                      ps(entries["FF", "inputs"][7]), ps(entries["SS", "inputs"][8]),
                      ps(entries["FF", "outputs"][7]), ps(entries["SS", "outputs"][8])]
            rows.append(cells)
    out += [table(("SRAM", "clock SS", "offset SS", "offset FF", "in hold FF", "in setup SS", "out hold FF",
                   "out setup SS"), rows), ""]

    # pipeline steps
    section("Cull and counter pipelines at SS")
    rows = []
    session = flat[("func", "SS")]
    for pipeline, steps in (("cull", CULL_STEPS), ("counter", COUNTER_STEPS)):
        for step in steps:
            entry = need(session, "path", (pipeline, step), f"{flat_path} func SS", 2)
            rows.append((pipeline, step, ps(entry[2]), entry[3], entry[4]))
    out += [table(("pipeline", "step", "setup (ps)", "start", "end"), rows), ""]

    # clock report
    section("Clock insertion")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            where = f"{clock_path} {mode} {corner}"
            session = clock[(mode, corner)]
            skew = session.get("skew", [])
            largest = session.get("largest", [])
            if len(skew) != 1 or len(largest) != 1:
                raise Missing(f"{where}: {len(skew)} skew and {len(largest)} largest-insertion lines")
            verdict = "pass" if clock_verdicts[(mode, corner)] == {"PASS"} else "fail"
            rows.append((mode, corner, ps(skew[0][0]), ps(skew[0][5]), ps(largest[0][0]), ps(largest[0][2]),
                         verdict))
    out += [table(("mode", "corner", "skew (ps)", "limit", "largest insertion (ps)", "limit", "check"), rows), ""]

    rows = []
    pins = [f"{slice_name}/clk" for slice_name in SLICES]
    pins += [f"{slice_name}/{pin}" for slice_name in SLICES for pin in SRAM_CLOCKS]
    for pin in pins:
        cells = [pin]
        for mode in MODES:
            for corner in CORNERS:
                cells.append(ps(need(clock[(mode, corner)], "pin", (pin,), f"{clock_path} {mode} {corner}", 1)[1]))
        rows.append(cells)
    out += [table(("clock pin", "func SS", "func FF", "shift SS", "shift FF"), rows), ""]

    rows = []
    for group in ("spine",) + SLICES:
        for mode in MODES:
            for corner in CORNERS:
                entry = need(clock[(mode, corner)], "flops", (group,), f"{clock_path} {mode} {corner}", 1)
                rows.append((group, mode, corner, ps(entry[1]), entry[2], ps(entry[3]), entry[4]))
    out += [table(("flops", "mode", "corner", "earliest", "earliest flop", "latest", "latest flop"), rows), ""]

    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        print(f"TABLES FAIL: {error}", file=sys.stderr)
        sys.exit(1)

# Hand-off summaries and manifests

import datetime
import hashlib
import json
import re
from pathlib import Path

PARTITION = "aar_partition"
TOP = "hussar_aar"
SUPPLY_V = 0.7
SETUP_ITEMS = ("setup", "output_setup", "recovery")
HOLD_ITEMS = ("hold", "output_hold", "removal")
RATIO_TOLERANCE = 0.01
HEADER = ".. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit."


class ManifestError(Exception):
    pass


def table(headers, rows):
    """An RST simple table."""
    cells = [[str(cell) for cell in headers]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join((cell or "..").ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text, underline="="):
    return f"{text}\n{underline * len(text)}"


def ps(value):
    return "" if value in ("", None) else f"{float(value):.1f}"


def stamp(path):
    return datetime.datetime.fromtimestamp(Path(path).stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def shown(path, build, checkout):
    """A path as the manifest gives it, build/ for BUILD."""
    text = str(path)
    for prefix, name in ((str(build), "build"), (str(checkout), ".")):
        if text.startswith(prefix + "/"):
            return f"{name}/{text[len(prefix) + 1:]}" if name != "." else text[len(prefix) + 1:]
    return text


# Timing
def read_timing(facts, out):
    rows = []
    for mode, _ in facts["modes"]:
        for corner in facts["corners"]:
            path = out / "work" / facts["level"] / f"{mode}_{corner.lower()}.tsv"
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 9:
                    raise ManifestError(f"cannot read the line '{line}' of {path}")
                rows.append(dict(zip(("mode", "corner", "scope", "name", "check", "slack", "total", "count", "path"), fields)))
    return rows


def signoff_slack(facts, mode, corner, names):
    """The worst of sign-off's slack items of these kinds, in ps, or None."""
    found = [float(re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)", item["text"]).group(1)) * 1e3
             for item in facts["report"]["checks"]["slack"]["items"]
             if item["name"].split("/") [1:] == [mode, corner] and item["name"].split("/")[0] in names]
    return min(found) if found else None


def timing_tables(facts, rows):
    totals = []
    for mode, _ in facts["modes"]:
        for corner in facts["corners"]:
            pick = {row["check"]: row for row in rows
                    if row["mode"] == mode and row["corner"] == corner.lower() and row["scope"] == "all"}
            setup = signoff_slack(facts, mode, corner, SETUP_ITEMS)
            hold = signoff_slack(facts, mode, corner, HOLD_ITEMS)
            totals.append([mode, corner, ps(pick["setup"]["slack"]), ps(pick["setup"]["total"]), pick["setup"]["count"],
                           ps(pick["hold"]["slack"]), ps(pick["hold"]["total"]), pick["hold"]["count"],
                           "not judged" if setup is None else ps(setup), "not judged" if hold is None else ps(hold)])
    headers = ["mode", "corner", "setup WNS", "setup TNS", "setup misses", "hold WNS", "hold TNS", "hold misses",
               "sign-off setup", "sign-off hold"]
    return headers, totals


def write_timing_summary(facts, out, rows):
    level = facts["level"]
    headers, totals = timing_tables(facts, rows)
    parts = [HEADER, "", title(f"Timing of {level}"), "",
             f"Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's "
             f"parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The "
             f"sign-off columns give the worst slack that sign-off run {facts['signoff_label']} reported for the mode and "
             f"corner (setup, output and recovery checks, and hold, output and removal checks).", "",
             table(headers, totals), "", title("By capture clock", "-"), ""]
    clock_rows = [[row["mode"], row["corner"].upper(), row["name"], row["check"], ps(row["slack"]), ps(row["total"]),
                   row["count"], row["path"]] for row in rows if row["scope"] == "clock"]
    parts += [table(["mode", "corner", "clock", "check", "WNS", "TNS", "misses", "worst path"], clock_rows), "",
              title("By interface", "-"), "",
              "The worst path from the interface's inputs (in) and to its outputs (out), at each corner.", ""]
    for mode, _ in facts["modes"]:
        names = []
        for row in rows:
            if row["scope"] == "interface" and row["mode"] == mode and row["name"] not in names:
                names.append(row["name"])
        interface_rows = []
        for name in names:
            cells = [name]
            for check in ("setup", "hold"):
                for corner in facts["corners"]:
                    match = [row for row in rows if row["scope"] == "interface" and row["mode"] == mode
                             and row["name"] == name and row["check"] == check and row["corner"] == corner.lower()]
                    cells.append(ps(match[0]["slack"]) if match and match[0]["slack"] else "none")
            interface_rows.append(cells)
        corner_headers = [f"{check} {corner}" for check in ("setup", "hold") for corner in facts["corners"]]
        parts += [title(f"{mode} mode", "~"), "", table(["interface"] + corner_headers, interface_rows), ""]
    parts += ["The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``."]
    (out / level / "timing_summary.rst").write_text("\n".join(parts) + "\n")
    return headers, totals


# IR drop
def read_ir(facts, out, scale):
    level = facts["level"]
    figures = {}
    items = {item["name"]: item["text"] for item in facts["report"]["checks"]["ir"]["items"]}
    for net in ("VDD", "VSS"):
        path = out / level / "ir" / f"{net}_{scale}.txt"
        lines = path.read_text().splitlines()
        head = re.match(r"level \S+ net \S+ scale \S+ power_mw (\S+) feed \{(.*)\} worst_mv (\S+) worst_pct (\S+)$", lines[0])
        if not head:
            raise ManifestError(f"cannot read the first line of {path}")
        instances = [line.split()[1:] for line in lines[1:] if line.startswith("instance ")]
        key = f"drop/{net}"
        if key not in items:
            raise ManifestError(f"sign-off run {facts['signoff']} has no IR item {key}")
        signoff_pct = float(re.match(r"\s*([\d.]+)", items[key]).group(1))
        worst_pct = float(head.group(4))
        ratio = worst_pct / signoff_pct
        if abs(ratio / scale - 1) > RATIO_TOLERANCE:
            raise ManifestError(f"{level} {net}: the drop at {scale} times the power is {ratio:.4f} times sign-off's "
                                f"{signoff_pct}%, not {scale} within {RATIO_TOLERANCE:.0%}, so the run does not repeat "
                                f"sign-off's grid")
        figures[net] = {"power_mw": float(head.group(1)), "feed": head.group(2), "worst_mv": float(head.group(3)),
                        "worst_pct": worst_pct, "signoff_pct": signoff_pct, "signoff_text": items[key],
                        "ratio": ratio, "instances": instances}
    return figures


def write_ir_summary(facts, out, figures, scale, level_sum, limit_pct):
    level = facts["level"]
    power = facts["report"]["figures"]["power_mw"]
    rows = [[net, f"{figure['signoff_pct']:.3f}", f"{figure['worst_pct']:.3f}", f"{figure['worst_mv']:.2f}",
             f"{figure['ratio']:.4f}", figure["feed"]] for net, figure in figures.items()]
    blocks = " and ".join(f"each {name} with {value:.2f} mW" for name, value in facts["block_power"].items())
    parts = [HEADER, "", title(f"IR drop of {level} at {scale} times the workload power"), "",
             f"The static drop is solved by ``analyze_power_grid`` on the final database at {scale} times the power of "
             f"the workload that sign-off run {facts['signoff_label']} measured ({power:.2f} mW, so "
             f"{figures['VDD']['power_mw']:.2f} mW here). Every instance keeps its share: the sign-off run's "
             f"``power/instances.tsv``, {blocks} added as the sign-off configuration states, all "
             f"times {scale}. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. "
             f"Because the grid is linear, the drop must come out {scale} times sign-off's, which the ratio column "
             f"checks to within {RATIO_TOLERANCE:.0%}. Drops are in % of {SUPPLY_V} V and in mV.", "",
             table(["net", f"sign-off at 1.0 (%)", f"at {scale} (%)", f"at {scale} (mV)", "ratio", "fed over"], rows), ""]
    if level_sum:
        sum_rows = [[net, f"{entry['partition']:.3f}", f"{entry['top']:.3f}", f"{entry['sum']:.3f}", f"{limit_pct}",
                     "within" if entry["sum"] <= limit_pct else "over"] for net, entry in level_sum.items()]
        parts += [title("Both levels", "-"), "",
                  f"A cell in a partition sees the top's drop at the partition's pins and the partition's own drop from "
                  f"its pins. The worst of each level, added, bounds the drop at {scale} times the workload power.", "",
                  table(["net", f"{PARTITION} (%)", f"{TOP} (%)", "sum (%)", "limit (%)", "result"], sum_rows), ""]
    parts += [title("Worst instances", "-"), ""]
    instance_rows = [[net, name, master, drop] for net, figure in figures.items()
                     for name, master, drop in figure["instances"][:10]]
    parts += [table(["net", "instance", "master", f"drop at {scale} (mV)"], instance_rows), "",
              "The drop maps show M1 on a 2 um grid at the same power.", ""]
    for net in figures:
        parts += [f".. image:: ir_drop_{net}.png", f"   :alt: {net} drop of {level} at {scale} times the workload power", ""]
    (out / level / "ir_summary.rst").write_text("\n".join(parts))
    return rows


# Checksums and manifest
def write_sums(facts, out):
    level_out = out / facts["level"]
    lines = []
    for item in facts["handed"]:
        digest = hashlib.sha256()
        with open(item["path"], "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {Path(item['path']).relative_to(level_out)}")
    (level_out / "SHA256SUMS").write_text("\n".join(lines) + "\n")


def window_text(facts):
    power = facts["config"].get("power", {})
    workload_ns = facts["report"]["figures"].get("workload_ns")
    start = power.get("from_ns", 0)
    end = power.get("to_ns", "the end of the run")
    return f"from {start} ns to {end}" + (f" ({workload_ns:g} ns counted)" if workload_ns else "")


def write_manifest(facts, out, build, checkout, git, run_names, timing, ir_rows, scale):
    level = facts["level"]
    level_out = out / level
    report = facts["report"]
    files = facts["files"]
    commit = git["commit"] + (f", with {git['modified']} modified files" if git["modified"] else "")
    # Name the commit and the runs, never the machine's folders
    origin = [["commit", commit]]
    if "build_commit" in git:
        origin.append(["build made at commit", git["build_commit"]])
    if "base" in git:
        origin.append(["base layers", git["base"]])
    origin += [
        ["flow run", run_names.get(level, "not named")],
        ["final database", f"build/{level}/6_final.odb, written {stamp(files['odb'])}"],
        ["sign-off run", f"build/signoff/{level}, {run_names.get('signoff-' + level, 'not named')}"],
        ["sign-off verdict", f"SIGNOFF {report['verdict']}, started {stamp(files['signoff_marker'])}, "
                             f"report written {stamp(facts['signoff'] / 'report.json')}"],
        ["hand-off written", datetime.datetime.now().strftime("%Y-%m-%d %H:%M")],
    ]
    file_rows = [[str(Path(item["path"]).relative_to(level_out)), item["purpose"], item["condition"],
                  shown(item["source"], build, checkout)] for item in facts["handed"]]
    power = facts["config"].get("power", {})
    workload = power.get("workload", "the run named *workload*")
    command = files["workload_cmd"].read_text().strip()
    design = json.loads((checkout / facts["config"]["design"]).read_text())
    instance = design["bench"].get("instance")
    placed = f", with the level as ``{instance}`` of ``{design['bench']['top']}``" if instance else ""
    plusargs = " ".join(word for word in command.split() if word.startswith("+") and "so_counts" not in word)
    parts = [HEADER, "", title(f"{level} hand-off"), "",
             f"This folder holds the views of ``{level}`` for chip integration: layout, abstract, timing models, "
             f"netlists, parasitics, constraints by mode, and the timing and IR reports of the final layout, with the "
             f"power-virus activity that the power and IR figures rest on. ``make handoff`` writes it from the final "
             f"database and the sign-off run, and checks first that every layout and view file is the one that the "
             f"sign-off run judged. ``SHA256SUMS`` lists the checksum of every file but this one. Of the folder, "
             f"only this manifest, the two summaries and the drop maps are kept in ``runs/handoff/{level}/``; "
             f"``make handoff`` builds the rest.", "",
             title("Origin", "-"), "", table(["item", "value"], origin), "",
             title("Files", "-"), "",
             "The constraints are written once for each mode and corner, because the port budgets count from the "
             "register nearest the clock's mean arrival, which sign-off finds at each corner. Each file is the mode's "
             "SDC with the files that it sources inlined and that register written in, and it reads the same as the "
             "mode read through the sign-off helper (checked by ``write_sdc`` on both). Read it after the parasitics "
             "and propagate the clocks, as sign-off does. Times are in ps and capacitance in fF, the units of the "
             "ASAP7 Liberty. The three parasitics files come from one set of extraction rules.", "",
             table(["file", "purpose", "corner or mode", "made from"], file_rows), "",
             title("Timing", "-"), "",
             "Slack in ps on the final netlist and the sign-off parasitics. ``timing_summary.rst`` adds the figures by "
             "clock and interface, and ``timing/`` holds the worst paths.", "",
             table(*timing), "",
             title("IR drop", "-"), "",
             f"Static drop at {scale} times the workload power, from an ``analyze_power_grid`` run of its own, in % of "
             f"{SUPPLY_V} V. ``ir_summary.rst`` gives the method, the worst instances and the drop maps.", "",
             table(["net", "sign-off at 1.0 (%)", f"at {scale} (%)", f"at {scale} (mV)", "ratio", "fed over"], ir_rows), "",
             title("Power-virus activity", "-"), "",
             f"The power and IR figures rest on the sign-off run's workload run ``{workload}`` ({plusargs}{placed}), counted "
             f"{window_text(facts)}, at {report['figures']['power_mw']:.2f} mW. The run counts the transitions of "
             f"every pin and port of the final netlist in a simulation without cell delays, so glitches are left out. "
             f"``activity/activity.tcl`` gives each pin's transitions per second and the share of the time that it is "
             f"high, and applies them with ``sta::set_power_pin_activity`` and ``sta::set_power_input_port_activity``. "
             f"No VCD or SAIF file is written by that run.", "",
             title("Notes", "-"), ""]
    notes = ["The SRAMs have a typical view alone, so their timing and power, and with it the IR drop, are estimates."]
    if facts["config"].get("macro") and any(isinstance(macro.get("lib"), dict) for macro in facts["config"]["macro"]):
        notes.append("The hardened blocks are timed by their timing views, so the paths inside them are left out here. "
                     "``make flat-timing`` times both levels flat.")
    not_judged = [mode for mode, _ in facts["modes"] if mode not in facts["judged_modes"]]
    if not_judged:
        notes.append(f"Sign-off run build/signoff/{level} did not judge the {', '.join(not_judged)} mode, whose "
                     f"constraints come from the checkout alone.")
    if facts["checkout_differs"]:
        differing = facts["checkout_differs"]
        notes.append(f"{len(differing)} source files of the checkout differ from those that the sign-off run read "
                     f"({', '.join(differing[:6])}{', ...' if len(differing) > 6 else ''}). The constraints and "
                     f"timing here come from the checkout.")
    if report["verdict"] != "PASS":
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
        notes.append(f"The level is not signed off: SIGNOFF {report['verdict']}, with {', '.join(failed)} open.")
    parts += [f"- {note}" for note in notes]
    (level_out / "MANIFEST.rst").write_text("\n".join(parts) + "\n")


def write_all(levels, out, build, checkout, git, run_names, scale, limit_pct):
    ir = {level: read_ir(facts, out, scale) for level, facts in levels.items()}
    level_sum = {net: {"partition": ir[PARTITION][net]["worst_pct"], "top": ir[TOP][net]["worst_pct"],
                       "sum": ir[PARTITION][net]["worst_pct"] + ir[TOP][net]["worst_pct"]} for net in ("VDD", "VSS")}
    for level, facts in levels.items():
        facts["signoff_label"] = run_names.get(f"signoff-{level}", f"build/signoff/{level}")
        timing = write_timing_summary(facts, out, read_timing(facts, out))
        ir_rows = write_ir_summary(facts, out, ir[level], scale, level_sum if level == TOP else None, limit_pct)
        facts["handed"].append({"path": out / level / "timing_summary.rst", "condition": "every mode and corner",
                                "purpose": "setup and hold by mode, corner, clock and interface",
                                "source": "scripts/handoff/timing.tcl"})
        facts["handed"].append({"path": out / level / "ir_summary.rst", "condition": f"{scale} times the workload",
                                "purpose": "IR method, drop, worst instances" + (", both levels" if level == TOP else ""),
                                "source": "ir/*.txt and the sign-off reports"})
        write_sums(facts, out)
        write_manifest(facts, out, build, checkout, git, run_names, timing, ir_rows, scale)
    return level_sum

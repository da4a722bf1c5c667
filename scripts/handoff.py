#!/usr/bin/env python3
# Hand-off views of both levels

import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "handoff"))
import manifest  # noqa: E402

LEVELS = ("aar_partition", "hussar_aar")
PARTITION = "aar_partition"
TOP = "hussar_aar"
IR_SCALE = 1.25
IR_LEVEL_LIMIT_PCT = 3.0
IR_NETS = ("VDD", "VSS")
PICTURE_RESOLUTION = {"aar_partition": 0.1, "hussar_aar": 0.5}
SESSION_TIMEOUT_S = 3600
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]

checkout = Path(__file__).resolve().parent.parent
os.chdir(checkout)
build = Path(os.environ.get("BUILD") or "build").absolute()
out = Path(os.environ.get("OUT") or build / "handoff").absolute()
jobs = int(os.environ.get("JOBS") or 2)
run_names = dict(item.split("=", 1) for item in (os.environ.get("RUNS") or "").split())
start = time.time()


def progress(text):
    print(f"handoff: {text}", flush=True)


def fail(text):
    print(f"handoff: FAIL {text}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def build_path(name):
    """A path of the sign-off configuration, with build/ taken from BUILD."""
    return build / name[len("build/"):] if name.startswith("build/") else checkout / name


# Read a sign-off configuration with its included files
def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(checkout / include))
    merge(merged, config)
    return merged


def merge(into, more):
    for key, value in more.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


# Gather each level's inputs and check them before any session starts
def gather(level):
    signoff = build / "signoff" / level
    config_path = checkout / "signoff" / f"{level}.toml"
    report_path = signoff / "report.json"
    for path in (config_path, report_path):
        if not path.is_file():
            fail(f"{level}: {path} is missing; the hand-off needs the level's sign-off configuration and a sign-off run "
                 f"(make signoff-{level})")
    config = read_config(config_path)
    report = json.loads(report_path.read_text())

    # Take the corners and modes that sign-off uses
    corners = [item["name"] for item in report["checks"]["parasitics"]["items"]]
    if not corners or any(corner not in ("SS", "TT", "FF") for corner in corners):
        fail(f"{level}: sign-off's extraction corners {corners} are not SS, TT and FF")
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not modes:
        fail(f"{level}: {config_path} names no mode")
    judged_modes = sorted({item["name"].split("/")[1] for item in report["checks"]["slack"]["items"]})

    facts = {
        "level": level,
        "signoff": signoff,
        "config": config,
        "report": report,
        "corners": corners,
        "modes": modes,
        "judged_modes": judged_modes,
        "files": {
            "gds": build / level / "6_final.gds",
            "odb": build / level / "6_final.odb",
            "netlist": build / level / "6_final.v",
            "pg_netlist": build / level / "6_final_pg.v",
            "instances": signoff / "power" / "instances.tsv",
            "activity": signoff / "activity" / "activity.tcl",
            "workload_log": signoff / "activity" / "run.log",
            "workload_cmd": signoff / "activity" / "run.log.cmd",
            "signoff_marker": signoff / ".signoff",
        },
    }
    for corner in corners:
        facts["files"][f"spef_{corner}"] = signoff / "parasitics" / f"{corner}.spef"
    for mode, sdc_files in modes:
        for index, sdc in enumerate(sdc_files):
            facts["files"][f"sdc_{mode}_{index}"] = checkout / sdc
    for macro in config.get("macro", []):
        views = [macro.get("lef")] + (list(macro["lib"].values()) if isinstance(macro.get("lib"), dict) else [macro.get("lib")])
        for view in views:
            if view:
                facts["files"][f"view {view}"] = build_path(view)
    if level == PARTITION:
        facts["files"]["lef"] = build / level / f"{level}.lef"
        for corner in corners:
            facts["files"][f"lib_{corner}"] = build / level / f"{level}_{corner.lower()}.lib"
    else:
        facts["files"]["views_sdc"] = checkout / "scripts" / "handoff" / f"views_{level}.sdc"
    return facts


def check_inputs(facts):
    level = facts["level"]
    missing = [str(path) for path in facts["files"].values() if not path.is_file()]
    if missing:
        fail(f"{level}: {len(missing)} inputs are missing: " + ", ".join(missing))

    # Hold the build to the files that the sign-off run judged
    changed = []
    notes = []
    checked = 0
    for name, digest in facts["report"]["inputs"].items():
        path = build_path(name)
        if name.startswith("build/"):
            if not path.is_file():
                fail(f"{level}: {path}, an input of the sign-off run {facts['signoff']}, is missing")
            if sha256(path) != digest:
                changed.append(str(path))
            checked += 1
        elif not path.is_file() or sha256(path) != digest:
            notes.append(name)
    if changed:
        fail(f"{level}: {len(changed)} files changed since the sign-off run {facts['signoff']} judged them: "
             + ", ".join(changed) + f"; run make signoff-{level} again")
    files = facts["files"]
    if files["netlist"].stat().st_mtime < files["odb"].stat().st_mtime:
        fail(f"{level}: {files['netlist']} is older than {files['odb']}")
    workload_log = files["workload_log"].read_text()
    if "BENCH PASS" not in workload_log:
        fail(f"{level}: the workload run of the sign-off run did not pass ({files['workload_log']})")
    facts["checkout_differs"] = notes
    sources = len(facts["report"]["inputs"]) - checked
    progress(f"{level}: {len(files)} inputs present; the {checked} build files that sign-off run {facts['signoff']} "
             f"judged (verdict {facts['report']['verdict']}) are unchanged, and {len(notes)} of its {sources} source "
             f"files differ in the checkout")


# Record each hand-off file for the manifest
def hand_off(facts, path, purpose, condition, source):
    facts.setdefault("handed", []).append({"path": path, "purpose": purpose, "condition": condition, "source": source})


def copy(facts, source, name, purpose, condition):
    target = out / facts["level"] / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    hand_off(facts, target, purpose, condition, str(source))


def copy_views(facts):
    level = facts["level"]
    files = facts["files"]
    copy(facts, files["gds"], f"{level}.gds", "layout", "")
    copy(facts, files["netlist"], f"netlist/{level}.v", "final netlist", "")
    copy(facts, files["pg_netlist"], f"netlist/{level}_pg.v", "final netlist with supply connections, for LVS", "")
    for corner in facts["corners"]:
        copy(facts, files[f"spef_{corner}"], f"spef/{level}_{corner}.spef", "extracted parasitics of the sign-off run",
             f"{corner} extraction corner")
    if level == PARTITION:
        copy(facts, files["lef"], f"{level}.lef", "abstract with pins, obstructions and supply pins", "")
        for corner in facts["corners"]:
            copy(facts, files[f"lib_{corner}"], f"lib/{level}_{corner.lower()}.lib",
                 "timing model, as the top reads it", corner)
    copy(facts, files["activity"], "activity/activity.tcl", "power-virus activity of every pin and port", "workload run")
    copy(facts, files["workload_log"], "activity/workload.log", "log of the workload run", "workload run")
    copy(facts, files["workload_cmd"], "activity/workload.cmd", "command line of the workload run", "workload run")
    progress(f"{level}: copied the layout, netlists, parasitics, views and activity")


# Sessions
def session_job(label, script, env, log, outputs):
    return {"label": label, "script": script, "env": env, "log": log, "outputs": outputs}


def run_session(job):
    began = time.time()
    job["log"].parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, **{key: str(value) for key, value in job["env"].items()})
    with open(job["log"], "w") as log:
        try:
            code = subprocess.run(OPENROAD + [str(job["script"])], cwd=checkout, env=environment,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    lines = [line.rstrip() for line in open(job["log"], errors="replace") if line.startswith("handoff ")]
    missing = [str(path) for path in job["outputs"] if not Path(path).is_file() or Path(path).stat().st_size == 0]
    return job, code, lines, missing, time.time() - began


def run_sessions(session_jobs):
    progress(f"running {len(session_jobs)} openroad sessions, {jobs} at a time, one thread each")
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        running = [pool.submit(run_session, job) for job in session_jobs]
        for finished in concurrent.futures.as_completed(running):
            job, code, lines, missing, seconds = finished.result()
            for line in lines:
                print(f"  {line}", flush=True)
            if code != 0 or missing:
                reason = f"exit {code}" if code != 0 else f"wrote no {', '.join(missing)}"
                failures.append(f"{job['label']} ({reason}, see {job['log']})")
                progress(f"{job['label']} FAILED after {seconds:.0f} s, {reason}")
            else:
                progress(f"{job['label']} done in {seconds:.0f} s")
    if failures:
        fail(f"{len(failures)} sessions failed: " + "; ".join(failures))


def timing_jobs(facts):
    level = facts["level"]
    level_out = out / level
    work = out / "work" / level
    found = []
    for mode, sdc_files in facts["modes"]:
        for corner in facts["corners"]:
            session = f"{mode}_{corner.lower()}"
            env = {
                "LEVEL": level, "MODE": mode, "CORNER": corner.lower(), "SDC_FILES": " ".join(sdc_files),
                "NETLIST": facts["files"]["netlist"], "SPEF": facts["files"][f"spef_{corner}"], "BUILD": build,
                "OUT_DIR": level_out, "WORK_DIR": work,
            }
            outputs = [level_out / "sdc" / f"{session}.sdc", level_out / "timing" / f"{session}.rpt",
                       work / f"{session}.tsv", work / f"{session}.read.sdc"]
            found.append(session_job(f"{level} timing {session}", checkout / "scripts/handoff/timing.tcl", env,
                                     work / f"timing_{session}.log", outputs))
    return found


def sdc_check_jobs(facts):
    level = facts["level"]
    work = out / "work" / level
    found = []
    for mode, sdc_files in facts["modes"]:
        for corner in facts["corners"]:
            session = f"{mode}_{corner.lower()}"
            resolved = out / level / "sdc" / f"{session}.sdc"
            env = {
                "LEVEL": level, "CORNER": corner.lower(), "NETLIST": facts["files"]["netlist"], "BUILD": build,
                "RESOLVED_SDC": resolved, "READ_SDC": work / f"{session}.read.sdc",
                "WRITTEN_SDC": work / f"{session}.check.sdc",
            }
            found.append(session_job(f"{level} sdc check {session}", checkout / "scripts/handoff/sdc_check.tcl", env,
                                     work / f"sdc_check_{session}.log", [work / f"{session}.check.sdc"]))
    return found


def record_sessions(facts):
    level = facts["level"]
    for mode, sdc_files in facts["modes"]:
        for corner in facts["corners"]:
            session = f"{mode}_{corner.lower()}"
            hand_off(facts, out / level / "sdc" / f"{session}.sdc", "constraints as sign-off reads them, self-contained",
                     f"{mode} at {corner}", " + ".join(sdc_files) + " and the files that it sources")
    for mode, _ in facts["modes"]:
        for corner in facts["corners"]:
            session = f"{mode}_{corner.lower()}"
            hand_off(facts, out / level / "timing" / f"{session}.rpt", "worst paths of each clock and interface",
                     f"{mode} at {corner}", "scripts/handoff/timing.tcl")
    for net in IR_NETS:
        hand_off(facts, out / level / "ir" / f"{net}_{IR_SCALE}.voltage.csv", "voltage at every supply pin",
                 f"{net} at {IR_SCALE} times the workload", "scripts/handoff/ir.tcl")
        hand_off(facts, out / level / "ir" / f"{net}_{IR_SCALE}.txt", "worst drop and the 20 worst instances",
                 f"{net} at {IR_SCALE} times the workload", "scripts/handoff/ir.tcl")
        hand_off(facts, out / level / f"ir_drop_{net}.png", "drop map on M1", f"{net} at {IR_SCALE} times the workload",
                 "scripts/handoff/ir.tcl")


def ir_jobs(facts, partition_power_mw):
    level = facts["level"]
    power = facts["config"].get("power", {})
    block_power = dict(power.get("macro_mw", {}))
    if level == TOP:
        block_power.setdefault(PARTITION, partition_power_mw)
    expected_mw = facts["report"]["figures"]["power_mw"]
    work = out / "work" / level
    found = []
    for net in IR_NETS:
        sources = power.get("sources", {}).get(net, [])
        env = {
            "LEVEL": level, "NET": net, "ODB": facts["files"]["odb"], "POWER_TABLE": facts["files"]["instances"],
            "BLOCK_POWER": " ".join(f"{name} {value}" for name, value in block_power.items()),
            "SCALE": IR_SCALE, "EXPECTED_MW": expected_mw,
            "SOURCES": " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources),
            "OUT_PREFIX": out / level / "ir" / f"{net}_{IR_SCALE}",
            "PICTURE": out / level / f"ir_drop_{net}.png", "RESOLUTION": PICTURE_RESOLUTION[level],
            "QT_QPA_PLATFORM": "offscreen",
        }
        outputs = [out / level / "ir" / f"{net}_{IR_SCALE}.voltage.csv", out / level / "ir" / f"{net}_{IR_SCALE}.txt",
                   out / level / f"ir_drop_{net}.png"]
        found.append(session_job(f"{level} ir {net}", checkout / "scripts/handoff/ir.tcl", env, work / f"ir_{net}.log",
                                 outputs))
    facts["block_power"] = block_power
    return found


# Write the top's abstract and timing views, one corner a session
def abstract_jobs(facts):
    level = facts["level"]
    folder = out / "work" / level / "views"
    found = []
    for corner in facts["corners"]:
        lower = corner.lower()
        outputs = [folder / f"{level}_{lower}.lib"] + ([folder / f"{level}.lef"] if lower == "ss" else [])
        env = {"LEVEL": level, "CORNER": lower, "BUILD": build, "ODB": facts["files"]["odb"],
               "SPEF": facts["files"][f"spef_{corner}"], "VIEWS_SDC": facts["files"]["views_sdc"], "OUT_DIR": folder}
        found.append(session_job(f"{level} views {corner}", checkout / "scripts/handoff/top_views.tcl", env,
                                 out / "work" / level / f"views_{lower}.log", outputs))
    return found


def collect_abstract(facts):
    level = facts["level"]
    folder = out / "work" / level / "views"
    for corner in facts["corners"]:
        lower = corner.lower()
        copy(facts, folder / f"{level}_{lower}.lib", f"lib/{level}_{lower}.lib",
             "timing model, written from the final database and the sign-off parasitics", corner)
        if lower == "ss":
            copy(facts, folder / f"{level}.lef", f"{level}.lef", "abstract with pins, obstructions and supply pins", "")
    for item in facts["handed"]:
        if item["source"].startswith(str(folder)):
            item["source"] = f"scripts/handoff/top_views.tcl on build/{level}/6_final.odb"


# Check that the abstract and timing views agree and carry supply pins
def check_views(facts):
    level = facts["level"]
    lef_text = (out / level / f"{level}.lef").read_text()
    macro = re.search(rf"MACRO {level}\b(.*?)END {level}\b", lef_text, re.S)
    if not macro:
        fail(f"{level}: the LEF has no macro {level}")
    pins = dict(re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M))
    supply = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or f"USE {use}" not in pins[net]:
            fail(f"{level}: the LEF has no {use.lower()} pin {net}")
        supply[net] = sorted(set(re.findall(r"LAYER (\S+) ;", pins[net])))
    if "OBS" not in macro.group(1):
        fail(f"{level}: the LEF has no obstructions")
    # write_timing_model gives the supply pins plain input pins too
    lef_pins = set(pins)
    for corner in facts["corners"]:
        lib_path = out / level / "lib" / f"{level}_{corner.lower()}.lib"
        lib_text = lib_path.read_text()
        if not re.search(rf"cell\s*\(\s*\"?{level}\"?\s*\)", lib_text):
            fail(f"{level}: {lib_path} has no cell {level}")
        lib_pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", lib_text, re.M))
        if lib_pins != lef_pins:
            only_lef = sorted(lef_pins - lib_pins)[:3]
            only_lib = sorted(lib_pins - lef_pins)[:3]
            fail(f"{level}: the pins of {lib_path} and the LEF differ (LEF alone: {only_lef}, Liberty alone: {only_lib})")
    facts["supply_layers"] = supply
    progress(f"{level}: LEF and Liberty agree on {len(lef_pins)} pins; supply pins VDD on "
             f"{', '.join(supply['VDD'])} and VSS on {', '.join(supply['VSS'])}")


def main():
    out.mkdir(parents=True, exist_ok=True)
    progress(f"build {build}, output {out}, checkout {checkout}")

    # Note the commits of the checkout and of the build's own checkout
    git = {
        "commit": subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
        or "no commit (not a git checkout)",
        "modified": len([line for line in subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                                         capture_output=True, text=True).stdout.splitlines() if line]),
    }
    build_git = subprocess.run(["git", "-C", str(build.parent), "rev-parse", "--show-toplevel", "HEAD"],
                               capture_output=True, text=True).stdout.split()
    if len(build_git) == 2 and Path(build_git[0]).resolve() != checkout.resolve():
        git["build_checkout"] = build_git[0]
        git["build_commit"] = build_git[1]
    if os.environ.get("BASE"):
        git["base"] = os.environ["BASE"]
    levels = {level: gather(level) for level in LEVELS}
    for facts in levels.values():
        check_inputs(facts)

    # Copy the views that the build and the sign-off run hold
    for level in LEVELS:
        folder = out / level
        if folder.exists():
            shutil.rmtree(folder)
        copy_views(levels[level])
    work = out / "work"
    if work.exists():
        shutil.rmtree(work)

    # Run the sessions, then check the constraints that they wrote
    partition_power_mw = levels[PARTITION]["report"]["figures"]["power_mw"]
    session_jobs = abstract_jobs(levels[TOP])
    for level in LEVELS:
        session_jobs += ir_jobs(levels[level], partition_power_mw)
    for level in LEVELS:
        session_jobs += timing_jobs(levels[level])
    run_sessions(session_jobs)
    run_sessions([job for level in LEVELS for job in sdc_check_jobs(levels[level])])

    # Collect and check the views
    collect_abstract(levels[TOP])
    for level in LEVELS:
        check_views(levels[level])
        record_sessions(levels[level])

    # Write the summaries and manifests
    try:
        ir_sum = manifest.write_all(levels, out, build, checkout, git, run_names, IR_SCALE, IR_LEVEL_LIMIT_PCT)
    except manifest.ManifestError as error:
        fail(str(error))
    for net, figures in ir_sum.items():
        progress(f"IR at {IR_SCALE} times the workload power, {net}: partition {figures['partition']:.3f}% + top "
                 f"{figures['top']:.3f}% = {figures['sum']:.3f}% (limit {IR_LEVEL_LIMIT_PCT}%), "
                 + ("within" if figures["sum"] <= IR_LEVEL_LIMIT_PCT else "OVER") + " the limit")
    progress(f"wrote {out}/{PARTITION}/MANIFEST.rst and {out}/{TOP}/MANIFEST.rst in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()

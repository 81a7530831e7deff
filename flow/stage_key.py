#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

import yaml

# hook variables that belong to one step only
STEP_HOOKS = {
    "2_1_floorplan": ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "FOOTPRINT_TCL", "IO_CONSTRAINTS"],
    "2_2_floorplan_macro": ["MACRO_PLACEMENT_TCL", "PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL"],
    "2_3_floorplan_tapcell": ["TAPCELL_TCL", "PRE_TAPCELL_TCL", "POST_TAPCELL_TCL"],
    "2_4_floorplan_pdn": ["PDN_TCL", "PRE_PDN_TCL", "POST_PDN_TCL"],
    "3_1_place_gp_skip_io": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"],
    "3_2_place_iop": ["PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL"],
    "3_3_place_gp": ["PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL"],
    "3_4_place_resized": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL"],
    "3_5_place_dp": ["PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "4_1_cts": ["PRE_CTS_TCL", "POST_CTS_TCL"],
    "5_1_grt": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"],
    "5_2_route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"],
    "5_3_fillcell": ["PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
    "6_1_fill": ["PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL"],
    "6_report": ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
}

# names whose values follow the build, not the design
IGNORED = re.compile(r"^(RESULTS_|LOG_DIR|REPORTS_DIR|OBJECTS_DIR|WORK_HOME|FLOW_VARIANT|NUM_CORES|YOSYS_DEPENDENCIES)")

# files that a hook names in the flow folder: scripts it sources and programs it runs
SOURCED = re.compile(r"\$(?:::)?env\(FLOW_DIR\)/([\w./-]+)")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def sourced_scripts(path, flow_dir, seen):
    """Files that a hook names in the flow folder, with the scripts followed down."""
    if path in seen:
        return
    seen.add(path)
    if not path.endswith(".tcl"):
        return
    with open(path, errors="replace") as handle:
        for name in SOURCED.findall(handle.read()):
            sourced = os.path.join(flow_dir, name)
            if os.path.isfile(sourced):
                sourced_scripts(sourced, flow_dir, seen)


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2)
    return values


def config_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*export\s+(\w+)", handle.read(), re.M))


def step_variables(values, step, stage, own):
    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    other_hooks = {name for other, names in STEP_HOOKS.items() if other != step for name in names}
    chosen = {}
    custom = {}
    for name, value in values.items():
        if IGNORED.match(name) or name in other_hooks:
            continue
        if name not in known:
            if name in own:
                custom[name] = value
            continue
        stages = known[name].get("stages") if known[name] else None
        if stages and "All stages" not in stages and stage not in stages:
            continue
        chosen[name] = value
    return chosen, custom


def read_names(paths):
    names = set()
    for path in paths:
        if path.endswith(".tcl"):
            with open(path, errors="replace") as handle:
                names |= set(re.findall(r"env\((\w+)\)", handle.read()))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--vars")
    parser.add_argument("--config")
    parser.add_argument("--step", default="")
    parser.add_argument("--stage", default="")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--list", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_args()

    lines = [f"text {text}" for text in args.text]
    files = set()
    for path in args.list:
        args.inputs.append(path)
        with open(path) as handle:
            for line in handle:
                line = re.sub(r"(//|#).*", "", line).strip()
                if line and not line.startswith(("+", "-")):
                    args.inputs.append(line)
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage_key: input {path} is missing")
        files.add(os.path.abspath(path))

    custom = {}
    flow_home = os.environ.get("FLOW_HOME", "")
    if args.vars:
        own = config_names(args.config) if args.config else set()
        chosen, custom = step_variables(read_vars(args.vars), args.step, args.stage, own)
        for name, value in sorted(chosen.items()):
            value = value.replace("${FLOW_HOME}", flow_home)
            lines.append(f"var {name}={value}")
            for word in value.split():
                if os.path.isfile(word):
                    files.add(os.path.abspath(word))

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    scripts = set()
    for path in list(files):
        sourced_scripts(path, flow_dir, scripts)
    files |= scripts

    # the configuration's own settings count only for the steps whose scripts read them
    used = read_names(files)
    for name, value in sorted(custom.items()):
        if name in used:
            lines.append(f"var {name}={value.replace('${FLOW_HOME}', flow_home)}")

    for path in sorted(files):
        lines.append(f"file {path} {file_digest(path)}")
    text = "\n".join(lines) + "\n"

    # the key is rewritten only when its content changes, so make redoes the step only then
    if os.path.exists(args.out):
        with open(args.out) as handle:
            if handle.read() == text:
                return
        os.replace(args.out, args.out + ".old")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

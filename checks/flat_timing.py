#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold against the per-level results
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spef_join import SpefError, join, slice_instances  # noqa: E402

SESSION_SECONDS = 3600
THREADS = 2
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dfu_top")
    parser.add_argument("--block", default="dfu_slice")
    parser.add_argument("--top-netlist", default="build/signoff/dfu_top/layout/final.v")
    parser.add_argument("--block-netlist", default="build/signoff/dfu_slice/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/dfu_top/parasitics/{signoff_corner}.spef")
    parser.add_argument("--block-spef", default="build/signoff/dfu_slice/parasitics/{signoff_corner}.spef")
    parser.add_argument("--top-report", default="build/signoff/dfu_top/report.json")
    parser.add_argument("--block-report", default="build/signoff/dfu_slice/report.json")
    parser.add_argument("--sdc", default="constraints/dfu_top_func.sdc")
    parser.add_argument("--libs", default=None, help="Liberty files of a corner, with {signoff_corner}")
    parser.add_argument("--typical-macros", default="fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64")
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {name:<18} {detail}")

    # Inputs of every corner, all listed before anything runs
    sessions = {}
    missing = []
    for corner, signoff_corner in SIGNOFF_CORNERS.items():
        paths = {key: getattr(args, key).format(signoff_corner=signoff_corner)
                 for key in ("top_netlist", "block_netlist", "top_spef", "block_spef", "sdc")}
        libs = args.libs.format(signoff_corner=signoff_corner).split() if args.libs else []
        missing += [path for path in [*paths.values(), *libs] if not Path(path).is_file()]
        sessions[corner] = (paths, libs)
    for path in (args.top_report, args.block_report):
        if not Path(path).is_file():
            missing.append(path)
    if missing:
        for path in sorted(set(missing)):
            print(f"FAIL  missing {path}")
        print("flat timing: could not run")
        sys.exit(1)

    # Per-level results of sign-off, in ns
    levels = {}
    for name, path in ((args.block, args.block_report), (args.top, args.top_report)):
        try:
            levels[name] = json.loads(Path(path).read_text()).get("figures", {})
        except json.JSONDecodeError as error:
            print(f"FAIL  {path} is not JSON: {error}")
            print("flat timing: could not run")
            sys.exit(1)

    # Slice instances of the top
    try:
        instances = slice_instances(sessions["slow"][0]["top_netlist"], args.top, args.block)
    except SpefError as error:
        print(f"FAIL  {error}")
        print("flat timing: could not run")
        sys.exit(1)

    # One joined SPEF and one sta session a corner
    for corner, (paths, libs) in sessions.items():
        spef = out / f"{corner}.spef.gz"
        try:
            counts = join(paths["top_spef"], paths["block_spef"], instances, spef, args.top, args.block)
        except (SpefError, OSError, UnicodeDecodeError) as error:
            check(f"{corner}/join", False, str(error))
            continue
        print(f"note  {corner}/join        {counts['slice_nets']} slice nets in {len(instances)} instances, "
              f"{counts['top_nets']} top nets, {counts['joined']} nets joined from {counts['pieces']} pieces, "
              f"{counts['lone']} slice port nets alone, {counts['open_pins']} slice pins without a slice net")

        environment = dict(os.environ, CORNER=corner, TOP=args.top, BLOCK=args.block,
                           TOP_NETLIST=paths["top_netlist"], BLOCK_NETLIST=paths["block_netlist"],
                           SPEF=str(spef), INSTANCES=" ".join(instances), SDC=paths["sdc"],
                           TYPICAL_MACROS=args.typical_macros)
        if libs:
            environment["LIBS"] = " ".join(libs)
        log = out / f"{corner}.log"
        command = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                   str(Path(__file__).resolve().parent / "flat_timing.tcl")]
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_SECONDS)
            text = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            run, text = None, f"sta ran past {SESSION_SECONDS} s"
        log.write_text(text)
        found = dict((side, (float(slack), end)) for side, slack, end in
                     re.findall(r"^result (setup|hold) (-?[\d.]+) (\S+)$", text, re.M))
        annotation = re.search(r"^parasitics (\d+) (\d+) (\d+)$", text, re.M)
        if run is None or run.returncode != 0 or len(found) != 2 or not annotation:
            reason = re.findall(r"^(?:Error|FAIL).*$", text, re.M)
            check(f"{corner}/session", False, (reason[0] if reason else "no result") + f"; see {log}")
            continue

        # A driver with no load needs no parasitics. Every other driver must
        # reach all its loads through its network, and read_spef must have
        # placed every node.
        loaded, unloaded, partly = (int(count) for count in annotation.groups())
        warnings = len(re.findall(rf"^Warning\b.*{re.escape(spef.name)}", text, re.M))
        check(f"{corner}/parasitics", loaded == 0 and partly == 0 and warnings == 0,
              f"{loaded} loaded drivers without parasitics, {partly} partly annotated, "
              f"{warnings} read_spef warnings; {unloaded} drivers without loads and parasitics")

        for side in ("setup", "hold"):
            slack, endpoint = found[side]
            names = [f"{side}_slack_func_{SIGNOFF_CORNERS[corner]}_ns"]
            alone = {level: figures.get(names[0]) for level, figures in levels.items()}
            if any(not isinstance(value, (int, float)) for value in alone.values()):
                check(f"{corner}/{side}", False, f"flat {slack:.1f} ps at {endpoint}; "
                      f"no {names[0]} in the per-level reports to compare")
                continue
            worst = min(1000 * value for value in alone.values())
            levels_text = ", ".join(f"{level} {1000 * value:.1f}" for level, value in alone.items())
            check(f"{corner}/{side}", slack >= 0,
                  f"flat {slack:.1f} ps at {endpoint}; alone {levels_text} ps; flat minus the worse {slack - worst:+.1f} ps")

    failed = results.count(False)
    print(f"flat timing: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()

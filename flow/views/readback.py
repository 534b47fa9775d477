import argparse
import concurrent.futures
import filecmp
import os
import re
import subprocess
import sys
import time

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "scan_shift"]

# pin edges of the plan's floorplan, and the cells merged into each layout
LEVELS = {
    "rnm_lane": {"config": "flow/lane/config.mk", "edges": "south", "merged": ""},
    "rnm_cluster": {"config": "flow/cluster/config.mk", "edges": "west north south",
                    "merged": "rnm_lane fakeram_256x128"},
}

# Lines that a tool repeats for every net or cell are shown twice and then counted.
REPEATS_SHOWN = 2
STEP_LIMIT = 1200
WARNING = re.compile(r"^(?:\[WARNING (\S+)\]|Warning:? (\d+))")
ERROR = re.compile(r"^(?:\[ERROR|Error|ERROR|FAIL\b)")


def setting(config, name):
    with open(config) as stream:
        for line in stream:
            found = re.match(rf"^export\s+{name}\s*=\s*(\S+)", line)
            if found:
                return found.group(1)
    raise SystemExit(f"{config} sets no {name}")


def files(views, level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [os.path.join(views, level, name) for name in names]


def check_files(views, cluster_lane):
    lines = []
    failed = False
    for level in LEVELS:
        for path in files(views, level):
            size = os.path.getsize(path) if os.path.isfile(path) else -1
            if size <= 0:
                failed = True
            state = "missing" if size < 0 else "empty" if size == 0 else f"{size} bytes"
            lines.append(f"{'pass' if size > 0 else 'FAIL'}  {path}: {state}")

    # The cluster's timing views were written from the lane views that its layout was built on, which must be the
    # ones handed over.
    for name in ["rnm_lane.lef"] + [f"rnm_lane_{corner}.lib" for corner in CORNERS]:
        built = os.path.join(cluster_lane, name)
        handed = os.path.join(views, "rnm_lane", name)
        same = os.path.isfile(built) and os.path.isfile(handed) and filecmp.cmp(built, handed, shallow=False)
        failed |= not same
        lines.append(f"{'pass' if same else 'FAIL'}  {handed}: {'same as' if same else 'differs from'} {built}")
    return failed, lines


def run(command, environment):
    start = time.time()
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=STEP_LIMIT)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        return -1, output.splitlines() + [f"FAIL  stopped after {STEP_LIMIT} s"], time.time() - start
    return result.returncode, result.stdout.splitlines(), time.time() - start


def condense(lines):
    shown = {}
    kept = []
    for line in lines:
        found = WARNING.match(line)
        if found:
            key = found.group(1) or found.group(2)
            shown[key] = shown.get(key, 0) + 1
            if shown[key] > REPEATS_SHOWN:
                continue
        kept.append(line)
    for key, count in shown.items():
        if count > REPEATS_SHOWN:
            kept.append(f"... {count - REPEATS_SHOWN} more warnings {key}, {count} in all")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--cluster-lane", required=True)
    parser.add_argument("--klayout-tech", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.views, exist_ok=True)
    log_path = os.path.join(arguments.views, "readback.log")
    definitions = {"rnm_lane": arguments.lane_def, "rnm_cluster": arguments.cluster_def}

    # every read, in the order of the log
    steps = []
    for level, facts in LEVELS.items():
        environment = {"VIEW_LEVEL": level, "VIEW_DIR": arguments.views}
        steps.append((f"{level} abstract and timing views", ["openroad", "-no_init", "-no_splash", "-exit",
                      "flow/views/read_abstract.tcl"],
                      {**environment, "THREADS": "1", "VIEW_EDGES": facts["edges"],
                       "VIEW_MAX_LAYER": setting(facts["config"], "MAX_ROUTING_LAYER")}))
        for corner in CORNERS:
            for mode in MODES:
                steps.append((f"{level} netlist at {corner}, {mode}", ["sta", "-no_splash", "-exit",
                              "flow/views/read_timing.tcl"],
                              {**environment, "VIEW_CORNER": corner, "VIEW_MODE": mode}))
        for corner in CORNERS:
            steps.append((f"{level} parasitic annotation at {corner}", ["sta", "-no_splash", "-exit",
                          "flow/views/annotation.tcl"], {**environment, "VIEW_CORNER": corner}))
        steps.append((f"{level} layout", ["klayout", "-b", "-rd", f"gds={arguments.views}/{level}/{level}.gds",
                      "-rd", f"def_file={definitions[level]}", "-rd", f"top={level}",
                      "-rd", f"expected_cells={facts['merged']}", "-r", "flow/views/read_gds.py"], {}))

    # lane abstract against its layout, cluster clock model against flat timing
    folder = os.path.join(arguments.views, "rnm_lane")
    steps.append(("rnm_lane abstract against layout", [sys.executable, "flow/views/abstract_cover.py",
                  "--gds", f"{folder}/rnm_lane.gds", "--lef", f"{folder}/rnm_lane.lef",
                  "--tech", arguments.klayout_tech, "--top", "rnm_lane",
                  "--max-layer", setting(LEVELS["rnm_lane"]["config"], "MAX_ROUTING_LAYER")], {}))
    long_steps = []
    for corner in CORNERS:
        long_steps.append(len(steps))
        steps.append((f"rnm_cluster clock model at {corner} against flat timing", ["sta", "-no_splash", "-exit",
                      "flow/views/clock_model.tcl"], {"VIEW_DIR": arguments.views, "VIEW_CORNER": corner}))

    # The flat clock runs take the longest, so they are started first.
    order = long_steps + [index for index in range(len(steps)) if index not in long_steps]

    failed, lines = check_files(arguments.views, arguments.cluster_lane)
    log = ["== files", *lines, ""]
    verdicts = [("files", not failed, 0.0)]
    if failed:
        log.append("Views are missing, empty or differ, so nothing is read back.")
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {index: pool.submit(run, steps[index][1], steps[index][2]) for index in order}
            for index, (name, command, _) in enumerate(steps):
                status, output, seconds = futures[index].result()
                errors = [line for line in output if ERROR.match(line)]
                passed = status == 0 and not errors
                log += [f"== {name}", f"$ {' '.join(command)}", *condense(output)]
                log.append(f"-- {name}: {'pass' if passed else 'FAIL'}, exit status {status}, "
                           f"{len(errors)} error lines, {seconds:.0f} s")
                log.append("")
                verdicts.append((name, passed, seconds))

    log.append("== summary")
    for name, passed, seconds in verdicts:
        log.append(f"{'pass' if passed else 'FAIL'}  {name} ({seconds:.0f} s)")
    misses = sum(1 for _, passed, _ in verdicts if not passed)
    log.append(f"views-check: {len(verdicts) - misses} of {len(verdicts)} steps passed")
    with open(log_path, "w") as stream:
        stream.write("\n".join(log) + "\n")
    print("\n".join(log[log.index("== summary"):]))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

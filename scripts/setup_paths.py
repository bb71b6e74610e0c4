#!/usr/bin/env python3
"""usage: setup_paths.py STAGE=FILE.json [STAGE=FILE.json ...]

FILE.json as scripts/report_setup_paths.tcl writes it; the last stage is shown in detail
"""

import json
import sys

NS = 1e9


def parts(report, propagated):
    check = report["checks"][0]
    data = check["source_path"]
    launch = capture = 0.0

    # ideal clocks arrive at the registers at the edge, whatever the clock path shows
    if propagated:
        launch_path = check.get("source_clock_path") or []
        capture_path = check.get("target_clock_path") or []
        launch = launch_path[-1]["arrival"] if launch_path else 0.0
        capture = capture_path[-1]["arrival"] if capture_path else 0.0
    cell = wire = 0.0
    cells = []
    previous = launch
    for point in data:
        delay = point["arrival"] - previous
        previous = point["arrival"]
        if "capacitance" in point:
            cell += delay
            cells.append(point["cell"])
        else:
            wire += delay
    logic = cells[1:]
    return {
        "group": check["path_group"],
        "start": check["startpoint"],
        "end": check["endpoint"],
        "slack": check["slack"] * NS,
        "launch": launch * NS,
        "capture": capture * NS,
        "crpr": check.get("crpr", 0.0) * NS,
        "setup": check.get("margin", 0.0) * NS,
        "cell": cell * NS,
        "wire": wire * NS,
        "depth": len(logic),
        "buffers": sum(1 for name in logic if name.startswith(("sg13g2_buf_", "sg13g2_dlygate"))),
    }


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    stages = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        with open(path) as file:
            entries = json.load(file)
        if not entries:
            sys.exit(f"{path}: no path")
        stages.append((name, {e["report"]["checks"][0]["endpoint"]: (e["signoff_slack"], parts(e["report"], e["propagated"]), e["propagated"]) for e in entries}))

    final_name, final = stages[-1]
    ranked = sorted(final.items(), key=lambda item: item[1][1]["slack"])[:10]

    print(f"ten worst setup endpoints at the slow corner ({final_name}), times in ns")
    print(f"{'':3} {'slack':>7} {'s-o':>7} {'group':6} {'depth':>5} {'bufs':>4} {'cell':>6} {'wire':>6} "
          f"{'wire%':>5} {'launch':>6} {'capture':>7} {'crpr':>5} {'skew':>6} {'setup':>5}  start -> end")
    worst_difference = 0.0
    for rank, (end, (signoff, path, _)) in enumerate(ranked, 1):
        skew = path["capture"] + path["crpr"] - path["launch"]
        if signoff is not None:
            worst_difference = max(worst_difference, abs(path["slack"] - signoff))
        signoff = "-" if signoff is None else f"{signoff:.3f}"
        print(f"{rank:3} {path['slack']:7.3f} {signoff:>7} {path['group']:6} {path['depth']:5} {path['buffers']:4} "
              f"{path['cell']:6.3f} {path['wire']:6.3f} {100 * path['wire'] / (path['cell'] + path['wire']):5.1f} "
              f"{path['launch']:6.3f} {path['capture']:7.3f} {path['crpr']:5.3f} {skew:6.3f} {path['setup']:5.3f}  "
              f"{path['start']} -> {end}")
    print(f"largest difference from sign-off's slack: {worst_difference:.3f} ns")

    print()
    print("slack, data path (cell + wire) and skew of the worst path to each endpoint at each stage, in ns")
    print(f"{'':3} " + " ".join(f"{name:>23}" for name, _ in stages))
    for rank, (end, _) in enumerate(ranked, 1):
        cells = []
        for name, paths in stages:
            if end not in paths:
                sys.exit(f"{end} is missing at stage {name}")
            path = paths[end][1]
            skew = path["capture"] + path["crpr"] - path["launch"]
            skew = f"{skew:7.3f}" if paths[end][2] else "  ideal"
            cells.append(f"{path['slack']:7.3f} {path['cell'] + path['wire']:7.3f} {skew}")
        print(f"{rank:3} " + " ".join(f"{cell:>23}" for cell in cells))


if __name__ == "__main__":
    main()

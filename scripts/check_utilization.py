#!/usr/bin/env python3
"""Utilization as OpenROAD counts it, the 62% outline, the tile's aspect and its channels."""
import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Results:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def judge(self, name, ok, detail):
        self.checks += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1
        return ok

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")


def stale(def_file):
    """A DEF written before the database beside it no longer shows that database."""
    database = os.path.splitext(def_file)[0] + ".odb"
    if os.path.isfile(database) and os.path.getmtime(database) > os.path.getmtime(def_file):
        return f"{def_file} is older than {os.path.basename(database)}; write it again from the database"
    return ""


def read_lines(output, figures):
    for line in output.splitlines():
        report = re.match(r"Design area (\d+) um?\^2 (\d+)% utilization\.", line)
        if report:
            figures["report"] = (int(report.group(1)), int(report.group(2)))
        if not line.startswith("MEASURE "):
            continue
        key, *values = line.split()[1:]
        if key == "error":
            figures["error"] = " ".join(values)
        elif key == "macro":
            if len(values) != 7:
                raise ValueError(line)
            name, master, orient = values[:3]
            figures["macros"].append((name, master, orient, *map(float, values[3:])))
        elif key in ("die", "core"):
            figures[key] = tuple(map(float, values))
        elif key in ("design_area", "utilization", "unplaced"):
            figures[key] = float(values[0])
        elif key == "end":
            figures["end"] = True


def measure(def_file, lefs, threads):
    """Figures of one DEF from OpenROAD, or a reason why there are none."""
    for path in lefs + [def_file]:
        if not os.path.isfile(path):
            return None, f"no file {path}"
    if stale(def_file):
        return None, stale(def_file)
    environment = dict(os.environ, MEASURE_DEF=def_file, MEASURE_LEFS=" ".join(lefs))
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads),
               os.path.join(ROOT, "scripts", "check_utilization.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    figures = {"macros": []}
    try:
        read_lines(result.stdout, figures)
    except (ValueError, IndexError) as error:
        return None, f"unreadable MEASURE line: {error}"
    if "error" in figures:
        return None, figures["error"]
    missing = [key for key in ("report", "design_area", "utilization", "die", "core", "unplaced", "end")
               if key not in figures]
    if result.returncode != 0 or missing:
        tail = " | ".join(result.stdout.splitlines()[-3:] + result.stderr.splitlines()[-3:])
        return None, f"OpenROAD exit {result.returncode}, missing {missing}: {tail}"
    return figures, ""


def snap(value, step):
    return round(round(value / step) * step, 3)


def tile_outline(width, height):
    """The tile outline that the tile's own make settings give for a partition outline."""
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(ROOT, "flow", "tile", "config.mk"),
               f"CHANNEL_WIDTH={width}", f"CHANNEL_HEIGHT={height}",
               "--eval", "tile-outline: ; @echo $(TILE_WIDTH) $(TILE_HEIGHT)", "tile-outline"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
        tile_width, tile_height = map(float, result.stdout.split())
    except (OSError, subprocess.TimeoutExpired, ValueError) as error:
        return None, f"{' '.join(command)}: {error}"
    return (tile_width, tile_height), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["channel", "tile"])
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--final", required=True, help="DEF after routing or of the final stage")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=62.0, help="partition utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--width-step", type=float, default=0.576)
    parser.add_argument("--height-step", type=float, default=4.32)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="share of the aspect")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="um between partitions")
    parser.add_argument("--partition", default="awg_channel")
    parser.add_argument("--partition-count", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    results = Results()

    for stage, def_file in (("placed", arguments.placed), ("final", arguments.final)):
        figures, reason = measure(def_file, arguments.lefs, arguments.threads)
        if figures is None:
            results.judge(f"{stage} inputs", False, reason)
            continue

        # utilization
        area = figures["design_area"]
        utilization = 100.0 * figures["utilization"]
        x1, y1, x2, y2 = figures["core"]
        core_width, core_height = x2 - x1, y2 - y1
        reported_area, reported_share = figures["report"]
        results.judge(f"{stage} report", abs(reported_area - area) <= 1 and abs(reported_share - utilization) <= 0.5,
                      f"report_design_area gives {reported_area} um2 and {reported_share}%,"
                      f" against {area:.1f} um2 and {utilization:.2f}%")
        detail = (f"{utilization:.2f}% ({area:.1f} um2 over a core of {core_width:g} x {core_height:g} um),"
                  f" {figures['unplaced']:.0f} instances unplaced, {os.path.basename(def_file)}")
        if arguments.level == "tile":
            results.info(f"{stage} utilization", detail + ", no limit at the tile")
        elif stage == "placed":
            results.info(f"{stage} utilization", detail + ", judged on the final stage")
        else:
            results.judge(f"{stage} utilization", abs(utilization - arguments.target) <= arguments.tolerance,
                          detail + f", target {arguments.target:g} ± {arguments.tolerance:g}%")

        # outline at the target
        # Same aspect as the present core, then each side to its grid.
        if arguments.level == "channel" and core_width > 0 and core_height > 0 and area > 0:
            wanted = area / (arguments.target / 100.0)
            ratio = core_width / core_height
            width = snap(math.sqrt(wanted * ratio), arguments.width_step)
            height = snap(math.sqrt(wanted / ratio), arguments.height_step)
            results.info(f"{stage} outline at {arguments.target:g}%",
                         f"{width:g} x {height:g} um gives {100.0 * area / (width * height):.2f}%,"
                         f" against {core_width:g} x {core_height:g} um now")
            outline, reason = tile_outline(width, height)
            if outline is None:
                results.judge(f"{stage} tile outline", False, reason)
            else:
                results.info(f"{stage} tile outline", f"{outline[0]:g} x {outline[1]:g} um with that partition,"
                             f" aspect {outline[0] / outline[1]:.3f}")

        if arguments.level != "tile":
            continue

        # aspect, long edge south
        x1, y1, x2, y2 = figures["die"]
        width, height = x2 - x1, y2 - y1
        aspect = width / height if height > 0 else 0.0
        results.judge(f"{stage} aspect",
                      abs(aspect - arguments.aspect) <= arguments.aspect_tolerance * arguments.aspect,
                      f"{width:g} x {height:g} um, {aspect:.3f}:1 with the long edge"
                      f" {'south' if width > height else 'west'}, target {arguments.aspect:g}:1"
                      f" within {100 * arguments.aspect_tolerance:g}%")

        # channels between partitions
        partitions = sorted((entry for entry in figures["macros"] if entry[1] == arguments.partition),
                            key=lambda entry: entry[3])
        if not results.judge(f"{stage} partitions", len(partitions) == arguments.partition_count,
                             f"{len(partitions)} instances of {arguments.partition},"
                             f" expected {arguments.partition_count}"):
            continue
        widths = []
        for west, east in zip(partitions, partitions[1:]):
            widths.append(round(east[3] - west[5], 3))
        results.judge(f"{stage} channels", all(0 < width <= arguments.channel_limit for width in widths),
                      f"{', '.join(f'{width:g}' for width in widths)} um between"
                      f" {', '.join(entry[0] for entry in partitions)}, limit {arguments.channel_limit:g} um")

    if results.checks == 0:
        print("FAIL no check ran")
        return 1
    print(f"{results.checks - results.failures} of {results.checks} checks passed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())

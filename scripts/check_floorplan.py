#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["channel", "tile"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", default=os.path.join("build", "channel", "views"),
                        help="folder of the channel's LEF, for the tile")
    parser.add_argument("--settings", nargs="*",
                        help="make files of flow settings; default: the level's")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(kit, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.join(kit, "fakeram_256x128.lef"), os.path.join(kit, "fakeram_256x64.lef")]
    if arguments.level == "tile":
        lefs.append(os.path.join(arguments.views, "awg_channel.lef"))
    settings = arguments.settings or [
        os.path.join(ROOT, "flow", "common.mk"),
        os.path.join(ROOT, "flow", arguments.level, "config.mk"),
    ]
    for path in lefs + settings + [arguments.def_file]:
        if not os.path.isfile(path):
            print(f"FAIL inputs: no file {path}")
            return 1

    environment = dict(os.environ)
    environment.update({
        "CHECK_LEVEL": arguments.level,
        "CHECK_DEF": arguments.def_file,
        "CHECK_LEFS": " ".join(lefs),
        "CHECK_SETTINGS": " ".join(settings),
    })
    command = ["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.tcl")]
    try:
        result = subprocess.run(command, env=environment, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL inputs: {error}")
        return 1
    return 1 if result.returncode != 0 else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Merges an ECO's final DEF with the cell and SRAM layouts into its GDS.")
    parser.add_argument("folder", help="ECO folder holding final.def; final.gds is written there")
    options = parser.parse_args()

    env = os.environ
    folder = os.path.abspath(options.folder)
    platform = env["PLATFORM_DIR"]
    utilities = os.path.join(env["FLOW_HOME"], "util")
    definition = os.path.join(folder, "final.def")
    layout = os.path.join(folder, "final.gds")
    technology = os.path.join(folder, "klayout.lyt")
    if not os.path.isfile(definition):
        print(f"{definition} is missing", file=sys.stderr)
        return 1

    # The SRAMs' bit cell views have no layout of their own. The merge reads
    # the pattern of their names from GDS_ALLOW_EMPTY, which the platform's
    # settings give.
    env = dict(env)
    if not env.get("GDS_ALLOW_EMPTY"):
        for line in open(os.path.join(platform, "config.mk")):
            if line.startswith("export GDS_ALLOW_EMPTY"):
                env["GDS_ALLOW_EMPTY"] = line.split("=", 1)[1].strip()
    if not env.get("GDS_ALLOW_EMPTY"):
        print("the platform gives no GDS_ALLOW_EMPTY", file=sys.stderr)
        return 1

    # KLayout finds the LEF files relative to the DEF's folder, so the
    # technology file is written for this folder.
    lefs = [env["TECH_LEF"], env["SC_LEF"]] + env["ADDITIONAL_LEFS"].split()
    subprocess.run([sys.executable, os.path.join(utilities, "generate_klayout_tech.py"),
                    "--template", os.path.join(platform, "sg13g2.lyt"), "--output", technology,
                    "--lef-files", *lefs, "--reference-dir", folder,
                    "--map-files", os.path.join(platform, "sg13g2.map")], check=True)

    layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + env["ADDITIONAL_GDS"].split()
    if os.path.exists(layout):
        os.remove(layout)
    merge = subprocess.run(["klayout", "-zz", "-rd", "design_name=txp", "-rd", f"in_def={definition}",
                            "-rd", f"in_files={' '.join(layouts)}", "-rd", "seal_file=", "-rd", f"out_file={layout}",
                            "-rd", f"tech_file={technology}", "-rd", "layer_map=",
                            "-r", os.path.join(utilities, "def2stream.py")], env=env)
    if merge.returncode != 0 or not os.path.isfile(layout) or os.path.getsize(layout) == 0:
        print(f"the merge of {definition} failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

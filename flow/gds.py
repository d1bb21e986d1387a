"""Streams the final DEF to GDS with KLayout and merges the kit's cell layouts into it."""

import argparse
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

FLAVORS = ("R", "L", "SL")
MACROS = ("fakeram_256x64", "fakeram7_128x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    platform = arguments.platform
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in MACROS]
    layouts = [f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds" for flavor in FLAVORS]
    for path in lefs + layouts:
        if not os.path.exists(path):
            raise SystemExit(f"missing {path}")

    # the technology file names its LEFs relative to the DEF's folder, or the vias are lost
    tech = os.path.join(os.path.dirname(os.path.abspath(arguments.gds)), "klayout.lyt")
    generate_klayout_tech(f"{platform}/KLayout/asap7.lyt", tech, lefs,
                          os.path.dirname(os.path.abspath(arguments.def_file)), [], True)

    # the kit ships no layout of the SRAMs, which stay empty cells with their pins
    errors = merge_gds(pya, tech, "", arguments.def_file, arguments.top, " ".join(layouts), "",
                       arguments.gds, allow_empty="fakeram.*")
    if errors:
        raise SystemExit(f"{errors} errors in the GDS merge")
    print(f"wrote {arguments.gds}")


if __name__ == "__main__":
    main()

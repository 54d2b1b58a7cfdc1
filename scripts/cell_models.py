#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
VTS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()

    # Read the kit's RVT models
    kit = pathlib.Path(args.kit)
    text = ""
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            print(f"cell_models: {path} not found")
            return 1
        text += path.read_text() + "\n"

    # Keep each primitive once, since every kit file repeats them
    primitives = {}
    for body in re.findall(r"^primitive .*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(body.split()[1], body)
    modules = re.sub(r"^primitive .*?^endprimitive", "", text, flags=re.S | re.M)
    count = len(re.findall(r"^module \w+_ASAP7_75t_R\b", modules, re.M))
    if not primitives or not count:
        print("cell_models: no primitives or no RVT modules found")
        return 1

    # Give the LVT and SLVT cells the RVT cells' function, since the kit ships RVT models alone
    output = ["`timescale 1ns/10ps"] + list(primitives.values())
    for vt in VTS:
        output.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", modules))

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(output))
    print(f"cell_models: {count} cells in {len(VTS)} Vt flavours, {len(primitives)} primitives, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

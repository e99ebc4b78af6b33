#!/usr/bin/env python3
# ==========================================================================
# kit_models.py: cell models for every threshold flavour
# ==========================================================================

import argparse
import pathlib
import re
import sys

# The kit ships functional models of its regular-threshold cells alone. The
# other flavours have the same functions, so each model file is written out
# once for every flavour suffix of the netlists. The user-defined primitives
# in the files are guarded by the kit's own defines and stay single.
FLAVOURS = ("L", "R", "SL")
MODEL_FILES = ("asap7sc7p5t_*_RVT_*.v",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="folder for the flavoured copies")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.models)
    files = sorted(path for pattern in MODEL_FILES for path in source.glob(pattern))
    if not files:
        sys.exit(f"kit_models.py: no cell models in {source}")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path in files:
        text = path.read_text()
        if not re.search(r"^module \w+_ASAP7_75t_R\b", text, re.M):
            sys.exit(f"kit_models.py: {path} holds no regular-threshold cell")
        for flavour in FLAVOURS:
            copy = out / f"{path.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(copy)

    (out / "models.f").write_text("".join(f"{copy.resolve()}\n" for copy in written))
    print(f"kit_models.py: {len(files)} model files in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()

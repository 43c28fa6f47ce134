#!/usr/bin/env python3
"""Write release 2.2's design descriptions from release 2.1's, one per grade."""
import argparse
import json
import pathlib
import sys

SOURCES = {"design.json": "design_eco.json", "design_160.json": "design_eco_160.json"}
ECO_DIR = "build/eco"
ECO_TEST = "+test=outlier_irq"


def moved(paths, folder, source):
    out = []
    for path in paths:
        if not path.startswith(folder + "/"):
            raise SystemExit("eco_design: %s names %s outside %s/" % (source, path, folder))
        out.append("%s/%s" % (ECO_DIR, path))
    return out


def write_design(text, source):
    design = json.loads(text)
    design.pop("generated", None)
    design["files"] = moved(design["files"], "rtl", source)
    design["inc"] = moved(design["inc"], "rtl", source)
    bench = design["bench"]
    bench["files"] = moved(bench["files"], "tb", source)
    bench["inc"] = moved(bench["inc"], "tb", source)
    if ECO_TEST in bench["plusargs"]:
        raise SystemExit("eco_design: %s already runs %s" % (source, ECO_TEST))
    bench["plusargs"] = bench["plusargs"] + [ECO_TEST]

    # JSON has no comments, so the header is a key of its own, which sign-off ignores
    header = {"generated": "by scripts/eco_design.py from %s for release 2.2, with the RTL and bench patched "
                           "under %s; not edited by hand (make eco-design writes it, make check-eco-design "
                           "compares)" % (source, ECO_DIR)}
    return json.dumps({**header, **design}, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the committed copies instead of writing them")
    args = parser.parse_args()
    stale = 0
    for source, target in SOURCES.items():
        wanted = write_design(pathlib.Path(source).read_text(), source)
        target = pathlib.Path(target)
        if not args.check:
            target.write_text(wanted)
            print("eco_design: wrote %s" % target)
        elif target.exists() and target.read_text() == wanted:
            print("eco_design: %s matches %s" % (target, source))
        else:
            print("eco_design: %s differs from a fresh generation from %s" % (target, source))
            stale += 1
    sys.exit(1 if stale else 0)


if __name__ == "__main__":
    main()

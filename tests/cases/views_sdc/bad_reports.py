#!/usr/bin/env python3
# ===========================================================================
# bad_reports.py -- sign-off reports that name the wrong layout
# ===========================================================================

# bad_reports.py REPORT DEF FOLDER writes two copies of the sign-off report
# REPORT: other_layout.json, whose hash for DEF is not that file's, and
# no_layout.json, which lists DEF among no inputs. ECO reports also list the
# start layout under the same file name, which both copies keep.

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bad_reports.py REPORT DEF FOLDER")
    source, layout, folder = sys.argv[1:]
    report = json.load(open(source))
    if layout not in report["inputs"]:
        sys.exit(f"bad_reports.py: {source} lists no {layout}")
    os.makedirs(folder, exist_ok=True)

    other = json.loads(json.dumps(report))
    other["inputs"][layout] = "0" * 64
    json.dump(other, open(os.path.join(folder, "other_layout.json"), "w"))

    missing = json.loads(json.dumps(report))
    del missing["inputs"][layout]
    json.dump(missing, open(os.path.join(folder, "no_layout.json"), "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Print design.json with its RTL and constraints taken from the fixed copy of the sources."""

import json
import os
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_file.py PROJECT COPY")
    # the build folder may be a link, so the paths are made absolute without resolving links
    project = Path(os.path.abspath(sys.argv[1]))
    copy = Path(os.path.abspath(sys.argv[2]))
    try:
        design = json.loads((project / "design.json").read_text())
        prefix = copy.relative_to(project)
        design["files"] = [str(prefix / name) for name in design["files"]]
        design["flow"]["sdc"] = [str(prefix / name) for name in design["flow"]["sdc"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"design_file: cannot read design.json: {error}")
    missing = [name for name in design["files"] + design["flow"]["sdc"] if not (project / name).is_file()]
    if missing:
        sys.exit(f"design_file: missing in the copy: {', '.join(missing)}")
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()

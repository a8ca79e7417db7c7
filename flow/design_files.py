#!/usr/bin/env python3
"""Print the RTL files that a design file (design.json unless named) names, one absolute path a line."""

import json
import sys
from pathlib import Path


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent
    design = sys.argv[2] if len(sys.argv) > 2 else "design.json"
    try:
        files = [root / name for name in json.loads((root / design).read_text())["files"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"design_files: cannot read {design}: {error}")
    missing = [str(path) for path in files if not path.is_file()]
    if missing or not files:
        sys.exit(f"design_files: missing RTL files {', '.join(missing)}")
    for path in files:
        print(path)


if __name__ == "__main__":
    main()

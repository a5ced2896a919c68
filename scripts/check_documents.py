#!/usr/bin/env python3
# ======================================================================
# check_documents.py       Parses the reStructuredText documents strictly
# ======================================================================

import sys

import docutils.core
import docutils.utils


def check(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    settings = {"report_level": 2, "halt_level": 2, "warning_stream": sys.stderr}
    try:
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except docutils.utils.SystemMessage as message:
        print(f"FAIL  {path}: {message}")
        return False
    print(f"PASS  {path}")
    return True


def main(paths):
    if not paths:
        print("FAIL  no document given")
        return 1
    results = [check(path) for path in paths if path.endswith(".rst")]
    if not results:
        print("FAIL  no reStructuredText document among the arguments")
        return 1
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

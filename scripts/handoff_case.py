#!/usr/bin/env python3
# =============================================================================
# handoff_case.py - faulty hand-off view sets for the check
# =============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path


class CaseError(Exception):
    pass


def read_case(path):
    edits = []
    expected = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("expect", "pass") and len(words) > 1:
            expected.append(("FAIL" if words[0] == "expect" else "PASS", " ".join(words[1:])))
        elif words[0] == "copy" and len(words) == 3:
            edits.append(("copy", words[1], words[2]))
        elif words[0] == "append" and len(words) > 2:
            edits.append(("append", words[1], line.split(None, 2)[2]))
        elif words[0] == "move" and len(words) == 5:
            edits.append(("move", words[1], words[2], float(words[3]), float(words[4])))
        elif words[0] == "layer" and len(words) == 4:
            edits.append(("layer", words[1], words[2], words[3]))
        else:
            raise CaseError(f"{path}:{number}: unparsed line '{line}'")
    if not edits or not any(verdict == "FAIL" for verdict, _ in expected):
        raise CaseError(f"{path}: a case needs at least one edit and one expected failure")
    return edits, expected


def find_pin(text, pin):
    pattern = re.compile(rf"^(\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CaseError(f"no pin {pin} in the LEF")
    return match


def move_pin(text, pin, dx, dy):
    """The LEF with every RECT of one pin moved by dx, dy um."""
    match = find_pin(text, pin)

    def shift(rect):
        values = [float(value) for value in rect.group(2).split()]
        moved = [values[0] + dx, values[1] + dy, values[2] + dx, values[3] + dy]
        return rect.group(1) + " ".join(f"{value:.3f}" for value in moved) + rect.group(3)

    block, count = re.subn(r"(RECT\s+)([-\d.\s]+?)(\s*;)", shift, match.group(1))
    if not count:
        raise CaseError(f"pin {pin} has no RECT")
    return text[:match.start()] + block + text[match.end():]


def change_layer(text, pin, layer):
    """The LEF with every shape of one pin on another layer, same rectangles."""
    match = find_pin(text, pin)
    block, count = re.subn(r"(LAYER\s+)\S+(\s*;)", rf"\g<1>{layer}\g<2>", match.group(1))
    if not count:
        raise CaseError(f"pin {pin} has no LAYER")
    return text[:match.start()] + block + text[match.end():]


def build(case, views, folder):
    edits, _ = read_case(case)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for view in sorted(views.iterdir()):
        if view.is_file():
            (folder / view.name).symlink_to(view.resolve())

    for edit in edits:
        kind, name = edit[0], edit[1]
        target = folder / name
        if not target.exists():
            raise CaseError(f"no view {name} in {views}")
        if kind == "copy":
            source = views / edit[2]
            if not source.is_file():
                raise CaseError(f"no view {edit[2]} in {views}")
            target.unlink()
            target.symlink_to(source.resolve())
        else:
            text = target.read_text()
            target.unlink()
            if kind == "append":
                text += edit[2] + "\n"
            elif kind == "layer":
                text = change_layer(text, *edit[2:])
            else:
                text = move_pin(text, *edit[2:])
            target.write_text(text)
        print(f"{case.name}: {' '.join(str(word) for word in edit)}")


def check_log(case, log):
    """Every item named after expect must fail, every one after pass must pass."""
    _, expected = read_case(case)
    lines = Path(log).read_text().splitlines()
    held = True
    for verdict, name in expected:
        results = {line[:4] for line in lines if line.startswith((f"PASS  {name}", f"FAIL  {name}"))}
        if verdict == "FAIL":
            status = "failed " if "FAIL" in results else "missing"
        else:
            status = "passed " if results == {"PASS"} else "not passed"
        held = held and status in ("failed ", "passed ")
        print(f"{status}  {name}")
    return held


def main():
    parser = argparse.ArgumentParser(description="Build a faulty hand-off view set, or judge the check's log on it.")
    parser.add_argument("case", type=Path, help="case file: edits and the check items that must fail or pass")
    parser.add_argument("--views", type=Path, help="folder of the good views")
    parser.add_argument("--out", type=Path, help="folder of the faulty set")
    parser.add_argument("--log", type=Path, help="log of the check on the faulty set")
    options = parser.parse_args()
    try:
        if options.log:
            if not check_log(options.case, options.log):
                sys.exit(f"{options.case}: the check did not fail and pass where the case expects")
        elif options.views and options.out:
            build(options.case, options.views, options.out)
        else:
            parser.error("give --views and --out, or --log")
    except (OSError, ValueError, CaseError) as error:
        sys.exit(f"{options.case}: {error}")


if __name__ == "__main__":
    main()

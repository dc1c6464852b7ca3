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
        elif words[0] == "strap" and len(words) == 5 and words[3] in ("east", "west"):
            edits.append(("strap", words[1], words[2], words[3], float(words[4])))
        elif words[0] == "layer" and len(words) == 4:
            edits.append(("layer", words[1], words[2], words[3]))
        elif words[0] == "arc" and len(words) == 6:
            edits.append(("arc", words[1], words[2], words[3], words[4], float(words[5])))
        elif words[0] == "timing" and len(words) == 3:
            edits.append(("timing", words[1], words[2]))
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


def move_strap(text, pin, side, dx):
    """The LEF with the east- or westmost RECT of one pin moved by dx um along x."""
    match = find_pin(text, pin)
    rects = list(re.finditer(r"(RECT\s+)([-\d.\s]+?)(\s*;)", match.group(1)))
    if not rects:
        raise CaseError(f"pin {pin} has no RECT")
    rects.sort(key=lambda rect: float(rect.group(2).split()[0]))
    rect = rects[-1] if side == "east" else rects[0]
    values = [float(value) for value in rect.group(2).split()]
    moved = [values[0] + dx, values[1], values[2] + dx, values[3]]
    block = (match.group(1)[:rect.start()] + rect.group(1) + " ".join(f"{value:.3f}" for value in moved)
             + rect.group(3) + match.group(1)[rect.end():])
    return text[:match.start()] + block + text[match.end():]


def change_layer(text, pin, layer):
    """The LEF with every shape of one pin on another layer, same rectangles."""
    match = find_pin(text, pin)
    block, count = re.subn(r"(LAYER\s+)\S+(\s*;)", rf"\g<1>{layer}\g<2>", match.group(1))
    if not count:
        raise CaseError(f"pin {pin} has no LAYER")
    return text[:match.start()] + block + text[match.end():]


def block_end(text, start):
    """Position after the brace that closes the group whose brace is at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CaseError("unbalanced braces in the Liberty view")


def shift_arc(text, pin, related, timing_type, delta):
    """The Liberty view with every delay or constraint value of one arc moved
    by delta ps."""
    match = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if not match:
        raise CaseError(f"no pin {pin} in the Liberty view")
    pin_end = block_end(text, match.end() - 1)
    pieces = []
    done = match.end()
    count = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.end():pin_end]):
        start = match.end() + timing.end() - 1
        end = block_end(text, start)
        group = text[start:end]
        if not (re.search(rf'related_pin\s*:\s*"{re.escape(related)}"', group)
                and re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group)):
            continue

        def move(table):
            values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                            lambda number: f"{float(number.group(0)) + delta:.2f}", table.group(2))
            return table.group(1) + values + table.group(3)

        group = re.sub(r"((?:rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()"
                       r"(.*?)(\)\s*;)", move, group, flags=re.S)
        pieces.append(text[done:start] + group)
        done = end
        count += 1
    if not count:
        raise CaseError(f"no {timing_type} arc of {pin} from {related}")
    return text[:match.end()] + "".join(pieces) + text[done:]


def replace_table(views, folder, name, source):
    """The timing tables of the views, linked into the set's own folder, with
    one of them taken from another."""
    tables = views / "work"
    work = folder / "work"
    if not work.exists():
        work.mkdir()
        for table in sorted(tables.glob("*.txt")):
            (work / table.name).symlink_to(table.resolve())
    if not (work / name).exists() or not (tables / source).is_file():
        raise CaseError(f"no timing table {name} or {source} in {tables}")
    (work / name).unlink()
    (work / name).symlink_to((tables / source).resolve())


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
        if kind == "timing":
            replace_table(views, folder, name, edit[2])
            print(f"{case.name}: {' '.join(edit)}")
            continue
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
            elif kind == "arc":
                text = shift_arc(text, *edit[2:])
            elif kind == "strap":
                text = move_strap(text, *edit[2:])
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

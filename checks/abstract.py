#!/usr/bin/env python3
"""Abstract LEF of the block against a reference abstract, antenna figures aside, and its
obstruction against the outline."""

import re
import sys
from itertools import zip_longest

TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
HEADER_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
SHAPES = ("RECT", "POLYGON")
OBS_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

failures = []


def report(item, ok, detail):
    print(f"check {'PASS' if ok else 'FAIL'} {item} {detail}")
    if not ok:
        failures.append(item)


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in TOKEN.findall(line.split("#")[0]):
                yield number, word


def read(path):
    lef = {"header": [], "outline": [], "pins": {}, "order": [], "obs": []}
    stack, statement = [], None
    stream = tokens(path)
    for number, word in stream:
        where = f"{path}:{number}"
        parent, owner = stack[-1] if stack else (None, None)
        if statement is not None:
            if word != ";":
                statement.append(word)
                continue
            text = " ".join(statement)
            if parent == "PIN":
                lef["pins"][owner]["antenna" if text.startswith("ANTENNA") else "attributes"].append(text)
            elif parent == "PORT":
                lef["pins"][stack[-2][1]]["ports"][-1].append(text)
            else:
                lef[{"MACRO": "outline", "OBS": "obs"}.get(parent, "header")].append(text)
            statement = None
        elif word in ("MACRO", "PIN") or word in HEADER_BLOCKS:
            name = word if word in HEADER_BLOCKS else next(stream, (number, None))[1]
            if word == "MACRO" and (parent or "name" in lef) or word == "PIN" and parent != "MACRO" or not name:
                raise ValueError(f"{where}: {word} {name or ''} out of place")
            if word == "PIN" and name in lef["pins"]:
                raise ValueError(f"{where}: pin {name} given twice")
            if word == "MACRO":
                lef["name"] = name
            elif word == "PIN":
                lef["pins"][name] = {"attributes": [], "antenna": [], "ports": []}
                lef["order"].append(name)
            stack.append((word, name))
        elif word in ("PORT", "OBS"):
            if parent != ("PIN" if word == "PORT" else "MACRO"):
                raise ValueError(f"{where}: {word} out of place")
            if word == "PORT":
                lef["pins"][owner]["ports"].append([])
            stack.append((word, None))
        elif word == "END":
            if not stack:
                if next(stream, (number, None))[1] != "LIBRARY":
                    raise ValueError(f"{where}: END with no open block")
                break
            kind, name = stack.pop()
            if name is not None and next(stream, (number, None))[1] != name:
                raise ValueError(f"{where}: {kind} {name} not ended by END {name}")
        else:
            statement = [word]
    if stack or statement is not None:
        raise ValueError(f"{path}: ends inside {stack[-1][0] if stack else 'a statement'}")
    if "name" not in lef:
        raise ValueError(f"{path}: no MACRO")
    return lef


def first_difference(reference, candidate, noun="statement"):
    for position, (old, new) in enumerate(zip_longest(reference, candidate), 1):
        if old != new:
            return f"{noun} {position} is '{new or 'missing'}' where the reference has '{old or 'none'}'"
    return None


def first(names):
    return f" (first {names[0]})" if names else ""


# One rectangle of the whole outline on each obstructed layer, and nothing else
def outline_obstruction(lef):
    size = next((text.split() for text in lef["outline"] if text.startswith("SIZE ")), None)
    origin = next((text.split() for text in lef["outline"] if text.startswith("ORIGIN ")), ["ORIGIN", "0", "0"])
    try:
        width, height = float(size[1]), float(size[3])
        x0, y0 = 0.0 - float(origin[1]) + 0.0, 0.0 - float(origin[2]) + 0.0
    except (TypeError, ValueError, IndexError):
        return False, "no readable SIZE or ORIGIN to hold the obstruction to"
    want = [x0, y0, x0 + width, y0 + height]
    expected = []
    for layer in OBS_LAYERS:
        expected += [f"LAYER {layer}", "RECT " + " ".join(f"{value:g}" for value in want)]
    found = []
    for text in lef["obs"]:
        words = text.split()
        if words[0] == "RECT":
            try:
                words = ["RECT"] + [f"{float(value):g}" for value in words[1:]]
            except ValueError:
                pass
        found.append(" ".join(words))
    difference = first_difference(expected, found)
    if difference:
        return False, difference.replace("the reference has", "the outline gives")
    return True, f"the outline {' '.join(f'{value:g}' for value in want)} on {', '.join(OBS_LAYERS)}"


def compare(reference, candidate):
    outline = [[f"MACRO {side['name']}"] + side["header"] + side["outline"] for side in (reference, candidate)]
    difference = first_difference(*outline)
    size = next((text for text in candidate["outline"] if text.startswith("SIZE ")), "no SIZE")
    report("abstract/outline", not difference, difference or f"{size}, {len(outline[1])} statements as in the reference")

    old, new = reference["pins"], candidate["pins"]
    common = [name for name in reference["order"] if name in new]
    missing, extra = [name for name in old if name not in new], [name for name in new if name not in old]
    changed = [name for name in common if old[name]["attributes"] != new[name]["attributes"]]
    if missing or extra:
        report("abstract/pins", False, f"{len(new)} pins against {len(old)} in the reference, "
               f"{len(missing)} missing{first(missing)} and {len(extra)} added{first(extra)}")
    elif changed:
        name = changed[0]
        report("abstract/pins", False, f"{len(changed)} of {len(common)} pins differ in direction or use, first {name}, "
               + first_difference(old[name]["attributes"], new[name]["attributes"]))
    else:
        report("abstract/pins", True, f"{len(new)} pins with the reference's names, directions and uses")

    difference = first_difference(common, [name for name in candidate["order"] if name in old], "pin")
    report("abstract/pin_order", not difference, difference or f"{len(common)} pins in the reference's order")

    moved = [name for name in common if old[name]["ports"] != new[name]["ports"]]
    if moved:
        name = moved[0]
        report("abstract/shapes", False, f"{len(moved)} of {len(common)} pins differ in their ports, first {name}, "
               + (first_difference(sum(old[name]["ports"], []), sum(new[name]["ports"], [])) or "in PORT grouping"))
    else:
        shapes = sum(text.startswith(SHAPES) for name in common for port in new[name]["ports"] for text in port)
        report("abstract/shapes", True, f"{shapes} shapes on {len(common)} pins as in the reference")

    report("abstract/obs", *outline_obstruction(candidate))

    # Antenna figures follow each routing of the port nets, so they are counted and never judged
    totals = [sum(len(pin["antenna"]) for pin in side.values()) for side in (old, new)]
    counts = [name for name in common if len(old[name]["antenna"]) != len(new[name]["antenna"])]
    figures = [name for name in common if old[name]["antenna"] != new[name]["antenna"]]
    print(f"note abstract/antenna {totals[0]} statements in the reference and {totals[1]} in the candidate, count "
          f"differs on {len(counts)} of {len(common)} pins{first(counts)}, figures on {len(figures)}{first(figures)}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract.py REFERENCE CANDIDATE")
    try:
        reference, candidate = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, UnicodeDecodeError, ValueError) as error:
        report("abstract", False, f"unreadable abstract: {error}")
    else:
        compare(reference, candidate)
    print(f"check: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()

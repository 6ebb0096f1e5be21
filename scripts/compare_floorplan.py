#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_floorplan.py
# Die, core, macros and pins of two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"


# ============================================================================
# Reader
# ============================================================================

def statements(path):
    """DEF statements up to each ';', with the section they stand in."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if not words and word == "END" and section:
                    words = [word]
                    continue
                words.append(word)
                if word == ";" or (words[0] == "END" and len(words) == 2):
                    if words[0] == "END":
                        section = None
                    elif words[0] in ("COMPONENTS", "PINS") and section is None:
                        section = words[0]
                    else:
                        yield section, words
                    words = []
    if words:
        raise ValueError("%s ends inside a statement" % path)


def floorplan(path):
    plan = {"die": None, "core": {}, "macros": {}, "pins": {}}
    for section, words in statements(path):
        if section is None and words[0] in ("SPECIALNETS", "NETS"):
            break
        if section is None and words[0] == "DIEAREA":
            plan["die"] = " ".join(words[1:-1])
        elif section is None and words[0] == "ROW":
            # The core is the rows: site, origin, orientation, count and step
            plan["core"][words[1]] = " ".join(words[2:-1])
        elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith(MACRO_PREFIX):
            place = " ".join(words[words.index("+") + 1:-1])
            plan["macros"][words[1]] = "%s %s" % (words[2], place)
        elif section == "PINS" and words[0] == "-":
            # Everything but the pin's name: net, direction, use, layers, shapes, place
            plan["pins"][words[1]] = " ".join(words[2:-1])
    if plan["die"] is None or not plan["core"] or not plan["macros"] or not plan["pins"]:
        raise ValueError("%s lacks a die, rows, macros or pins" % path)
    return plan


# ============================================================================
# Comparison
# ============================================================================

def compare(name, before, after):
    if isinstance(before, str):
        equal = before == after
        detail = before if equal else "%s against %s" % (before, after)
        return equal, detail
    differ = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
    order = list(before) == list(after)
    detail = "%d equal, in the same order" % len(before)
    if differ:
        detail = "%d differ, such as %s: %s against %s" % (
            len(differ), differ[0], before.get(differ[0]), after.get(differ[0]))
    elif not order:
        detail = "%d equal, in another order" % len(before)
    return not differ and order, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the earlier layout")
    parser.add_argument("after", help="DEF of the later layout")
    args = parser.parse_args()
    try:
        before = floorplan(args.before)
        after = floorplan(args.after)
    except (OSError, ValueError, IndexError) as error:
        print("floorplan comparison: cannot read: %s" % error)
        return 2
    failed = 0
    for item in ("die", "core", "macros", "pins"):
        equal, detail = compare(item, before[item], after[item])
        print("%s  %-7s %s" % ("PASS" if equal else "FAIL", item, detail))
        failed += not equal
    print("floorplan comparison: %s" % ("equal" if not failed else "%d of 4 differ" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

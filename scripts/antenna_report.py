"""Read the strict antenna deck's report (scripts/antenna_check.sh).

Every gate that the deck flags is listed once, with its worst rule and
ratio. A cumulative metal ratio (Ant.b) over 220 is a fault; one from 200,
the kit's limit, up to 220 is listed as standing, as the flow's antenna
allowance has it. An item of any other rule is a fault. The check fails on a
fault, and also on a report or log that is missing, cut short or unread.

Usage: python antenna_report.py REPORT.lyrdb DECK.log
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STAND = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + ["Ant.b_" + m for m in METALS] + ["Ant.e_" + m for m in METALS]
              + ["Ant.d_" + v for v in VIAS] + ["Ant.f_" + v for v in VIAS])
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print("antenna_report: " + message)
    print("ANTENNA CHECK FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py REPORT.lyrdb DECK.log")
    report, log = sys.argv[1:]
    try:
        with open(log) as channel:
            text = channel.read()
    except OSError as error:
        fail("cannot read the deck's log: %s" % error)
    if LAST_RULE not in text:
        fail("the deck's log %s does not reach its last rule ('%s')" % (log, LAST_RULE))
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the report: %s" % error)

    declared = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None:
            declared.add(name.text)
    missing = [c for c in CATEGORIES if c not in declared]
    if missing:
        fail("the report declares no category %s" % ", ".join(missing))

    # one entry per gate: (cell, polygon) -> worst (ratio or None, rule)
    gates = {}
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    count = 0
    for item in items.findall("item"):
        count += 1
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                fail("unread value '%s' in an item of %s" % (text, rule))
        if polygon is None:
            fail("an item of %s in %s has no shape" % (rule, cell))
        ratio = None
        if rule.startswith("Ant.b_") or rule.startswith("Ant.e_"):
            layer = METALS.index(rule.split("_", 1)[1])
            names = METAL_RATIOS[:layer + 1]
        elif rule.startswith("Ant.d_") or rule.startswith("Ant.f_"):
            layer = VIAS.index(rule.split("_", 1)[1])
            names = VIA_RATIOS[:layer + 1]
        else:
            names = None
        if names is not None:
            if any(name not in values for name in names):
                fail("an item of %s in %s lacks a ratio of %s" % (rule, cell, ", ".join(names)))
            ratio = sum(values[name] for name in names)
        key = (cell, polygon)
        worst = gates.get(key)
        if worst is None or (ratio is not None and (worst[0] is None or ratio > worst[0])):
            gates[key] = (ratio, rule)

    faults = []
    standing = []
    for (cell, polygon), (ratio, rule) in sorted(gates.items(), key=lambda entry: -(entry[1][0] or 1e9)):
        # a metal ratio inside the allowance stands; any other item is a fault
        if rule.startswith("Ant.b_") and ratio is not None and ratio <= STAND:
            standing.append((cell, polygon, ratio, rule))
        else:
            faults.append((cell, polygon, ratio, rule))

    print("antenna_report: %d items on %d gates in %s" % (count, len(gates), report))
    for title, rows in (("fault", faults), ("stands", standing)):
        for cell, polygon, ratio, rule in rows:
            figure = "-" if ratio is None else "%.1f" % ratio
            print("%-6s %-16s ratio %-7s cell %s gate %s" % (title, rule, figure, cell, polygon))
    print("antenna_report: %d gates over a limit (metal ratio over %.0f, or another rule), "
          "%d gates from %.0f up to %.0f stand" % (len(faults), STAND, len(standing), LIMIT, STAND))
    if faults:
        print("ANTENNA CHECK FAIL")
        sys.exit(1)
    print("ANTENNA CHECK PASS")


if __name__ == "__main__":
    main()

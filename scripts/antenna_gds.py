#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# the edits that make the kit's deck strict, as they read in the generated deck
STRICT_EDITS = {
    "a diode no longer raises the limit": "put('has_diode', 0)",
    "each layer counts its diffusion": '{ "d" => diode, var =>',
    "metal joined to diffusion is left out": "area(d) > 0.16 ? 0 : area(#{var})",
}
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def arguments():
    parser = argparse.ArgumentParser(description="Antenna markers of the strict deck's reports, one per level.")
    parser.add_argument("reports", nargs="*", help="KLayout report databases")
    parser.add_argument("--deck", help="the generated deck, checked for its edits")
    parser.add_argument("--listed", type=int, default=20, help="markers printed per report")
    return parser.parse_args()


def check_deck(path):
    text = open(path).read()
    missing = [name for name, edit in STRICT_EDITS.items() if edit not in text]
    if missing:
        print(f"antenna: FAIL {path} lacks the edit(s): {', '.join(missing)}")
        return False
    if not re.search(r"^script_dir = '[^']+'$", text, re.MULTILINE):
        print(f"antenna: FAIL {path} does not name the kit's rule decks")
        return False
    print(f"antenna: the deck {path} carries its {len(STRICT_EDITS)} edits")
    return True


def values(item):
    found = {}
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
        if match:
            found[match.group(1)] = float(match.group(2))
        elif (value.text or "").startswith("polygon: "):
            found["polygon"] = value.text[len("polygon: "):]
    return found


def check_report(path, listed):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL {path} cannot be read ({error})")
        return False
    definitions = root.find("categories")
    categories = set() if definitions is None else {
        element.findtext("name", "").strip("'") for element in definitions.iter("category")}
    # the deck creates every category as it runs, so a report without the last cumulative one ended early
    if "Ant.b_TopMetal2" not in categories or "Ant.i" not in categories:
        print(f"antenna: FAIL {path} holds {len(categories)} categories, not those of a finished run")
        return False
    items = root.find("items")
    markers = [] if items is None else list(items.iter("item"))
    if not markers:
        print(f"antenna: pass {path}: 0 markers in {len(categories)} categories")
        return True
    print(f"antenna: FAIL {path}: {len(markers)} markers")
    for item in markers[:listed]:
        category = item.findtext("category").strip("'")
        found = values(item)
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = found.get(CUMULATIVE.get(layer, ""), None)
        figure = f", ratio {ratio:.1f}" if ratio is not None else ""
        print(f"  {category} in {item.findtext('cell')}{figure} at gate {found.get('polygon', '?')}")
    return False


def main():
    args = arguments()
    if not args.deck and not args.reports:
        sys.exit("antenna: give a deck or reports")
    passed = True
    if args.deck:
        passed = check_deck(args.deck) and passed
    for report in args.reports:
        passed = check_report(report, args.listed) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

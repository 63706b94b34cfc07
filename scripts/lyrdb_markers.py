"""The markers of a KLayout report database, one line each: rule and box in um."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--top", default="edm_chip")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"no readable report: {error}")
if root.findtext("top-cell") != args.top or root.find("items") is None:
    sys.exit(f"{args.report} is no report on {args.top}")
if root.find("categories/category") is None:
    sys.exit(f"{args.report} names no rule")

lines = []
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    points = re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)
    if not rule or not points:
        sys.exit(f"unread marker in {args.report}: {text}")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    lines.append(f"{rule} {min(xs):.3f} {min(ys):.3f} {max(xs):.3f} {max(ys):.3f}")

print("".join(line + "\n" for line in sorted(lines)), end="")

# ============================================================================
# drc_windows.py -- the flow's KLayout deck over every window of the die
# ============================================================================
# Runs the kit's deck, unchanged, on each window that drc_clip.py wrote,
# several at a time, and merges the markers. A marker counts for the window
# whose core box holds its centre, so each place of the die is judged once,
# by a run that saw at least the halo around it; markers in the halo belong
# to the neighbour's run. The deck has no density rule, and every rule but
# one reaches less than the halo (2 um), so for them the windows together
# check what one run over the whole die would. The exception, ACTIVE.LUP.1,
# wants a well or substrate tap within 30 um of each device; a window holds
# fewer taps than the die, never more, so it can only find more of these
# markers than a whole-die run, and a window without any passes the rule
# for the die. Any such marker fails the check, though it may come from
# the window's edge. A window whose run fails, or whose report is missing
# or holds a value that does not parse, fails the check.
#
# Stock ASAP7 blocks break some of the deck's rules too. A marker fails the
# check unless its rule is one that sign-off's drc, run on the same GDS,
# listed among those (--stock, its violations.txt, one marker a line with
# the rule first); a missing or empty list fails the check.
import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--deck", required=True)
parser.add_argument("--dir", required=True, help="folder of drc_clip.py's windows")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--stock", required=True, help="sign-off's drc/violations.txt of the same GDS")
parser.add_argument("--merge-only", action="store_true", help="read the reports of an earlier run")
args = parser.parse_args()

args.dir = os.path.abspath(args.dir)
windows = []
with open(os.path.join(args.dir, "windows.txt")) as listing:
    for line in listing:
        name, *box = line.split()
        windows.append((name, [float(v) for v in box]))
if not windows:
    sys.exit("drc_windows: no windows listed")
if not os.path.exists(args.stock):
    sys.exit(f"drc_windows: no list of stock rules at {args.stock}")
with open(args.stock) as listing:
    stock = {line.split()[0] for line in listing if line.strip()}
if not stock:
    sys.exit(f"drc_windows: the list of stock rules {args.stock} is empty")


def run(window):
    name, _ = window
    stem = os.path.splitext(name)[0]
    report = os.path.join(args.dir, stem + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(args.dir, stem + ".log"), "w") as log:
        code = subprocess.call([args.klayout, "-b", "-rd", "in_gds=" + os.path.join(args.dir, name),
                                "-rd", "report_file=" + report, "-r", args.deck],
                               stdout=log, stderr=subprocess.STDOUT)
    return name, code, report


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
TRANS = re.compile(rf"^(r0|r90|r180|r270|m0|m45|m90|m135) \*({NUMBER}) ({NUMBER}),({NUMBER})$")
ROTATE = {"r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x), "r180": lambda x, y: (-x, -y),
          "r270": lambda x, y: (y, -x), "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x),
          "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x)}


def centre(value):
    points = [(float(x), float(y)) for x, y in POINT.findall(value)]
    if not points:
        return None
    xs, ys = zip(*points)
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


# The deck runs hierarchically, so a marker belongs to the cell in which it
# holds, in that cell's coordinates. Three kinds of cell:
# - the window's top cell: the marker is where it says;
# - a cell that the cut at the window's edge made (its name holds a '$'):
#   the report gives the one place of it, and the marker is moved there
#   (these lie in the halo, where the cut leaves partial cells);
# - any other cell (a kit cell or a via array): the marker holds in every
#   copy of the cell, wherever it stands, and counts once, whatever window
#   reports it, without regard to core or halo.
def read_cells(root):
    cells = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name") or ""
        variant = cell.findtext("variant") or ""
        refs = [(ref.findtext("parent") or "", ref.findtext("trans") or "") for ref in cell.iter("ref")]
        cells[f"{name}:{variant}" if variant else name] = (name, refs)
    return cells


def to_top(cells, key, x, y, top_name):
    seen = 0
    while key != top_name:
        name, refs = cells.get(key, (None, []))
        if not refs or seen > 16:
            return None
        parent, trans = refs[0]
        match = TRANS.match(trans.strip())
        if not match:
            return None
        code, mag, dx, dy = match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))
        x, y = ROTATE[code](x * mag, y * mag)
        x, y = x + dx, y + dy
        key = parent
        seen += 1
    return x, y


counts = collections.Counter()
in_cells = collections.Counter()
cell_markers = set()
halo_markers = 0
failures = []
if args.merge_only:
    results = [(name, 0, os.path.join(args.dir, os.path.splitext(name)[0] + ".lyrdb")) for name, _ in windows]
else:
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, windows))
cores = dict(windows)
listing = open(os.path.join(args.dir, "markers.txt"), "w")
for window, code, report in results:
    if code != 0 or not os.path.exists(report):
        failures.append(f"{window}: deck exit {code}, report {'present' if os.path.exists(report) else 'missing'}")
        continue
    left, bottom, right, top = cores[window]
    root = ElementTree.parse(report).getroot()
    top_name = root.findtext("top-cell") or ""
    cells = read_cells(root)
    # The deck names one rule with blanks only (its description names it),
    # and one with the rule's name twice and its text run on, and no
    # description ("LIG.LISD.S.7LIG.LISD.S.7 : Min. ...")
    rules = {}
    for category in root.iter("category"):
        label = (category.findtext("name") or "").strip("'")
        rule = label.strip()
        if not rule:
            rule = (category.findtext("description") or "").split(" : ")[0].strip()
        elif " : " in rule:
            head = rule.split(" : ")[0].strip()
            half = len(head) // 2
            rule = head[:half] if len(head) % 2 == 0 and head[:half] == head[half:] else head
        rules[label] = rule
    for item in root.iter("item"):
        label = item.findtext("category").strip("'")
        rule = rules.get(label, label.strip())
        cell = item.findtext("cell") or ""
        if not rule:
            failures.append(f"{window}: marker of a rule without a name")
            continue
        values = [v.text or "" for v in item.iter("value")]
        found = [c for c in (centre(v) for v in values) if c is not None]
        if not found:
            failures.append(f"{window}: marker of {rule} without coordinates: {values}")
            continue
        x, y = found[0]
        if cell != top_name and "$" not in cell:
            key = (rule, cell.split(":")[0], round(x, 4), round(y, 4))
            if key not in cell_markers:
                cell_markers.add(key)
                in_cells[rule] += 1
                listing.write(f"{rule} {x:.3f} {y:.3f} in cell {cell} ({window})\n")
            continue
        if cell != top_name:
            moved = to_top(cells, cell, x, y, top_name)
            if moved is None:
                failures.append(f"{window}: marker of {rule} in cell {cell} without a readable place")
                continue
            x, y = moved
        if left <= x < right and bottom <= y < top:
            counts[rule] += 1
            listing.write(f"{rule} {x:.3f} {y:.3f} {window}\n")
        else:
            halo_markers += 1
listing.close()

print(f"drc_windows: {len(windows)} windows, {sum(counts.values())} markers in their cores, "
      f"{halo_markers} in halos (counted by the neighbour), {sum(in_cells.values())} inside cells")
print("  in the die (core of a window):")
for rule, count in sorted(counts.items()):
    kind = "stock blocks break it too (sign-off's list)" if rule in stock else "VIOLATION"
    print(f"    {rule:24s} {count:8d}  {kind}")
    if rule not in stock:
        failures.append(f"{rule}: {count} markers")
print("  inside cells (each copy of the cell):")
for rule, count in sorted(in_cells.items()):
    kind = "stock blocks break it too (sign-off's list)" if rule in stock else "VIOLATION"
    print(f"    {rule:24s} {count:8d}  {kind}")
    if rule not in stock:
        failures.append(f"{rule}: {count} markers inside cells")
for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print(f"PASS: no marker of a rule outside sign-off's list of {len(stock)} stock rules")

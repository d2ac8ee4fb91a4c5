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


def centre(value):
    points = [(float(x), float(y)) for x, y in POINT.findall(value)]
    if not points:
        return None
    xs, ys = zip(*points)
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


counts = collections.Counter()
halo_markers = 0
failures = []
with ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(run, windows))
cores = dict(windows)
listing = open(os.path.join(args.dir, "markers.txt"), "w")
for name, code, report in results:
    if code != 0 or not os.path.exists(report):
        failures.append(f"{name}: deck exit {code}, report {'present' if os.path.exists(report) else 'missing'}")
        continue
    left, bottom, right, top = cores[name]
    root = ElementTree.parse(report).getroot()
    # The deck names one rule with blanks only; its description names it
    names = {}
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip("'")
        names[name] = name.strip() or (category.findtext("description") or "").split(" : ")[0].strip()
    for item in root.iter("item"):
        name = item.findtext("category").strip("'")
        rule = names.get(name, name.strip())
        if not rule:
            failures.append(f"{name}: marker of a rule without a name")
            continue
        values = [v.text or "" for v in item.iter("value")]
        found = [c for c in (centre(v) for v in values) if c is not None]
        if not found:
            failures.append(f"{name}: marker of {rule} without coordinates: {values}")
            continue
        x, y = found[0]
        if left <= x < right and bottom <= y < top:
            counts[rule] += 1
            listing.write(f"{rule} {x:.3f} {y:.3f} {name}\n")
        else:
            halo_markers += 1
listing.close()

print(f"drc_windows: {len(windows)} windows, {sum(counts.values())} markers in their cores, "
      f"{halo_markers} in halos (counted by the neighbour)")
for rule, count in sorted(counts.items()):
    kind = "stock blocks break it too (sign-off's list)" if rule in stock else "VIOLATION"
    print(f"  {rule:24s} {count:8d}  {kind}")
    if rule not in stock:
        failures.append(f"{rule}: {count} markers")
for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
print(f"PASS: no marker of a rule outside sign-off's list of {len(stock)} stock rules")

# ============================================================================
# drc_count.py -- markers by rule in a KLayout report database
# ============================================================================
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

tree = ElementTree.parse(sys.argv[1])
counts = Counter(item.findtext("category").strip("'") for item in tree.getroot().iter("item"))
for rule, count in sorted(counts.items()):
    print(f"{rule:24s} {count:8d}")
print(f"{'total':24s} {sum(counts.values()):8d}")

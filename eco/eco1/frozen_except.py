# ============================================================================
# frozen_except.py -- the [frozen] except list of the ECO's configuration
# ============================================================================
# Writes the list from the patch's report: the start cells that the patch
# removed, the old and new names of the registers that it renamed, and the
# new flip-flops, which are new sinks of the clk tree. The list in
# signoff/cortona_hdrc_eco1.toml is replaced in place.
import json
import re
import sys

report_path, config_path = sys.argv[1:3]
report = json.load(open(report_path))
names = set(report["cells_removed"])
for old, new in report["cells_renamed"].items():
    names.update((old, new))
names.update(sink["register"] for sink in report["clock_sinks"])
if not names:
    sys.exit("frozen_except: the patch's report names no cell")

text = open(config_path).read()
block = "except = [\n" + "".join(f'  "{name}",\n' for name in sorted(names)) + "]\n"
pattern = re.compile(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n", re.M)
if len(pattern.findall(text)) != 1:
    sys.exit(f"frozen_except: {config_path} has no single except list")
open(config_path, "w").write(pattern.sub(lambda _: block, text))
print(f"frozen_except: {len(names)} names")

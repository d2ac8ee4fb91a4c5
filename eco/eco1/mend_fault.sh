#!/usr/bin/env bash
# ============================================================================
# mend_fault.sh -- ECO 1's resync and reset tests on the released RTL
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out="$1"
shift
copy="$out/src"
rm -rf "$out"
mkdir -p "$copy/tests"

# Released RTL with the ECO's bench, model and cases
cp -r rtl tb model design.json "$copy/"
cp -r tests/cases tests/reset_x tests/models "$copy/tests/"
for patch in eco/eco1/model.patch eco/eco1/bench.patch; do
    patch -p1 -s -d "$copy" < "$patch"
done
(cd "$copy" && for case in "$@"; do python3 model/make_cases.py "$case"; done)

# Bench built in Verilator, as sign-off runs it. In Icarus every run of the
# released RTL stops at its first register access, which would hide what
# these runs test.
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('$copy/design.json'))['files']))")
period=$(python3 -c "import json; print(json.load(open('$copy/design.json'))['clocks'][0]['period_ns'])")
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module cortona_hdrc_tb -Mdir "$out/bench" -o sim "$copy/tests/models/asap7_seq_cells.v" \
       "$copy"/rtl/macros/*.sv "${files[@]/#/$copy/}" "$copy/tb/cortona_hdrc_tb.sv" \
       > "$out/bench.log" 2>&1; then
    tail -20 "$out/bench.log"
    echo "MEND FAULT: the bench does not build"
    exit 1
fi

# Runs of the bench that hold one of the cases
mapfile -t runs < <(python3 - "$copy/design.json" "$@" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
cases = set(sys.argv[2:])
found = set()
for args in design["bench"]["plusargs"]:
    names = {word.split("=", 1)[1] for word in args.split() if word.startswith(("+test=", "+then="))}
    if names & cases:
        found |= names & cases
        print(args)
for name in sorted(cases - found):
    print(f"MEND FAULT: no bench run holds case {name}", file=sys.stderr)
sys.exit(1 if cases - found else 0)
EOF
)

# Each run must fail in one of the cases, after any case before it passed
missed=0
for args in "${runs[@]}"; do
    log="$out/$(echo "$args" | tr -c 'a-z0-9_\n' '_').log"
    "$out/bench/sim" $args +cases="$copy/tests/cases" +period_ns="$period" > "$log" 2>&1 || true
    if verdict=$(awk -v names="$*" '
          BEGIN { count = split(names, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 }
          /^test [^ ]+: [0-9]+ script steps/ { name = $2; sub(":", "", name); started = name in wanted }
          /BENCH FAIL/ && !failed { failed = 1; caught = started; print }
          END { exit !(failed && caught) }' "$log"); then
        echo "MEND FAULT: $args failed: $verdict"
    else
        echo "MEND FAULT: $args did not fail in its resync case"
        grep -m3 "BENCH" "$log" || true
        missed=1
    fi
done

# Four-state check of the copy
if "$copy/tests/reset_x/run.sh" . "$PWD/$out/reset_x" > "$out/reset_x.log" 2>&1; then
    echo "MEND FAULT: the four-state check passed"
    missed=1
elif verdict=$(grep -m1 "RESET X FAIL" "$out/reset_x.log"); then
    echo "MEND FAULT: four-state check failed: $verdict"
else
    tail -5 "$out/reset_x.log"
    echo "MEND FAULT: the four-state check did not run"
    missed=1
fi

if [ "$missed" -ne 0 ]; then
    echo "MEND FAULT MISSED"
    exit 1
fi
echo "MEND FAULT CAUGHT"

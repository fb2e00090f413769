#!/usr/bin/env bash
# Strict antenna check of a GDS
set -u -o pipefail

project_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
pdk_root=${PDK_ROOT:-/opt/pdk}
deck_dir=$pdk_root/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
started=$SECONDS

say() {
  echo "strict_antenna: $*"
}

fail() {
  say "error: $*"
  echo "STRICT ANTENNA FAIL"
  exit 1
}

usage="usage: scripts/strict_antenna.sh GDS TOPCELL [--out DIR] [--threads N] [--allowance RATIO] [--timeout SECONDS]"
positional=()
out=$project_dir/build/strict_antenna
threads=1
allowance=220
timeout_seconds=10800
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2:?--out needs a value}; shift 2 ;;
    --threads) threads=${2:?--threads needs a value}; shift 2 ;;
    --allowance) allowance=${2:?--allowance needs a value}; shift 2 ;;
    --timeout) timeout_seconds=${2:?--timeout needs a value}; shift 2 ;;
    --*) echo "$usage" >&2; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
if [ ${#positional[@]} -ne 2 ]; then
  echo "$usage" >&2
  exit 2
fi
gds=$(realpath -m "${positional[0]}")
top_cell=${positional[1]}

# Check the inputs and tools
[ -f "$gds" ] || fail "GDS not found: $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's antenna deck is not in $deck_dir"
command -v klayout >/dev/null || fail "klayout is not on the PATH"
command -v python3 >/dev/null || fail "python3 is not on the PATH"
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
deck=$out/strict_antenna.drc
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$deck" "$report" "$log" "$out/summary.txt"

# Build the strict copy of the kit's deck. A diode then counts for a gate
# only on the layers that join it, layer by layer, not because a higher
# metal joins it later, and no net passes on the diode rule's 20000 limit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  "$deck_dir/antenna.drc" >"$deck" || fail "cannot write $deck"

# Refuse a kit deck that the edits no longer match
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$deck" || fail "the kit's antenna deck has changed: '$edit' is missing from $deck"
done
say "deck $deck"
say "GDS $gds, top cell $top_cell, $threads thread(s)"

# Run the deck, echoing its rule steps
timeout "$timeout_seconds" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd threads="$threads" -rd run_mode=deep 2>&1 |
  tee "$log" | grep --line-buffered -E "Executing|ERROR|Error|error" | sed -u 's/^/strict_antenna: klayout: /'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "klayout did not finish within $timeout_seconds s; see $log"
[ "$status" -eq 0 ] || fail "klayout stopped with status $status; see $log"
grep -q "Executing rule Ant.i" "$log" || fail "klayout did not reach the last rule; see $log"
[ -s "$report" ] || fail "klayout wrote no report $report"
say "klayout finished in $((SECONDS - started)) s"

# Read the worst metal ratio and every category's markers from the report
python3 - "$report" "$allowance" "$top_cell" "$out/summary.txt" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

report, allowance, top_cell, summary_file = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
limit = 200.0
root = tree.parse(report).getroot()
if root.findtext("top-cell") != top_cell:
    sys.exit(f"strict_antenna: error: the report's top cell is {root.findtext('top-cell')!r}, not {top_cell!r}")
categories = [category.findtext("name") for category in root.iter("category")]
if "Ant.b_TopMetal2" not in categories or "Ant.i" not in categories:
    sys.exit("strict_antenna: error: the report lacks the categories Ant.b_TopMetal2 and Ant.i")

# Collect the markers of each category, and each gate's worst metal ratio
counts = {name: 0 for name in categories}
gates = {}
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    multiplicity = int(item.findtext("multiplicity") or 1)
    counts[category] = counts.get(category, 0) + multiplicity
    if not category.startswith("Ant.b_"):
        continue
    values = [value.text or "" for value in item.iter("value")]
    shapes = [text for text in values if text.startswith("polygon:")]
    ratios = [float(match.group(1)) for text in values
              for match in [re.match(r"\[#(?:m1_ratio|sum_m1_\w+)\] float: (\S+)$", text)] if match]
    if len(shapes) != 1 or not ratios:
        sys.exit(f"strict_antenna: error: cannot read a marker of {category}: {values[:3]}")
    key = (item.findtext("cell"), shapes[0])
    worst, copies = gates.get(key, (0.0, multiplicity))
    gates[key] = (max(worst, max(ratios)), max(copies, multiplicity))

# Judge the metal ratio against the allowance, and every other rule at its limit
over_limit = sum(copies for ratio, copies in gates.values() if ratio >= limit)
over_allowance = sum(copies for ratio, copies in gates.values() if ratio > allowance)
others = {name: count for name, count in counts.items() if count and not name.startswith("Ant.b_")}
worst = max((ratio for ratio, copies in gates.values()), default=None)
lines = [f"{name:18s} {count}" for name, count in counts.items() if count]
lines.append(f"gates with a metal ratio of {limit:.0f} or more: {over_limit}")
lines.append(f"gates over the allowance of {allowance:.0f}: {over_allowance}")
lines.append("worst metal ratio: " + (f"{worst:.1f}" if worst is not None else f"below {limit:.0f} (no marker)"))
worst_gates = sorted(gates.items(), key=lambda entry: -entry[1][0])[:10]
for (cell, shape), (ratio, copies) in worst_gates:
    lines.append(f"  {ratio:8.1f}  {cell}  {shape[len('polygon: '):]}")
verdict = "STRICT ANTENNA PASS" if over_allowance == 0 and not others else "STRICT ANTENNA FAIL"
for name, count in others.items():
    lines.append(f"miss: {count} markers of {name}")
if over_allowance:
    lines.append(f"miss: {over_allowance} gates over a metal ratio of {allowance:.0f}")
lines.append(verdict)
with open(summary_file, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict.endswith("PASS") else 1)
EOF
status=$?
say "$((SECONDS - started)) s in all"
if [ "$status" -eq 0 ]; then
  exit 0
fi
grep -q "STRICT ANTENNA FAIL" "$out/summary.txt" 2>/dev/null || echo "STRICT ANTENNA FAIL"
exit 1

#!/bin/bash
# Strict antenna check of a level's GDS

cd "$(dirname "$0")/../.."

level=${1:-hakone_corr}
gds=${2:-build/$level/final.gds}
out=build/antenna/$level
limit=200
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The kit's antenna deck counts a gate as protected when any diffusion joins
# its net, even one that only a higher metal reaches, and sign-off cannot see
# the nets that end inside a hardened block's abstract. This copy counts only
# antenna diodes, so every gate on a net that crosses into a tile is judged by
# its own ratio.
if [ ! -f "$gds" ]; then
  echo "antenna: FAIL, no GDS at $gds"
  exit 1
fi
if [ ! -f "$deck_dir/antenna.drc" ]; then
  echo "antenna: FAIL, no antenna deck in $deck_dir"
  exit 1
fi
mkdir -p $out
# The deck takes the report's path from the layout's folder, so both are absolute.
out=$(cd $out && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
echo "antenna: writing the strict deck to $out/strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    $deck_dir/antenna.drc > $out/strict.drc
if cmp -s $deck_dir/antenna.drc $out/strict.drc; then
  echo "antenna: FAIL, the kit's deck did not take the edits"
  exit 1
fi

# about 25 minutes on the top
echo "antenna: checking $gds, log in $out/antenna.log"
if ! klayout -b -r $out/strict.drc -rd input=$gds -rd topcell=$level -rd report=$out/antenna.lyrdb > $out/antenna.log 2>&1; then
  echo "antenna: FAIL, KLayout stopped, see $out/antenna.log"
  exit 1
fi

# one line per gate, with its largest cumulative ratio
python3 - $out/antenna.lyrdb $limit <<'PYTHON'
import re
import sys

report, limit = sys.argv[1], float(sys.argv[2])
try:
    text = open(report).read()
except OSError as error:
    print(f"antenna: FAIL, cannot read {report}: {error}")
    sys.exit(1)
if "<report-database>" not in text:
    print(f"antenna: FAIL, {report} is not a report database")
    sys.exit(1)
gates = {}
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    values = re.findall(r"<value>(.*?)</value>", item)
    corner = re.search(r"\(([-\d.]+),([-\d.]+)", values[0])
    ratios = [float(value.split(":")[-1]) for value in values[1:] if "float" in value]
    if corner is None or not ratios:
        print(f"antenna: FAIL, unread item in {report}")
        sys.exit(1)
    place = (round(float(corner.group(1)), 1), round(float(corner.group(2)), 1))
    gates[place] = max(gates.get(place, 0.0), max(ratios))
over = sorted(gates.items(), key=lambda entry: -entry[1])
for (x, y), ratio in over:
    print(f"antenna: gate at x {x:8.1f} y {y:8.1f} um, ratio {ratio:6.1f}")
if over:
    print(f"antenna: FAIL, {len(over)} gate polygons over the ratio of {limit:.0f}")
    sys.exit(1)
print("antenna: PASS, no gate over the ratio limit")
PYTHON

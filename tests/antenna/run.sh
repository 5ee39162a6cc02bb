#!/bin/bash
# Antenna check of a level's GDS, macros included, under the strict reading
#
# The kit's antenna deck forms each net through all metal layers before it
# asks whether a diode or driver is joined, so a gate whose driver is joined
# only through a higher metal passes there. This check runs the deck with
# each layer's ratio counted only while no diffusion is joined through that
# layer and those below, and fails on any marker of any of the deck's rules.
# The deck is read where the kit keeps it; the changed copy is written under
# the output folder at run time.

cd "$(dirname "$0")/../.."
level=hakone_corr
gds=""
odb=""
out=""
threads=4

usage() {
  cat <<USAGE
usage: tests/antenna/run.sh [options]
  --level NAME   top cell of the GDS (default $level)
  --gds FILE     default build/LEVEL/final.gds
  --odb FILE     database to name the cells at the markers (default build/LEVEL/final.odb)
  --out DIR      default build/antenna/LEVEL
  --threads N    default $threads
USAGE
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift ;;
    --gds) gds=$2; shift ;;
    --odb) odb=$2; shift ;;
    --out) out=$2; shift ;;
    --threads) threads=$2; shift ;;
    *) usage ;;
  esac
  shift
done
gds=${gds:-build/$level/final.gds}
odb=${odb:-build/$level/final.odb}
out=$(realpath -m "${out:-build/antenna/$level}")

fail() {
  echo "ANTENNA FAIL $*"
  exit 1
}

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for tool in klayout python3 sed; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -s $decks/antenna.drc ] || fail "missing $decks/antenna.drc"
[ -s "$gds" ] || fail "missing $gds"

rm -rf $out
mkdir -p $out

# The deck's diode flag is set from the whole net, so it is cleared, and each
# layer's ratio is taken as zero where a diffusion of more than 0.16 um2 is
# joined through that layer and the ones below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    $decks/antenna.drc > $out/strict.drc
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" $out/strict.drc || fail "the kit's deck no longer has the lines that this check changes ($pattern)"
done
if grep -qF 'area(d) > 0.16 ? 1 : 0' $out/strict.drc; then
  fail "the deck's whole-net diode flag is still set"
fi

echo "antenna: $gds, top cell $level, log in $out/klayout.log"
start=$SECONDS
if ! timeout 7200 klayout -b -r $out/strict.drc -rd input=$gds -rd topcell=$level \
    -rd report=$out/antenna.lyrdb -rd threads=$threads -rd run_mode=deep > $out/klayout.log 2>&1; then
  tail -n 5 $out/klayout.log
  fail "klayout stopped"
fi
echo "antenna: deck took $((SECONDS - start)) s"
[ -s $out/antenna.lyrdb ] || fail "no report in $out/antenna.lyrdb"

python3 tests/antenna/markers.py $out/antenna.lyrdb > $out/markers.txt || fail "the report could not be read"
rules=$(grep -c '^rule ' $out/markers.txt)
markers=$(grep -c '^marker ' $out/markers.txt)
[ "$rules" -gt 0 ] || fail "no rule in $out/antenna.lyrdb"
echo "antenna: $rules rules read, $markers markers"
awk '/^rule / && $3 > 0 {print "antenna: " $2 " " $3 " markers"}' $out/markers.txt

# name the cells at the markers
if [ "$markers" -gt 0 ] && [ -s "$odb" ]; then
  ANTENNA_ODB=$odb ANTENNA_MARKERS=$out/markers.txt \
    openroad -exit -no_init -no_splash -threads 1 tests/antenna/locate.tcl > $out/locate.log 2>&1 ||
    { tail -n 5 $out/locate.log; fail "the cells at the markers could not be named"; }
  grep '^at ' $out/locate.log | head -n 40
fi

if [ "$markers" -gt 0 ]; then
  fail "$markers markers in $out/antenna.lyrdb"
fi
echo "ANTENNA PASS $level: no marker of any antenna rule"

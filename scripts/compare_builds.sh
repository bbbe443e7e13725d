#!/usr/bin/env bash
# Stage-by-stage comparison of two build folders
#   scripts/compare_builds.sh BUILD_A BUILD_B [LEVEL ...]
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: scripts/compare_builds.sh BUILD_A BUILD_B [lrx_link] [lrx_top]" >&2
  exit 2
fi
first=$1
second=$2
shift 2
levels=("$@")
[[ ${#levels[@]} -eq 0 ]] && levels=(lrx_link lrx_top)
work=${COMPARE_DIR:-$(mktemp -d)}
mkdir -p "$work"

declare -A stages
stages[lrx_link]="floorplan pins taps pdn scan gplace scan_stitch place spares cts groute route eco"
stages[lrx_top]="floorplan macros pins pdn taps place scan_stitch scan_place spares cts cts_hold groute groute_hold route eco_lag eco_first eco"

same=0
access=0
differ=0
missing=0

# Write a database out as DEF, and again without its pin access points
write_views() {
  local odb=$1 out=$2
  echo "read_db $odb
write_def $out.def
foreach access_point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy \$access_point
}
write_db $out.bare.odb" > "$work/write_views.tcl"
  openroad -exit -no_init -no_splash "$work/write_views.tcl" > "$out.log" 2>&1
}

# Compare one pair of files. The SPEF's date line is left out, and GDS files
# are compared cell by cell, since their headers hold the time. Databases that
# differ are compared again without the routers' pin access points, whose
# bytes follow the order of the router's threads, and as DEF to show where.
# The final databases carry no access points, so they must be equal.
compare() {
  local name=$1 a=$2 b=$3 kind=$4
  if [[ ! -f $a || ! -f $b ]]; then
    echo "compare: $name missing ($( [[ -f $a ]] || echo "$a " )$( [[ -f $b ]] || echo "$b" ))"
    missing=$((missing + 1))
    return
  fi
  if [[ $kind == spef ]]; then
    if cmp -s <(grep -v '^\*DATE' "$a") <(grep -v '^\*DATE' "$b"); then
      echo "compare: $name same"
      same=$((same + 1))
      return
    fi
  elif [[ $kind == gds ]]; then
    if "${PYTHON_EXE:-python3}" -c '
import sys
import klayout.db as db
first, second = db.Layout(), db.Layout()
first.read(sys.argv[1])
second.read(sys.argv[2])
sys.exit(0 if db.LayoutDiff().compare(first, second, 0) else 1)' "$a" "$b"; then
      echo "compare: $name same in every cell and shape"
      same=$((same + 1))
    else
      echo "compare: $name differs"
      differ=$((differ + 1))
    fi
    return
  elif cmp -s "$a" "$b"; then
    echo "compare: $name same"
    same=$((same + 1))
    return
  fi
  local left=$a right=$b
  if [[ $kind == odb* ]]; then
    left=$work/${name//\//_}.a
    right=$work/${name//\//_}.b
    if ! write_views "$a" "$left" || ! write_views "$b" "$right"; then
      echo "compare: $name differs, and its views could not be written (logs in $work)"
      differ=$((differ + 1))
      return
    fi
    if [[ $kind == odb ]] && cmp -s "$left.bare.odb" "$right.bare.odb"; then
      echo "compare: $name differs only in its pin access points"
      access=$((access + 1))
      return
    fi
    left=$left.def
    right=$right.def
  fi
  differ=$((differ + 1))
  local lines
  lines=$(diff "$left" "$right" | grep -c '^[<>]')
  echo "compare: $name differs, $lines lines of $(basename "$left") differ; first of them:"
  diff "$left" "$right" | grep '^[<>]' | head -6 | sed 's/^/    /'
}

for level in "${levels[@]}"; do
  if [[ -z ${stages[$level]:-} ]]; then
    echo "compare: no level $level" >&2
    exit 2
  fi
  echo "compare: $level, $first against $second"
  for stage in ${stages[$level]}; do
    compare "$level/$stage" "$first/$level/$stage/$stage.odb" "$second/$level/$stage/$stage.odb" odb
  done
  compare "$level/final/6_final.odb" "$first/$level/final/6_final.odb" "$second/$level/final/6_final.odb" odb_final
  compare "$level/final/6_final.v" "$first/$level/final/6_final.v" "$second/$level/final/6_final.v" text
  compare "$level/final/6_final.def" "$first/$level/final/6_final.def" "$second/$level/final/6_final.def" text
  compare "$level/final/6_final.spef" "$first/$level/final/6_final.spef" "$second/$level/final/6_final.spef" spef
  compare "$level/final/6_final.gds" "$first/$level/final/6_final.gds" "$second/$level/final/6_final.gds" gds
done

echo "compare: $same same, $access differ only in pin access points, $differ differ, $missing missing"
if [[ $differ -ne 0 || $missing -ne 0 || $same -eq 0 ]]; then
  echo "compare: FAIL"
  exit 1
fi
echo "compare: PASS"

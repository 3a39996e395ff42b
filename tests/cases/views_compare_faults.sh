#!/usr/bin/env bash
# ============================================================================
# views_compare_faults.sh    Views comparison on planted faults
# ============================================================================
#
# Usage: tests/cases/views_compare_faults.sh BASE_VIEWS NEW_VIEWS

set -u

base=$(realpath "$1")
new=$(realpath "$2")
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# Copy of the new views with one file replaced
fault() {
  local name=$1 file=$2
  mkdir "$work/$name"
  for view in "$new"/*; do
    [[ $(basename "$view") == "$file" ]] || ln -s "$view" "$work/$name/"
  done
}

expect_fail() {
  local name=$1 pattern=$2 log=$work/$1.log
  if python3 scripts/views_compare.py "$base" "$work/$name" > "$log" 2>&1; then
    echo "FAIL $name: the comparison passed"
    status=1
  elif ! grep -q "^FAIL .*$pattern" "$log"; then
    echo "FAIL $name: no line 'FAIL ... $pattern'"
    tail -3 "$log"
    status=1
  else
    echo "ok   $name"
    grep "^FAIL " "$log" | sed 's/^/       /'
  fi
}

# The views as built
if python3 scripts/views_compare.py "$base" "$new" > "$work/as_built.log" 2>&1; then
  echo "ok   as_built"
else
  echo "FAIL as_built: the views as built do not compare"
  grep "^FAIL " "$work/as_built.log"
  status=1
fi

# ha_req_valid moved two tracks east
fault pin_moved bis.lef
awk '/^ *PIN ha_req_valid$/ { inside = 1 }
     inside && $1 == "RECT" { $2 += 0.192; $4 += 0.192 }
     /^ *END ha_req_valid$/ { inside = 0 }
     { print }' "$new/bis.lef" > "$work/pin_moved/bis.lef"
expect_fail pin_moved "LEF pin ha_req_valid shapes differ"

# Die one row taller
fault outline bis.lef
sed -E 's/SIZE ([0-9.]+) BY ([0-9.]+) ;/SIZE \1 BY 96.12 ;/' "$new/bis.lef" > "$work/outline/bis.lef"
expect_fail outline "LEF SIZE"

# Setup arc of ha_rel_valid removed at SS
fault arc_removed bis_SS.lib
awk '/pin\("/ { inside = /pin\("ha_rel_valid"\)/ }
     inside && !done && /timing\(\) \{/ { held = ""; depth = 0; holding = 1 }
     holding {
       held = held $0 "\n"
       depth += gsub(/\{/, "{") - gsub(/\}/, "}")
       if (depth == 0) {
         holding = 0
         if (held ~ /setup_rising/) done = 1; else printf "%s", held
       }
       next
     }
     { print }' "$new/bis_SS.lib" > "$work/arc_removed/bis_SS.lib"
expect_fail arc_removed "SS arc clk -> ha_rel_valid setup_rising is missing"

# FF model cut short
fault truncated bis_FF.lib
head -c 400000 "$new/bis_FF.lib" > "$work/truncated/bis_FF.lib"
expect_fail truncated "bis_FF.lib not read"

# FF arrivals missing
fault arrival_missing bis_FF_arrival.txt
expect_fail arrival_missing "bis_FF_arrival.txt is missing"

exit $status

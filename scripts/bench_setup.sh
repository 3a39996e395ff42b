# ============================================================================
# bench_setup.sh    Bench sources and runs from design.json, sourced
# ============================================================================

passed=0
failed=0

fail() {
  echo "FAIL $1: $2"
  failed=$((failed + 1))
}

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

# bench_setup WORK [FILE...]: reads DESIGN_FILE, design.json by default,
# empties WORK, sets rtl_files, bench_files,
# bench_top and period_ns, writes the plusargs of each run, one per line, to
# WORK/runs, and checks that every source and SIM_RTL are there
bench_setup() {
  local work=$1 file missing=""
  shift
  rm -rf "$work"
  mkdir -p "$work"
  if ! WORK=$work python3 - > "$work/design.env" <<'PYTHON'
import json, os, shlex
design = json.load(open(os.environ.get("DESIGN_FILE", "design.json")))
bench = design["bench"]
print("rtl_files=" + shlex.quote(" ".join(design["files"])))
print("bench_files=" + shlex.quote(" ".join(bench["files"])))
print("bench_top=" + shlex.quote(bench["top"]))
print("period_ns=" + shlex.quote(str(design["clocks"][0]["period_ns"])))
with open(os.environ["WORK"] + "/runs", "w") as runs:
    runs.write("\n".join(bench["plusargs"]) + "\n")
PYTHON
  then
    fail design.json "not readable"
    finish
  fi
  . "$work/design.env"

  for file in $rtl_files $bench_files "$@"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    fail sources "missing$missing"
    finish
  fi
  if [ -z "${SIM_RTL:-}" ]; then
    fail simulator "no simulator command (SIM_RTL)"
    finish
  fi
}

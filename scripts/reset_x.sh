#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
work=$root/build/reset_x
run_seconds=600

fail() {
  echo "reset_x: $*" >&2
  echo "reset_x: FAIL" >&2
  exit 1
}

# OPTIONS
# A replacement takes the place of the RTL file of the same name in design.json.
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs a file"
      replacements+=("$(realpath "$2")")
      shift 2
      ;;
    *)
      fail "unknown argument $1 (usage: scripts/reset_x.sh [--replace FILE]...)"
      ;;
  esac
done

# SOURCES
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read the file list of design.json"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no files"

sources=()
used=()
for file in "${rtl_files[@]}"; do
  source=$root/$file
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      source=$replacement
      used+=("$replacement")
      echo "reset_x: $file replaced by $replacement"
    fi
  done
  sources+=("$source")
done
[ ${#used[@]} -eq ${#replacements[@]} ] || fail "a replacement matches no file of design.json"

# The bench comes first so that its timescale also covers the RTL, and the kit's
# cell models come last for the same reason.
sources=("$root/tb/reset_x_tb.sv" "${sources[@]}" "$root/tb/fakeram_256x64.sv" "$cell_models")
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done

# BUILD
mkdir -p "$work"
rm -f "$work/reset_x.vvp"
if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -40 >&2
  fail "iverilog failed, log in $work/compile.log"
fi

# RUNS
status=0
for level in 1 0; do
  log=$work/out_ready_$level.log
  timeout "$run_seconds" vvp -n "$work/reset_x.vvp" "+out_ready=$level" > "$log" 2>&1 || true
  cat "$log"
  if ! grep -qx "PASS" "$log"; then
    echo "reset_x: no PASS line with out_ready $level, log in $log" >&2
    status=1
  fi
done

if [ $status -ne 0 ]; then
  fail "at least one run failed"
fi
echo "reset_x: PASS"

#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/reset_x
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_source=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
compile_seconds=300
run_seconds=600

usage() {
  cat <<EOF
Usage: scripts/reset_x.sh [--replace rtl/FILE=COPY]... [+PLUSARG]...

Simulates the RTL in Icarus from an unknown state, applies the three resets
for 200 ns with the clocks running and the inputs idle, and fails if a
control output is X or Z afterwards.

  --replace rtl/FILE=COPY   simulate COPY in place of rtl/FILE
  +early_release=NAME       release the core, link or reg reset before its
                            clock's first edge
  +run_ns=N                 check for N ns after reset (default 8000)
EOF
}

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

# Read the arguments
declare -A replace=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    -h|--help)
      usage
      exit 0
      ;;
    --replace)
      [ $# -ge 2 ] || fail "--replace needs rtl/FILE=COPY"
      original=${2%%=*}
      copy=${2#*=}
      [ -f "$copy" ] || fail "$copy does not exist"
      replace[$original]=$(cd "$(dirname "$copy")" && pwd)/$(basename "$copy")
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      usage
      fail "unknown argument $1"
      ;;
  esac
done

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$icg_source" ] || fail "$icg_source does not exist"
mkdir -p "$work" || fail "cannot create $work"

# Collect the sources
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "cannot read the file list from design.json"
sources=()
for file in $rtl_files; do
  if [ -n "${replace[$file]:-}" ]; then
    echo "reset_x: using ${replace[$file]} for $file"
    sources+=("${replace[$file]}")
    unset "replace[$file]"
  else
    sources+=("$root/$file")
  fi
done
for file in "${!replace[@]}"; do
  fail "$file is not in design.json"
done
for file in "${sources[@]}" "$root"/tb/macros/*.v "$root/scripts/reset_x_tb.sv"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# Take the clock gate cell and its latch primitive from the kit's model
awk '/^`timescale/ && !scale { print; scale = 1 }
     /^primitive altos_latch / && !latch { copy = 1; latch = 1 }
     /^module ICGx1_ASAP7_75t_R / { copy = 1 }
     copy { print }
     /^(endprimitive|endmodule)/ { copy = 0 }' "$icg_source" > "$work/icg_cell.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$work/icg_cell.v" || fail "no ICGx1_ASAP7_75t_R model in $icg_source"

# Compile
echo "reset_x: compiling ${#sources[@]} RTL files with Icarus"
timeout $compile_seconds iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  "${sources[@]}" "$root"/tb/macros/*.v "$work/icg_cell.v" "$root/scripts/reset_x_tb.sv" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep ': error' "$work/compile.log" | sort -u | head -40
  [ $status -eq 124 ] && fail "compile timed out after $compile_seconds s"
  fail "Icarus could not compile the RTL (exit $status), see $work/compile.log"
fi

# Simulate
echo "reset_x: simulating"
timeout $run_seconds vvp -n "$work/reset_x.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $run_seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status"
grep -q -E '^(ERROR|FATAL)' "$work/run.log" && fail "the simulation reported an error"
grep -q 'reset_x: FAIL' "$work/run.log" && exit 1
grep -q '^reset_x: PASS' "$work/run.log" || fail "no PASS line in $work/run.log"
exit 0

#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
netlist_seconds=300
compile_seconds=300
run_seconds=600
start=$(date +%s)

usage() {
  cat <<EOF
Usage: scripts/scan_shift.sh [--log FLOW_LOG] [--seed N] DESIGN.odb|NETLIST.v

Writes the gate-level netlist of DESIGN.odb, shifts a random pattern through
all 32 scan chains at 100 MHz in Icarus, and checks that each scan_out returns
its scan_in, true or inverted, after exactly the number of flops that scan
insertion reported for that chain, and no more than 600.

  --log FLOW_LOG   flow log with the 'scan: chain' lines (default: the
                   3_1_place_gp_skip_io.log of the database's flow variant)
  --seed N         pattern seed (default 1)
EOF
}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - start ))
}

# Read the arguments
design=""
flow_log=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    -h|--help)
      usage
      exit 0
      ;;
    --log)
      [ $# -ge 2 ] || fail "--log needs a file"
      flow_log=$2
      shift 2
      ;;
    --seed)
      [ $# -ge 2 ] || fail "--seed needs a number"
      seed=$2
      shift 2
      ;;
    -*)
      usage
      fail "unknown option $1"
      ;;
    *)
      [ -z "$design" ] || fail "give one design, not $design and $1"
      design=$1
      shift
      ;;
  esac
done
[ -n "$design" ] || { usage; fail "no design given"; }
[ -f "$design" ] || fail "$design does not exist"
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
case $design in
  *.odb|*.v) ;;
  *) fail "$design is neither a database (.odb) nor a netlist (.v)" ;;
esac

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -d "$cell_models" ] || fail "$cell_models does not exist"

# Name the work folder after the flow variant and stage
stem=$(basename "${design%.*}")
variant=""
if [[ $design =~ /results/asap7/conn_sched/([^/]+)/[^/]+$ ]]; then
  variant=${BASH_REMATCH[1]}
fi
work=$root/build/scan/${variant:+$variant/}$stem
mkdir -p "$work" || fail "cannot create $work"
echo "scan_shift: $design"
echo "scan_shift: work folder $work"

# Read the chain lengths that scan insertion printed
if [ -z "$flow_log" ]; then
  [ -n "$variant" ] || fail "cannot find the flow log for $design, give it with --log"
  flow_log=${design%/results/*}/logs/asap7/conn_sched/$variant/3_1_place_gp_skip_io.log
fi
[ -f "$flow_log" ] || fail "flow log $flow_log does not exist"
plusargs=()
chains=0
while read -r chain length; do
  plusargs+=("+length_$chain=$length")
  chains=$((chains + 1))
done < <(awk '/^scan: chain +[0-9]+ / { length_of[$3] = $5 } END { for (chain in length_of) print chain, length_of[chain] }' "$flow_log" | sort -n)
[ $chains -eq 32 ] || fail "$flow_log reports $chains chains, not 32"
echo "scan_shift: flow lengths from $flow_log"

# Write the netlist without power pins
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  netlist=$work/$stem.v
  echo "scan_shift: writing $netlist"
  SCAN_DB=$design SCAN_NETLIST=$netlist timeout $netlist_seconds \
    openroad -no_init -no_splash -exit "$root/scripts/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -q '^\[ERROR' "$work/write_netlist.log"; then
    tail -20 "$work/write_netlist.log"
    [ $status -eq 124 ] && fail "openroad timed out after $netlist_seconds s"
    fail "openroad could not write the netlist (exit $status)"
  fi
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
else
  netlist=$design
fi

# Build the cell library from the kit's models for every threshold voltage
# Delay every flop output by 50 ps so that a clock tree of zero-delay buffers cannot race the shift data.
cells=$work/asap7_cells.v
: > "$cells"
for model in "$cell_models"/asap7sc7p5t_*.v; do
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/buf (\(QN\|Q\), \(int_fwire_IQN\?\));/buf #0.05 (\1, \2);/' "$model" >> "$cells" \
      || fail "cannot read $model"
  done
done
grep -q '^module SDFHx1_ASAP7_75t_L ' "$cells" || fail "no SDFHx1 model in $cell_models"
grep -q 'buf #0.05 (QN' "$cells" || fail "could not delay the flop outputs in $cells"

# Compile
echo "scan_shift: compiling with Icarus ($(elapsed) s)"
timeout $compile_seconds iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/scripts/scan_shift_tb.sv" "$netlist" "$root"/tb/macros/*.v "$cells" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -40
  [ $status -eq 124 ] && fail "compile timed out after $compile_seconds s"
  fail "Icarus could not compile the netlist (exit $status), see $work/compile.log"
fi

# Shift
echo "scan_shift: simulating ($(elapsed) s)"
timeout $run_seconds vvp -n "$work/scan_shift.vvp" "+seed=$seed" "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $run_seconds s"
[ $status -ne 0 ] && fail "vvp exited with $status"
grep -q -E '^(ERROR|FATAL)' "$work/run.log" && fail "the simulation reported an error"
grep -q 'scan_shift: FAIL' "$work/run.log" && { echo "scan_shift: failed after $(elapsed) s"; exit 1; }
grep -q '^scan_shift: PASS' "$work/run.log" || fail "no PASS line in $work/run.log"

# Check that the chains hold every scan flop
on_chains=$(sed -n 's/^scan_shift: PASS 32 chains, lengths//p' "$work/run.log" | tr ' ' '\n' | awk '{ total += $1 } END { print total + 0 }')
in_netlist=$(grep -c -E '^ *SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist")
[ "$on_chains" -eq "$in_netlist" ] || fail "the chains hold $on_chains flops, the netlist has $in_netlist scan flops"
echo "scan_shift: the chains hold all $in_netlist scan flops"
echo "scan_shift: done in $(elapsed) s"
exit 0

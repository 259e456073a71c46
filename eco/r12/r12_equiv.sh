#!/usr/bin/env bash
# Register correspondence of two netlists

# Usage: scripts/r12_equiv.sh OLD.v NEW.v OUTPUT
# Writes to OUTPUT the registers of the old netlist whose next state the new netlist
# does not provably keep, by Yosys equivalence induction with registers matched by name.
# The clock gate is modelled as its clock input, so clock enables are not compared here.

set -euo pipefail
old=$1
new=$2
output=$3
root=$(cd "$(dirname "$0")/.." && pwd)
libs=$root/build/platform/asap7/lib/NLDM
work=$(dirname "$output")
mkdir -p "$work"

# Read the cells with their functions
cells=""
for vt in LVT RVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
               INVBUF_${vt}_TT_nldm_220122.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    cells="$cells $libs/asap7sc7p5t_$group"
  done
done
# Model each memory's read data as a free signal, matched by its net name
cat > "$work/models.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
module fakeram7_2048x39 (output [38:0] rd_out, input [10:0] addr_in, input we_in, input [38:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [38:0] macro_read_data;
  assign rd_out = macro_read_data;
endmodule
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [31:0] macro_read_data;
  assign rd_out = macro_read_data;
endmodule
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [63:0] macro_read_data;
  assign rd_out = macro_read_data;
endmodule
module fakeregfile_128x64 (output [63:0] rdata_out, input [6:0] raddr_in, input ren_in, input rclk, input [63:0] wdata_in,
                           input [63:0] wmask_in, input [6:0] waddr_in, input wen_in, input wclk);
  (* anyseq *) wire [63:0] macro_read_data;
  assign rdata_out = macro_read_data;
endmodule
MODEL
read_cells="read_liberty -ignore_miss_func -overwrite $cells; read_verilog -formal -overwrite $work/models.v"

# Hide every net name but the ports, register states and memory outputs, which are matched
cat > "$work/equiv.ys" <<SCRIPT
$read_cells
read_verilog $old
hierarchy -top conn_sched
setattr -mod -unset keep_hierarchy
flatten
rename -hide w:* x:* %d w:*.IQ %d w:*.IQN %d w:*.macro_read_data %d
rename conn_sched gold
design -stash gold
$read_cells
read_verilog $new
hierarchy -top conn_sched
setattr -mod -unset keep_hierarchy
flatten
rename -hide w:* x:* %d w:*.IQ %d w:*.IQN %d w:*.macro_read_data %d
rename conn_sched gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
SCRIPT
echo "r12_equiv: proving register correspondence of $(basename "$old") and $(basename "$new")"
yosys -q -s "$work/equiv.ys" -l "$work/equiv.log" > /dev/null || { tail -5 "$work/equiv.log"; echo "r12_equiv: FAIL yosys stopped"; exit 1; }
grep -a -q 'unproven \$equiv cells' "$work/equiv.log" || grep -a -q 'Equivalence successfully proven' "$work/equiv.log" \
  || { echo "r12_equiv: FAIL no equiv_status result in $work/equiv.log"; exit 1; }

# List the registers behind the unproven signals
grep -a 'Unproven \$equiv' "$work/equiv.log" | sed -E 's/.*: \\(.*)_gold( \[[0-9]+\])? \\.*/\1/' \
  | grep -E '\.IQN?$' | sed -E 's/\.IQN?$//' | sort -u > "$output"
# Fail on a list that the log does not bear out
unproven=$(grep -a -o 'Found a total of [0-9]* unproven' "$work/equiv.log" | grep -o '[0-9]*' || true)
[ -n "$unproven" ] || grep -a -q 'Equivalence successfully proven' "$work/equiv.log" \
  || { rm -f "$output"; echo "r12_equiv: FAIL no unproven count in $work/equiv.log"; exit 1; }
if [ "${unproven:-0}" -gt 0 ] && [ ! -s "$output" ]; then
  rm -f "$output"
  echo "r12_equiv: FAIL $unproven signals unproven but no register listed"
  exit 1
fi
echo "r12_equiv: $(wc -l < "$output") registers with a changed next state, listed in $output"

#!/usr/bin/env bash
# =============================================================================
# survivor_mutant.sh: one surviving mutant planted in a source copy
# =============================================================================

# Usage: survivor_mutant.sh NUMBER SOURCE COPY, with NUMBER one of 0, 10, 20,
# 107 or none. Each change is matched on its line number and its text, so a
# source that has moved leaves the copy unchanged and the script fails.
set -euo pipefail

number=$1
source=$2
copy=$3

test -d "$source/rtl" || { echo "MUTANT FAIL: $source/rtl is missing"; exit 1; }
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$source/." "$copy/"

# Mutants of the sign-off's draw
changed_lines=1
case $number in
  none)
    changed_lines=0
    ;;
  0)
    # sample_broadcast.sv:69, spine_valid is never reset
    file=rtl/sample_broadcast.sv
    changed_lines=2
    sed -i -e '69s/^  always_ff @(posedge clk or negedge rst_n) begin$/  always_ff @(posedge clk) begin/' \
           -e "70s/^    if (!rst_n) begin\$/    if (1'b0) begin/" "$copy/$file"
    ;;
  10)
    # mem_bist.sv:162, bit 16 of the sched_bank0 compare stuck at 0
    file=rtl/mem_bist.sv
    sed -i "162s/(|(sched_rdata\[0\]  ^ {32{expect_value}}));\$/(|((sched_rdata[0] ^ {32{expect_value}}) \& ~32'h0001_0000));/" \
      "$copy/$file"
    ;;
  20)
    # sram_bypass.sv:45 in u_meas_bank1.u_a_bypass, read data bit 28 of the
    # bypass inverted at the test-mode mux. The wrapper is shared by both
    # measurement banks, so the bit is inverted at bank 1's read data in the
    # core instead, which is the same function.
    file=rtl/brubru_core.sv
    changed_lines=2
    sed -i -e '334s/^  logic \[63:0\] meas_rdata  \[2\];$/  logic [63:0] meas_rdata  [2]; logic [63:0] meas_bank1_rdata; assign meas_rdata[1] = meas_bank1_rdata ^ (64'"'"'(test_mode) << 28);/' \
           -e '645s/^    \.a_rdata       (meas_rdata\[1\]),$/    .a_rdata       (meas_bank1_rdata),/' "$copy/$file"
    ;;
  107)
    # ring_port.sv:203, accept inverted as the load condition of command_data
    # alone
    file=rtl/ring_port.sv
    sed -i '206s/^      command_data  <= segment\[31:0\];$/    end if (!accept) begin command_data <= segment[31:0];/' \
      "$copy/$file"
    ;;
  *)
    echo "MUTANT FAIL: no mutant $number in this script"
    exit 1
    ;;
esac

# The copy must differ from the source in exactly the planted lines.
differing=$(diff -r "$source" "$copy" | grep -c '^>' || true)
if [ "$differing" -ne "$changed_lines" ]; then
  echo "MUTANT FAIL: mutant $number changed $differing lines of the copy, expected $changed_lines"
  exit 1
fi
if [ "$changed_lines" -gt 0 ]; then
  echo "mutant $number planted in $copy/$file:"
  diff "$source/$file" "$copy/$file" | grep '^>' || true
else
  echo "unmutated copy in $copy"
fi

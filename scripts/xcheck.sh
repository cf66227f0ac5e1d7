#!/usr/bin/env bash
# ============================================================================
# xcheck.sh: four-state reset check of wam_top in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# ---------------------------------------------------------------- flatten the RTL
# Icarus can't elaborate every SystemVerilog form of the RTL, so Yosys writes a
# flat Verilog copy of it first. Macros and the clock gate stay as cells.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/wam_top.json'))['files']))")
{
  for macro in fakeram7_64x28 fakeram7_64x21 fakeram7_64x256 fakeram7_256x32; do
    echo "read_liberty -lib $kit/lib/NLDM/$macro.lib"
  done
  echo "read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  echo "read_slang --ignore-assertions --top wam_top $rtl"
  echo "hierarchy -top wam_top"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  echo "write_verilog -noattr $out/wam_top_flat.v"
} > "$out/flatten.ys"
yosys -q -l "$out/flatten.log" -s "$out/flatten.ys"

# ---------------------------------------------------------------- simulate
iverilog -g2012 -o "$out/xcheck.vvp" -s wam_xcheck_tb \
  tests/xcheck/wam_xcheck_tb.sv "$out/wam_top_flat.v" sram/*.sv \
  "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2> "$out/compile.log" || {
  cat "$out/compile.log"
  exit 1
}

vvp -n "$out/xcheck.vvp" > "$out/run.log"
tail -n 3 "$out/run.log"
grep -q "^XCHECK PASS$" "$out/run.log"

# ---------------------------------------------------------------- self test
# Without a reset the same check must fail.
vvp -n "$out/xcheck.vvp" +skip_reset > "$out/run_skip_reset.log"
if ! grep -q "^XCHECK FAIL" "$out/run_skip_reset.log"; then
  echo "xcheck: the check passed without a reset"
  exit 1
fi
echo "xcheck: control outputs known after reset; the check fails without one"

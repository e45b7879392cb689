#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${XCHECK_DIR:-build/xcheck}
log=$work/xcheck.log

for tool in yosys iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "XCHECK FAIL: PDK_ROOT is not set"
  exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
)
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
bench=tb/twe_xcheck_tb.sv

for file in "${models[@]}" "${libraries[@]}" "${rtl[@]}" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing $file"
    exit 1
  fi
done

mkdir -p "$work"

# Icarus does not take every SystemVerilog form of the RTL, so the RTL is elaborated by Yosys
# into plain Verilog first; processes stay as always blocks, so unknown values still propagate.
TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib ${libraries[*]}
  read_slang --top twe_chip ${rtl[*]}
  hierarchy -top twe_chip
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $work/twe_chip_rtl.v" > /dev/null 2>&1 || {
  tail -20 "$work/yosys.log"
  echo "XCHECK FAIL: yosys did not read the RTL"
  exit 1
}

iverilog -g2012 -DFUNCTIONAL -s twe_xcheck_tb -o "$work/xcheck.vvp" "${models[@]}" "$work/twe_chip_rtl.v" "$bench" > "$log" 2>&1 || {
  cat "$log"
  echo "XCHECK FAIL: iverilog did not build the design"
  exit 1
}
timeout 600 vvp -n "$work/xcheck.vvp" >> "$log" 2>&1 || true
grep "^XCHECK" "$log" || true

if grep -q "^XCHECK PASS" "$log" && ! grep -q "^XCHECK \(FAIL\|ERROR\)" "$log"; then
  exit 0
fi
echo "XCHECK FAIL: see $log"
exit 1

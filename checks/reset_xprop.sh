#!/usr/bin/env bash
# usage: checks/reset_xprop.sh [NETLIST | --rtl [DIR]]
# SIM_RUN is the four-state simulator command that takes the bench's top and then its sources.
# DUT_TOP names the top module (aquarius_duc, or aquarius_duc4 for the four-channel derivative).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work_root=${CHECK_DIR:-$root/build/checks}
dut_top=${DUT_TOP:-aquarius_duc}

fail() {
  echo "FAIL $*"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "simulator: SIM_RUN is not set, so nothing was simulated"

if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=${2:-$root/rtl}
  label="rtl ($rtl_dir, $dut_top)"
  work=$work_root/reset_xprop_rtl
  ls "$rtl_dir"/*.sv > /dev/null 2>&1 || fail "inputs: no RTL in $rtl_dir"
  rtl_dir=$(realpath "$rtl_dir")
  rm -rf "$work"
  mkdir -p "$work"
  {
    ls "$rtl_dir"/*.sv
    echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  } > "$work/design.f"
else
  netlist=${1:-$root/build/synth/$dut_top.v}
  label="$(basename "$netlist") ($dut_top)"
  work=$work_root/reset_xprop
  [ -f "$netlist" ] || fail "inputs: $netlist is missing"
  netlist=$(realpath "$netlist")
  grep -q "^module $dut_top\b" "$netlist" || fail "inputs: $netlist has no module $dut_top"
  rm -rf "$work"
  mkdir -p "$work"
  "$root/checks/kit_cells.sh" "$work/cells" || exit 1
  cp "$work/cells/cells.f" "$work/design.f"
  echo "$netlist" >> "$work/design.f"
fi

cat "$work/design.f" - > "$work/files.f" <<EOF
+define+DUT_TOP=$dut_top
$root/tb/models/fakeram7_128x64.sv
$root/tb/models/fakeram_256x128.sv
$root/checks/reset_xprop_tb.sv
EOF

$SIM_RUN reset_xprop_tb -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log"
passed=$(grep -c '^PASS ' "$work/sim.log")
done_line=$(grep -c '^reset xprop: done$' "$work/sim.log")
if [ "$status" -ne 0 ] || [ "$passed" -ne 4 ] || [ "$done_line" -ne 1 ]; then
  grep -v -E '^(PASS|FAIL) |^reset xprop:' "$work/sim.log" | tail -n 5
  echo "FAIL reset xprop: $label, simulator exit $status, $passed of 4 outputs passed, log $work/sim.log"
  exit 1
fi
echo "PASS reset xprop: $label, 4 outputs, log $work/sim.log"

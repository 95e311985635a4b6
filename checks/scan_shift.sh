#!/usr/bin/env bash
# usage: checks/scan_shift.sh [NETLIST [CHAINS]]
# SIM_RUN is the four-state simulator command that takes the bench's top and then its sources.
# DUT_TOP names the netlist's top module (aquarius_duc, or aquarius_duc4 for the four-channel derivative).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
pnr_dir=${PNR_DIR:-$root/build/pnr}
if [ -n "${1:-}" ]; then
  netlist=$1
elif [ -f "$pnr_dir/final.v" ]; then
  netlist=$pnr_dir/final.v
else
  netlist=$pnr_dir/place.v
fi
chains=${2:-$pnr_dir/scan_chains.txt}
work=${CHECK_DIR:-$root/build/checks}/scan_shift
dut_top=${DUT_TOP:-aquarius_duc}

fail() {
  echo "FAIL $*"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "simulator: SIM_RUN is not set, so nothing was simulated"
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "inputs: $file is missing"
done
grep -q "^module $dut_top\b" "$netlist" || fail "inputs: $netlist has no module $dut_top"
netlist=$(realpath "$netlist")
rm -rf "$work"
mkdir -p "$work"

# chain file against the netlist
awk -v work="$work" '
  FNR == NR {
    if ($0 ~ /^#/ || NF == 0) next
    if (NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/) { bad = bad " line " FNR; next }
    listed[$3] = 1
    count[$1]++
    if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1
    entries++
    next
  }
  $1 ~ /^SDFH/ {
    current = $2
    sub(/^\\/, "", current)
    flops++
    flop[current] = 1
  }
  current != "" && match($0, /\.SI\([^)]*\)/) {
    scan_input[current] = substr($0, RSTART + 4, RLENGTH - 5)
  }
  current != "" && /\);/ { current = "" }
  END {
    chains = 0
    for (chain in count) chains++
    gaps = ""
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in count) || count[chain] != length_of[chain]) gaps = gaps " " chain
      printf "+length%d=%d\n", chain, length_of[chain] > work "/lengths.f"
    }
    found = 0
    for (name in listed) if (name in flop) found++; else if (absent++ < 3) absent_names = absent_names " " name
    if (bad != "") { printf "FAIL chain file: unreadable%s\n", bad; exit 2 }
    if (chains != 12) { printf "FAIL chain file: %d chains, not 12\n", chains; exit 2 }
    if (gaps != "") { printf "FAIL chain file: positions missing or doubled in chain%s\n", gaps; exit 2 }
    if (found != entries) {
      printf "FAIL chain file: %d of %d listed flops are not scan flops of the netlist:%s\n", entries - found, entries,
        absent_names
      exit 2
    }
    printf "PASS chain file: %d flops in %d chains, each a scan flop of the netlist\n", entries, chains

    # every scan flop belongs on a chain, and one that only shares the scan input of a member is never observed
    for (name in listed) member_input[scan_input[name]] = 1
    off = 0
    mirrored = 0
    for (name in flop) {
      if (name in listed) continue
      off++
      if (scan_input[name] in member_input) mirrored++
      if (off <= 3) off_names = off_names " " name
    }
    if (off > 0) {
      printf "FAIL scan coverage: %d of %d scan flops are on no chain, %d of them share the scan input of a chain " \
        "member:%s\n", off, flops, mirrored, off_names
      exit 1
    }
    printf "PASS scan coverage: all %d scan flops of the netlist are on a chain\n", flops
  }' "$chains" "$netlist"
coverage=$?
[ "$coverage" -le 1 ] || exit 1

"$root/checks/kit_cells.sh" "$work/cells" || exit 1

cat "$work/cells/cells.f" - > "$work/files.f" <<EOF
+define+DUT_TOP=$dut_top
$root/tb/models/fakeram7_128x64.sv
$root/tb/models/fakeram_256x128.sv
$netlist
$root/checks/scan_shift_tb.sv
EOF

# shift
$SIM_RUN scan_shift_tb -f "$work/files.f" -f "$work/lengths.f" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) chain' "$work/sim.log"
passed=$(grep -c '^PASS chain' "$work/sim.log")
summary=$(grep -c '^scan shift: 12 chains, [0-9]* cycles, 0 failed$' "$work/sim.log")
if [ "$status" -ne 0 ] || [ "$passed" -ne 12 ] || [ "$summary" -ne 1 ]; then
  grep -v -E '^(PASS|FAIL) chain|^scan shift:' "$work/sim.log" | tail -n 5
  echo "FAIL scan shift: simulator exit $status, $passed of 12 chains passed, log $work/sim.log"
  exit 1
fi
echo "PASS scan shift: $(basename "$netlist"), 12 chains, top $dut_top, log $work/sim.log"
exit "$coverage"

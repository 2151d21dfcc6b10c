#!/usr/bin/env bash
# Scan shift simulation

set -u

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root" || fail "cannot enter $root"
level=${1:-jam_top}
work=${SCAN_OUT:-build/own_checks/scan_shift_$level}
export TMPDIR=${TMPDIR:-/tmp}

# Check the tools and the kit
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_AO_*.v "$kit"/asap7sc7p5t_INVBUF_*.v "$kit"/asap7sc7p5t_OA_*.v "$kit"/asap7sc7p5t_SIMPLE_*.v "$kit"/empty.v)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "no ASAP7 cell model $model"
done

# Final netlist of a level: NETLIST_<level>, else under OWN_DIR_<level>, else the sign-off run's, else the flow's
netlist_of() {
  local name="NETLIST_$1"
  local dir="OWN_DIR_$1"
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
  elif [ -n "${!dir:-}" ]; then
    echo "${!dir}/layout/final.v"
  elif [ -f "build/signoff/$1.full/layout/final.v" ]; then
    echo "build/signoff/$1.full/layout/final.v"
  else
    echo "build/$1/final.v"
  fi
}

# Chain order that the flow wrote: CHAINS_<level>, else beside the views under OWN_DIR_<level>
chains_of() {
  local name="CHAINS_$1"
  local dir="OWN_DIR_$1"
  if [ -n "${!name:-}" ]; then
    echo "${!name}"
  elif [ -n "${!dir:-}" ]; then
    echo "${!dir}/scan_chains.txt"
  else
    echo "build/$1/reports/scan_chains.txt"
  fi
}

# Levels, submodules first, with each chain file's instance and port offset
case $level in
  jam_slice | jam_match)
    levels=("$level")
    chain_args=(--chains "$(chains_of "$level")::0")
    ;;
  jam_top)
    levels=(jam_slice jam_match jam_top)
    chain_args=()
    for slice in 0 1 2 3; do
      chain_args+=(--chains "$(chains_of jam_slice):u_slice$slice:$((8 * slice))")
    done
    chain_args+=(--chains "$(chains_of jam_match):u_match:32" --chains "$(chains_of jam_top)::0")
    ;;
  *)
    fail "unknown level $level (jam_slice, jam_match or jam_top)"
    ;;
esac
netlist_args=()
for part in "${levels[@]}"; do
  netlist=$(netlist_of "$part")
  [ -s "$netlist" ] || fail "no final netlist for $part at $netlist"
  chains=$(chains_of "$part")
  [ -s "$chains" ] || fail "no chain file for $part at $chains"
  echo "scan_shift: $part netlist $netlist, chains $chains"
  netlist_args+=(--netlist "$netlist")
done

# Reduce the netlists to their shift logic and write the bench's tables
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
model_args=(--models tests/scan_shift/jam_scan_cells.v)
for model in "${kit_models[@]}" rtl/macros/*.v; do
  model_args+=(--models "$model")
done
python3 tests/scan_shift/scan_setup.py --top "$level" "${netlist_args[@]}" "${model_args[@]}" \
  "${chain_args[@]}" --out "$work" || fail "bench setup failed"

# Compile, with the own sequential models ahead of the kit's combinational ones
libraries=()
for model in "${kit_models[@]}" rtl/macros/*.v; do
  libraries+=(-l "$model")
done
echo "scan_shift: compiling"
iverilog -g2012 -I "$work" -s jam_scan_shift_tb -o "$work/scan_shift.vvp" tests/scan_shift/jam_scan_shift_tb.v \
  tests/scan_shift/jam_scan_cells.v "$work/shift_netlist.v" "${libraries[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ "$status" -eq 0 ] || fail "iverilog exited with $status"

echo "scan_shift: simulating"
timeout 3600 vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with $status"

# Name the flops that were read out of order
grep "^SCAN_ORDER_MISS" "$work/sim.log" | awk 'NR == FNR {name[$1] = $2; next} {print "scan_shift: probe " $3 + 0 " is " name[$3 + 0]}' \
  "$work/probe_names.txt" - | sort -u | head -n 10
grep -q "^SCAN_SHIFT FAIL" "$work/sim.log" && exit 1
grep -q "^SCAN_SHIFT PASS" "$work/sim.log" || fail "the simulation gave no verdict"
exit 0

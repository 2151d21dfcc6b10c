#!/usr/bin/env bash
# Slice numbers tied at the top

set -u

fail() {
  echo "STATIC_INPUTS FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || fail "cannot enter $root"
design=${STATIC_DESIGN:-designs/jam_top.json}
out=${STATIC_OUT:-build/own_checks/static_inputs}
command -v yosys >/dev/null || fail "yosys not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$design" ] || fail "$design is missing"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# Elaborate the top from its RTL list, keeping the hierarchy, with the SRAM models and the clock
# gate cell as black boxes
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
echo "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule" > "$out/cells.v"
macros=""
for model in rtl/macros/*.v; do
  macros="$macros read_verilog -sv -lib $model;"
done
echo "static_inputs: elaborating jam_top from $design, log in $out/yosys.log"
timeout 900 yosys -q -l "$out/yosys.log" \
  -p "read_verilog -lib $out/cells.v; $macros read_slang -D SYNTHESIS --keep-hierarchy --top jam_top $files; hierarchy -top jam_top; write_json $out/jam_top.json" \
  > /dev/null 2>&1 || fail "yosys failed, see $out/yosys.log"
[ -s "$out/jam_top.json" ] || fail "no netlist written"

# Every slice instance takes a constant slice number equal to its index
python3 - "$out/jam_top.json" <<'EOF' || exit 1
import json
import sys

netlist = json.load(open(sys.argv[1]))
top = netlist["modules"].get("jam_top")
if top is None:
    print("STATIC_INPUTS FAIL: no module jam_top in the netlist")
    sys.exit(1)
failures = 0
for index in range(4):
    name = "u_slice%d" % index
    cell = top["cells"].get(name)
    if cell is None:
        print("STATIC_INPUTS FAIL: no instance %s" % name)
        sys.exit(1)
    bits = cell["connections"].get("slice_id")
    if bits is None or len(bits) != 2:
        print("STATIC_INPUTS FAIL: %s has no two-bit slice_id connection" % name)
        sys.exit(1)
    expected = ["1" if index >> bit & 1 else "0" for bit in range(2)]
    constant = all(bit in ("0", "1") for bit in bits)
    print("static_inputs: %s slice_id %s, expected %s" % (name, bits, expected))
    if not constant or bits != expected:
        failures += 1
if failures:
    print("STATIC_INPUTS FAIL: %d slice instances without their constant slice number" % failures)
    sys.exit(1)
print("STATIC_INPUTS PASS: slice_id is tied to 0, 1, 2 and 3 at u_slice0 to u_slice3")
EOF

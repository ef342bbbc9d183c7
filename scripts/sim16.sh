#!/bin/sh
# runs the bench's workload and frames runs with the distortion engine at 16 pixels a cycle
set -eu
out=${1:-build/sim16}
mkdir -p "$out"

# the width is a package constant, so a copy of the package carries the other value
sed 's/localparam int SATD_PIXELS = 32;/localparam int SATD_PIXELS = 16;/' rtl/quailfinch_pkg.sv > "$out/quailfinch_pkg.sv"
grep -q 'SATD_PIXELS = 16;' "$out/quailfinch_pkg.sv"

rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("quailfinch_pkg.sv")))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --timescale 1ns/1ps \
  --top-module quailfinch_md_tb -Mdir "$out/obj" -o sim "$out/quailfinch_pkg.sv" $rtl $bench > "$out/build.log" 2>&1

status=0
for run in "+test=workload +seed=1" "+test=frames +seed=3" "+test=backpressure +seed=2"; do
  name=$(echo "$run" | sed 's/[+ ]/_/g')
  # shellcheck disable=SC2086
  "$out/obj/sim" $run +period_ns=0.645 > "$out/$name.log" 2>&1 || true
  grep '^FIGURE' "$out/$name.log" || true
  # the simulator appends its own report after the bench's verdict
  if grep -qx 'BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    echo "sim16 $run: PASS"
  else
    echo "sim16 $run: FAIL (see $out/$name.log)"
    status=1
  fi
done
exit $status

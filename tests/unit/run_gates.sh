#!/bin/sh
# SRAM clock gates on the bench's runs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build}/sram_gates
cd "$root"
mkdir -p "$work/bad"

fail() {
  echo "run_gates: $1"
  echo "run_gates: FAIL"
  exit 1
}

# Run every bench run with a probe on each macro clock pin
echo "run_gates: every bench run, each enabled SRAM port must see its clock edge"
python3 scripts/sram_gates.py --all --work "$work/rtl" || fail "a run failed"

# Cut the engine's reads from the soft-symbol store's port-1 clock enable
bad=$work/bad/wakerobin_eq.sv
sed 's/^\(  assign soft_store_port1_clock_enable = \).*;/\1regenerator_read_enable;/' rtl/wakerobin_eq.sv > "$bad"
if [ "$(diff rtl/wakerobin_eq.sv "$bad" | grep -c '^>')" -ne 1 ]; then
  fail "the bad case does not apply to rtl/wakerobin_eq.sv"
fi
echo "run_gates: the workload with u_soft_store's port-1 gate on the regenerator's reads only ($bad) must fail"
if python3 scripts/sram_gates.py --work "$work/bad" --replace "$bad" > "$work/bad.log" 2>&1; then
  fail "the bad case passed, see $work/bad.log"
fi
grep -m3 "GATE MISS" "$work/bad.log" | sed 's/^ */  /'
if ! grep -q "GATE MISS u_soft_store port 1 " "$work/bad.log"; then
  fail "the bad case failed, but not on u_soft_store's port 1, see $work/bad.log"
fi
if grep "GATE MISS" "$work/bad.log" | grep -qv "GATE MISS u_soft_store port 1 "; then
  fail "the bad case also failed on a port that it does not change, see $work/bad.log"
fi
echo "run_gates: the bad case fails as it must"
echo "run_gates: PASS"

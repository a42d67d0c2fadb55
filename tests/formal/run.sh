#!/bin/sh
# Equivalence proofs of RTL changes that no output shows
set -u
cd "$(dirname "$0")/../.."

build=build/formal
abc_seconds=${ABC_SECONDS:-300}
mkdir -p $build

passed=0
failed=0

# Turn the top in $build/NAME.ys into an AIG whose one output is the failure
# flag, and prove it never rises from a start of zeros. Every input is free,
# resets included. Prints equal when the flag never rises, else differs.
solve() {
  name=$1
  cat >> $build/$name.ys <<SCRIPT
flatten
setundef -zero -init
async2sync
dffunmap
techmap
opt -fast
dffunmap
techmap
aigmap
setundef -zero
opt_clean
write_aiger -zinit $build/$name.aig
SCRIPT
  if ! yosys -q -l $build/$name.yosys.log $build/$name.ys > /dev/null 2>&1; then
    echo "  yosys stopped, see $build/$name.yosys.log"
    result=error
    return
  fi
  timeout $abc_seconds yosys-abc -c "read_aiger $build/$name.aig; print_stats; dprove -T $abc_seconds" \
    > $build/$name.abc.log 2>&1
  grep -i 'i/o\|equivalent\|asserted\|UNDECIDED' $build/$name.abc.log | sed 's/^/  /'
  if grep -q 'Networks are equivalent' $build/$name.abc.log; then
    result=equal
  # dprove prints NOT EQUIVALENT in capitals when a later engine finds the trace
  elif grep -qi 'Networks are not equivalent' $build/$name.abc.log; then
    result=differs
  else
    result=undecided
  fi
}

verdict() {
  if [ "$result" = "$2" ]; then
    echo "PASS $1: $result"
    passed=$((passed + 1))
  else
    echo "FAIL $1: $result, expected $2"
    failed=$((failed + 1))
  fi
}

# prove NAME TOP FILES EXPECTED
# Compares TOP with TOP_variant at every output. EXPECTED is equal or differs.
prove() {
  echo "== $1: $2 against $2_variant, expected $4"
  cat > $build/$1.ys <<SCRIPT
read_slang $(echo $3)
proc
memory
opt_clean
miter -equiv -flatten -ignore_gold_x $2 $2_variant miter
hierarchy -top miter
SCRIPT
  solve $1
  verdict $1 $4
}

# check NAME TOP FILES EXPECTED
# Proves that the output bad of TOP never rises. EXPECTED is holds or fails.
check() {
  echo "== $1: bad of $2 never rises, expected $4"
  cat > $build/$1.ys <<SCRIPT
read_slang $(echo $3)
proc
memory
opt_clean
hierarchy -top $2
SCRIPT
  solve $1
  case $result in
    equal) result=holds ;;
    differs) result=fails ;;
  esac
  verdict $1 $4
}

# A changed copy of a module, with the clock gate modelled as a register enable
variant() {
  python3 tests/formal/variants.py variant "$1" $build
}

# A wrapper around the module, or around its changed copy with suffix _variant
wrap() {
  python3 tests/formal/variants.py wrap "$@" $build
}

# chip input: window_open needs no reset
chip_in=$(variant chip_in_gold)
prove chip_in_window_open wr_chip_in "$chip_in $(variant chip_in_window_open)" equal
prove chip_in_open_unframed wr_chip_in "$chip_in $(variant chip_in_open_unframed)" differs

# soft mapper: beat may also be cleared in DISCARD
mapper="rtl/wr_tanh_rom.sv $(variant soft_mapper_gold) $(wrap tests/formal/soft_mapper_env.sv wr_soft_mapper)
  $(wrap tests/formal/soft_mapper_env.sv wr_soft_mapper _variant)"
prove soft_mapper_beat_discard wr_soft_mapper_env "$mapper $(variant soft_mapper_beat_discard)" equal
prove soft_mapper_beat_head wr_soft_mapper_env "$mapper $(variant soft_mapper_beat_head)" differs

# engine: a job ends only after the engine has taken it since the reset
check issue_jobs wr_fft_issue_jobs "rtl/wr_fft_operation.sv rtl/wr_fft_address.sv rtl/wr_fft_issue.sv
  $(wrap tests/formal/issue_jobs.sv wr_fft_issue)" holds
check issue_accept_busy wr_fft_issue_jobs_variant "rtl/wr_fft_operation.sv rtl/wr_fft_address.sv
  $(variant issue_accept_busy) $(wrap tests/formal/issue_jobs.sv wr_fft_issue _variant)" fails

# sequencer: running_taps needs no reset with such an engine, and needs one without it
sequencer="rtl/wr_cancel_start.sv rtl/wr_sequencer.sv $(wrap tests/formal/sequencer_env.sv wr_sequencer)
  $(wrap tests/formal/sequencer_env.sv wr_sequencer _variant)"
prove sequencer_running_taps wr_sequencer_env "$sequencer $(variant sequencer_running_taps)" equal
prove sequencer_running_any wr_sequencer_env "$sequencer $(variant sequencer_running_any)" differs
prove sequencer_running_taps_free wr_sequencer "rtl/wr_cancel_start.sv rtl/wr_sequencer.sv $(variant sequencer_running_taps)" differs

total=$((passed + failed))
echo "$passed of $total proofs as expected"
[ "$failed" -eq 0 ]

#!/bin/sh
# Revision-B issue unit abort proof
set -u
cd "$(dirname "$0")/../.."

build=build/revb/issue_abort
status=0

# Check the tools
if ! command -v sby > /dev/null 2>&1; then
  echo "issue_abort: sby not found"
  exit 1
fi
mkdir -p $build

# Apply the patch to a copy of the frozen RTL
echo "issue_abort: make revb-rtl"
if ! make --no-print-directory revb-rtl > $build/patch.log 2>&1; then
  cat $build/patch.log
  echo "issue_abort: the patch does not apply"
  exit 1
fi

# Run one sby task in its own folder, within 15 minutes; leaves its verdict in result
run_task() {
  echo "issue_abort: sby task $1 in $build/$1"
  rm -rf $build/$1
  timeout 900 sby -f -d $build/$1 tests/eco/issue_abort.sby $1 > $build/$1.log 2>&1
  code=$?
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $build/$1.log | tail -1)
  grep 'summary:' $build/$1.log | sed 's/.*summary: */  /'
  if [ $code -eq 124 ]; then
    echo "  timed out after 900 s"
    result=timeout
  elif [ -z "$result" ]; then
    echo "  no result line in $build/$1.log"
    result=none
  fi
}

# The proof must close by k-induction
run_task proof
if [ "$result" = PASS ] && grep -q 'successful proof by k-induction' $build/proof.log; then
  echo "PASS proof: abort is low at job_done and symbols_consumed"
else
  echo "FAIL proof: $result, see $build/proof.log"
  status=1
fi

# Read the soft symbols without waiting for the regenerator; the proof must not pass
mkdir -p $build/ungated_rtl
sed 's/) & regenerated_ready);$/));/' build/revb/rtl/wr_fft_issue.sv > $build/ungated_rtl/wr_fft_issue.sv
if [ "$(diff build/revb/rtl/wr_fft_issue.sv $build/ungated_rtl/wr_fft_issue.sv | grep -c '^>')" != 1 ]; then
  echo "FAIL the ungated copy of wr_fft_issue.sv does not differ in one line"
  status=1
else
  run_task ungated
  if [ "$result" = FAIL ] || [ "$result" = UNKNOWN ]; then
    echo "PASS ungated: the proof does not close without the regenerator's done ($result)"
  else
    echo "FAIL ungated: $result, expected the proof to fail, see $build/ungated.log"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "issue_abort: all checks passed"
else
  echo "issue_abort: some checks failed"
fi
exit $status

# Activity of a failed run

# The bench's verdict decides whether the activity can be trusted, so a run
# that ends in BENCH FAIL must stop the report.
set channel [open $bench_log]
set text [read $channel]
close $channel
set bench_log [file join [file dirname $report_path] workload.log]
set channel [open $bench_log w]
puts -nonewline $channel [string map {"BENCH PASS" "BENCH FAIL 1 outputs differ"} $text]
close $channel

# Handed-over SDC that still needs the helper

set views(_func.sdc) "source /opt/signoff/sdc.tcl\n$views(_func.sdc)"

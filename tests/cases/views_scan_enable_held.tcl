# Handed-over shift constraints that hold the scan enable at 1

set views(_shift.sdc) "$views(_shift.sdc)\nset_case_analysis 1 \[get_ports {scan_en}\]\n"

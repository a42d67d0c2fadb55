# Activity file missing

# A workload run that wrote nothing must stop the report.
set saif_path [file rootname $saif_path]_missing.saif

read_db $::env(FLOW_CHECK_DB)
drt::check_drc -output_file $::env(FLOW_CHECK_REPORT)

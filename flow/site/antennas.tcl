# ANTENNAS
# The flow's repair after global routing works to the kit's ratios exactly, and detailed routes
# run longer than their guides. A second pass with diodes for 30% under the ratios leaves fewer
# faults to the repair after detailed routing, which must reroute every net it touches.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# The flow wrote the guides before this hook: the diodes' nets need theirs.
write_guides $::env(RESULTS_DIR)/route.guide

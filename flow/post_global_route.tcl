# DRIVERS AND TIMING
# Slew, load and wire length are repaired again with a margin for detailed routing, which lengthens some
# nets, then setup and hold. Each repair is legalized and its nets routed again incrementally, as the
# stock stage does: repair_timing inside an incremental routing session overflowed the router (GRT-0228).
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 400 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Global-route parasitics read the long search nets about 0.2 ns better than extraction does (run 6:
# -0.035 ns here, -0.243 ns at sign-off on the same paths), so setup is repaired here with a wider margin.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
repair_timing_helper
source [file dirname [info script]]/rebuffer_chains.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_margins.rpt
estimate_parasitics -global_routing

# ANTENNAS
# Diodes are added against the global routes with a margin of 20% on the ratio, then joined to the supplies.
repair_antennas -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file dirname [info script]]/slack.tcl

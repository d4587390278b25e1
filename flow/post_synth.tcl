# Flow constraints

# Free scan_en for the flow, so that the shift paths are timed and repaired
# for hold along with the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

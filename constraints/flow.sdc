# ============================================================================
# flow.sdc : layout constraints, functional mode with scan left free
# ============================================================================

source constraints/func.sdc

# Mode
# Layout times shift and capture paths in one session, so that the scan
# paths between neighbouring flops get hold repair as well.
unset_case_analysis [get_ports scan_en]
# scan_en is held in functional mode and changes only between shift and
# capture, with the clocks stopped, so it keeps its hold checks alone.
set_false_path -setup -from [get_ports scan_en]

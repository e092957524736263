# Shift constraints with the scan enable held at 1 again, which flat timing must refuse

source flow/constraints/zcal_top_shift.sdc

# Hold the scan enable, so that no path starts at it
set_case_analysis 1 [get_ports scan_en]

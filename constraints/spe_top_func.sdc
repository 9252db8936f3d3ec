# spe_top in functional mode

# Scan enable is held low outside the tester's shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/spe_top.sdc

# spe_top in functional mode

# scan_en is free here, so its 410 ps budget on clk and hclk is timed to every SE pin, clock
# gate test enable and partition scan_en pin, and the scan paths at the core clock as well.
# The die holds it at 0 in functional operation.
source constraints/spe_top.sdc

# Mantova-BRC layout flow constraints
set sdc_mode func
source constraints/mbrc_common.sdc

# Free scan_en after the common file held it at 0, so that the flow's repair
# also sees the shift paths and pads their hold
unset_case_analysis [get_ports scan_en]

# Mantova-BRC functional mode
set sdc_mode func
source constraints/mbrc_common.sdc

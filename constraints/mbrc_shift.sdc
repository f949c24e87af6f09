# Mantova-BRC scan shift mode
set sdc_mode shift
source constraints/mbrc_common.sdc

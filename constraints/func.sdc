# dptun_rx functional mode

set sdc_mode func
source constraints/common.sdc

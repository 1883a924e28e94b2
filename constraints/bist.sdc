# dptun_rx memory BIST mode

set sdc_mode bist
source constraints/common.sdc

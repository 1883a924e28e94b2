# dptun_rx implementation constraints

set sdc_mode flow
source constraints/common.sdc

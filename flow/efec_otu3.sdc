set efec_mode otu3
source flow/efec_common.sdc

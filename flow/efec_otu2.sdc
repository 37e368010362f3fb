set efec_mode otu2
source flow/efec_common.sdc

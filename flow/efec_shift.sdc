set efec_mode shift
source flow/efec_common.sdc

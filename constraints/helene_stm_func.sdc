set mode func
source constraints/helene_stm.sdc

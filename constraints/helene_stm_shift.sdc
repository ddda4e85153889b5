set mode shift
source constraints/helene_stm.sdc

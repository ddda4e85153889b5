set mode bist
source constraints/helene_stm.sdc

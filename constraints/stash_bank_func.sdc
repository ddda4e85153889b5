set mode func
source constraints/stash_bank.sdc

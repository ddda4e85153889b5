set mode bist
source constraints/stash_bank.sdc

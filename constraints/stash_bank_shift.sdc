set mode shift
source constraints/stash_bank.sdc

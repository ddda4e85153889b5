stash_bank_RTL = $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/bank/*.sv)
stash_bank_SDC = $(wildcard constraints/stash_bank*.sdc)


helene_stm_RTL = $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/bank/*.sv) $(wildcard $(RTL)/spine/*.sv)
helene_stm_SDC = $(wildcard constraints/helene_stm*.sdc)

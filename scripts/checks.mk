# OWN CHECKS
# The targets that the sign-off command does not measure. None builds the flow: each reads what the flow and
# sign-off left in the build and fails where an input is missing. CHECK_JOBS bounds the parallel sessions.
CHECK_JOBS ?= 2
CHECK_STAGE ?= final
CHECKS := four-state port-registers slvt-share clock-tree flat-timing partition-budget ir-sum idle-power scan-map scan-shift

.PHONY: own-checks own-checks-layout own-checks-signoff $(addprefix check-,$(CHECKS))

# The summed IR drop and idle power read the sign-off reports of both levels; the rest read the layouts.
SIGNOFF_CHECKS := ir-sum idle-power
own-checks: own-checks-layout own-checks-signoff
own-checks-layout: $(addprefix check-,$(filter-out $(SIGNOFF_CHECKS),$(CHECKS)))
own-checks-signoff: $(addprefix check-,$(SIGNOFF_CHECKS))

check-four-state:
	python3 scripts/four_state.py --out $(BUILD)/checks/four_state

# Every top port straight into or out of a register, on the top's synthesized netlist.
check-port-registers: | $(LIBRARY_FILES)
	sta -no_init -no_splash -exit scripts/port_registers.tcl

check-slvt-share:
	$(OPENROAD) -python -no_splash -exit scripts/slvt_share.py $(BUILD)/stash_bank/$(CHECK_STAGE).odb \
	  $(BUILD)/helene_stm/$(CHECK_STAGE).odb

check-clock-tree:
	python3 scripts/flat_sta.py clock_tree --jobs $(CHECK_JOBS) --out $(BUILD)/checks/clock_tree

check-flat-timing:
	python3 scripts/flat_sta.py flat_timing --jobs $(CHECK_JOBS) --out $(BUILD)/checks/flat_timing

check-partition-budget:
	python3 scripts/partition_budget.py --jobs $(CHECK_JOBS) --out $(BUILD)/checks/partition_budget \
	  --table runs/partition_budget.rst

check-ir-sum:
	python3 scripts/ir_sum.py

check-idle-power:
	python3 scripts/idle_power.py

check-scan-map:
	$(OPENROAD) -python -no_splash -exit scripts/scan_map.py --bank-db $(BUILD)/stash_bank/$(CHECK_STAGE).odb \
	  --top-db $(BUILD)/helene_stm/$(CHECK_STAGE).odb --out $(BUILD)/checks/scan_map --summary runs/scan_map.rst

# The shift simulation takes its lengths and polarities from the map traced on the same databases.
check-scan-shift: check-scan-map
	python3 scripts/scan_shift.py stash_bank --db $(BUILD)/stash_bank/$(CHECK_STAGE).odb \
	  --map $(BUILD)/checks/scan_map/stash_bank.json --out $(BUILD)/checks/scan
	python3 scripts/scan_shift.py helene_stm --db $(BUILD)/helene_stm/$(CHECK_STAGE).odb \
	  --bank-db $(BUILD)/stash_bank/$(CHECK_STAGE).odb --map $(BUILD)/checks/scan_map/helene_stm.json \
	  --out $(BUILD)/checks/scan

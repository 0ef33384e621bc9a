# DPD_E LOCKSTEP
# dpd_e's RTL takes D's place in the revision D lockstep against C's RTL,
# through a make of its own with the lockstep's variables. The kit list
# holds both capture SRAMs: C's side takes the 512x64, dpd_e's the 1024x64.
DPD_E_LOCKSTEP_DIR = build/dpd_e_lockstep
DPD_E_LOCKSTEP_RUNS = tb/dpd_d/runs.txt tb/dpd_e/runs.txt
DPD_E_LOCKSTEP_KIT = $(SIM_KIT) $(filter %/$(DPD_E_CAPTURE).v,$(DPD_E_SIM_KIT))

DPD_E_LOCKSTEP = $(MAKE) --no-print-directory LOCKSTEP_NAME=dpd_e LOCKSTEP_DIR=$(DPD_E_LOCKSTEP_DIR) \
	DPD_D_RTL=$(DPD_E_TREE)/rtl LOCKSTEP_D_TARGET=dpd-e-rtl LOCKSTEP_RUNS='$(DPD_E_LOCKSTEP_RUNS)' \
	LOCKSTEP_KIT='$(DPD_E_LOCKSTEP_KIT)' LOCKSTEP_PLANTED_PREFIX=tests/mutants/dpd_e_lockstep_

.PHONY: dpd-e-lockstep dpd-e-lockstep-planted

dpd-e-lockstep:
	@$(DPD_E_LOCKSTEP) dpd-d-lockstep

dpd-e-lockstep-planted:
	@$(DPD_E_LOCKSTEP) dpd-d-lockstep-planted

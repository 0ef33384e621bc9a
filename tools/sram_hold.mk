# SRAM PIN HOLD
# The lockstep runs of D, D1 and dpd_e in the four-state simulator, with the
# pin-hold assertions of tb/sram_hold.sv bound into every SRAM port of the
# design's side. C's side runs unchecked beside it. The trees are read as
# they are and never rebuilt here, so a missing tree fails.
SRAM_HOLD_DIR ?= build/sram_hold
SRAM_HOLD_CPUS ?= $(call cpu_range,12,2)
SRAM_HOLD_JOBS ?= 2
SRAM_HOLD_CHECK = tb/sram_hold.sv
SRAM_HOLD_C_FILES = $(SRAM_HOLD_DIR)/lockstep/rev_c/files.f
SRAM_HOLD_SIM = poppy sim -DFUNCTIONAL --threads 1 --build-threads 1 --top $(LOCKSTEP_TOP)
SRAM_HOLD_D_PORTS ?= 12
SRAM_HOLD_E_PORTS ?= 10
SRAM_HOLD_MUTANT = $(SRAM_HOLD_DIR)/mutant104

.PHONY: sram-hold-dpd_d sram-hold-dpd_d1 sram-hold-dpd_e sram-hold-mutant104

# RUNS
# $(1) folder, $(2) RTL folder, $(3) kit files, $(4) run lists. Each run
# leaves its log and its exit status.
define sram_hold_simulate
@test -f $(2)/dpd.f || { echo "$(2)/dpd.f is missing"; exit 1; }
@$(MAKE) --no-print-directory -o $(LOCKSTEP_C_RTL)/dpd.f LOCKSTEP_DIR=$(SRAM_HOLD_DIR)/lockstep $(SRAM_HOLD_C_FILES)
@rm -rf $(1)/logs $(1)/results.txt
@mkdir -p $(1)/logs
@sed 's|.*/|$(abspath $(2))/|' $(2)/dpd.f > $(1)/design.f
@printf '%s\n' $(3) > $(1)/kit.f
@sed '/^ *$$/d' $(4) > $(1)/runs.txt
@test -s $(1)/runs.txt || { echo "no runs in $(4)"; exit 1; }
@start=$$(date +%s); \
taskset -c $(SRAM_HOLD_CPUS) xargs -P $(SRAM_HOLD_JOBS) -I ARGS sh -c \
  'name=$$(echo "ARGS" | tr -d "+" | tr " =" ",="); \
   $(SRAM_HOLD_SIM) -f $(1)/kit.f -f $(1)/design.f -f $(abspath $(SRAM_HOLD_C_FILES)) \
     $(LOCKSTEP_TB) $(SRAM_HOLD_CHECK) ARGS > $(1)/logs/$$name.log 2>&1; \
   echo $$? > $(1)/logs/$$name.status' < $(1)/runs.txt; \
echo $$(( $$(date +%s) - start )) > $(1)/seconds
endef

# VERDICT OF EACH RUN
# $(1) folder, $(2) SRAM ports bound in the design. A run that reports fewer
# ports, misses its lockstep verdict or stops for another reason is FAIL,
# whatever the assertions said; one whose assertions fired is MOVED.
define sram_hold_verdicts
@while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); log=$(1)/logs/$$name.log; \
  status=$$(cat $(1)/logs/$$name.status 2>/dev/null || echo none); \
  ports=$$(grep -c '^SRAM HOLD .* idle edges checked' $$log || true); \
  moved=$$(grep -c 'SRAM PIN MOVED' $$log || true); \
  checked=$$(sed -n 's/^SRAM HOLD .*: \([0-9]*\) idle edges checked.*/\1/p' $$log | awk '{ n += $$1 } END { print n + 0 }'); \
  others=$$(grep -v 'SRAM PIN MOVED' $$log | grep -c -i -E '^(error|fatal)|LOCKSTEP (MISMATCH|FAIL)' || true); \
  if [ "$$ports" -ne $(2) ]; then echo "FAIL $$name: $$ports of $(2) SRAM ports reported ($$log)"; \
  elif ! grep -q '^LOCKSTEP PASS' $$log; then echo "FAIL $$name: no lockstep verdict ($$log)"; \
  elif [ "$$others" -gt 0 ]; then echo "FAIL $$name: $$others other errors ($$log)"; \
  elif [ "$$moved" -gt 0 ] && [ "$$status" = 1 ]; then echo "MOVED $$name: $$checked idle edges, $$(grep -m 1 'SRAM PIN MOVED' $$log | sed 's/.*SRAM PIN MOVED //')"; \
  elif [ "$$moved" -eq 0 ] && [ "$$status" = 0 ]; then echo "PASS $$name: $$checked idle edges"; \
  else echo "FAIL $$name: exit status $$status with $$moved reports ($$log)"; fi; \
done < $(1)/runs.txt | tee $(1)/results.txt
endef

# RELEASED RTL
# Every run of the level's lockstep lists, none of which may move a pin.
# $(1) folder
define sram_hold_pass
@runs=$$(grep -c '' $(1)/results.txt); passed=$$(grep -c '^PASS' $(1)/results.txt || true); \
echo "$$passed of $$runs runs passed with every SRAM pin held, in $$(cat $(1)/seconds) s on cores $(SRAM_HOLD_CPUS)"; \
test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"
endef

sram-hold-dpd_d:
	$(call sram_hold_simulate,$(SRAM_HOLD_DIR)/dpd_d,$(DPD_D_TREE)/rtl,$(SIM_KIT),tb/dpd_d/runs.txt)
	$(call sram_hold_verdicts,$(SRAM_HOLD_DIR)/dpd_d,$(SRAM_HOLD_D_PORTS))
	$(call sram_hold_pass,$(SRAM_HOLD_DIR)/dpd_d)

# D1 runs its own lockstep lists with its own bench, which D1's lockstep
# patches from D's. The bench is read as it is, like the trees, and one
# older than its sources fails.
sram-hold-dpd_d1: LOCKSTEP_TB = $(DPD_D1_LOCKSTEP_TB)
sram-hold-dpd_d1:
	@test -n "$(DPD_D1_LOCKSTEP_TB)" || { echo "D1's lockstep bench is not defined: flow/dpd_d1_lockstep.mk is not included"; exit 1; }
	@test $(DPD_D1_LOCKSTEP_TB) -nt $(DPD_D1_LOCKSTEP_PATCH) && test $(DPD_D1_LOCKSTEP_TB) -nt tb/dpd_d/lockstep_tb.sv \
	  || { echo "$(DPD_D1_LOCKSTEP_TB) is missing or older than its sources: run make dpd-d1-lockstep"; exit 1; }
	$(call sram_hold_simulate,$(SRAM_HOLD_DIR)/dpd_d1,$(DPD_D1_TREE)/rtl,$(SIM_KIT),$(DPD_D1_LOCKSTEP_RUNS))
	$(call sram_hold_verdicts,$(SRAM_HOLD_DIR)/dpd_d1,$(SRAM_HOLD_D_PORTS))
	$(call sram_hold_pass,$(SRAM_HOLD_DIR)/dpd_d1)

sram-hold-dpd_e:
	$(call sram_hold_simulate,$(SRAM_HOLD_DIR)/dpd_e,$(DPD_E_TREE)/rtl,$(DPD_E_LOCKSTEP_KIT),$(DPD_E_LOCKSTEP_RUNS))
	$(call sram_hold_verdicts,$(SRAM_HOLD_DIR)/dpd_e,$(SRAM_HOLD_E_PORTS))
	$(call sram_hold_pass,$(SRAM_HOLD_DIR)/dpd_e)

# MUTANT 104
# Sign-off's control mutant 104 on a copy of dpd_e's tree: pair_done is
# inverted in the address gate enable of the feedback buffer, g_ram[1], and
# nowhere else. The generate loop shares one line between both buffers, so
# the inversion is selected by the loop index. The target passes only when
# the assertion fires on that memory's pins.
SRAM_HOLD_MUTANT_LINE = 281
SRAM_HOLD_MUTANT_FROM = .enable   (pair_done || ram_read_enable[r]),
SRAM_HOLD_MUTANT_TO = .enable   ((r == 1 ? !pair_done : pair_done) || ram_read_enable[r]),
SRAM_HOLD_MUTANT_MEMORY = u_capture.g_ram[1].u_ram.u_hold_a

sram-hold-mutant104:
	@test -f $(DPD_E_TREE)/rtl/dpd.f || { echo "$(DPD_E_TREE)/rtl/dpd.f is missing"; exit 1; }
	@rm -rf $(SRAM_HOLD_MUTANT)/rtl
	@mkdir -p $(SRAM_HOLD_MUTANT)
	@cp -r $(DPD_E_TREE)/rtl $(SRAM_HOLD_MUTANT)/rtl
	@sed -i '$(SRAM_HOLD_MUTANT_LINE)s/^\( *\)$(subst [,\[,$(subst ],\],$(SRAM_HOLD_MUTANT_FROM)))$$/\1$(subst &,\&,$(SRAM_HOLD_MUTANT_TO))/' \
	  $(SRAM_HOLD_MUTANT)/rtl/dpd_capture.sv
	@changed=$$(diff $(DPD_E_TREE)/rtl/dpd_capture.sv $(SRAM_HOLD_MUTANT)/rtl/dpd_capture.sv | grep -c '^>' || true); \
	test "$$changed" -eq 1 && sed -n '$(SRAM_HOLD_MUTANT_LINE)p' $(SRAM_HOLD_MUTANT)/rtl/dpd_capture.sv | grep -qF '$(SRAM_HOLD_MUTANT_TO)' \
	  || { echo "mutant 104 does not apply at dpd_capture.sv:$(SRAM_HOLD_MUTANT_LINE)"; exit 1; }
	@echo "mutant 104, dpd_capture.sv:$(SRAM_HOLD_MUTANT_LINE): $$(sed -n '$(SRAM_HOLD_MUTANT_LINE)p' $(SRAM_HOLD_MUTANT)/rtl/dpd_capture.sv | sed 's/^ *//')"
	$(call sram_hold_simulate,$(SRAM_HOLD_MUTANT),$(SRAM_HOLD_MUTANT)/rtl,$(DPD_E_LOCKSTEP_KIT),$(DPD_E_LOCKSTEP_RUNS))
	$(call sram_hold_verdicts,$(SRAM_HOLD_MUTANT),$(SRAM_HOLD_E_PORTS))
	@runs=$$(grep -c '' $(SRAM_HOLD_MUTANT)/results.txt); moved=$$(grep -c '^MOVED' $(SRAM_HOLD_MUTANT)/results.txt || true); \
	failed=$$(grep -c '^FAIL' $(SRAM_HOLD_MUTANT)/results.txt || true); \
	lockstep=$$(grep -l '^LOCKSTEP PASS' $(SRAM_HOLD_MUTANT)/logs/*.log | wc -l || true); \
	memory=$$(grep -l -F '$(SRAM_HOLD_MUTANT_MEMORY).' $(SRAM_HOLD_MUTANT)/logs/*.log | wc -l || true); \
	echo "mutant 104: the assertions fire in $$moved of $$runs runs, on g_ram[1] in $$memory, in $$(cat $(SRAM_HOLD_MUTANT)/seconds) s on cores $(SRAM_HOLD_CPUS)"; \
	echo "mutant 104: $$lockstep of $$runs runs pass the lockstep compare at the ports"; \
	grep -h '^SRAM HOLD ' $(SRAM_HOLD_MUTANT)/logs/*.log | awk '{ for (pin = 0; pin < 3; pin++) moves[$$3 " " substr($$5, 1, 1) "_" $$(11 + 2 * pin)] += $$(12 + 2 * pin) } \
	  END { for (key in moves) if (moves[key] > 0) print "mutant 104: " moves[key] " moves of " key }' | sort; \
	test "$$failed" -eq 0 && test "$$memory" -gt 0 || { echo "MUTANT 104 SURVIVED the pin-hold assertions"; exit 1; }

# Project targets: models, bench, sign-off and CI

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: model model-faults bench signoff-function signoff-early ci picture flat-timing flat-runs test-flat-timing

# Protocol models, outside CI
model:
	$(MAKE) -C model

model-faults:
	$(MAKE) -C model faults

# Tile testbench on the RTL
bench:
	$(MAKE) -f tb/bench.mk

# Sign-off of the sources at every level: lock, design, bench, coverage and mutants
signoff-function:
	@for level in $(LEVELS); do \
	  echo "ci: signoff function checks of $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(CI_OUT)/$$level.function || exit 1; \
	done

# Sign-off's early checks: the access unit on its placed database, the
# others on their synthesized netlists
signoff-early: build/gmu_access/global_place.odb build/gmu_lock/synth.v build/gmu_tile/synth.v
	signoff run signoff/gmu_access.toml --early build/gmu_access/global_place.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/gmu_access.early
	signoff run signoff/gmu_lock.toml --early build/gmu_lock/synth.v -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/gmu_lock.early
	signoff run signoff/gmu_tile.toml --early build/gmu_tile/synth.v -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/gmu_tile.early

# Everything that CI runs
ci: signoff-function ci-checks test-flat-timing signoff-early
	@echo "ci: all checks passed"

# Layout pictures of every level's final database, committed under doc/pictures
picture: $(foreach l,$(LEVELS),build/$(l)/final.odb)
	openroad -python -no_splash -exit scripts/layout_picture.py build/gmu_access/final.odb doc/pictures/gmu_access_final.png 400
	openroad -python -no_splash -exit scripts/layout_picture.py build/gmu_lock/final.odb doc/pictures/gmu_lock_final.png 400
	openroad -python -no_splash -exit scripts/layout_picture.py build/gmu_tile/final.odb doc/pictures/gmu_tile_final.png 900

# Flat timing across the tile and its partitions, with each copy's
# parasitics, in both modes at SS and FF, and the budget table in runs/
FLAT_RUNS := func:SS func:FF shift:SS shift:FF
FLAT_SET ?= 1
FLAT_OUT ?= build/flat
FLAT_TABLE ?= runs/flat_budgets_set$(FLAT_SET).rst
FLAT_BUDGETS ?= gmu_access:signoff/gmu_access.toml gmu_lock:signoff/gmu_lock.toml
# One goal a level: the final stage writes the netlist and every corner's
# SPEF in one recipe, and make remade that stage once more for each further
# goal of it whose key had been checked earlier in the same run
flat_inputs := $(foreach l,$(LEVELS),build/$(l)/final.odb)

flat-timing: $(flat_inputs)
	@$(MAKE) --no-print-directory flat-runs

# Make the table even when a run fails, so that its figures are kept, and
# fail if any run or the table fails
flat-runs:
	@mkdir -p $(FLAT_OUT); for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; name=$(FLAT_OUT)/$${mode}_$$corner; \
	  rm -rf $$name $$name.log $$name.status; \
	  ( CORNER=$$corner MODE=$$mode OUT=$$name \
	    sta -no_splash -exit scripts/flat_timing.tcl > $$name.log 2>&1 ; \
	    echo $$? > $$name.status ) & \
	done; wait
	@failed=""; for run in $(FLAT_RUNS); do \
	  name=$(FLAT_OUT)/$${run%%:*}_$${run##*:}; \
	  grep -E '^(PASS|FAIL|flat_timing)' $$name.log; \
	  [ "$$(cat $$name.status)" = 0 ] || failed="$$failed $$run"; \
	done; \
	python3 scripts/flat_budget_table.py --title "Flat timing against budget set $(FLAT_SET)" \
	  $(foreach r,$(FLAT_RUNS),--run $(r):$(FLAT_OUT)/$(subst :,_,$(r))) \
	  $(foreach b,$(FLAT_BUDGETS),--config $(b)) --output $(FLAT_TABLE) || failed="$$failed budget-table"; \
	if [ -n "$$failed" ]; then echo "FAIL flat-timing:$$failed"; exit 1; fi; \
	echo "PASS flat-timing: $(FLAT_RUNS) with setup and hold met, every port margin met"

# Flat timing cases: small tiles timed with one flavour's cell libraries
# and no parasitics, and port reports written by hand
flat_cases := build/tests/flat_timing
flat_quick := NO_SPEF=1 CELL_FLAVOURS=R
flat_budgets := gmu_access:tests/cases/flat_budget/budgets.toml gmu_lock:tests/cases/flat_budget/budgets.toml
flat_table := python3 scripts/flat_budget_table.py --title Case $(foreach b,$(flat_budgets),--config $(b))

# Run a case that must fail and say why: $(call flat_bad,name,message,command)
flat_bad = echo "test: $(1)"; \
  if $(3) > build/tests/$(1).log 2>&1; then \
    echo "MISSED $(1): the check passed on a bad input, see build/tests/$(1).log"; missed=$$((missed + 1)); \
  elif grep -q '$(2)' build/tests/$(1).log; then \
    echo "caught $(1): $$(grep -m1 '$(2)' build/tests/$(1).log)"; caught=$$((caught + 1)); \
  else \
    echo "MISSED $(1): failed without saying '$(2)', see build/tests/$(1).log"; missed=$$((missed + 1)); \
  fi

# Run a case that must pass and say so: $(call flat_good,name,message,command)
flat_good = echo "test: $(1)"; \
  if $(3) > build/tests/$(1).log 2>&1 && grep -q '$(2)' build/tests/$(1).log; then \
    echo "passed $(1): $$(grep -m1 '$(2)' build/tests/$(1).log)"; caught=$$((caught + 1)); \
  else \
    echo "MISSED $(1): the check failed on a good input, see build/tests/$(1).log"; missed=$$((missed + 1)); \
  fi

# The flat timing script, the budget table and the step that runs both,
# each on bad inputs and on a good one
test-flat-timing:
	@rm -rf $(flat_cases); mkdir -p $(flat_cases)/missing/gmu_access $(flat_cases)/missing/gmu_lock \
	  $(flat_cases)/missing/gmu_tile; caught=0; missed=0; \
	sta -no_splash -exit tests/cases/flat_timing_small_tile.tcl > build/tests/flat_timing_small_tile.log 2>&1 \
	  || { echo "MISSED flat timing: the small tiles could not be written, see build/tests/flat_timing_small_tile.log"; exit 1; }; \
	$(call flat_bad,flat_timing_missing_netlist,^FAIL flat_timing: missing, \
	  env CORNER=SS MODE=func OUT=$(flat_cases)/missing/out NETLIST_DIR=$(flat_cases)/missing $(flat_quick) \
	  sta -no_splash -exit scripts/flat_timing.tcl); \
	$(call flat_bad,flat_timing_setup,^FAIL flat_timing: SS func setup WNS -, \
	  env CORNER=SS MODE=func OUT=$(flat_cases)/setup/out NETLIST_DIR=$(flat_cases)/setup $(flat_quick) \
	  sta -no_splash -exit scripts/flat_timing.tcl); \
	$(call flat_bad,flat_timing_hold,^FAIL flat_timing: SS shift hold WNS -, \
	  env CORNER=SS MODE=shift OUT=$(flat_cases)/hold/out NETLIST_DIR=$(flat_cases)/hold $(flat_quick) \
	  sta -no_splash -exit scripts/flat_timing.tcl); \
	$(call flat_good,flat_timing_met,^PASS flat_timing: SS func setup and hold met, \
	  env CORNER=SS MODE=func OUT=$(flat_cases)/met/out NETLIST_DIR=$(flat_cases)/met $(flat_quick) \
	  sta -no_splash -exit scripts/flat_timing.tcl); \
	$(call flat_bad,flat_budget_over,func at FF u_access2 req_valid output over budget by 0.229 ns, \
	  $(flat_table) --run func:SS:tests/cases/flat_budget/met --run func:FF:tests/cases/flat_budget/over \
	  --output $(flat_cases)/budget_over.rst); \
	$(call flat_bad,flat_budget_unread,^FAIL flat_budget_table: no reports from shift at SS, \
	  $(flat_table) --run func:SS:tests/cases/flat_budget/met --run shift:SS:$(flat_cases)/missing/out \
	  --output $(flat_cases)/budget_unread.rst); \
	$(call flat_good,flat_budget_met,^PASS flat_budget_table, \
	  $(flat_table) --run func:SS:tests/cases/flat_budget/met --output $(flat_cases)/budget_met.rst); \
	$(call flat_bad,flat_step_timing,^FAIL flat-timing: shift:FF$$, \
	  env NETLIST_DIR=$(flat_cases)/hold $(flat_quick) $(MAKE) --no-print-directory flat-runs FLAT_RUNS=shift:FF \
	  FLAT_OUT=$(flat_cases)/step_timing FLAT_TABLE=$(flat_cases)/step_timing.rst FLAT_BUDGETS="$(flat_budgets)"); \
	$(call flat_good,flat_step_table,worst hold slack -, cat $(flat_cases)/step_timing.rst); \
	$(call flat_bad,flat_step_budget,^FAIL flat-timing: budget-table$$, \
	  env NETLIST_DIR=$(flat_cases)/setup $(flat_quick) $(MAKE) --no-print-directory flat-runs FLAT_RUNS=func:FF \
	  FLAT_OUT=$(flat_cases)/step_budget FLAT_TABLE=$(flat_cases)/step_budget.rst FLAT_BUDGETS="$(flat_budgets)"); \
	$(call flat_good,flat_step_met,^PASS flat-timing, \
	  env NETLIST_DIR=$(flat_cases)/met $(flat_quick) $(MAKE) --no-print-directory flat-runs FLAT_RUNS="func:SS shift:FF" \
	  FLAT_OUT=$(flat_cases)/step_met FLAT_TABLE=$(flat_cases)/step_met.rst FLAT_BUDGETS="$(flat_budgets)"); \
	echo "flat timing checks: $$caught as expected, $$missed missed"; [ $$missed -eq 0 ]

include checks.mk

# Project targets: models, bench, sign-off and CI

SIGNOFF_JOBS ?= 8
CI_OUT := build/ci

.PHONY: model model-faults bench signoff-function signoff-early ci picture flat-timing test-flat-timing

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
# One goal a level: the final stage writes the netlist and every corner's
# SPEF in one recipe, and make remade that stage once more for each further
# goal of it whose key had been checked earlier in the same run
flat_inputs := $(foreach l,$(LEVELS),build/$(l)/final.odb)

flat-timing: $(flat_inputs)
	@mkdir -p build/flat; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  ( CORNER=$$corner MODE=$$mode OUT=build/flat/$${mode}_$$corner \
	    sta -no_splash -exit scripts/flat_timing.tcl > build/flat/$${mode}_$$corner.log 2>&1 ; \
	    echo $$? > build/flat/$${mode}_$$corner.status ) & \
	done; wait
	@for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  grep -E '^(PASS|FAIL|flat_timing)' build/flat/$${mode}_$$corner.log; \
	  [ "$$(cat build/flat/$${mode}_$$corner.status)" = 0 ] || exit 1; \
	done
	python3 scripts/flat_budget_table.py --title "Flat timing against budget set $(FLAT_SET)" \
	  $(foreach r,$(FLAT_RUNS),--run $(r):build/flat/$(subst :,_,$(r))) \
	  --config gmu_access:signoff/gmu_access.toml --config gmu_lock:signoff/gmu_lock.toml \
	  --output runs/flat_budgets_set$(FLAT_SET).rst

# The flat timing script on a netlist folder without parasitics must fail
test-flat-timing:
	@mkdir -p build/flat_bad/gmu_access build/flat_bad/gmu_lock build/flat_bad/gmu_tile
	@if CORNER=SS MODE=func OUT=build/flat_bad/out NETLIST_DIR=build/flat_bad \
	  sta -no_splash -exit scripts/flat_timing.tcl > build/flat_bad/run.log 2>&1; then \
	  echo "test-flat-timing: FAIL, a missing netlist passed"; exit 1; \
	fi
	@grep '^FAIL flat_timing' build/flat_bad/run.log && echo "test-flat-timing: PASS, the missing input failed"
include checks.mk

# Tile testbench build and runs

VERILATOR ?= verilator
PERIOD_NS ?= 1.176
THREADS   ?= 4

# BANKS=8 builds the tile with that many lock banks, in a build folder of its own
BANKS ?=
ifeq ($(BANKS),)
BUILD   ?= build/bench
DEFINES :=
else
BUILD   ?= build/bench_banks$(BANKS)
DEFINES := +define+GMU_LOCK_BANKS=$(BANKS)
RUN_ARGS := +lock_banks=$(BANKS)
endif

# Packages first in each folder, then the rest. DUT=... builds the bench around other sources.
rtl_folder = $(sort $(filter %_pkg.sv,$(wildcard $(1)/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)))

DUT ?= rtl/common/gmu_pkg.sv \
       $(sort $(wildcard models/*.sv)) \
       $(filter-out rtl/common/gmu_pkg.sv,$(call rtl_folder,rtl/common)) \
       $(call rtl_folder,rtl/access) \
       $(call rtl_folder,rtl/lock) \
       $(call rtl_folder,rtl/tile)

BENCH = tb/gmu_ref_pkg.sv tb/gmu_stimulus_pkg.sv tb/gmu_tile_tb.sv
SIM   = $(BUILD)/obj/Vgmu_tile_tb

RUNS ?= +test=workload \
        +test=latency \
        +test=reset_core \
        +test=reset_regs \
        +test=locks \
        +test=errors \
        +test=limits \
        +test=config \
        +test=remote \
        +test=model_cases \
        +test=random+seed=1 \
        +test=random+seed=2

.PHONY: all build run
all: run

build: $(SIM)

$(SIM): $(DUT) $(BENCH) tb/gmu_tile_tests.svh
	@mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Itb $(DEFINES) --top-module gmu_tile_tb --Mdir $(BUILD)/obj -o Vgmu_tile_tb $(DUT) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)
	@echo "built $(SIM)"

# Run every entry of RUNS from the project root, for example RUNS=+test=locks. A + inside an entry
# separates its plusargs, as in +test=random+seed=1.
run: $(SIM)
	@mkdir -p $(BUILD)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	for entry in $(RUNS); do \
	  args=$$(echo $$entry | sed 's/+/ +/g'); \
	  name=$$(echo $$entry | sed 's/^+//; s/+/,/g'); \
	  log=$(BUILD)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM) $$args $(RUN_ARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf "%-28s %-5s %6.2f s  %s\n" "$$name" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ $$verdict = FAIL ]; then grep -h "CHECK FAILED\|BENCH FAIL\|%Error" $$log | head -3 | sed 's/^/    /'; fi; \
	done; \
	printf "all runs: %.2f s\n" "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

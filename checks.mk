# Project checks outside sign-off, their bad inputs, and the full sign-off run

# Stage of the databases and netlists that the checks read: final once
# routed, place or cts while the flow is being built
CHECK_STAGE ?= final
CLOCK_STAGE ?= final

.PHONY: check-reset-x check-scan-shift check-scan-paths check-targets check-clocks check-port-nets project-checks test-checks signoff

# Four-state reset simulation of the tile with its partitions inside
check-reset-x:
	@STAGE=$(CHECK_STAGE) scripts/check_reset_x.sh

# Scan shift through every chain, each level alone
check-scan-shift:
	@status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=$(CHECK_STAGE) scripts/check_scan_shift.sh || status=1; \
	done; \
	exit $$status

# Scan ports on their chains alone and the scan enables upright, which the
# scan exceptions of the constraints rest on
check-scan-paths:
	@status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_scan_paths.tcl || status=1; \
	done; \
	exit $$status

# Utilization, channels and SLVT share
check-targets:
	@FINAL=$(CHECK_STAGE) scripts/check_targets.sh

# Clock arrival at the port registers and across each partition boundary
check-clocks:
	@STAGE=$(CLOCK_STAGE) scripts/check_clocks.sh

# Tile's core ports, each straight onto its access unit's pin
check-port-nets:
	@STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_port_nets.tcl

# Every project check, each run even when another fails
project-checks:
	@failed=""; \
	for check in check-reset-x check-scan-shift check-scan-paths check-ir check-targets check-clocks check-port-nets; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed"

# Each project check caught on a bad input, flat timing's among them
test-checks: $(foreach l,$(LEVELS),build/$(l)/place.odb) build/gmu_tile/tree.odb
	@status=0; scripts/test_checks.sh || status=1; \
	$(MAKE) --no-print-directory test-flat-timing || status=1; \
	exit $$status

# Every level from a clean checkout to GDS, sign-off and the project checks
signoff:
	@THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh

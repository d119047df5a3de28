#!/bin/sh
# Project checks against bad inputs

passed=0
failed=0
openroad="openroad -no_init -no_splash -exit"
mkdir -p build/tests

# Expect a command to fail and to say why
expect_failure() {
  name=$1
  says=$2
  shift 2
  log=build/tests/$name.log
  echo "test: $name"
  if "$@" > "$log" 2>&1; then
    echo "MISSED $name: the check passed on a bad input, see $log"
    failed=$((failed + 1))
  elif grep -q "$says" "$log"; then
    echo "caught $name: $(grep -m1 "$says" "$log")"
    passed=$((passed + 1))
  else
    echo "MISSED $name: failed without saying '$says', see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

# Write a bad database or netlist from a case script, stopping if that fails
prepare() {
  if ! $openroad tests/cases/$1.tcl > build/tests/$1.prepare.log 2>&1; then
    echo "MISSED $1: the case could not be prepared, see build/tests/$1.prepare.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Four-state reset simulation
prepare reset_x_unreset_valid &&
expect_failure reset_x_unreset_valid "FAIL reset_x" \
  env STAGE=place OUT=build/tests/reset_x TILE_NETLIST=build/tests/reset_x_unreset_valid/gmu_tile.v scripts/check_reset_x.sh

# Scan shift simulation
prepare scan_shift_skip_flop &&
expect_failure scan_shift_skip_flop "chains do not shift their pattern" \
  env LEVEL=gmu_access STAGE=place OUT=build/tests/scan NETLIST=build/tests/scan_shift_skip_flop/gmu_access.v \
  scripts/check_scan_shift.sh
expect_failure scan_shift_capture_edge "scan_en 0 and scan_mode 1 at shift edge" \
  env LEVEL=gmu_lock STAGE=place OUT=build/tests/scan SIM_ARGS=+capture_at=300 scripts/check_scan_shift.sh
prepare scan_shift_swap_crossing &&
expect_failure scan_shift_swap_crossing "do not hold the bit of their place" \
  env LEVEL=gmu_tile STAGE=place OUT=build/tests/scan NETLIST=build/tests/scan_shift_swap_crossing/gmu_tile.v \
  scripts/check_scan_shift.sh

prepare scan_lockup_wrong_clock &&
expect_failure scan_shift_lockup_wrong_clock "chains do not shift their pattern" \
  env LEVEL=gmu_tile STAGE=tree PARTITION_STAGE=final OUT=build/tests/scan SIM_ARGS=+clock_skew_ps=-2000 \
  NETLIST=build/tests/scan_lockup_wrong_clock/gmu_tile.v scripts/check_scan_shift.sh

# Scan port paths and chain links
prepare scan_paths_flop_on_scan_in &&
expect_failure scan_paths_flop_on_scan_in "scan_in\[0\] reaches scan_case_flop/D" \
  env LEVEL=gmu_lock DB=build/tests/scan_paths_flop_on_scan_in/place.odb $openroad scripts/check_scan_paths.tcl
prepare scan_paths_functional_scan_out &&
expect_failure scan_paths_functional_scan_out "scan_out\[3\] is driven by" \
  env LEVEL=gmu_access DB=build/tests/scan_paths_functional_scan_out/place.odb $openroad scripts/check_scan_paths.tcl
prepare scan_paths_inverted_enable &&
expect_failure scan_paths_inverted_enable "SE inverted" \
  env LEVEL=gmu_lock DB=build/tests/scan_paths_inverted_enable/place.odb $openroad scripts/check_scan_paths.tcl
prepare scan_paths_missing_lockup &&
expect_failure scan_paths_missing_lockup "no lockup latch between" \
  env LEVEL=gmu_tile DB=build/tests/scan_paths_missing_lockup/tree.odb \
  REPORT=build/tests/scan_paths_missing_lockup/scan_chains_tree.txt $openroad scripts/check_scan_paths.tcl
[ -f build/tests/scan_lockup_wrong_clock/tree.odb ] &&
expect_failure scan_paths_lockup_wrong_clock "that launches into it" \
  env LEVEL=gmu_tile DB=build/tests/scan_lockup_wrong_clock/tree.odb $openroad scripts/check_scan_paths.tcl

# Chain tracer
prepare trace_cut_after_lockup &&
expect_failure trace_cut_after_lockup "stops on net scan_lockup_40_1_net" \
  env DB=build/tests/trace_cut_after_lockup/tree.odb REPORT=build/tests/trace_cut_after_lockup/trace.txt \
  $openroad scripts/trace_scan_chains.tcl

# Test controls held in the tile testbench's traffic
expect_failure bench_scan_pulse "in functional traffic" \
  make --no-print-directory -f tb/bench.mk run RUNS=+test=workload+scan_pulse=2000

# Flat IR drop, after the partitions' own drops
for partition in gmu_access gmu_lock; do
  if [ ! -f build/$partition/ir_drop.txt ]; then
    echo "test: measuring the drop inside $partition first"
    LEVEL=$partition $openroad scripts/check_ir.tcl > build/$partition/check_ir.log 2>&1
  fi
done
expect_failure ir_flat_sparse_bumps "FAIL ir_flat" \
  env LEVEL=gmu_tile OUT=build/tests/ir_flat_sparse_bumps HOOK=tests/cases/ir_flat_sparse_bumps.tcl \
  $openroad scripts/check_ir.tcl

# Utilization and threshold targets
prepare targets_slvt_swap &&
expect_failure targets_slvt_swap "FAIL slvt" \
  env LEVEL=gmu_lock STAGE=final DB=build/tests/targets_slvt_swap/final.odb JUDGE_SLVT=1 \
  $openroad scripts/check_targets.tcl

# Clock arrival
prepare clocks_no_tree &&
expect_failure clocks_no_tree "FAIL clocks: no clock tree" \
  env LEVEL=gmu_lock CORNER=SS STAGE=cts DB=build/tests/clocks_no_tree/cts.odb OUT=build/tests/clocks \
  $openroad scripts/check_clocks.tcl

# Core port nets of the tile
prepare port_nets_second_load &&
expect_failure port_nets_second_load "2 instance pins" \
  env DB=build/tests/port_nets_second_load/place.odb $openroad scripts/check_port_nets.tcl
prepare port_nets_buffered &&
expect_failure port_nets_buffered "not an access unit" \
  env DB=build/tests/port_nets_buffered/place.odb $openroad scripts/check_port_nets.tcl
prepare port_nets_moved_port &&
expect_failure port_nets_moved_port "um of wire, above" \
  env DB=build/tests/port_nets_moved_port/place.odb $openroad scripts/check_port_nets.tcl

echo "project checks: $passed caught, $failed missed"
[ $failed -eq 0 ]

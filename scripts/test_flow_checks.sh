#!/bin/sh
# Flow checks against bad inputs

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

# Run the access unit's floorplan stage on its synthesized database
floorplan_case() {
  out=build/tests/$1
  shift
  mkdir -p "$out"
  cp build/gmu_access/synth.odb "$out/synth.odb"
  env LEVEL=gmu_access OUT="$out" "$@" $openroad flow/lib/floorplan.tcl
}

expect_failure flow_unconstrained "items unconstrained" \
  floorplan_case flow_unconstrained SDC=tests/cases/flow_unconstrained.sdc
expect_failure flow_nomatch "such as a name that matches nothing" \
  floorplan_case flow_nomatch SDC=tests/cases/flow_nomatch.sdc
expect_failure flow_illegal_macro "macro placement faults" \
  floorplan_case flow_illegal_macro FLOW_HOOK=tests/cases/flow_illegal_macro.tcl FLOW_HOOK_STAGE=floorplan
expect_failure flow_unconnected_supply "supply pins are not connected" \
  floorplan_case flow_unconnected_supply FLOW_HOOK=tests/cases/flow_unconnected_supply.tcl FLOW_HOOK_STAGE=floorplan

$openroad tests/cases/flow_check_pin_side.tcl > build/tests/flow_check_pin_side.prepare.log 2>&1
expect_failure flow_check_pin_side "FAIL pin_sides" \
  env LEVEL=gmu_access DB=build/tests/flow_check_pin_side/place.odb $openroad scripts/check_layout.tcl

$openroad tests/cases/flow_check_utilization.tcl > build/tests/flow_check_utilization.prepare.log 2>&1
expect_failure flow_check_utilization "FAIL utilization" \
  env LEVEL=gmu_access DB=build/tests/flow_check_utilization/floorplan.odb $openroad scripts/check_layout.tcl

expect_failure flow_ir_west_pins "FAIL ir_drop" \
  env LEVEL=gmu_lock OUT=build/tests/flow_ir_west_pins HOOK=tests/cases/flow_ir_west_pins.tcl $openroad scripts/check_ir.tcl

echo "flow checks: $passed passed, $failed failed"
[ $failed -eq 0 ]

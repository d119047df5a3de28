#!/bin/sh
# Full sign-off run from a clean checkout
#
# Every level is built to GDS from an empty build folder, signed off, and
# checked by the project's own scripts. The two partitions are built side
# by side, each at the thread count that its flow pins, and signed off side
# by side while the tile is built; the project's checks run beside the
# tile's sign-off.
#
# SIGNOFF_RESUME=1 continues a run of the same commit that was stopped
# part way, in the same build folder. Each stage's key is a hash of the
# contents that it reads, so a stage whose key holds is not run again and
# its output is the one the stopped run made; every sign-off run and
# project check is run again in full. The summary says that it resumed.

make=${MAKE:-make}
threads=${THREADS:-4}
jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff_run
summary=$logs/summary.txt

# Refuse a tree with changes, because the run must stand for one commit
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "signoff: the checkout has changes; commit or stash them first"
  git status --short --untracked-files=no
  exit 1
fi
commit=$(git rev-parse --short HEAD)

if [ "${SIGNOFF_RESUME:-0}" = 1 ]; then
  # Continue only a run of this very commit
  if [ ! -f $logs/commit ] || [ "$(cat $logs/commit)" != "$commit" ]; then
    echo "signoff: no stopped run of commit $commit to resume in build/"
    exit 1
  fi
  echo "signoff: commit $commit, resuming the run begun $(cat $logs/started)"
  mv $summary $logs/summary.before_resume.txt 2>/dev/null
  rm -rf build/signoff build/sim build/targets build/clocks build/tests build/flat
  echo "resumed at $(date -u '+%Y-%m-%d %H:%M UTC') in the build folder of the stopped run" > $logs/resumed
else
  # Start every level from nothing
  echo "signoff: commit $commit, removing earlier results of every level"
  rm -rf build/gmu_access build/gmu_lock build/gmu_tile build/signoff build/sim build/targets \
    build/clocks build/tests build/flat $logs
  mkdir -p $logs
  echo "$commit" > $logs/commit
  date -u '+%Y-%m-%d %H:%M UTC' > $logs/started
fi
printf "%-24s %-6s %8s  %s\n" step result seconds log > $summary

# Run one step with its log, and note its result without stopping. Steps
# may run side by side: each writes one line to the summary, and failures
# are counted from the summary at the end.
step() {
  name=$1
  shift
  log=$logs/$name.log
  echo "signoff: $name started"
  start=$(date +%s)
  "$@" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ]; then
    result=pass
  else
    result=FAIL
    tail -n 5 "$log"
  fi
  printf "%-24s %-6s %8s  %s\n" "$name" "$result" "$seconds" "$log" >> $summary
  echo "signoff: $name $result after $seconds s"
  return $status
}

# Pass a level only on SIGNOFF PASS, because OPEN and PARTIAL exit 0 too.
# The verdict is read back from the step's own log, which holds this output.
signoff_level() {
  signoff run signoff/$1.toml -j $2 --out build/signoff/$1
  verdict=$(grep '^SIGNOFF ' $logs/signoff-$1.log | tail -n 1)
  echo "signoff: $1 verdict '$verdict'"
  case $verdict in
    "SIGNOFF PASS"*) return 0 ;;
    *) return 1 ;;
  esac
}

# A partition to GDS, then its views, one corner per session
build_partition() {
  step build-$1 $make final-$1 THREADS=$threads && step views-$1 $make views-$1 THREADS=$threads
}

# Both partitions side by side
build_partition gmu_access &
build_partition gmu_lock &
wait

# The tile on the partitions' views, and beside it each partition's
# sign-off and scan shift check, which read only that partition's layout.
# The tile's sign-off reads the partitions' sign-off reports (levels), so
# it waits for all three.
half=$(( (jobs + 1) / 2 ))
step build-gmu_tile $make final-gmu_tile THREADS=$threads &
for level in gmu_access gmu_lock; do
  ( step signoff-$level signoff_level $level $half
    step scan-shift-$level env LEVEL=$level scripts/check_scan_shift.sh ) &
done
wait

# The tile's sign-off, and beside it the project's own checks on the final
# databases and netlists, one after another
step signoff-gmu_tile signoff_level gmu_tile $jobs &
(
  step reset-x scripts/check_reset_x.sh
  step scan-shift-gmu_tile env LEVEL=gmu_tile scripts/check_scan_shift.sh
  step ir-drop $make check-ir
  step targets scripts/check_targets.sh
  step clocks scripts/check_clocks.sh
  step port-nets $make check-port-nets
  step scan-paths $make check-scan-paths
  # Flat timing against the partitions' budget set 2, which their SDCs
  # carry; its table replaces runs/flat_budgets_set2.rst in the checkout.
  # The step fails on negative flat slack in any run and on any negative
  # port margin, and the table is written in either case.
  # Without the tile's final database it fails unrun, since make would
  # otherwise build the tile's failed stages once more.
  if [ -f build/gmu_tile/final.odb ]; then
    step flat-timing $make flat-timing FLAT_SET=2
  else
    step flat-timing sh -c 'echo "flat timing: no final database of gmu_tile, not run"; exit 1'
  fi
) &
wait

# Summary. A step that never wrote its line (a partition whose build
# failed skips its views) counts as failed too.
failed=$(grep -c ' FAIL ' $summary)
expected="build-gmu_access views-gmu_access build-gmu_lock views-gmu_lock build-gmu_tile
  signoff-gmu_access signoff-gmu_lock signoff-gmu_tile reset-x scan-shift-gmu_access
  scan-shift-gmu_lock scan-shift-gmu_tile ir-drop targets clocks scan-paths flat-timing"
for name in $expected; do
  if ! grep -q "^$name " $summary; then
    printf "%-24s %-6s %8s  %s\n" "$name" "FAIL" "-" "not run" >> $summary
    failed=$((failed + 1))
  fi
done
echo
echo "signoff: commit $commit, begun $(cat $logs/started)"
[ -f $logs/resumed ] && echo "signoff: $(cat $logs/resumed)"
cat $summary
if [ $failed -ne 0 ]; then
  echo "signoff: $failed steps failed"
  exit 1
fi
echo "signoff: every level signed off and every project check passed"

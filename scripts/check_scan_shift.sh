#!/bin/sh
# Scan shift simulation through every chain of one level

level=${LEVEL:?set LEVEL}
stage=${STAGE:-final}
partition_stage=${PARTITION_STAGE:-$stage}
out=${OUT:-build/sim}
mkdir -p $out/scan_$level
work=$out/scan_$level
log=$work/shift_$stage.log
echo "check_scan_shift: $level at the $stage stage"
[ "$level" = gmu_tile ] && echo "check_scan_shift: partitions at the $partition_stage stage"

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

# Take the tile's chains in the order that its tree stage restitched them
# at the stages from the tree on, and as placement stitched them before
chain_report() {
  if [ "$1" = gmu_tile ] && [ "$stage" != place ] && [ -f build/$1/scan_chains_tree.txt ]; then
    echo build/$1/scan_chains_tree.txt
  else
    echo build/$1/scan_chains.txt
  fi
}

# List each chain of a level's report as port, flops, end cell and owner,
# its ports moved up by an offset, with a line starting "unparsed" for
# anything that does not read
chain_rows() {
  report=$(chain_report $1)
  [ -s "$report" ] || { echo "unparsed: $report is missing"; return 1; }
  awk -v base=$2 -v owner=$3 '/^chain / {
    if ($3 != "clock" || $5 != "flops" || $7 != "scan_in" || $11 != "end" || $6 !~ /^[0-9]+$/) { print "unparsed: " $0; exit 1 }
    port = $8; gsub(/[^0-9]/, "", port); print port + base, $6, $12, owner }' "$report"
}

# Write the chain table, with partition chains at the tile's ports as the RTL connects them
table=$work/scan_chains.svh
rows=$work/chains.txt
case $level in
  gmu_tile)
    {
      for copy in 0 1 2 3; do
        chain_rows gmu_access $((copy * 8)) u_access$copy
      done
      chain_rows gmu_lock 32 u_lock
      chain_rows gmu_tile 0 tile
    } > $rows
    ;;
  *)
    chain_rows $level 0 own > $rows
    ;;
esac
if grep -q unparsed $rows; then
  grep unparsed $rows
  fail "a line of a chain report does not parse"
fi
count=$(wc -l < $rows)
[ "$count" -gt 0 ] || fail "no chains found"
sort -n -u -k1,1 $rows | awk -v count=$count 'NR - 1 != $1 { print "port " NR - 1 " has no chain"; bad = 1 } END { if (NR != count) print "a port has two chains"; exit bad || NR != count }' ||
  fail "the chain ports are not 0 to $((count - 1))"

# Every SDFH stage inverts, and an odd chain ends on an inverter
{
  echo "localparam int CHAINS = $count;"
  echo "int lengths [CHAINS];"
  echo "bit inverts [CHAINS];"
  echo "initial begin"
  sort -n -k1,1 $rows | awk '{ invert = ($2 + ($3 ~ /^INV/)) % 2; printf "  lengths[%d] = %d; inverts[%d] = %d; // %s\n", $1, $2, $1, invert, $4 }'
  echo "end"
} > $table
awk '{ flops += $2 } END { print "check_scan_shift: " NR " chains, " flops " flops in the reports" }' $rows

# List every flop and lockup latch of a report with its chain's port, its
# place and its instance in the bench, taking out the database's escapes. A
# latch takes the place of the flop after it.
chain_order() {
  awk -v base=$2 -v scope=$3 '
    /^chain / { port = $8; gsub(/[^0-9]/, "", port); port += base; position = 0; next }
    /^  [^ ]+ latch / { name = $1; gsub(/\\/, "", name); printf "  order_latch(%d, %d, \"%s\", %s.\\%s .Q);\n", port, position, name, scope, name; next }
    /^  [^ ]+$/ { name = $1; gsub(/\\/, "", name); printf "  order_bit(%d, %d, \"%s\", %s.\\%s .QN);\n", port, position, name, scope, name; position++; next }
    /^  / { print "unparsed: " $0; exit 1 }
  ' $(chain_report $1)
}

# Write the order check, which reads every flop after the last shift
{
  echo "task automatic check_order;"
  case $level in
    gmu_tile)
      for copy in 0 1 2 3; do
        chain_order gmu_access $((copy * 8)) dut.u_access$copy
      done
      chain_order gmu_lock 32 dut.u_lock
      chain_order gmu_tile 0 dut
      ;;
    *)
      chain_order $level 0 dut
      ;;
  esac
  echo "endtask"
} > $work/scan_order.svh
if grep -q '^unparsed' $work/scan_order.svh; then
  grep '^unparsed' $work/scan_order.svh
  fail "a line of a chain report does not parse"
fi
echo "check_scan_shift: $(grep -c order_latch $work/scan_order.svh) lockup latches in the reports"

# Collect the netlists and the cell models. The tile can be read at an
# earlier stage than the partition views it is built on.
netlists=$(scripts/netlist.sh $level $stage) || fail "no $stage netlist of $level"
case $level in
  gmu_tile)
    define="-DTILE"
    for name in gmu_access gmu_lock; do
      netlist=$(scripts/netlist.sh $name $partition_stage) || fail "no $partition_stage netlist of $name"
      netlists="$netlists $netlist"
    done
    ;;
  *) define="-DDESIGN=$level" ;;
esac

# Put another netlist in the level's place, for a bad input
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "$NETLIST is missing"
  netlists="$NETLIST${netlists#"${netlists%% *}"}"
fi
echo "check_scan_shift: $netlists"
scripts/sim_cells.sh $out/asap7_cells.v || fail "no cell models"

# Compile and shift, bounded in time
start=$(date +%s)
echo "check_scan_shift: compiling with Icarus"
iverilog -g2012 $define -I $work -s scan_shift_tb -o $work/shift_$stage.vvp scripts/scan_shift_tb.sv \
  $netlists models/*.sv $out/asap7_cells.v > $work/compile_$stage.log 2>&1
status=$?
grep -v "sorry: ifnone" $work/compile_$stage.log | head -n 20
[ $status -eq 0 ] || fail "the netlist does not compile, see $work/compile_$stage.log"
echo "check_scan_shift: simulating, log in $log"
timeout ${SIM_TIMEOUT:-3600} vvp -n $work/shift_$stage.vvp $SIM_ARGS > $log 2>&1
status=$?
grep '^scan_shift:' $log
echo "check_scan_shift: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift' $log)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $log"
echo "$verdict"
case $verdict in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac

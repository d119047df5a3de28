#!/bin/sh
# Netlist of one level at one stage

level=$1
stage=$2
netlist=build/$level/$stage.v

# Write the netlist of a stage before routing from its database, scan
# chains and lockup latches included
if [ "$stage" = place ] || [ "$stage" = tree ] || [ "$stage" = cts ]; then
  database=build/$level/$stage.odb
  if [ ! -f "$database" ]; then
    echo "netlist: $database is missing" >&2
    exit 1
  fi
  if [ ! -f "$netlist" ] || [ "$database" -nt "$netlist" ]; then
    echo "netlist: writing $netlist from $database" >&2
    echo "read_db $database; write_verilog $netlist.tmp" |
      openroad -no_init -no_splash -exit > build/$level/${stage}_netlist.log 2>&1 || {
      echo "netlist: writing $netlist failed, see build/$level/${stage}_netlist.log" >&2
      exit 1
    }
    mv "$netlist.tmp" "$netlist"
  fi
fi

if [ ! -f "$netlist" ]; then
  echo "netlist: $netlist is missing" >&2
  exit 1
fi
echo "$netlist"

#!/bin/sh
# Global router capacity over one access unit
#
# Places one gmu_access on an empty 120 x 120 um die and prints the global
# router's resources per layer, once with the unit's abstract as written,
# once with its M5 obstruction left out, and once with that obstruction
# given as a block obstruction instead.
set -e
lef=${1:-build/gmu_access/gmu_access.lef}
work=${2:-build/grt_capacity_probe}
[ -f "$lef" ] || { echo "grt_capacity_probe: no $lef"; exit 1; }
mkdir -p "$work"

# Write the abstract without its M5 obstruction
python3 - "$lef" "$work/no_m5.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('  OBS\n')
end = text.index('  END\n', start)
obstruction = re.sub(r'    LAYER M5 ;\n(?:\s*RECT[^\n]*\n)+', '', text[start:end])
if obstruction == text[start:end]:
    sys.exit('grt_capacity_probe: no M5 obstruction found')
open(sys.argv[2], 'w').write(text[:start] + obstruction + text[end:])
PY

cat > "$work/top.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 1 ;
- u0 gmu_access + FIXED ( 10000 10000 ) N ;
END COMPONENTS
NETS 1 ;
- n1 ( u0 req_valid ) ( u0 rsp_valid ) ;
END NETS
END DESIGN
DEF

# Report the resources for each case
for case in abstract no_m5 block_m5; do
  abstract=$lef
  [ $case = abstract ] || abstract=$work/no_m5.lef
  cat > "$work/$case.tcl" <<TCL
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $abstract
read_def $work/top.def
source $FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl
if {"$case" eq "block_m5"} {
  set box [[[ord::get_db_block] findInst u0] getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer M5] \
    [expr {[\$box xMin] + 25}] [\$box yMin] [expr {[\$box xMin] + 86321}] [\$box yMax]
}
set_routing_layers -signal M2-M7
global_route -verbose
TCL
  openroad -no_init -no_splash -exit "$work/$case.tcl" > "$work/$case.log" 2>&1 || { echo "grt_capacity_probe: $case failed, see $work/$case.log"; exit 1; }
  grep -E '^M[4-7] +(Horizontal|Vertical)' "$work/$case.log" | head -4 | sed "s/^/$case /"
done

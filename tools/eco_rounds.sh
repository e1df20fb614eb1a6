#!/bin/bash
# ==============================================================================
# eco_rounds.sh - ECO stage of release 1.1 in two rounds
# ==============================================================================
# Round one runs flow/eco.tcl on the routed database. Its repairs and the
# reroute that follows move a few SRAM clock taps and late paths again after
# they were aimed and timed, so round two runs the same stage on round one's
# layout and its own extraction. Round two's layout is the final one; round
# one's stays beside it as 6_final_round1.
set -euo pipefail

flow_dir=$FLOW_DIR
round=$flow_dir/eco_round2

laypnr -exit flow/eco.tcl
echo "eco round 1 done"

rm -rf $round
mkdir -p $round
cp $flow_dir/6_final.odb $round/5_route.odb
cp $flow_dir/6_final.def $round/5_route.def
EXTRACT_DEF=$round/5_route.def EXTRACT_SPEF=$round/5_route.spef \
    openroad -no_splash -exit flow/extract.tcl > $round/5_extract.log 2>&1 \
    || { tail -n 30 $round/5_extract.log; exit 1; }
FLOW_DIR=$round laypnr -exit flow/eco.tcl > $round/6_eco.log 2>&1 \
    || { tail -n 30 $round/6_eco.log; exit 1; }
echo "eco round 2 done"

for name in 6_final.odb 6_final.def 6_final.v 6_eco.txt 6_antenna.rpt 6_eco_drc.rpt 6_eco_congestion.rpt; do
    mv $flow_dir/$name $flow_dir/${name/6_/6_round1_}
    cp $round/$name $flow_dir/$name
done
grep -A 3 '^== ' $flow_dir/6_eco.txt

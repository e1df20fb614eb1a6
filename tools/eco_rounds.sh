#!/bin/bash
# ==============================================================================
# eco_rounds.sh - ECO stage in two repair rounds and a delay-cell round
# ==============================================================================
# Round one runs flow/eco.tcl on the routed database. Its repairs and the
# reroute that follows move a few SRAM clock taps and late paths again after
# they were aimed and timed, so round two runs the same stage on round one's
# layout and its own extraction. Round three runs flow/eco_delay_cells.tcl
# on round two's layout and extraction, and its layout is the final one.
# Round one's stays beside it as 6_round1_*, the others in eco_round2 and
# eco_round3.
set -euo pipefail

flow_dir=$FLOW_DIR

# Copies a round's final layout into a new round's folder and extracts it.
start_round() {
    local from=$1 round=$2
    rm -rf $round
    mkdir -p $round
    cp $from/6_final.odb $round/5_route.odb
    cp $from/6_final.def $round/5_route.def
    EXTRACT_DEF=$round/5_route.def EXTRACT_SPEF=$round/5_route.spef \
        openroad -no_splash -exit flow/extract.tcl > $round/5_extract.log 2>&1 \
        || { tail -n 30 $round/5_extract.log; exit 1; }
}

laypnr -exit flow/eco.tcl
echo "eco round 1 done"

start_round $flow_dir $flow_dir/eco_round2
FLOW_DIR=$flow_dir/eco_round2 laypnr -exit flow/eco.tcl > $flow_dir/eco_round2/6_eco.log 2>&1 \
    || { tail -n 30 $flow_dir/eco_round2/6_eco.log; exit 1; }
echo "eco round 2 done"

start_round $flow_dir/eco_round2 $flow_dir/eco_round3
FLOW_DIR=$flow_dir/eco_round3 laypnr -exit flow/eco_delay_cells.tcl > $flow_dir/eco_round3/6_eco.log 2>&1 \
    || { tail -n 30 $flow_dir/eco_round3/6_eco.log; exit 1; }
grep '^delay cell' $flow_dir/eco_round3/6_eco.log || true
echo "eco round 3 done"

for name in 6_final.odb 6_final.def 6_final.v 6_eco.txt 6_antenna.rpt 6_eco_drc.rpt 6_eco_congestion.rpt; do
    mv $flow_dir/$name $flow_dir/${name/6_/6_round1_}
    cp $flow_dir/eco_round3/$name $flow_dir/$name
done
cat $flow_dir/eco_round2/6_eco.txt $flow_dir/eco_round3/6_eco.txt > $flow_dir/6_eco.txt
grep -A 3 '^== ' $flow_dir/6_eco.txt

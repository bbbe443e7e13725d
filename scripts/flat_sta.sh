#!/usr/bin/env bash
# Flat timing sessions of both levels
set -euo pipefail

job=$1
root=$(cd "$(dirname "$0")/.." && pwd)
out=${2:-$root/build/$job}
threads=${FLAT_THREADS:-2}
export PROJECT_ROOT=$root

# Take the typical corner too where the kit has its views
typical=
if [[ -f $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib ]]; then
  typical=TT
fi
case $job in
  clock_report) corners=${FLAT_CORNERS:-SS FF $typical} ;;
  flat_timing)  corners=${FLAT_CORNERS:-SS FF} ;;
  *) echo "usage: $0 clock_report|flat_timing [output folder]" >&2; exit 2 ;;
esac
modes=${FLAT_MODES:-func shift}
rm -rf "$out"
mkdir -p "$out/inputs"

# Write a failing row with as many columns as the job's table
fail_row() {
  local padding='\t-\t-'
  [[ $job == flat_timing ]] && padding='\t-\t-\t-\t-'
  printf "%s\t%s\t%s$padding\tFAIL\t%s\n" "$@"
}

# Write a netlist and placement parasitics from a database. This serves only
# before the layouts are routed, and the figures it gives are estimates. Nets
# that share an instance's name are renamed in the copy, because the SPEF
# reader takes their nodes (name:index) for pins of that instance and drops them.
export_database() {
  local db=$1 name=$2
  echo "$job: exporting $db"
  cat > "$out/inputs/$name.tcl" <<'EOF'
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(EXPORT_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "export: renamed $renamed nets that share an instance name"
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(EXPORT_NAME).v
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_NAME).spef
EOF
  EXPORT_DB=$db EXPORT_NAME=$out/inputs/$name \
    openroad -no_init -no_splash -exit -threads "$threads" -log "$out/inputs/$name.log" \
    "$out/inputs/$name.tcl" | grep '^export:' 
}

# Find a level's netlist and the parasitics of one corner: the sign-off run's
# views first, then the flow's final views
find_views() {
  local level=$1 corner=$2 db_variable=${3}
  local signoff=$root/build/signoff/$level final=$root/build/$level/final
  # the released top may be another configuration's layout
  if [[ $level == lrx_top ]]; then
    signoff=$root/${TOP_SIGNOFF_DIR:-build/signoff/lrx_top}
    final=$root/${TOP_FINAL_DIR:-build/lrx_top/final}
  fi
  if [[ -n ${!db_variable:-} ]]; then
    echo "$out/inputs/$level.v $out/inputs/$level.spef"
  elif [[ -f $signoff/layout/final.v ]]; then
    echo "$signoff/layout/final.v $signoff/parasitics/$corner.spef"
  else
    echo "$final/6_final.v $final/6_final.spef"
  fi
}

# Copy the kit's sequential views without the enable condition on the clock
# gates' falling CLK to GCLK arc. With it, OpenSTA passes no rising clock edge
# through the gates in shift, and the registers behind them get no arrival.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/liberty"
for corner in $corners; do
  for vt in RVT LVT SLVT; do
    name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    awk '{
      if (fall && $0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/) { print "" } else { print }
      fall = ($0 ~ /timing_type : combinational_fall;/)
    }' "$liberty/$name" > "$out/liberty/$name"
    echo "$job: $name without $(diff "$liberty/$name" "$out/liberty/$name" | grep -c '^<') clock gate conditions"
  done
done
export FLAT_SEQ_DIR=$out/liberty

[[ -n ${LINK_DB:-} ]] && export_database "$LINK_DB" lrx_link
[[ -n ${TOP_DB:-} ]] && export_database "$TOP_DB" lrx_top

# Run one session of a mode and corner. A session that fails or ends early
# leaves a failing row in its own table.
run_session() {
  local mode=$1 corner=$2 sdc=$3 session=$4
  local link_netlist link_spef top_netlist top_spef
  read -r link_netlist link_spef <<< "$(find_views lrx_link "$corner" LINK_DB)"
  read -r top_netlist top_spef <<< "$(find_views lrx_top "$corner" TOP_DB)"
  : > "$session.tsv"
  for file in "$sdc" "$link_netlist" "$link_spef" "$top_netlist" "$top_spef"; do
    if [[ ! -f $file ]]; then
      echo "$job $mode $corner: missing $file"
      fail_row "$mode" "$corner" inputs "missing ${file#$root/}" >> "$session.tsv"
    fi
  done
  [[ -s $session.tsv ]] && return
  echo "$job $mode $corner: top $top_netlist $top_spef"
  echo "$job $mode $corner: partition $link_netlist $link_spef"
  if ! FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_TABLE=$session.tsv \
       FLAT_LINK_NETLIST=$link_netlist FLAT_LINK_SPEF=$link_spef \
       FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
       sta -no_init -no_splash -exit -threads "$threads" "$root/scripts/$job.tcl" 2>&1 \
       | grep -v -e 'STA-1212' -e 'timing group from output port' > "$session.log"; then
    echo "$job $mode $corner: session failed, see $session.log"
    fail_row "$mode" "$corner" session "failed, see ${session#$root/}.log" >> "$session.tsv"
  fi
  if ! grep -qx '# complete' "$session.tsv" 2>/dev/null; then
    fail_row "$mode" "$corner" session "ended early, see ${session#$root/}.log" >> "$session.tsv"
  fi
  echo "$job $mode $corner: session ended"
}

# Run the sessions side by side, at most FLAT_JOBS at a time
jobs_limit=${FLAT_JOBS:-1}
sessions=()
for mode in $modes; do
  sdc_variable=TOP_${mode^^}_SDC
  sdc=${!sdc_variable:-$root/flow/constraints/lrx_top.$mode.sdc}
  for corner in $corners; do
    session=$out/${mode}_$corner
    sessions+=("$session.tsv")
    while (( $(jobs -rp | wc -l) >= jobs_limit )); do
      wait -n || true
    done
    run_session "$mode" "$corner" "$sdc" "$session" &
  done
done
wait

# Show each session's log and count its failing rows
failed=0
for table in "${sessions[@]}"; do
  log=${table%.tsv}.log
  [[ -f $log ]] && cat "$log"
  if [[ ! -s $table ]] || grep -q $'\tFAIL\t' "$table"; then
    failed=1
  fi
done

# Print every session's figures and judge them together
cat "${sessions[@]}" | grep -v '^#' > "$out/summary.tsv" || true
{
  case $job in
    clock_report) printf 'mode\tcorner\tfigure\tlimit\tmeasured\tresult\tdetail\n' ;;
    flat_timing)  printf 'mode\tcorner\tcheck\tgroup\tWNS\tTNS\tfailing\tresult\tdetail\n' ;;
  esac
  cat "$out/summary.tsv"
} | column -t -s $'\t' | tee "$out/summary.txt"
if (( failed )) || grep -q $'\tFAIL\t' "$out/summary.tsv" || [[ ! -s $out/summary.tsv ]]; then
  echo "$job: FAIL ($modes at $corners)"
  exit 1
fi
echo "$job: PASS ($modes at $corners)"

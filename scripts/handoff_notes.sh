#!/usr/bin/env bash
set -euo pipefail

signed_dir=${SIGNED_DIR:?}
signoff_out=${SIGNOFF_OUT:?}
report=$signoff_out/report.json
database=${DATABASE:-$signed_dir/6_final.odb}

fail() {
  echo "handoff_notes: FAIL, $*" >&2
  exit 1
}

# SIGN-OFF RUN OF THIS DATABASE
# A sign-off report counts only when its inputs name this database with the
# same hash, since every sign-off run empties its folder and judges what it finds.
[ -f "$database" ] || fail "$database is missing"
database_hash=$(sha256sum "$database" | cut -d' ' -f1)
judged=no
if [ -f "$report" ]; then
  recorded_hash=$(jq -r --arg key "$database" '.inputs[$key] // ""' "$report") || fail "$report does not parse"
  [ "$recorded_hash" = "$database_hash" ] && judged=yes
fi

ns_to_ps() {
  awk -v value="$1" 'BEGIN { printf "%.2f", value * 1000 }'
}

signoff_item() {
  jq -r --arg name "$1" '.checks.slack.items[] | select(.name == $name) | .text' "$report"
}

case $1 in

# HAND-OFF SDC AGAINST SIGN-OFF
timing)
  results=$2
  shift 2
  echo "Hand-off SDC against sign-off"
  echo
  echo "Each hand-off SDC was read once in a fresh OpenSTA session (sta) with ssbm.v, ssbm.spef,"
  echo "the kit's Liberty of its corner and the macros' Liberty, and nothing else. Worst slack"
  echo "over every endpoint (setup, hold) and over the output ports alone (output_setup,"
  echo "output_hold), in ps."
  if [ $judged = no ]; then
    echo
    echo "Not compared: no sign-off report names this database ($report)."
  else
    echo "Sign-off's figures are those of $report, whose run judged this database."
  fi
  echo
  printf "%-6s %-6s %-13s %10s %10s %10s  %s\n" mode corner check hand-off sign-off difference agreement
  mismatches=0
  port_differences=""
  paths=""
  our_port='(^[^/]+ -> |-> [^/]+$)'
  their_port='(\), [^/ ]+ to |to [^/ ]+$)'

  for view in "$@"; do
    mode=${view%_*}
    corner=${view#*_}
    result=$results/sdc_$view.txt
    [ -f "$result" ] || fail "$result is missing"
    for check in setup hold output_setup output_hold; do
      ours=$(awk -v key="${check}_ps" '$1 == key { print $2 }' "$result")
      our_path=$(sed -n "s/^${check}_path //p" "$result")
      [ -n "$ours" ] && [ -n "$our_path" ] || fail "$result has no $check line"
      paths+=$(printf "%-6s %-6s %-13s %s" "$mode" "$corner" "$check" "$our_path")$'\n'
      if [ $judged = no ]; then
        printf "%-6s %-6s %-13s %10s %10s %10s  %s\n" "$mode" "$corner" "$check" "$ours" - - "not compared"
        continue
      fi
      text=$(signoff_item "$check/$mode/$corner")
      value=$(sed -nE 's/^(-?[0-9.eE+-]+) ns.*/\1/p' <<< "$text")
      [ -n "$value" ] || fail "sign-off has no figure for $check/$mode/$corner"
      theirs=$(ns_to_ps "$value")
      difference=$(awk -v a="$ours" -v b="$theirs" 'BEGIN { printf "%.2f", a - b }')
      # Port delays count from the mean arrival here and from one register's
      # arrival in sign-off, so only a path with a port may differ.
      if awk -v d="$difference" 'BEGIN { exit !(d <= 0.5 && d >= -0.5) }'; then
        agreement=same
      elif [[ $our_path =~ $our_port || $text =~ $their_port ]]; then
        agreement="port path"
        port_differences+=" $difference"
      else
        agreement=DIFFERS
        mismatches=$((mismatches + 1))
      fi
      printf "%-6s %-6s %-13s %10s %10s %10s  %s\n" "$mode" "$corner" "$check" "$ours" "$theirs" "$difference" "$agreement"
    done
  done
  if [ -n "$port_differences" ]; then
    range=$(awk '{ for (i = 1; i <= NF; i++) { d = $i < 0 ? -$i : $i; if (i == 1 || d < low) low = d; if (d > high) high = d } }
                 END { printf "%.1f to %.1f", low, high }' <<< "$port_differences")
    echo
    echo "Port paths differ by $range ps. The hand-off SDC counts each port delay from the clock's"
    echo "mean register arrival at its corner. Sign-off's SDC counts it from one register near that"
    echo "mean (-reference_pin), whose arrival the timer takes late in setup and early in hold, so"
    echo "sign-off gives input paths less slack and output paths more than the hand-off SDC does."
  fi
  echo
  echo "Worst paths of the hand-off SDC"
  echo
  printf "%s" "$paths"
  echo
  if [ $mismatches -gt 0 ]; then
    echo "handoff_sdc_check: FAIL, $mismatches figures differ from sign-off on paths without a port"
    exit 1
  fi
  if [ $judged = no ]; then
    echo "handoff_sdc_check: NOT COMPARED, no sign-off report for this database"
  else
    echo "handoff_sdc_check: PASS, every figure without a port path agrees with sign-off within 0.5 ps"
  fi
  ;;

# LIST OF THE VIEWS
list)
  views=$2
  if [ $judged = yes ]; then
    verdict="SIGNOFF $(jq -r .verdict "$report"), from $report"
  else
    verdict="not signed off (no sign-off report names this database)"
  fi
  built="not recorded with the database"
  [ -f "$signed_dir/6_final.commit" ] && built="commit $(cat "$signed_dir/6_final.commit")"
  checkout="commit $(git rev-parse --short HEAD)"
  [ -z "$(git status --porcelain --untracked-files=no)" ] || checkout+=", with local changes"

  spef_note="ASAP7 has one set of extraction rules, so the corners share one extraction."
  if [ $judged = yes ]; then
    same=yes
    for corner in SS TT FF; do
      extraction=$signoff_out/parasitics/$corner.spef
      if [ ! -f "$extraction" ] || ! cmp -s <(sed '/^\*DATE /d' "$extraction") <(sed '/^\*DATE /d' "$views/ssbm.spef"); then
        same=no
      fi
    done
    if [ $same = yes ]; then
      spef_note+=" Sign-off's SS, TT and FF extractions of this database equal it but for the date line."
    else
      spef_note+=" It was not found equal to each of sign-off's extractions in $signoff_out/parasitics."
    fi
  fi

  echo "ssbm hand-off views"
  echo
  echo "Database    $database, sha256 $database_hash"
  echo "Written at  $built"
  echo "Views at    $checkout"
  echo "Sign-off    $verdict"
  echo
  printf "%-22s %s\n" File Contents
  for path in "$views"/*; do
    file=$(basename "$path")
    case $file in
      contents.txt) continue ;;
      ssbm.odb) what="routed OpenROAD database, the one sign-off judged" ;;
      ssbm.gds) what="layout, kit cells and macros as instances" ;;
      ssbm.lef) what="abstract: pins and obstructions" ;;
      ssbm.v) what="netlist with scan, without taps and fill" ;;
      ssbm.spef) what="parasitics for SS, TT and FF. $spef_note" ;;
      ssbm_*_*.lib) view=${file#ssbm_}; view=${view%.lib}
                    what="timing model, ${view%_*} mode, ${view#*_} corner, written alone in its session" ;;
      ssbm_*_*.sdc) view=${file#ssbm_}; view=${view%.sdc}
                    what="constraints, ${view%_*} mode, port delays resolved at ${view#*_}" ;;
      sdc_check.txt) what="each hand-off SDC read in plain OpenSTA against sign-off's slack" ;;
      hold_buffer_area.txt) what="hold buffers against the 10% of cell area booked" ;;
      scan_passages.txt) what="scan chain passages between clock trees, shift hold at FF, SS and TT" ;;
      *) what="" ;;
    esac
    printf "%-22s %s\n" "$file" "$what"
  done
  ;;

*)
  fail "unknown request $1"
  ;;
esac

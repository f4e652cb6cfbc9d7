#!/bin/bash
# The ECO stage's marker acceptance, tried on its one accepted marker and
# on four bad inputs (a box outside the window, another layer, a second
# net, another rule), each of which it must refuse. Run from the
# repository's root: bash tests/cases/eco1_accepted_markers.sh
set -euo pipefail
script=$(mktemp)
trap 'rm -f $script' EXIT
sed -n '/^set accepted_markers/,/^# Markers of the stored/p' eco/eco1.tcl > "$script"
grep -q '^proc accepted' "$script" || { echo "eco1_accepted_markers: no accepted proc in eco/eco1.tcl"; exit 1; }
cat >> "$script" <<'TCL'
set n {clknet_4_4__leaf_u_operand.g_bank\[1\].u_bank.u_hold.g_entry\[1\].entry_clk}
set box "( 39.947, 11.682 ) - ( 39.973, 11.7 )"
puts [list \
  [accepted Lef58EolKeepOut M2 $box [list $n]] \
  [accepted Lef58EolKeepOut M2 "( 39.947, 11.682 ) - ( 39.993, 11.7 )" [list $n]] \
  [accepted Lef58EolKeepOut M3 $box [list $n]] \
  [accepted Lef58EolKeepOut M2 $box [list $n net5558]] \
  [accepted Short M2 $box [list $n]]]
TCL
result=$(tclsh "$script")
if [ "$result" != "1 0 0 0 0" ]; then
  echo "eco1_accepted_markers: FAIL, got '$result' for '1 0 0 0 0'"
  exit 1
fi
echo "eco1_accepted_markers: PASS, the listed marker accepted and four bad inputs refused"

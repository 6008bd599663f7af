#!/bin/sh
# prove.sh UNIT [REV]
# Runs every task of UNIT.sby on the unit as revision REV has it, or as the
# work tree has it, against release 1.2, against release 2.0 where UNIT ends
# in _r20, or against release 2.1 where it ends in _r21 (the derivative
# dsce_1k, whose tasks define DSCE_1K). Exits 0 only if every task passes.
# UNIT_PLANT, if set, is a sed script that breaks the copy of the unit's
# first file before the proof, or of the file that UNIT_PLANT_FILE names.
set -eu

unit=$1
rev=${2:-}

case $unit in
  *_r20) release=b90340f; suffix=r20 ;;
  *_r21) release=5445537; suffix=r21 ;;
  *)     release=76d9d7d; suffix=r12 ;;
esac

case ${unit%_r2[01]} in
  pattern)       files="dsce_trial_pattern.sv" ;;
  midpoint)      files="dsce_trial_midpoint.sv" ;;
  color_convert) files="dsce_color_convert.sv" ;;
  mode_select)   files="dsce_mode_select.sv" ;;
  rate_control)  files="dsce_rate_control.sv" ;;
  bp)            files="dsce_trial_bp.sv" ;;
  transform)     files="dsce_trial_transform.sv dsce_transform_butterfly.sv dsce_transform_dequantize.sv
                        dsce_transform_group_size.sv dsce_transform_predict.sv" ;;
  packer)        files="dsce_packer.sv" ;;
  regs)          files="dsce_regs.sv" ;;
  input)         files="dsce_input.sv" ;;
  block_former)  files="dsce_block_former.sv dsce_sram_256x64.sv" ;;
  recon)         files="dsce_recon.sv dsce_sram_256x64.sv" ;;
  *)             echo "unknown unit: $unit"; exit 1 ;;
esac

work=build/units/$unit
verif/units/sources.sh "$work/src" $release $suffix "$rev" $files
if [ -n "${UNIT_PLANT:-}" ]; then
  planted="$work/src/${UNIT_PLANT_FILE:-${files%% *}}"
  cp "$planted" "$planted.orig"
  sed -i -e "$UNIT_PLANT" "$planted"
  if cmp -s "$planted" "$planted.orig"; then
    echo "$unit: the planted change matches nothing"
    exit 1
  fi
  diff "$planted.orig" "$planted" | sed -n 's/^> /  planted: /p'
fi
if [ -n "$rev" ]; then
  candidate="$rev $(git rev-parse --short "$rev")"
else
  candidate="work tree at $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl || echo ', modified')"
fi

failed=0
for task in $(sby --dumptasks "verif/units/$unit.sby"); do
  start=$(date +%s)
  (cd verif/units && sby -f -d "../../$work/$task" "$unit.sby" "$task") > "$work/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -1)
  echo "$unit $task: ${result:-ERROR} after $seconds s ($candidate against $release)"
  grep -E 'failed assertion|counterexample trace' "$work/$task.log" | sed 's/^.*summary: */  /' || true
  [ "$result" = PASS ] || failed=$((failed + 1))
done
[ "$failed" = 0 ]

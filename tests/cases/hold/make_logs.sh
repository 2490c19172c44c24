#!/bin/sh
# ============================================================================
# make_logs.sh : place and route the hold plant, keep logs and SDFs
# ============================================================================
# Usage: make_logs.sh OUTPUT_FOLDER
# The logs committed beside this script were written by it.
set -u
out=${1:?usage: make_logs.sh OUTPUT_FOLDER}
here=$(dirname "$0")
mkdir -p "$out"

for variant in clean late_capture late_launch; do
  case $variant in
    clean)        define="" ;;
    late_capture) define="-D LATE_CAPTURE" ;;
    late_launch)  define="-D LATE_LAUNCH" ;;
  esac

  yosys -q -p "read_slang $here/hold_plant.sv --top hold_plant $define" \
    -p "synth_ecp5 -nowidelut -top hold_plant -json $out/$variant.json" || exit 2

  # Global promotion is off, so the delayed clock stays on its LUT chain.
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --freq 100 --seed 1 --no-promote-globals \
    --json "$out/$variant.json" --sdf "$out/$variant.sdf" -l "$out/$variant.log" > /dev/null 2>&1
  echo "$variant: nextpnr exit status $?"
done

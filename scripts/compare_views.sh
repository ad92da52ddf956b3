#!/bin/bash
# usage: scripts/compare_views.sh [--only LEVEL_CORNER] [--model LIB] [--layout-from FOLDER] [--out FOLDER]
# times each level's Liberty model in a wrapper against its netlists and SPEF under the functional constraints
# (scripts/compare_views.tcl, one timer session a side) and compares the slack at every port
# (scripts/compare_views.py); --model and --layout-from serve the spoiled cases, with --only
set -u
cd "$(dirname "$0")/.."

views=${VIEWS:-build/views}
out=$views/timing
timer=${TIMER:-sta}
python=${PYTHON:-python3}
only=""
model=""
layout_from=""
while [ $# -gt 0 ]; do
  case $1 in
    --only) only=${2:-}; shift 2 ;;
    --model) model=${2:-}; shift 2 ;;
    --layout-from) layout_from=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    *) echo "compare views: FAIL, unknown argument $1"; exit 1 ;;
  esac
done
if [ -z "$only" ] && [ -n "$model$layout_from" ]; then
  echo "compare views: FAIL, --model and --layout-from need --only"
  exit 1
fi
for tool in "$timer" "$python"; do
  if ! command -v "$tool" >/dev/null; then
    echo "compare views: FAIL, $tool is not installed"
    exit 1
  fi
done

# Each tolerance covers the interpolation of the model's check tables and the
# wrapper's ideal wires (runs/handoff_views.rst derives it).
declare -A tolerance=([ss]=0.025 [ff]=0.015)

# one level and corner: the layout side, the wrapper and its constraints, the model side, the comparison
compare_one() {
  local case=$1
  local level=${case%_*}
  local corner=${case##*_}
  local folder=$out/$case
  local lib=${model:-$views/$level/${level}_$corner.lib}
  local sram=build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  if [ -z "${tolerance[$corner]:-}" ] || { [ "$level" != column_readout ] && [ "$level" != periphery ]; }; then
    echo "compare views $case: FAIL, unknown level or corner"
    return 1
  fi
  rm -rf "$folder"
  mkdir -p "$folder" || { echo "compare views $case: FAIL, cannot make $folder"; return 1; }
  local start=$SECONDS

  if [ -n "$layout_from" ]; then
    for file in layout.sdc references.txt layout.ports; do
      cp "$layout_from/$file" "$folder/" || { echo "compare views $case: FAIL, no $layout_from/$file"; return 1; }
    done
  else
    COMPARE_SIDE=layout COMPARE_LEVEL=$level COMPARE_CORNER=$corner COMPARE_OUT=$folder COMPARE_VIEWS=$views \
      COMPARE_SRAM_LIB=$sram COMPARE_SDC=constraints/${level}_func.sdc \
      timeout 1800 "$timer" -threads 4 -no_splash -exit scripts/compare_views.tcl > "$folder/layout.log" 2>&1
    if ! grep -q '^compare views .* layout: [0-9]* ports written$' "$folder/layout.log"; then
      echo "compare views $case: FAIL, layout session: $(grep -m1 'FAIL\|Error' "$folder/layout.log" || tail -n 1 "$folder/layout.log")"
      return 1
    fi
  fi

  "$python" scripts/compare_views.py wrapper "$views/$level/$level.v" "$level" "$folder/wrapper.v" > "$folder/prepare.log" 2>&1 &&
    "$python" scripts/compare_views.py sdc "$folder/layout.sdc" "$folder/references.txt" "$folder/model.sdc" >> "$folder/prepare.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "compare views $case: FAIL, $(tail -n 1 "$folder/prepare.log")"
    return 1
  fi

  COMPARE_SIDE=model COMPARE_LEVEL=$level COMPARE_CORNER=$corner COMPARE_OUT=$folder COMPARE_VIEWS=$views \
    COMPARE_SRAM_LIB=$sram COMPARE_MODEL=$lib \
    timeout 1800 "$timer" -threads 4 -no_splash -exit scripts/compare_views.tcl > "$folder/model.log" 2>&1
  if ! grep -q '^compare views .* model: [0-9]* ports written$' "$folder/model.log"; then
    echo "compare views $case: FAIL, model session: $(grep -m1 'FAIL\|Error' "$folder/model.log" || tail -n 1 "$folder/model.log")"
    return 1
  fi

  "$python" scripts/compare_views.py compare "$level" "$corner" "$folder/layout.ports" "$folder/model.ports" \
    "$folder/layout.sdc" "$lib" "${tolerance[$corner]}" > "$folder/compare.txt" 2>&1
  local result=$?
  echo "compare views $case: $((SECONDS - start)) s" >> "$folder/compare.txt"
  cat "$folder/compare.txt"
  if [ $result -ne 0 ] || ! tail -n 2 "$folder/compare.txt" | grep -q "^compare views $level $corner: PASS$"; then
    return 1
  fi
  return 0
}

if [ -n "$only" ]; then
  compare_one "$only"
  exit $?
fi

# two timer sessions side by side, the larger level first
mkdir -p "$out" || { echo "compare views: FAIL, cannot make $out"; exit 1; }
status=0
for pair in "periphery_ss periphery_ff" "column_readout_ss column_readout_ff"; do
  runs=""
  for case in $pair; do
    scripts/compare_views.sh --only "$case" --out "$out" > "$out.$case.log" 2>&1 &
    runs="$runs $!:$case"
  done
  for run in $runs; do
    wait "${run%%:*}" || status=1
    cat "$out.${run#*:}.log"
  done
done
[ $status -eq 0 ] && echo "compare views: PASS" || echo "compare views: FAIL"
exit $status

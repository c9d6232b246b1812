#!/bin/bash
# ============================================================================
# handoff.sh
# Hand-off views of every level and their read-back
# ============================================================================
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

stage=${1:-all}
out=${HANDOFF_OUT:-build/handoff}
work=$out/work
check=$out/check
logs=$out/logs
scripts=scripts/handoff
python=${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}
openroad="openroad -no_init -no_splash -threads 4 -exit"
sta="sta -no_init -no_splash -threads 4 -exit"

partitions="mse_lane mse_frame"
levels="$partitions mse_tx"
corners="SS FF TT"
timing_corners="SS FF"
modes="func shift"
srams="fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64"

# Notch of the top (Floorplan and Clocking Notes, section 1), in um
notch="206.4 189.2 344 344"

# Read-back slack may differ from sign-off's by this much, in ps
tolerance=1.0

# ============================================================================
# Kit files
# ============================================================================
kit=/opt/orfs/flow/platforms/asap7
declare -A kit_corner=([SS]=WC [FF]=BC [TT]=TC)
declare -A flow_corner=([SS]=slow [FF]=fast [TT]=typical)
declare -A threshold_voltages=([mse_lane]="LVT RVT" [mse_frame]="LVT RVT SLVT" [mse_tx]="LVT RVT")

kit_value() {
  env -u MAKEFLAGS -u MAKELEVEL make -s --no-print-directory -f $kit/config.mk PLATFORM_DIR=$kit \
    ASAP7_USE_VT="${threshold_voltages[$1]}" --eval='print-%: ; @echo $($*)' print-$2
}

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their
# clock arc. With scan_en held at 1, OpenSTA then propagates no clock through
# them, and shift mode loses every gated register (3,004 unconstrained
# endpoints in the lane). Every session reads the sequential cells with that
# condition taken out, as sign-off does.
gate_condition='when : "(ENA) + (!ENA * SE)";'

sequential_cells() {
  local library=$1
  local copy=$work/liberty/$(basename $library)
  if [ ! -f $copy ]; then
    mkdir -p $work/liberty
    grep -v -F "$gate_condition" $library > $copy.part || return 1
    mv $copy.part $copy
  fi
  echo $copy
}

# Liberty of one level at one corner: cells, SRAMs and, for the top, the
# partitions' own views
libraries() {
  local level=$1 corner=$2
  local list=""
  for library in $(kit_value $level ${kit_corner[$corner]}_NLDM_LIB_FILES); do
    case $library in
      *_SEQ_*) list="$list $(sequential_cells $library)" || return 1 ;;
      *)       list="$list $library" ;;
    esac
  done
  for sram in $srams; do
    list="$list $kit/lib/NLDM/$sram.lib"
  done
  if [ $level = mse_tx ]; then
    for partition in $partitions; do
      list="$list $out/$partition/${partition}_$corner.lib"
    done
  fi
  echo $list
}

# ============================================================================
# Sessions
# ============================================================================
failures=()

# A view that cannot be written stops the run.
run() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@" > $logs/$name.log 2>&1; then
    echo "FAIL $name: see $logs/$name.log"
    tail -5 $logs/$name.log
    exit 1
  fi
}

# A read-back that misses is recorded, and the others go on.
check_run() {
  local name=$1
  shift
  echo "== $name"
  "$@" > $logs/$name.log 2>&1
  local status=$?
  grep -E '^(MISS|FAIL|PASS|note|notch|LEF|Liberty|netlist|wrapper|GDS|masters|parasitics|worst|unannotated)' $logs/$name.log | head -40
  if [ $status -ne 0 ]; then
    failures+=("$name")
    echo "FAIL $name (exit $status): see $logs/$name.log"
  fi
}

# Warnings in a session's log, or between two marker lines of it, fail a
# session that exited cleanly.
no_warnings() {
  local name=$1 first=$2 last=$3 pattern=$4
  local found
  if [ -n "$first" ]; then
    found=$(sed -n "/^$first/,/^$last/p" $logs/$name.log | grep -E "$pattern")
  else
    found=$(grep -E "$pattern" $logs/$name.log)
  fi
  if [ -n "$found" ]; then
    echo "$found" | head -10
    echo "FAIL $name: $(echo "$found" | wc -l) warnings or errors"
    failures+=("$name")
  fi
}

record() {
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$@" >> $work/sources.tsv
}

# ============================================================================
# Views
# ============================================================================
views() {
  rm -rf $out
  mkdir -p $work $check $logs
  for level in $levels; do
    mkdir -p $out/$level
  done

  # Partition abstracts, as the top was built and signed off with them
  for level in $partitions; do
    cp build/flow/$level/final.gds $out/$level/$level.gds || exit 1
    record $out/$level/$level.gds $level gds - - build/flow/$level/final.gds
    cp build/flow/$level/$level.lef $out/$level/$level.lef || exit 1
    record $out/$level/$level.lef $level lef - - build/flow/$level/$level.lef
    for corner in $corners; do
      cp build/flow/$level/${level}_${flow_corner[$corner]}.lib $out/$level/${level}_$corner.lib || exit 1
      record $out/$level/${level}_$corner.lib $level liberty $corner - build/flow/$level/${level}_${flow_corner[$corner]}.lib
    done
  done

  # Parasitics and netlists
  for level in $levels; do
    for corner in $corners; do
      cp build/signoff/$level/parasitics/$corner.spef $out/$level/${level}_$corner.spef || exit 1
      record $out/$level/${level}_$corner.spef $level spef $corner - build/signoff/$level/parasitics/$corner.spef
    done
    HANDOFF_LIBS="$(libraries $level SS)" HANDOFF_DB=build/flow/$level/final.odb \
      HANDOFF_NETLIST=$out/$level/$level.v HANDOFF_MASTERS=$work/$level.masters \
      run netlist_$level $openroad $scripts/netlist.tcl
    record $out/$level/$level.v $level netlist - - build/flow/$level/final.odb
  done

  # Constraints at each timing corner, and the model's at every corner
  for level in $levels; do
    for mode in $modes; do
      for corner in $corners; do
        local sdc=$out/$level/${level}_${mode}_$corner.sdc
        local model=""
        if [ $mode = func ] && [ $level = mse_tx ]; then
          model=$work/${level}_model_$corner.sdc
        fi
        if [ $corner = TT ]; then
          [ -n "$model" ] || continue
          sdc=$work/${level}_${mode}_$corner.sdc
        fi
        HANDOFF_LIBS="$(libraries $level $corner)" HANDOFF_DB=build/flow/$level/final.odb \
          HANDOFF_SPEF=build/signoff/$level/parasitics/$corner.spef \
          HANDOFF_SDC_IN=constraints/${level}_$mode.sdc HANDOFF_CORNER=$corner \
          HANDOFF_SDC=$sdc \
          run sdc_${level}_${mode}_$corner env ${model:+HANDOFF_MODEL_SDC=$model} $openroad $scripts/sdc_values.tcl
        if [ $corner != TT ]; then
          record $sdc $level sdc $corner $mode "constraints/${level}_$mode.sdc, build/flow/$level/final.odb, build/signoff/$level/parasitics/$corner.spef"
        fi
      done
    done
  done

  # Top: the flow's GDS holds the partitions merged under mse_tx
  cp build/flow/mse_tx/final.gds $out/mse_tx/mse_tx.gds || exit 1
  record $out/mse_tx/mse_tx.gds mse_tx gds - - build/flow/mse_tx/final.gds

  HANDOFF_DB=build/flow/mse_tx/final.odb HANDOFF_WORK=$work HANDOFF_LEF=$out/mse_tx/mse_tx.lef \
    run lef_mse_tx $openroad $scripts/outline_lef.tcl
  record $out/mse_tx/mse_tx.lef mse_tx lef - - build/flow/mse_tx/final.odb

  for corner in $corners; do
    HANDOFF_LIBS="$(libraries mse_tx $corner)" HANDOFF_DB=build/flow/mse_tx/final.odb \
      HANDOFF_SPEF=build/signoff/mse_tx/parasitics/$corner.spef \
      HANDOFF_MODEL_SDC=$work/mse_tx_model_$corner.sdc HANDOFF_LEVEL=mse_tx \
      HANDOFF_LIBRARY=mse_tx_${flow_corner[$corner]} HANDOFF_LIB=$out/mse_tx/mse_tx_$corner.lib \
      run model_mse_tx_$corner $openroad $scripts/timing_model.tcl
    record $out/mse_tx/mse_tx_$corner.lib mse_tx liberty $corner func "build/flow/mse_tx/final.odb, build/signoff/mse_tx/parasitics/$corner.spef, constraints/mse_tx_func.sdc"
  done

  run manifest $python $scripts/manifest.py $work/sources.tsv $out $out/manifest.tsv
  cat $logs/manifest.log
}

# ============================================================================
# Read-back
# ============================================================================
read_back() {
  rm -rf $check
  mkdir -p $check $logs

  # Ports of each netlist, for the link check
  for level in $levels; do
    HANDOFF_LIBS="$(libraries $level SS)" HANDOFF_NETLIST=$out/$level/$level.v HANDOFF_LEVEL=$level \
      HANDOFF_PORTS=$check/$level.ports \
      check_run ports_$level $sta $scripts/ports.tcl
  done

  # LEF and Liberty under a one-instance wrapper, and the top's notch
  local kit_lefs
  kit_lefs="$(kit_value mse_frame TECH_LEF) $(kit_value mse_frame SC_LEF) $(kit_value mse_frame ADDITIONAL_LEFS)"
  for sram in $srams; do
    kit_lefs="$kit_lefs $kit/lef/$sram.lef"
  done
  for level in $levels; do
    for corner in $corners; do
      local name=link_${level}_$corner
      local notch_setting=""
      if [ $level = mse_tx ] && [ $corner = SS ]; then
        notch_setting="HANDOFF_NOTCH=$notch"
      fi
      HANDOFF_KIT_LEFS="$kit_lefs" HANDOFF_LEVEL=$level HANDOFF_LEF=$out/$level/$level.lef \
        HANDOFF_LIB=$out/$level/${level}_$corner.lib HANDOFF_PORTS=$check/$level.ports \
        HANDOFF_WRAPPER=$check/${level}_wrapper.v \
        check_run $name env ${notch_setting:+"$notch_setting"} $openroad $scripts/check_link.tcl
      no_warnings $name "" "" '^\[(WARNING|ERROR)'
    done
  done

  # Netlist, SPEF and SDC in OpenSTA
  for level in $levels; do
    for corner in $timing_corners; do
      for mode in $modes; do
        local name=timing_${level}_${mode}_$corner
        HANDOFF_LIBS="$(libraries $level $corner)" HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner \
          HANDOFF_MODE=$mode HANDOFF_NETLIST=$out/$level/$level.v \
          HANDOFF_SPEF=$out/$level/${level}_$corner.spef HANDOFF_SDC=$out/$level/${level}_${mode}_$corner.sdc \
          HANDOFF_RESULT=$check/$name.txt \
          check_run $name $sta $scripts/check_timing.tcl
        no_warnings $name "== views" "== check_setup" '^(Warning|Error)'
        sed -n '/^== check_setup/,/^== timing/p' $logs/$name.log | grep -A4 '^Warning' | grep -v '^== ' | sed 's/^/note: /'
        if grep -q '^unannotated' $logs/$name.log; then
          failures+=("$name parasitics")
        fi
      done
    done
  done
  echo "== timing against sign-off"
  if ! $python $scripts/timing_table.py "$check/timing_*.txt" build/signoff $check/timing.tsv $tolerance; then
    failures+=("timing table")
  fi

  # GDS against the LEF and the masters placed
  for level in $levels; do
    local masters=$work/$level.masters
    if [ $level = mse_tx ]; then
      masters="$masters $work/mse_lane.masters $work/mse_frame.masters"
    fi
    check_run gds_$level $python $scripts/check_gds.py --gds $out/$level/$level.gds \
      --lef $out/$level/$level.lef --masters $masters --no-layout $srams --kit-gds $kit/gds/*.gds \
      $( [ $level = mse_tx ] && echo --notch $notch )
  done

  echo "== read-back"
  if [ ${#failures[@]} -gt 0 ]; then
    printf 'FAIL %s\n' "${failures[@]}"
    exit 1
  fi
  echo "PASS every view read back"
}

case $stage in
  all)   views; read_back ;;
  views) views ;;
  check) read_back ;;
  *)     echo "usage: handoff.sh [all|views|check]"; exit 2 ;;
esac

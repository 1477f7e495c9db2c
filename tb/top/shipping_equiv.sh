#!/bin/bash
# Proves the top-level units, filter and backprojector modules that the fan-beam upgrade touches, built with FANBEAM = 0 and MULT_REGS = 0, equal to those of commit b848bf8 with the register error-cause, image destination and reset pulse mends of shipping_mend.patch.
# Arguments: build folder (default build/top_equiv); BASE=commit, UNITS="module ..." and RTL=dir change what is compared.
set -eu
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
out=${1:-build/top_equiv}
base=${BASE:-b848bf8}
units=${UNITS:-net_bridge net_top front_top seq_top fbp_core fbp_top filter_delay filter_fft_stage filter_fft filter_top bp_lane bp_engine bp_top}
rtl=${RTL:-rtl}
mkdir -p $out
rm -rf $out/base
mkdir -p $out/base
git archive $base rtl | tar -x -C $out/base
[ -z "${BASE:-}" ] && patch -s --no-backup-if-mismatch -d $out/base -p1 < tb/top/shipping_mend.patch

# Each unit is compared alone, every module below it a black box whose
# ports become free inputs and compared outputs. The memory unit has its own
# proof (tb/mem/shipping_equiv.sh), and the other units below are unchanged.
file_of() {
  grep -l "^module $2\b" $1/*/*.v | head -n 1
}

status=0
compared=$(for unit in $units; do file_of $out/base/rtl $unit; done)
for file in $(cd $out/base && ls rtl/*/*); do
  echo "$compared" | grep -q "^$out/base/$file\$" && continue
  case $file in rtl/mem/*) continue ;; esac
  if ! cmp -s $out/base/$file $rtl/${file#rtl/}; then
    echo "equiv: $file differs from $base but is not compared"
    status=1
  fi
done

for unit in $units; do
  gold_file=$(file_of $out/base/rtl $unit)
  gate_file=$(file_of $rtl $unit)
  if [ -z "$gold_file" ] || [ -z "$gate_file" ]; then
    echo "equiv: $unit: no source"
    status=1
    continue
  fi
  gold_lib=$(ls $out/base/rtl/*/*.v | grep -v "^$gold_file\$" | tr "\n" " ")
  gate_lib=$(ls $rtl/*/*.v | grep -v "^$gate_file\$" | tr "\n" " ")
  parameter=""
  grep -q "parameter *FANBEAM" $gate_file && parameter="-chparam FANBEAM 0"

  # The front end's correction table is DET_ROWS x CHANNELS words, which the
  # proof cannot take as flops at full size (12,288 words), so the front end
  # is compared at the mid case's geometry.
  reduced=""
  [ $unit = front_top ] && reduced="-chparam DET_ROWS 2 -chparam CHANNELS 96"

  # The filter takes the upgrade's delay-line depths as parameters, so it
  # is compared at their shipping defaults, the transform and the filter at
  # the filter bench's 64-point size for the same reason as the front end.
  [ $unit = filter_fft ] && reduced="-chparam LOG2N 6"
  [ $unit = filter_top ] && reduced="-chparam CHANNELS 48 -chparam PAD 8 -chparam FFT_LOG2 6"

  # Both sides are prepared first, so that the ports which only the gate
  # has (the fan-beam ports, and those of the black boxes below) can be
  # removed. A removed input is left undriven, which the proof takes as a
  # free value, so the gate must not depend on it.
  cat > $out/$unit.prep.ys <<EOF
read_verilog -I$out/base/rtl/include -I$out/base/rtl/filter -lib $gold_lib
read_verilog -I$out/base/rtl/include -I$out/base/rtl/filter $gold_file
hierarchy -top $unit $reduced
proc; opt_clean
expose -evert t:* t:\$* %d t:\$paramod* %u
opt -fast
memory
opt -fast
rename $unit gold
tee -q -o $out/$unit.gold_ports.txt select -list i:* o:*
write_rtlil $out/$unit.gold.il
design -reset

read_verilog -I$rtl/include -I$rtl/filter -lib $gate_lib
read_verilog -I$rtl/include -I$rtl/filter $gate_file
hierarchy -top $unit $parameter $reduced
proc; opt_clean
expose -evert t:* t:\$* %d t:\$paramod* %u
opt -fast
memory
opt -fast
rename $unit gate
tee -q -o $out/$unit.gate_ports.txt select -list i:* o:*
write_rtlil $out/$unit.gate.il
EOF
  if ! timeout ${EQUIV_TIMEOUT:-1200} yosys -q -l $out/$unit.prep.log -s $out/$unit.prep.ys > /dev/null 2>&1; then
    echo "equiv: $unit FAILED to prepare, see $out/$unit.prep.log"
    grep -E "ERROR" $out/$unit.prep.log | head -n 5
    status=1
    continue
  fi
  extra=$(comm -13 <(sed 's|^gold/||' $out/$unit.gold_ports.txt | sort) <(sed 's|^gate/||' $out/$unit.gate_ports.txt | sort) \
          | sed 's|^|gate/|' | tr "\n" " ")
  echo "$extra" | tr " " "\n" | grep . > $out/$unit.removed.txt || true

  cat > $out/$unit.ys <<EOF
read_rtlil $out/$unit.gold.il
read_rtlil $out/$unit.gate.il
$([ -n "$extra" ] && echo "delete -port $extra")
async2sync
dffunmap
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EOF

  # an undecided proof or a time-out fails like a difference
  if timeout ${EQUIV_TIMEOUT:-1200} yosys -q -l $out/$unit.log -s $out/$unit.ys > /dev/null 2>&1; then
    echo "equiv: $unit at its shipping parameters equals $base${reduced:+ at $reduced} ($(grep -E "Of those cells" $out/$unit.log | sed 's/^ *//'), $(wc -l < $out/$unit.removed.txt) gate ports removed)"
  else
    echo "equiv: $unit FAILED, see $out/$unit.log"
    grep -E "unproven|ERROR" $out/$unit.log | head -n 5
    status=1
  fi
done
exit $status

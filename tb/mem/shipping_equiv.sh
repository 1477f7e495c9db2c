#!/bin/bash
# Proves mem_top with FANBEAM = 0 equal to the shipping image's memory unit of commit 36e8751 (release 1.0) with the register error-cause mend of shipping_mend.patch.
# Arguments: build folder (default build/mem); RTL=dir takes the design from another folder.
set -eu
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
out=${1:-build/mem}/equiv
rtl=${RTL:-rtl/mem}
mkdir -p $out/shipping
for f in mem_fifo mem_wr_stage mem_sdram mem_top; do
  git show 36e8751:rtl/mem/$f.v > $out/shipping/$f.v
done
patch -s --no-backup-if-mismatch -d $out/shipping -p3 < tb/mem/shipping_mend.patch

# The queues are cut out as black boxes, their ports becoming free inputs and
# compared outputs, so they must be the shipping files byte for byte.
for f in mem_fifo mem_wr_stage; do
  if ! cmp -s $out/shipping/$f.v $rtl/$f.v; then
    echo "equiv: $f.v differs from the shipping unit"
    exit 1
  fi
done

fan_ports="fan_valid fan_ready fan_data fanrep_valid fanrep_tag gat_req_valid gat_req_ready gat_req_data gat_rsp_valid gat_rsp_ready gat_rsp_data"
fan_outputs="fan_ready fanrep_valid fanrep_tag gat_req_ready gat_rsp_valid gat_rsp_data"

cat > $out/equiv.ys <<EOF
read_verilog -lib $out/shipping/mem_fifo.v $out/shipping/mem_wr_stage.v
read_verilog $out/shipping/mem_sdram.v $out/shipping/mem_top.v
hierarchy -top mem_top
proc; flatten; opt_clean
select -assert-count 3 t:mem_wr_stage t:mem_fifo
expose -evert t:mem_wr_stage t:mem_fifo
opt -fast
rename mem_top gold
design -stash gold

read_verilog -lib $rtl/mem_fifo.v $rtl/mem_wr_stage.v
read_verilog $rtl/mem_sdram.v $rtl/mem_fan_stage.v $rtl/mem_gather.v $rtl/mem_top.v
hierarchy -top mem_top -chparam FANBEAM 0
proc; flatten; opt_clean
select -assert-count 3 t:mem_wr_stage t:mem_fifo
expose -evert t:mem_wr_stage t:mem_fifo
opt -fast
async2sync
dffunmap
sat -seq 1 $(for p in $fan_outputs; do printf -- "-prove %s 0 " $p; done) -verify
delete -port $(for p in $fan_ports; do printf "mem_top/%s " $p; done)
rename mem_top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
dffunmap
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EOF

# an undecided proof or a time-out fails like a difference
if ! timeout 600 yosys -q -l $out/equiv.log -s $out/equiv.ys > /dev/null 2>&1; then
  echo "equiv: FAIL, see $out/equiv.log"
  grep -E "unproven|ERROR" $out/equiv.log | head -n 5
  exit 1
fi
grep -E "Of those cells" $out/equiv.log
echo "equiv: mem_top with FANBEAM = 0 equals the shipping unit"

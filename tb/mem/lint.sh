#!/bin/bash
# Verilator lint of the memory unit
set -eu
cd "$(dirname "$0")/../.."
# Waived: unused bits of shared words, the configuration-time value of the
# restart flag in mem_sdram, and rst feeding both the synchronous pin flops
# and the asynchronous control flops.
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
  -Wno-PROCASSINIT -Wno-SYNCASYNCNET --top-module mem_top rtl/mem/*.v
echo "lint: mem_top clean"

# Planted faults, first run

`python3 tools/mutants.py run --table tests/mutants.tsv --build build/mutants`,
2026-12-21 09:12 to 09:22 UTC, on the table as first committed. Each fault
was applied to a copy of the tree and the row's check run on the copy.

| Fault | File | Change | Check | Result |
|---|---|---|---|---|
| M01 | rtl/common/cdc_fifo.v | `&& released` to `\|\| released` in the reopen condition | tb/common/run.sh | caught: 3 failures |
| M02 | rtl/filter/filter_cmac.v | saturation value of the imaginary part loses its inversion | tb/filter/run.sh | caught: full case, 9 of 9 rows differ from the model |
| M03 | rtl/common/cdc_fifo.v | `wr_pending <= 1'b0` stuck at 1 | tb/common/run.sh | caught: 8 failures |
| M04 | rtl/seq/seq_top.v | area scan starts at 1, so area 0 is never used | tb/seq/run.sh | caught: 1 failure |
| M05 | constraints/fbp.lpf | `led[2]` moved to C2 in bank 7 | make pins | caught: bank and VCCIO |
| M06 | Makefile | packing for CABGA381 | make pack-netlist | caught: nextpnr finds no site W21 |

6 passed, 0 failed. The RTL faults were drawn from the units whose code
had settled by then; the backprojector, network unit and top-level
testbench were still changing and have no fault yet.

# Planted faults in the backprojector, network unit and link receiver

Six rows were added with `tools/mutants.py draw`, seed 8, one call per
unit: one in `rtl/bp` (without `bp_issue.v` and `bp_scaler.v`), two in
`rtl/net` (without `net_tx.v`, `net_bridge.v` and `net_image.v`) and one in
`rtl/link`. The net and link calls each drew a line whose text occurs twice
in its file (M09, M10). The run cannot place such a fault, because rows are
found by their anchor, so both stay in the table with the status
`ambiguous`, and one more row was drawn for each unit with seed 9 (M11,
M12). The draw does not yet skip lines that occur more than once.

    python3 tools/mutants.py run --table tests/mutants.tsv --build build/mutants_new \
        --only M07 M08 M11 M12 --jobs 2

| Fault | File | Change | Check | Result |
|---|---|---|---|---|
| M07 | rtl/bp/bp_loader.v | `pending <= 1'b1` stuck at 0 when lane 15 is loaded | tb/bp/run.sh | caught: mid_mixed, mid_reset and mid_slow fail |
| M08 | rtl/net/net_mdio.v | `&& bit_count >= 7'd48` to `\|\| bit_count >= 7'd48` in the MDIO read sampling | tb/net/run.sh | caught: `MDIO read gave 0000ffff` in both clock offsets |
| M09 | rtl/net/net_rx_mac.v | `count_frame <= 1'b0` | tb/net/run.sh | ambiguous, not run |
| M10 | rtl/link/link_monitor.v | `window_valid <= 1'b0` | tb/link/run.sh | ambiguous, not run |
| M11 | rtl/net/net_rx_mac.v | a frame needs 6 bytes after the SFD instead of 5 to reach the crossing | tb/net/run.sh | survived at first, caught once the bench sent 5- and 6-byte fragments |
| M12 | rtl/link/link_top.v | `gear_out[4 * lane + 3]` to `gear_out[5 * lane + 3]` | tb/link/run.sh | caught by the bench's lint (SELRANGE, UNDRIVEN, MULTIDRIVEN) and its warning-free compile rule, before any simulation |

M11 survived the network bench as it stood, because no frame of exactly five
bytes after the SFD was sent, and a 4-byte fragment behaves the same with
and without the fault. The specification forwards every frame whose SFD
finds room, so a 5-byte fragment must reach the crossing as one entry
carrying a bad verdict. The bench now also sends fragments of five and six
bytes, each followed by a request that must be answered, and with the fault
the crossing check reports `runt case lost for crossing room`. Note that
the fault changes nothing at the unit's ports (the fragment is dropped and
counted either way), so only the crossing check catches it.

M12 is caught only at lint. The same index error in a form that lints
cleanly would have to be caught by the link simulations, which did not run
on this row.

The whole table then ran as the `mutants` stage of `.ci/run` in a clean
copy of the tree, three rows at a time, in 220 s on a machine with a load
of 10 to 35:

    mutants: M07 caught by 'tb/bp/run.sh' in 165 s (rtl/bp/bp_loader.v: pending   <= 1'b0;)
    mutants: M08 caught by 'tb/net/run.sh' in 43 s (rtl/net/net_mdio.v: if (phase == 6'd31 && reading || bit_count >= 7'd48))
    mutants: M11 caught by 'tb/net/run.sh' in 41 s (rtl/net/net_rx_mac.v: forward_last <= keep && fifo_open && length >= 6;)
    mutants: M12 caught by 'tb/link/run.sh' in 2 s (rtl/link/link_top.v: .Q0(gear_out[5 * lane + 3]), .Q1(gear_out[4 * lane + 2]),)
    10 passed, 0 failed

M01 to M06 were caught as before. `tools/mutants.py run` needs a git
checkout, because it copies the files that git tracks; in a plain copy of
the files it stops with a `git ls-files` error, which fails the stage.

## M15 timed out in CI on commit 12c6bf3

CI on commit 12c6bf3 ran in a clean clone with an empty HOME while twelve
nextpnr processes and two top-level tables shared the machine. Ten of its
eleven stages passed, and the planted-fault stage failed on one line:

    mutants: M15 timed out, which is not a detection

M15 (`rebin_check.v`, `words_mirrored` from `total_next[15:1]`) was caught
after 806 s in CI on 2bab4ce. Run alone with a limit of 3,000 s beside the
same load (`tools/mutants.py run --only M15 M16 M14`), it was caught again
after 837 s, and M14 and M16 after 103 and 83 s. The rebinning bench gives
each simulation up to 1,200 s, which equalled the stage's limit per fault,
so a slow detection counted as a time-out. The limit per fault is now
2,400 s. A fault that no check catches still fails the stage, by survival
or by the longer time-out.

## M17, the reset of the gather RAM's write enable

M17 takes the line `gather_write <= 1'b0;` out of the reset branch of
`rebin_gather.v`, leaving a bare `;`. The table's new `remove` operator
makes that change, and the draw never picks it. With the fault the write
enable keeps its value through a processing reset. A reset that meets a
word being written holds port A of half 0 in write mode for the whole
pulse, and at the first clock edge after it `GATHER_WORDS` counts a word
that was never gathered. The stray writes go to address 0 of half 0,
which the first row after the reset fills again before it is paired, so
the count is the only output that differs.

No test of CI caught it before, because no processing reset landed in the
cycle of a gather write. The unit bench's `reset` case is timed by output
progress and `gen_reset` by open accesses, and the top-level
`fan_reset_proc` runs only in `make full` and lands where the request
happens to arrive. Two tests now aim the reset at a write and check by
their own probe that it landed there, failing if it did not:

| Test | Where | How the reset is placed | Result on M17 |
|---|---|---|---|
| `reset_write` | `tb/rebin`, `fan_unit_r16` | `rst` at the falling edge after a DATA word of the current generation is taken for a row being filled | `GATHER_WORDS counts a word after the processing reset` (1 at three reads, 3,969 against the model's 3,968 at the end) |
| `fan_reset_gather` | `tb/top`, `fan_mid`, CI table | `RESET` write aimed at the middle of the next gather burst from the last two bursts and the request latency (785.0 ns) | `GATHER_WORDS is not zero after a processing reset` (1, then 3,969 against 3,968) |

Both pass on the committed RTL. The row ran with two others:

    python3 tools/mutants.py run --table tests/mutants.tsv --build build/mutants_m17 --only M14 M16 M17 --jobs 3
    mutants: M14 caught by 'tb/mem/run_fan.sh' in 55 s (rtl/mem/mem_gather.v: assign access_gen = head[3:1];)
    mutants: M16 caught by 'tb/rebin/run.sh' in 92 s (rtl/rebin/rebin_check.v: end else if (~cross_check & index != PAIR_LAST) begin)
    mutants: M17 caught by 'tb/rebin/run.sh' in 105 s (rtl/rebin/rebin_gather.v: ;)
    3 passed, 0 failed

The top-level scenario was run on a copy of `rtl/` with the fault, passed
through `DUT`:

    tb_top: attempt 0: processing reset at 935.684 us, 50.7 ns from the aim, in a burst of 1422.2 ns every 28955.6 ns, latency 785.0 ns: met a gather write
    tb_top: GATHER_WORDS 1 after the processing reset, status 00000000
    FAIL fan_reset_gather: GATHER_WORDS is not zero after a processing reset

The top-level aim relies on the regular bursts early in a rotation of
`fan_mid`. Another case or schedule could miss the burst, and the probe
would then fail the run. Both tests place one reset on one write, so a
reset on a row's last word or on the first word of a half is not tried.

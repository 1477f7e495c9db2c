# Top-level testbench runs

## CI scenarios, 2026-12-21

All 23 scenarios of `tb/top/run.sh` ran in Verilator 5.046 against the RTL
of that morning, on the four cases written by `python3 -m model.vectors`:

    JOBS=2 tb/top/run.sh build/top ci

The four builds took about 7 minutes and the runs about 9, two at a time on
a machine shared with other jobs. Result: 21 passed, 2 failed.

| Scenario | Result |
|---|---|
| normal_small, normal_mid, normal_row768 | pass, every image bit-exact |
| stalls, drift | pass |
| link_crc, link_missing, link_repeat, link_unlock, link_clock_stop | pass |
| s4_late_error, session | pass |
| reset_link, reset_proc, reset_mem, reset_rx | pass |
| r4 | fail, see below |
| r5_proc_row, r5_mem_segment | pass |
| r5_proc_segment | fail, see below |
| r6_sweep_slow_osc, r6_sweep_fast_osc, r6_sweep_skew | pass |

The first full run failed 12 scenarios, nearly all because the bench sent
frames closer than the link's frame pacing allows, so the link crossing
dropped frames and whole rotations. The mid and row768 cases never finished
(`time-out of the whole run`, with 2,048 and 2,400 SDRAM writes and no
reads). The bench now paces frames by the link specification scaled to the
transform size. The small case also showed that the filter's time per row
pair does not scale exactly with N (5.31 us per pair where the scaled
figure gives 5.02 us), so the minimum spacing has 40 words more. The link
fault scenarios lost the rotation after the fault too, because the receiver
retrains for longer than a reduced rotation lasts, so the board now holds
that rotation until the lock is back.

### r4: no host access meets the memory reset

    tb_top: reset of domain 2, gap 12 bytes: probe 544.0 ns after the reset end, answered status 00000000
    tb_top: reset of domain 2, gap 8 bytes: probe 544.0 ns after the reset end, answered status 00000000
    ERROR tb_top at 398.4 us: R4: no host access can reach the memory domain while its reset pulse lasts

The reset pulse lasts 64 mem_clk cycles and starts when the transmitter
takes the response. A memory read sent right behind the reset write is
executed 68 cycles after the reset has ended, whatever the gap, so the
review's check of a 0x0001_nnnn status during the reset cannot pass. The
rest of the scenario (one pulse, one more SDRAM initialisation, the saved
response byte for byte, the case again bit-exact) passed. A pulse of about
200 cycles or more would let the check run.

### r5_proc_segment: a data word first through the segment crossing

    tb_top: R5 attempt 0: reset at 1462.6 us, 783.0 ns after the request and 370.7 ns after a burst start, landed in a burst
    ERROR tb_top at 3304.4 us: first segment word after a reset has type 2

After a processing reset in the middle of a segment burst, the first word
that the segment response crossing passed after it reopened was a `DATA`
entry, not a `START`. It was taken at 3,304 us, when the backprojector
started its next slice, so a stale word of the cut burst waited in the
crossing from the reopen on. The loader dropped it, because no `START` of
the current generation came before it, and the two rotations after it were
bit-exact. The review's R5 row asks that every crossing's first word after
a reset be a start word or a fresh response, so the check stays and fails.

## Not run

* `fourstate`: Icarus 13 does not elaborate the backprojector
  (`rtl/bp/bp_engine.v:145: part select write_pixel[5:6] is out of order`
  at the small geometry, and `rtl/bp/bp_window.v:96` uses `cos_2` and
  `sin_2` before they are declared). The four-state check itself fired as
  it should on the bench's own stand-in design with `+inject_x_us=20`.
* `smoke`: the small-geometry netlist was synthesized (synth_ecp5, about
  7 minutes, 51 MB of Verilog), but Icarus had not finished elaborating it
  with the cell models after 25 minutes and was stopped, so no netlist
  scenario has run. Icarus also rejects `cells_sim.v` unless `NO_INCLUDES`
  is set and `cells_io.vh` is given on its own.
* `coverage` and `full` were not run.

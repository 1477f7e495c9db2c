# berezina-fbp

The production image of a CT reconstruction board. It takes parallel-beam
sinogram rows from the acquisition board over a four-lane LVDS link,
corrects and ramp-filters them, keeps two rotations of filtered rows in
SDR SDRAM, backprojects each 512 x 512 slice with four tile engines of 16
view lanes at 90 MHz, and sends the images over gigabit Ethernet, which
also carries the register bus. The device is an LFE5U-85F, speed grade 8,
CABGA554. All RTL is Verilog-2005.

This is the shipping image. The fan-beam upgrade is a later, second flash
image, and only its sizing is covered here.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | the design, one folder per unit; `rtl/top/fbp_top.v` is the top level |
| `constraints/fbp.lpf` | pins, I/O standards and clocks |
| `model/` | fixed-point model, double-precision reference, phantoms, test vectors, Murphi models |
| `tb/` | unit testbenches, the top-level testbench, the full-length run, simulation models of vendor cells |
| `tests/cases/` | test inputs written by `model/vectors.py`; `tests/mutants.tsv` planted faults |
| `flow/` | synthesis, place and route, pin, timing and utilisation checks |
| `doc/` | specification, interface, design review |
| `runs/` | records of the runs that decided something |

## Commands

| Command | What it runs |
|---|---|
| `make test` | the CI test: lint, model tests, unit testbenches, the top-level testbench, full-size synthesis, packing, pin check, planted faults |
| `make full` | full-size runs outside CI: place and route on four seeds, bitstream, full-length Verilator run, netlist smoke test, four-state run, coverage |
| `make model` | the Murphi models (needs the Debian package rumur) |

`.ci/run` installs what the tests need and runs `make test` stage by stage.
Build output goes to `build/`.

## Status

STATUS_PLACEHOLDER

// written by model/fan_vectors.py: python3 -m model.fan_vectors --case fan_unit_r24
`define CASE_DET_ROWS 2
`define CASE_VIEWS 32
`define CASE_FAN_VIEWS 64
`define CASE_CHANNELS 96
`define CASE_RING_VIEWS 24
`define CASE_HALF_VIEWS 7
`define CASE_ROTATIONS 3
`define CASE_REGS 449
`define CASE_RUNS_DIRECT 15
`define CASE_RUNS_MIRRORED 15
`define CASE_GATHER_LINES 2880
`define CASE_SAT_REBIN 0
`define CASE_FILTER_TIME 896
`define CASE_LATE_BOUND 4323

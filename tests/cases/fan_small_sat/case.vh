// written by model/fan_vectors.py: python3 -m model.fan_vectors --case fan_small_sat
`define CASE_DET_ROWS 1
`define CASE_VIEWS 16
`define CASE_FAN_VIEWS 32
`define CASE_CHANNELS 48
`define CASE_RING_VIEWS 24
`define CASE_HALF_VIEWS 8
`define CASE_ROTATIONS 1
`define CASE_REGS 241
`define CASE_RUNS_DIRECT 15
`define CASE_RUNS_MIRRORED 15
`define CASE_GATHER_LINES 240
`define CASE_SAT_REBIN 74
`define CASE_FILTER_TIME 1024
`define CASE_LATE_BOUND 2161

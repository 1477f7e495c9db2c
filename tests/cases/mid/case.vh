// written by model/vectors.py: python3 -m model.vectors --case mid
`define CASE_DET_ROWS 2
`define CASE_VIEWS 32
`define CASE_CHANNELS 96
`define CASE_PAD 16
`define CASE_FFT_LOG2 8
`define CASE_IMAGE 64
`define CASE_BLOCK 32
`define CASE_ROTATIONS 2
`define CASE_FRAMES 128
`define CASE_IMAGES 4
`define CASE_REGS 1315

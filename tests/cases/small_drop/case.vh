// written by model/vectors.py: python3 -m model.vectors --case small_drop
`define CASE_DET_ROWS 1
`define CASE_VIEWS 16
`define CASE_CHANNELS 48
`define CASE_PAD 8
`define CASE_FFT_LOG2 6
`define CASE_IMAGE 16
`define CASE_BLOCK 16
`define CASE_ROTATIONS 3
`define CASE_FRAMES 48
`define CASE_IMAGES 2
`define CASE_REGS 355
`define CASE_CORRUPT_FRAME 24

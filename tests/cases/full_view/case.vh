// written by model/vectors.py: python3 -m model.vectors --case full_view
`define CASE_DET_ROWS 16
`define CASE_VIEWS 720
`define CASE_CHANNELS 768
`define CASE_PAD 16
`define CASE_FFT_LOG2 10
`define CASE_IMAGE 512
`define CASE_BLOCK 128
`define CASE_ROTATIONS 1
`define CASE_FRAMES 16
`define CASE_IMAGES 1
`define CASE_REGS 18547
`define CASE_VIEWS_SENT 1

// Fixed-point formats shared by the RTL and model/params.py, which parses this file

// correction
`define FBP_GAIN_FRAC      14

// forward transform input shift into the 18-bit datapath
`define FBP_FFT_IN_SHIFT   0
// leading butterfly stages that do not halve, forward and inverse
`define FBP_FWD_UNSCALED   6
`define FBP_INV_UNSCALED   3

// kernel product rounding shift
`define FBP_CMAC_SHIFT     12
// stored sample rounding shift after the inverse transform
`define FBP_OUT_SHIFT      0

// backprojection
`define FBP_T_FRAC         16
`define FBP_INTERP_BITS    12
`define FBP_LANE_SHIFT     4
`define FBP_ACC_WIDTH      36

# Model accuracy: fixed point against double precision

Full geometry, one slice: 768 channels, 720 views, 512 x 512 pixels. Target
0.1% RMS of full scale (the largest value of the double-precision
reconstruction of the phantom). The method and the formats are in
doc/spec/fixed_point.rst.

## Result

`python3 -m model.accuracy --stages` (also `make -C model accuracy`),
2026-12-21 08:13 UTC, with the committed fbp_fixed.vh (IN_SHIFT 0,
FWD_UNSCALED 8, INV_UNSCALED 3, CMAC_SHIFT 14, OUT_SHIFT 0), the differenced
row, round-half-to-even butterflies and a plainly rounded kernel table at
filter gain 16. About 2.5 minutes on one core of a loaded machine.

| Phantom | Kernel | Full scale | RMS error, pixels (%) | RMS error, accumulator (%) | Largest error (%) |
|---|---|---|---|---|---|
| disc (481 px, uniform) | full | 1.0201 | 0.0307 | 0.0306 | 0.680 |
| casting (481 px) | full | 1.8215 | 0.0130 | 0.0129 | 0.192 |
| casting (481 px) | cut to 513 taps | 1.8215 | 2.6055 | 2.6060 | 4.480 |
| shepp-logan (440 px) | full | 1.1031 | 0.0153 | 0.0152 | 0.141 |
| parcel off centre (205 px) | full | 1.6057 | 0.0075 | 0.0075 | 0.050 |

```
disc: raw and correction 0.0280, filter 0.0113, backprojection 0.0031, scaler 0.0013, stored peak 3942, filter gain 16.0000
casting: raw and correction 0.0119, filter 0.0038, backprojection 0.0030, scaler 0.0014, stored peak 7184, filter gain 16.0000
PASS
```

The check exits 1 and prints `MISS` when a phantom is above the target or
when the cut kernel is not. The 513-tap kernel misses by a factor of 26
(design review R1).

The same check with no forward stage kept whole
(`python3 -m model.accuracy --set fwd_unscaled=0 --set cmac_shift=6`, same
filter gain, 08:22 UTC) fails as it must:

```
| disc | full | 1.0201 | 0.9652 | 0.9653 | 5.974 | 11.3 |
MISS disc: 0.9652 % > 0.1 %
MISS casting: 0.2527 % > 0.1 %
MISS shepp-logan: 0.5071 % > 0.1 %
MISS parcel off centre: 0.3170 % > 0.1 %
FAIL
exit 1
```

## How we got there

The first formats (IN_SHIFT 1, nothing kept whole, CMAC_SHIFT 15) gave a
filter gain of 0.004 stored steps per corrected unit, so the stored samples
were 0 to 5 and the image was lost (variant 0). Choosing the shifts for a
gain of 16 (variant A) brought the errors to 0.16% to 0.28%, and the stage
figures showed three causes, all in the filter.

1. The forward transform. A projection's lowest bins are large, so with the
   plain row only the input shift and 2 of the 10 stages can double, and
   the rounding of the 8 halving stages is amplified by the ramp. In an
   exploration run with a 24-bit kernel table this alone left 0.082% on a
   400-pixel disc.
2. The kernel table. Its 16-bit rounding at the lowest bins, times those
   large bins, gave 0.31% on the casting with plain rounding (floating-point
   filter, rounded table only). Joint rounding of the four partitions and a
   search of the table scale (kept in model/host.py) cut this to 0.03% to
   0.04% on the casting, but it left 0.086% on a 400-pixel disc. These
   three figures come from exploration scripts that were not kept.
3. Round half up in the butterflies put about a third of a stored step on
   every sample, a uniform offset of about 0.1% of full scale.

`python3 -m model.study` reruns every variant (disc, casting and Shepp-Logan
at full size). The table is from one run of it on 2026-12-21, 08:14 to
08:22 UTC. Variants 0 to E also use joint rounding of the kernel table and
a search of its scale (model/host.py, KERNEL_ROUNDING "joint").

| Variant | Change from the specification as first written | Disc (%) | Casting (%) | Shepp-Logan (%) |
|---|---|---|---|---|
| 0 | none (first shifts) | 757.19 | 431.01 | 730.34 |
| A | shifts for gain 16 | 0.2833 | 0.1560 | 0.2596 |
| B | A, round half to even | 0.1804 | 0.0881 | 0.1366 |
| C | A, 18-bit kernel table | 0.3326 | 0.1835 | 0.2723 |
| D | B and C | 0.1747 | 0.0875 | 0.1363 |
| E | D, 20-bit forward transform | 0.0857 | 0.0371 | 0.0386 |
| I | differenced row, round half up | 0.1364 | 0.0734 | 0.1213 |
| K | I with filter gain 32 | 0.0678 | 0.0374 | 0.0614 |
| H | differenced row, round half to even (committed) | 0.0307 | 0.0130 | 0.0153 |

A wider kernel table (C, D) does not help once the forward transform's noise
dominates, and a 20-bit forward transform (E) would cost a second multiplier
per twiddle product and wider spectrum buffers. Differencing the row removes
the large lowest bins, so 8 stages stay whole, and the running-sum kernel is
flat enough that 16-bit rounding is harmless. It needs one subtraction per
sample at the filter input. Round half to even then removes the bias (I to
H). Variant K shows that round half up with twice the gain would also pass,
with less than half the margin.

## Not covered

The check uses noiseless analytic line integrals. Detector noise, scatter
and beam hardening are outside it, since they reach the model and the
reference alike. Only centred or near-centred objects up to 481 pixels were run at
full size. The study variants C, D and E need a different kernel table or
transform width than the RTL has, so they were run in the model only.

## Headroom fix (second review of the changed plan)

The committed formats above (8 forward stages kept whole, filter gain 16)
were found to saturate on edge-on periodic structure. A body with 20 fins
of 4 x 120 pixels at a pitch of 8 gave 1.18 % RMS, with the forward
transform's seventh stage at 187,510 and the inverse transform's second at
208,225 against the 18-bit limit. We moved to 6 forward stages kept whole,
`FBP_CMAC_SHIFT` 12 and a filter gain of 8 (table scale 2^16), added the
finned phantom to the check (full size only, because its fins need the
whole image to be resolved), and regenerated the test cases.

`python3 -m model.accuracy --stages`, 2026-12-21 08:42 UTC:

| Phantom | Kernel | Full scale | RMS error, pixels (%) | Largest error (%) |
|---|---|---|---|---|
| disc | full | 1.0201 | 0.0372 | 0.665 |
| casting | full | 1.8215 | 0.0143 | 0.197 |
| casting | cut to 513 taps | 1.8215 | 2.6049 | 4.473 |
| shepp-logan | full | 1.1031 | 0.0182 | 0.156 |
| parcel off centre | full | 1.6057 | 0.0123 | 0.060 |
| finned | full | 1.0710 | 0.0207 | 0.319 |

```
disc: raw and correction 0.0280, filter 0.0245, backprojection 0.0031, scaler 0.0013, stored peak 1972, filter gain 8.0000
finned: raw and correction 0.0157, filter 0.0120, backprojection 0.0058, scaler 0.0012, stored peak 5419, filter gain 8.0000
PASS
```

| Formats | Disc (%) | Finned (%) |
|---|---|---|
| FWD_UNSCALED 8, CMAC_SHIFT 14, gain 16 | 0.0307 | 1.18 (second review's run, not repeated here) |
| FWD_UNSCALED 6, CMAC_SHIFT 12, gain 8 | 0.0372 | 0.0207 |

Not covered: thirty fins of 4 x 400 pixels still miss (7.4 % in the second
review's run), so the specification bounds the input class for which the
target holds.

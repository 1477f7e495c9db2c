# Fan-beam accuracy: rebinning and the shipping chain against double precision

Full geometry, one slice (detector row 0) per phantom: 1,440 fan views of
768 channels rebinned to 720 parallel views of 768 channels, then the
shipping fixed-point filter, backprojection and scaler at 512 x 512. The
target is 0.3 % RMS of full scale against the double-precision
reconstruction from analytic parallel projections of the same phantom,
the comparison of the shipping accuracy check (doc/spec/fixed_point.rst).
We ran a narrow fan of 10 degrees (s = 40) and the widest fan that the
ring allows. The Timing section of the fan-beam specification had no exact
limit yet, so we took s = 135, a half-angle of 33.75 degrees.

The scanner is an equiangular arc of 768 channels whose outermost channels
see the outermost parallel channels (source at 2,208.5 pixels for 10
degrees and 690.3 pixels for 33.75 degrees). The fan rows go through raw
samples with per-channel offsets and responses and the shipping
correction, as in the shipping check. The filter takes the parallel rows
in schedule order.

## Result

`OMP_NUM_THREADS=1 python3 -m model.fan_accuracy --split`, on commit
4959f47 with the model files of this change on top, 6.6 minutes on one core (the split
takes about half). The pairs are the nearest fan view in beta and linear
interpolation between the two neighbouring channels.

| Phantom | Half-angle (degrees) | s | RMS error (%) | Same rebinning in double (%) | Word length (%) | Largest error (%) |
|---|---|---|---|---|---|---|
| disc (481 px) | 10.00 | 40 | 0.7928 | 0.7921 | 0.0292 | 9.58 |
| disc (481 px) | 33.75 | 135 | 0.7532 | 0.7526 | 0.0314 | 9.22 |
| casting | 10.00 | 40 | 0.8297 | 0.8296 | 0.0123 | 12.57 |
| casting | 33.75 | 135 | 0.7546 | 0.7544 | 0.0129 | 10.80 |
| shepp-logan | 10.00 | 40 | 1.3598 | 1.3597 | 0.0173 | 18.25 |
| shepp-logan | 33.75 | 135 | 1.4397 | 1.4397 | 0.0179 | 29.89 |
| parcel off centre | 10.00 | 40 | 0.3067 | 0.3065 | 0.0121 | 8.41 |
| parcel off centre | 33.75 | 135 | 0.3101 | 0.3099 | 0.0122 | 7.75 |
| finned | 10.00 | 40 | 2.7283 | 2.7282 | 0.0191 | 28.85 |
| finned | 33.75 | 135 | 3.2125 | 3.2126 | 0.0196 | 26.29 |

```
MISS disc at 10.00 degrees: 0.7928 % > 0.3 %
...
MISS finned at 33.75 degrees: 3.2125 % > 0.3 %
largest error against the same rebinning in double: 0.0314 % (disc, 33.75 degrees)
FAIL
exit 1
```

"Same rebinning in double" rebins the exact fan line integrals with the
same pairs and weights in double precision and reconstructs them in
double precision. "Word length" is the whole fixed-point chain against
that. Every phantom misses the 0.3 % bar, and the miss is all in the pair
approximation. The word lengths (16-bit samples, 15-bit weights, round
half up, then the shipping chain) add at most 0.031 %, and no sample
clamps.

## Cause

The split run gives each approximation on its own, in double precision,
starting from exact parallel projections.

| Phantom | Half-angle (degrees) | View rounding (%) | Channel interpolation (%) | Four samples (%) | Reference against the phantom (%) |
|---|---|---|---|---|---|
| disc | 10.00 | 0.0000 | 0.7921 | 0.7942 | 2.9479 |
| disc | 33.75 | 0.0000 | 0.7526 | 0.7436 | 2.9479 |
| casting | 10.00 | 0.2828 | 0.8220 | 0.7558 | 1.6911 |
| casting | 33.75 | 0.3054 | 0.7278 | 0.6685 | 1.6911 |
| shepp-logan | 10.00 | 0.3725 | 1.3530 | 1.2502 | 2.6173 |
| shepp-logan | 33.75 | 0.4032 | 1.4162 | 1.3255 | 2.6173 |
| parcel off centre | 10.00 | 0.2471 | 0.2764 | 0.2509 | 0.5783 |
| parcel off centre | 33.75 | 0.2719 | 0.2564 | 0.2323 | 0.5783 |
| finned | 10.00 | 2.2641 | 1.7918 | 1.5800 | 4.3220 |
| finned | 33.75 | 2.5220 | 1.8865 | 1.6297 | 4.3220 |

Most of the error comes from the channel positions. A fan channel sees
s = D sin(gamma), so its samples fall between the parallel channels by a
fraction that drifts across the row, and every parallel sample is
interpolated. The phantoms have sharp edges, and their point-sampled
line integrals are not band-limited, so a sample taken 0.3 pixels away
from the parallel position differs by much more than the interpolation
can recover. Four samples with cubic convolution, which a pair cannot
hold, do hardly better (0.67 % to 1.63 % outside the parcel). The centred
disc shows it plainly, because every view sees the same projection, so
the fan view plays no part and the error is the channel interpolation
alone, at 0.75 % to 0.79 %. The rounding to the nearest fan view adds
0.25 % to 0.40 % on its own, and 2.3 % to 2.5 % on the fins.

The last column puts this in scale. The double-precision reference
itself is 0.58 % to 4.3 % from the phantom's own image, because it samples
the same sharp edges at the detector pitch. The bar asks two
reconstructions whose samples lie in different places to agree better
than either agrees with the object, which no choice of pair can give for
these phantoms.

## Attempts

We tried three other pair rules, each with the same command and
`--rule segment`, `--rule edge` and `--rule trained` (about 3.2 minutes
each without the split).

| Rule | Disc 10 / 33.75 (%) | Casting | Shepp-Logan | Parcel | Finned |
|---|---|---|---|---|---|
| nearest view, linear between channels | 0.793 / 0.753 | 0.830 / 0.755 | 1.360 / 1.440 | 0.307 / 0.310 | 2.728 / 3.213 |
| segment: closest line over the image | 1.270 / 1.443 | 2.053 / 2.169 | 3.224 / 3.011 | 0.683 / 0.685 | 6.923 / 7.850 |
| edge: least error on straight sinogram edges | 1.176 / 1.676 | 1.072 / 0.988 | 1.489 / 1.506 | 0.313 / 0.322 | 2.390 / 2.451 |
| trained: least squares weights on random objects | 0.912 / 0.882 | 1.028 / 0.974 | 1.375 / 1.472 | 0.311 / 0.315 | 2.728 / 3.190 |

The segment rule takes, of the pairs among the 12 samples around the
wanted ray (three fan views by four channels), the one whose interpolated
line lies closest to the wanted line averaged over the image. It makes
that distance ten times smaller (0.016 against 0.16 pixels on average at
10 degrees) but spreads the two samples further apart, and on sharp edges
the spread costs more than the distance saves.

The edge rule minimizes the expected squared error of the pair on a
straight edge of the sinogram, averaged over the edge's position and over
its slope, which for an edge point uniform in the image circle has the
distribution of one coordinate of that point. For a vertical edge alone it
gives back linear interpolation between channels. It helps the fins
(2.39 % against 2.73 %) and loses on the disc, whose edges have no slope.

The trained rule keeps the nearest-view pair and fits its weights by least
squares to exact parallel samples of 24 random objects (none of them an
accuracy phantom). The fitted weights mostly stay within a few hundredths
of linear interpolation and do a little worse on the test phantoms.

None of the three comes near the bar, and the nearest-view pair with
linear weights stays the host's default. Its tables pass every table check
at both angles.

## Not run or not checked

Only one slice per phantom was run. The hardware pairs detector rows of
one parallel view in the filter, and the run pairs consecutive schedule
entries instead, which changes the filter's rounding but not its
formats. The timing rules of the table checks were not modelled. No RTL
was compared here.

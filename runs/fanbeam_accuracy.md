# Fan-beam accuracy: rebinning and the shipping chain against double precision

Full geometry, one slice (detector row 0) per phantom: 1,440 fan views of
768 channels rebinned to 720 parallel views of 768 channels, then the
shipping fixed-point filter, backprojection and scaler at 512 x 512. The
target is 0.3 % RMS of full scale against the double-precision
reconstruction from analytic parallel projections of the same phantom,
the comparison of the shipping accuracy check (doc/spec/fixed_point.rst).
We ran a narrow fan of 10 degrees (s = 40) and the widest fan that the
384-view ring allows, s = 137 (34.25 degrees), which the Timing section of
the fan-beam specification derives. The first run of this record took
s = 135 (33.75 degrees) before that limit was known, and every figure
below is now at s = 137.

The scanner is an equiangular arc of 768 channels whose outermost channels
see the outermost parallel channels (source at 2,208.5 pixels for 10
degrees and 681.4 pixels for 34.25 degrees). The fan rows go through raw
samples with per-channel offsets and responses and the shipping
correction, as in the shipping check. The filter takes the parallel rows
in schedule order.

## Result

`OMP_NUM_THREADS=1 python3 -m model.fan_accuracy --split`, on commit
73f23e5 with the model files of this change on top, 8.7 minutes on one
core beside two other runs (the split takes about half). The pairs are
the nearest fan view in beta and linear interpolation between the two
neighbouring channels, and every table check passes at both angles, the
timing rules included.

| Phantom | Half-angle (degrees) | s | RMS error (%) | Same rebinning in double (%) | Word length (%) | Largest error (%) |
|---|---|---|---|---|---|---|
| disc (481 px) | 10.00 | 40 | 0.7928 | 0.7921 | 0.0292 | 9.58 |
| disc (481 px) | 34.25 | 137 | 0.5663 | 0.5666 | 0.0357 | 8.10 |
| casting | 10.00 | 40 | 0.8297 | 0.8296 | 0.0123 | 12.57 |
| casting | 34.25 | 137 | 0.5627 | 0.5626 | 0.0131 | 8.88 |
| shepp-logan | 10.00 | 40 | 1.3598 | 1.3597 | 0.0173 | 18.25 |
| shepp-logan | 34.25 | 137 | 1.2349 | 1.2348 | 0.0179 | 19.15 |
| parcel off centre | 10.00 | 40 | 0.3067 | 0.3065 | 0.0121 | 8.41 |
| parcel off centre | 34.25 | 137 | 0.3093 | 0.3090 | 0.0123 | 6.30 |
| finned | 10.00 | 40 | 2.7283 | 2.7282 | 0.0191 | 28.85 |
| finned | 34.25 | 137 | 3.1891 | 3.1890 | 0.0198 | 23.38 |

```
MISS disc at 10.00 degrees: 0.7928 % > 0.3 %
MISS disc at 34.25 degrees: 0.5663 % > 0.3 %
...
MISS finned at 34.25 degrees: 3.1891 % > 0.3 %
largest error against the same rebinning in double: 0.0357 % (disc, 34.25 degrees)
FAIL
exit 1
```

"Same rebinning in double" rebins the exact fan line integrals with the
same pairs and weights in double precision and reconstructs them in
double precision. "Word length" is the whole fixed-point chain against
that. Every phantom misses the 0.3 % bar, and the miss is all in the pair
approximation. The word lengths (16-bit samples, 15-bit weights, round
half up, then the shipping chain) add at most 0.036 %, and no sample
clamps.

The 10-degree figures are those of the first run to the last digit. At the
wide fan, moving from s = 135 to s = 137 changed the figures as follows.

| Phantom | s = 135, 33.75 degrees (%) | s = 137, 34.25 degrees (%) |
|---|---|---|
| disc | 0.7532 | 0.5663 |
| casting | 0.7546 | 0.5627 |
| shepp-logan | 1.4397 | 1.2349 |
| parcel off centre | 0.3101 | 0.3093 |
| finned | 3.2125 | 3.1891 |

## Cause

The split run gives each approximation on its own, in double precision,
starting from exact parallel projections.

| Phantom | Half-angle (degrees) | View rounding (%) | Channel interpolation (%) | Four samples (%) | Reference against the phantom (%) |
|---|---|---|---|---|---|
| disc | 10.00 | 0.0000 | 0.7921 | 0.7942 | 2.9479 |
| disc | 34.25 | 0.0000 | 0.5667 | 0.6994 | 2.9479 |
| casting | 10.00 | 0.2828 | 0.8220 | 0.7558 | 1.6911 |
| casting | 34.25 | 0.3003 | 0.5233 | 0.4805 | 1.6911 |
| shepp-logan | 10.00 | 0.3725 | 1.3530 | 1.2502 | 2.6173 |
| shepp-logan | 34.25 | 0.3989 | 1.2059 | 1.1191 | 2.6173 |
| parcel off centre | 10.00 | 0.2471 | 0.2764 | 0.2509 | 0.5783 |
| parcel off centre | 34.25 | 0.2675 | 0.2517 | 0.2278 | 0.5783 |
| finned | 10.00 | 2.2641 | 1.7918 | 1.5800 | 4.3220 |
| finned | 34.25 | 2.4605 | 1.9167 | 1.6625 | 4.3220 |

Most of the error comes from the channel positions. A fan channel sees
s = D sin(gamma), so its samples fall between the parallel channels by a
fraction that drifts across the row, and every parallel sample is
interpolated. The phantoms have sharp edges, and their point-sampled
line integrals are not band-limited, so a sample taken 0.3 pixels away
from the parallel position differs by much more than the interpolation
can recover. How much depends on how the drifting fraction falls against
the edges. The centred disc, whose error is the channel interpolation
alone, gives 0.79 % at 10 degrees, 0.75 % at 33.75 degrees and 0.57 % at
34.25 degrees, and four samples with cubic convolution, which a pair
cannot hold, give 0.79 % and 0.70 %. The rounding to the nearest fan view
adds 0.25 % to 0.40 % on its own, and 2.3 % to 2.5 % on the fins.

The last column puts this in scale. The double-precision reference
itself is 0.58 % to 4.3 % from the phantom's own image, because it samples
the same sharp edges at the detector pitch. The bar asks two
reconstructions whose samples lie in different places to agree better
than either agrees with the object.

## Attempts

Three other pair rules and one kernel change, each with the same command
(without `--split`) and `--rule segment`, `--rule edge`, `--rule trained`
or `--compensate`, about 3.5 minutes each, three at a time on one core
each.

| Attempt | Disc 10 / 34.25 (%) | Casting | Shepp-Logan | Parcel | Finned |
|---|---|---|---|---|---|
| nearest view, linear between channels | 0.793 / 0.566 | 0.830 / 0.563 | 1.360 / 1.235 | 0.307 / 0.309 | 2.728 / 3.189 |
| 1. segment: closest line over the image | 1.270 / 2.686 | 2.053 / 2.133 | 3.224 / 3.145 | 0.683 / 0.725 | 6.923 / 8.667 |
| 2. edge: least error on straight sinogram edges | 1.176 / 1.115 | 1.072 / 0.680 | 1.489 / 1.374 | 0.313 / 0.319 | 2.390 / 2.579 |
| 3. trained: least squares weights on random objects | 0.912 / 0.575 | 1.028 / 0.569 | 1.375 / 1.242 | 0.311 / 0.312 | 2.728 / 3.157 |
| 4. nearest view, kernel compensated (cap 1.091 / 1.092) | 0.741 / 0.728 | 0.786 / 0.550 | 1.290 / 1.181 | 0.296 / 0.308 | 2.708 / 3.157 |
| kernel compensated, cap 1.5 | 0.859 / 1.035 | 0.784 / 0.654 | 1.265 / 1.206 | 0.313 / 0.351 | 3.055 / 3.522 |
| kernel compensated, cap 2.0 | 0.986 / 1.156 | 0.832 / 0.739 | 1.312 / 1.258 | 0.349 / 0.376 | 3.423 / 3.967 |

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
(2.39 % and 2.58 % against 2.73 % and 3.19 %) and loses on the disc, whose
edges have no slope.

The trained rule keeps the nearest-view pair and fits its weights by least
squares to exact parallel samples of 24 random objects (none of them an
accuracy phantom). The fitted weights mostly stay within a few hundredths
of linear interpolation, and the figures stay close to the default.

The fourth attempt leaves the pairs alone and changes the host's kernel.
Linear interpolation between two fan channels is a low-pass filter on the
rebinned row. A pair at distances dA and dB from its parallel channel
passes exp(2 pi i f s) with the gain wA exp(2 pi i f dA) + wB exp(2 pi i f
dB), and we average that over every channel of both pair tables. Its real
part falls to 0.77 and 0.27 at a quarter and a half cycle per channel for
10 degrees, and to 0.82 and 0.46 for 34.25 degrees. The half-cycle figure
at 10 degrees is below that of fractions spread evenly (0.41), because
most fractions there lie near one half. The host multiplies the ramp by
1 / A(f), capped, adds the difference to the spatial kernel, and builds
the kernel table from it as it builds the shipping one
(`fan_tables.compensated_kernel`). With a cap of 1 it gives the shipping
table bit for bit.

The cap comes from the stored samples. The shipping kernel turns a step of
30,000 corrected units (a path of density 1 across the whole image) into
stored samples of about 30,030, and compensation raises that overshoot.
The cap is the largest at which a plateau of 30,000 at least half a row
wide stays 128 units inside the 16-bit stored samples at the shipping
filter gain of 8, which gives 1.091 at 10 degrees and 1.092 at 34.25
degrees. The kernel table then peaks at 17,673 of 32,767, and no sample
clamps in the rebinning or the filter on any phantom. Larger caps need a lower
filter gain (6.23 to 6.39 at 1.5, 5.30 to 5.78 at 2.0) to keep the same
plateau, and we ran two of them to see the trend.

```
compensation at 34.25 degrees: mean pair response 0.9530, 0.8241, 0.6451, 0.4567 at 1/8, 1/4, 3/8 and 1/2 cycle per channel; gain cap 1.0922, plateau peak 0.13599, filter gain 8.0000, kernel table peak 17673
| disc | 34.25 | 137 | 1.0201 | 0.7276 | 0.7271 | 0.0329 | 9.208 | 0 | 0 | 16.9 |
| parcel off centre | 10.00 | 40 | 1.6057 | 0.2961 | 0.2959 | 0.0120 | 6.785 | 0 | 0 | 17.0 |
```

The capped compensation helps a little at 10 degrees, where the disc goes
from 0.793 % to 0.741 % and the parcel to 0.296 %, the only figure of any
attempt under the bar. At 34.25 degrees it makes the disc worse (0.728 %
against 0.566 %). A cap of 1.5 helps the casting and the Shepp-Logan head
at 10 degrees a little more (0.784 % and 1.265 %) and makes the other eight
figures worse, and a cap of 2.0 makes all ten worse. The error is
not the mean blur of the interpolation but its variation from channel to
channel on edges that are not band-limited, which no kernel, being the
same for every channel, can undo.

No attempt meets the bar on more than one of the ten figures. Taking the
best attempt for each phantom and angle, the disc is at 0.741 % and
0.566 % (10 and 34.25 degrees), the casting at 0.784 % and 0.550 %, the
Shepp-Logan head at 1.265 % and 1.181 %, the parcel at 0.296 % and
0.308 % and the fins at 2.390 % and 2.579 %. The nearest-view pair with
linear weights and the shipping kernel stays the host's default, and the
0.3 % bar stays missed.

## Not run or not checked

Only one slice per phantom was run. The hardware pairs the detector rows
of one parallel view in the filter, and this run, having one detector row,
pairs consecutive schedule entries instead, which changes the filter's
rounding but not its formats. The top-level cases (tests/cases/fan_mid)
pair the rows as the hardware does. The caps of 1.5 and 2.0 were run only
to show the trend, and no cap between them or above was tried. No RTL was
compared here.

Fixed-point formats
===================

A raw link sample becomes a 16-bit pixel through correction, the ramp
filter, backprojection and the scaler. The table below gives the format at
every stage. The shifts are those of ``rtl/include/fbp_fixed.vh``, and the
peaks are the largest magnitudes before saturation that the model
(``model/fixed.py``) saw in the full-size accuracy run at the end of this
section. Everything here is for N = 1,024 unless a reduced geometry is
named.

.. list-table:: Formats
   :header-rows: 1

   * - Stage
     - Format
     - Reason
   * - Raw sample r
     - 16-bit unsigned
     - link word
   * - Correction offset o, gain g
     - 16-bit unsigned, g with 14 fraction bits (``FBP_GAIN_FRAC``)
     - detector responses of 0.8 to 1.25 need gains below 4
   * - Corrected sample p
     - 16-bit signed, saturated
     - the host puts a path of density 1 across the whole image at 30,000, so the largest phantom reaches 28,429
   * - Differenced row d
     - 17-bit signed, C + 1 samples, ``FBP_FFT_IN_SHIFT`` = 0
     - d needs all 17 bits for a step from -32,768 to 32,767
   * - Forward transform X
     - 18-bit complex, the first 6 butterfly stages kept whole (``FBP_FWD_UNSCALED``), the last 4 halved
     - X = DFT(d) / 16, so that rows seen edge-on through many fins stay inside 18 bits (see Headroom)
   * - Twiddle factor
     - 18-bit signed parts, 16 fraction bits
     - specification
   * - Partition spectrum H_p
     - 16-bit signed parts, scale 2^16
     - the running-sum kernel peaks at about 0.25, and the scale gives a filter gain of 8
   * - Product Y_j
     - sum of three exact products, rounded by 12 bits (``FBP_CMAC_SHIFT``), saturated to 18 bits
     - keeps the transform exponent of the first formats, so the inverse transform is unchanged
   * - Inverse transform
     - 18-bit complex, the first 3 stages kept whole (``FBP_INV_UNSCALED``), the last 7 halved
     - as the forward transform
   * - Stored sample s
     - 16-bit signed, ``FBP_OUT_SHIFT`` = 0, 8 per corrected unit of ramp output
     - a step of A corrected units gives about +-A across the edge, so a flat face never clips; the casting peaks at 3,593
   * - cos, sin, t0
     - 18-bit with 16 fraction bits, t0 32-bit with 16 fraction bits (``FBP_T_FRAC``)
     - a position error below 1/256 sample at the image corners
   * - Interpolation fraction f
     - 12 bits (``FBP_INTERP_BITS``)
     - the dropped bits move a sample by less than 1/4,096
   * - Lane value u
     - 26-bit signed, 8 fraction bits (``FBP_LANE_SHIFT`` = 4)
     - rounded, so its error is below 2^-9 of a stored step
   * - Accumulator A
     - 36-bit signed (``FBP_ACC_WIDTH``), never saturated
     - 720 views of at most 2^23 give less than 2^33
   * - Scaler a, q
     - a = sat18(A >> ``SCALE_SHIFT``), q = round(a ``SCALE_GAIN``, 16)
     - the host keeps a at full scale below 0.65 of the 18-bit range
   * - Pixel
     - 16-bit unsigned
     - the host puts zero at 8,192 and full scale at 48,000

The filter gain of 8 is set by the host through the table scale, which is
the largest that fits the table and gives a gain of at most 8. The smaller
transforms of the reduced geometries halve fewer times, and the table scale
follows, so the stored samples have the same gain at every N. At N = 64 and
N = 256 every forward stage is kept, because ``FBP_FWD_UNSCALED`` exceeds
the transform's stage count, and the table uses a quarter of its range. The
test cases in ``tests/cases`` never saturate in the filter (their largest
value inside it is 61,997), except ``small_sat``, which is built to (see
Saturation reporting). The scaler of ``row768`` clamps five pixels of its
one image at zero, where the ringing of a 32-pixel image goes below the 20%
that the host leaves under zero.

Differenced row
---------------

A projection is a broad positive bump, so its spectrum is large at the
lowest bins. Without the difference, those bins of a part filling the image
leave room for only three doublings (the input shift and two stages kept
whole), and the rounding of the other eight stages adds noise that the ramp
amplifies. The same large bins also multiply the kernel table's rounding,
and a 16-bit table leaves an error of the order of 0.1% of full scale at the
lowest bins. We tried both
a wider kernel table and a round-half-to-even butterfly on the plain row
(``runs/model_accuracy.md``), and neither reaches 0.1% on a uniform disc of
481 pixels.

The difference d[n] = x[n] - x[n-1] takes the lowest bins away, so the
forward transform can keep 6 of its 10 stages whole and still leave room
for rows with sharp periodic structure. The kernel becomes the
running sum g of the ramp, whose spectrum is nearly flat (0.16 to 0.25), so
the table's rounding is harmless at every bin. The running sum is nonzero
far from its centre (it falls off as 1/n), but the partitions reach 1,007
samples to the right of the centre and 1,040 to the left, and a stored
sample needs at most 784 on either side. The difference costs one
subtraction per sample at the filter's input and one sample more per row
(C + 1 <= 2L).

Headroom
--------

The first formats kept 8 forward stages whole at a filter gain of 16. An
ellipse body with 20 parallel fins of 4 x 120 pixels at a pitch of 8 pixels
put a row's energy into a few high bins in the views that see the fins
edge-on, and the forward transform's seventh stage reached 187,510 and the
inverse transform's second 208,225, against the 18-bit limit of 131,071.
That phantom gave 1.18% RMS. The same gain also doubled a flat face's edge
step into the stored samples, so a block 300 pixels deep clipped at
+-35,192. Keeping 6 forward stages whole at a gain of 8, with
``FBP_CMAC_SHIFT`` 12 so that the transform exponent is unchanged, brings
the finned phantom to 0.021% and leaves every other phantom within 0.04%.
The accuracy check now includes the finned phantom.

No choice of shifts covers every input. Thirty fins of 4 x 400 pixels still
give 7.4% with these formats. The 0.1% target is therefore stated for parts
whose rows, seen along any view, cross at most 20 edges of the same sign
closer than 8 channels apart, each at most 120 pixels of density 1 deep.

Butterfly rounding
------------------

Rounding half up makes the halved butterfly outputs about a quarter of a
bit too large on average, and the last stages of the inverse transform add
this up to about a third of a stored step on every stored sample. The
backprojection turns a constant on every sample into a constant on the
whole image, 0.13% of full scale for a uniform disc at a filter gain of 16 (the first formats)
(variant I in the run record). Rounding half to even has no such bias. It
equals round half up with bit 0 of the result cleared whenever the unhalved
value is odd, so it costs one gate per butterfly output. Round half up with
the filter gain raised to 32 also meets the target (0.068% on the disc,
variant K), but with less than half the margin and half the stored
samples' headroom.

Kernel table
------------

The host scales the partition spectra by the largest factor that fits the
table and gives a filter gain of at most 8, and rounds each part to the
nearest integer. At N = 1,024 the factor is 2^16 and the gain is exactly 8. For the plain row we had also rounded the
four partitions of a bin together and searched the scale for the smallest
error (variants A to E in the run record). With the differenced row plain
rounding does as well (0.0307% on the disc against 0.0322%), so the host
rounds plainly.

Full scale and the comparison
-----------------------------

The accuracy check (``model/accuracy.py``) runs the whole chain on one slice
of the full geometry: analytic line integrals, raw samples with per-channel
offsets (800 to 3,200) and responses (0.8 to 1.25), correction, filter,
backprojection and scaler. The double-precision reference
(``model/reference.py``) filters the same line integrals with the
spatial-domain Ram-Lak kernel over every channel difference, interpolates
linearly at the same detector positions and scales by pi / views. Full
scale is the largest value of the reference reconstruction of that
phantom, and the error is the RMS over all 512 x 512 pixels as a
percentage of full scale.

The model's pixels are brought into the reference's units in floating
point. A reference unit of density is 30,000 / 512 corrected units per
pixel of path (the host's calibration), G = 8 stored steps per corrected
unit (the filter gain from the table scale), 2^8 accumulator
counts per stored step and views / pi for the backprojection, so

    f = (pixel - SCALE_OFFSET) / (c SCALE_GAIN / 2^(16 + SCALE_SHIFT)),
    c = 30,000 / 512 x G x 2^8 x 720 / pi.

The same figure is also given for the accumulator A / c before the scaler.

Accuracy
--------

``python3 -m model.accuracy --stages`` on 2026-12-21 at 08:42 UTC, with the
formats of ``fbp_fixed.vh`` above, gave the figures below (about 3.5 minutes
on one core of a loaded machine). The target is 0.1% of full scale.

.. list-table:: Fixed point against double precision, full geometry, 720 views
   :header-rows: 1

   * - Phantom
     - Kernel
     - Full scale
     - RMS error (%)
     - Largest error (%)
   * - uniform disc, 481 pixels
     - full support
     - 1.020
     - 0.0372
     - 0.665
   * - casting, 481 pixels
     - full support
     - 1.822
     - 0.0143
     - 0.197
   * - casting, 481 pixels
     - cut to 513 taps
     - 1.822
     - 2.6049
     - 4.473
   * - Shepp-Logan head, 440 pixels tall
     - full support
     - 1.103
     - 0.0182
     - 0.156
   * - parcel, 205 pixels, off centre
     - full support
     - 1.606
     - 0.0123
     - 0.060
   * - finned body, 20 fins of 4 x 120 pixels
     - full support
     - 1.071
     - 0.0207
     - 0.319

The kernel cut to 513 taps misses the target by a factor of 26, as the
design review found. The stage figures of the same run show where the
remaining error comes from. For the disc they are 0.028% from the raw
samples and the correction (integer raw values and 14-bit gains), 0.025%
from the filter, 0.003% from the backprojection and 0.001% from the
scaler, each measured with the other stages in double precision.

Saturation reporting
--------------------

Inside the input class the datapath never clamps. Outside it, a clamp
changes a value and the image is wrong without any other sign, so the
pipeline counts every clamp and reports it. An event is one value that a
clamp changes: the real and imaginary parts of a complex sample are two
values, and a value that stays in range is no event even where the clamp
sits. The table gives every clamp of the datapath and the stage that
counts it.

.. list-table:: Clamp sites
   :header-rows: 1

   * - Stage
     - Where it clamps (RTL)
     - Counted
   * - Correction
     - the corrected sample p to 16 bits (``front_top``)
     - per sample of a kept row, pads excluded
   * - Forward
     - every butterfly output kept whole (the sum in ``filter_butterfly``, the difference's second half in ``filter_fft_stage``), the halved difference at +2^17 (the second butterfly's imaginary sum after its -j included), and the twiddle product (``filter_fft_stage``)
     - per part, over the three windows of the pair
   * - Kernel
     - the products Y2 and Y3 to 18 bits (``filter_cmac``)
     - per part, over all N bins of both
   * - Inverse
     - as the forward transform
     - per part, over both blocks
   * - Stored
     - the stored sample s to 16 bits (``filter_top``)
     - for the S samples of each row that are sent, row b only when present
   * - Scaler
     - a = sat18(A >> ``SCALE_SHIFT``) and the pixel clamp to 0 .. 65535 (``bp_scaler``)
     - per pixel, each clamp once, so a pixel can give two events

A halved butterfly sum of two parts cannot overflow, and a halved
difference can overflow only upwards. The second butterfly of a pair
turns its input by -j, so the imaginary part of its sum is a difference
(a part of -2^17 becomes +2^17) and can reach +2^17 when halved. The
design forms that part as a difference, and clamps and counts it like
one. These are the only places where a value can change. A sample
of a transform is counted in the butterfly that uses it: both outputs of a
butterfly are formed in the upper half of its group, the sum leaves at
once and the difference enters the feedback delay, and each is counted
there. The transforms run on every cycle, so each stage pair counts only
samples whose step in the run lies inside the pair's frames (three forward,
two inverse). The same model function (``model/fixed.py``) counts the
events of its own saturations, which ``tb/filter`` compares with the RTL
per transform and per row.

The transforms and products carry both rows of a pair, as real and
imaginary parts, so their events belong to the pair and not to one row.
The count is entered once, on row a, and is zero on row b. For the slice
flags an event of the pair counts for both rows, so the slices of both
rows are flagged. Correction and stored events belong to their own row. A
lone row has only row a.

The filter reports each stored row with its last word: the detector row,
the five counts above and a flag set by any of the row's own events or
any of the pair's. The front end passes the detector row and one clamp bit
per corrected sample (the row buffer is 17 bits wide for it), and the
filter keeps the counts of a pair with its tags from step to step. The
forward count is taken when the inverse starts, the kernel count when the
send starts, and the inverse and stored counts eight cycles into the send,
because their last events trail the end of the inverse by a few cycles.
Every event pulse is registered before it is added.

The sequencer sums the reports per rotation slot (five 32-bit sums) and
keeps one flag per slot and detector row. Both are cleared while the slot
is free. A row's report always arrives before the memory reports it
written, so a rotation's sums and flags are complete when it becomes
ready. Each slice command carries its slot's flag for that detector row to
the backprojector, which keeps it per detector row until the packer sends
the slice.

The scaler's events are counted per row buffer in the packer and summed
per slice. With the slice's ``END`` entry the packer sends the slice's
flags in bits 31 (filter) and 30 (scaler) of the payload, and reports the
slice's count, rotation number and detector row to the sequencer. The
sequencer adds the counts of a rotation's slices from detector row 0 on.

The ``SAT`` registers hold the counts of one rotation. A good rotation's
sums move to a hold register one cycle after it retires, which happens
when the backprojector has read its last slice, and its scaler count is
complete when the packer has sent its last slice. The registers take both
when they name the same rotation, in whichever order the two come. A
rotation dropped on the way never reaches the registers, and its events
are not counted anywhere.

The case ``small_sat`` (two detector rows of the small geometry, two
rotations) has a body with eight fins one pixel wide at a pitch of two in
detector row 1 and the scaler's full scale at 0.6 of the images' peak.
Its last rotation clamps 6 corrected samples, 29 forward parts, 2 stored
samples and 22 scaled values. Detector row 0 is flagged through the row
pair rule alone, and only row 1 has scaler clamps. The kernel and inverse
counts are zero at this size, and ``tb/filter`` covers them with random
kernels instead.


Rebinning accuracy
------------------

In the fan-beam upgrade the rebinning sits in front of the filter, and
its parallel rows then take the shipping path unchanged. The host's model
of the scanner (``model/fanbeam.py``) has an equiangular arc detector of
768 channels centred on the focal spot, as on the rotating gantry of a
multi-row scanner, where every module faces the source through its
collimator. The fan angle is then linear in the channel number. The
outermost channels see the outermost channels of the shipping parallel
grid, so the source lies 383.5 / sin(gamma_max) pixels from the centre
(681.4 pixels at 34.25 degrees). A fan ray from source angle beta at fan
angle gamma is the parallel ray theta = beta + gamma, s = D sin(gamma).

The default tables (``model/fan_tables.py``) take for each parallel
channel the nearest fan view in beta and interpolate linearly between
the two fan channels around gamma = asin(s / D). The second weight is
rounded to 15 fraction bits and the first is 1.0 minus it, so a pair
never clamps inside the input class. At 34.25 degrees (s = 137, the widest
that the 384-view ring allows) a run list has 280 runs and gathers 1,328
samples, and at 10 degrees (s = 40) 86 runs and 928 samples. Both pass
every table check, the timing rules included.

The fan-beam accuracy run (``model/fan_accuracy.py``) starts from
analytic fan line integrals, goes through raw samples, correction,
rebinning, filter, backprojection and scaler, and compares with the
double-precision reconstruction from analytic parallel projections used
above. It also rebins the exact line integrals in double precision with
the same pairs and weights, which separates the word lengths from the pair
approximation.

.. list-table:: Rebinning accuracy, full geometry, nearest-view pairs
   :header-rows: 1

   * - Phantom
     - RMS error at 10 / 34.25 degrees (%)
     - Same rebinning in double (%)
     - Word length (%)
   * - uniform disc, 481 pixels
     - 0.793 / 0.566
     - 0.792 / 0.567
     - 0.029 / 0.036
   * - casting, 481 pixels
     - 0.830 / 0.563
     - 0.830 / 0.563
     - 0.012 / 0.013
   * - Shepp-Logan head
     - 1.360 / 1.235
     - 1.360 / 1.235
     - 0.017 / 0.018
   * - parcel, off centre
     - 0.307 / 0.309
     - 0.307 / 0.309
     - 0.012 / 0.012
   * - finned body
     - 2.728 / 3.189
     - 2.728 / 3.189
     - 0.019 / 0.020

The word lengths of the rebinning add at most 0.036 % to the chain, so
16-bit samples and 15-bit weights are enough. The pair approximation
misses the 0.3 % bar against the parallel reference on every phantom.
Most of it comes from the channel positions, which fall between the
parallel channels by a fraction that drifts across the row, and the
point-sampled edges of the phantoms cannot be interpolated to the
parallel positions. For the centred disc the fan view plays no part, and
four samples with cubic convolution still give 0.79 % and 0.70 %.

We tried four other ways, each on every phantom at both angles
(``runs/fanbeam_accuracy.md``). Three choose the pair or its weights
differently. The fourth keeps the pairs and compensates the mean
frequency response of the channel interpolation in the host's kernel,
with a gain cap of 1.09 that keeps a plateau of 30,000 corrected units
inside the stored samples at the shipping filter gain.

.. list-table:: Attempts at the 0.3 % bar, RMS error at 10 / 34.25 degrees (%)
   :header-rows: 1

   * - Pairs
     - Disc
     - Casting
     - Shepp-Logan
     - Parcel
     - Finned
   * - nearest view, linear (default)
     - 0.793 / 0.566
     - 0.830 / 0.563
     - 1.360 / 1.235
     - 0.307 / 0.309
     - 2.728 / 3.189
   * - closest line over the image
     - 1.270 / 2.686
     - 2.053 / 2.133
     - 3.224 / 3.145
     - 0.683 / 0.725
     - 6.923 / 8.667
   * - least error on straight sinogram edges
     - 1.176 / 1.115
     - 1.072 / 0.680
     - 1.489 / 1.374
     - 0.313 / 0.319
     - 2.390 / 2.579
   * - weights fitted to random objects
     - 0.912 / 0.575
     - 1.028 / 0.569
     - 1.375 / 1.242
     - 0.311 / 0.312
     - 2.728 / 3.157
   * - nearest view, compensated kernel
     - 0.741 / 0.728
     - 0.786 / 0.550
     - 1.290 / 1.181
     - 0.296 / 0.308
     - 2.708 / 3.157

Every attempt keeps the word-length error below 0.14 %, and only the
parcel at 10 degrees with the compensated kernel meets the bar. The
compensation cannot do more because the error varies from channel to
channel, while a kernel is the same for every channel. Caps of 1.5 and 2.0
made at least eight of the ten figures worse. The 0.3 % bar is not met,
and the nearest-view pairs with the shipping kernel stay the host's
default.

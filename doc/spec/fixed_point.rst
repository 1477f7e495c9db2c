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
     - 18-bit complex, the first 8 butterfly stages kept whole (``FBP_FWD_UNSCALED``), the last 2 halved
     - X = DFT(d) / 4, peak 19,685, a factor 6.7 of headroom for rows with more edges and noise
   * - Twiddle factor
     - 18-bit signed parts, 16 fraction bits
     - specification
   * - Partition spectrum H_p
     - 16-bit signed parts, scale 2^17 (table peak 32,340)
     - the running-sum kernel peaks at about 0.25, and the scale gives a filter gain of 16
   * - Product Y_j
     - sum of three exact products, rounded by 14 bits (``FBP_CMAC_SHIFT``), saturated to 18 bits
     - peak 20,077
   * - Inverse transform
     - 18-bit complex, the first 3 stages kept whole (``FBP_INV_UNSCALED``), the last 7 halved
     - peak 27,919 inside the transform
   * - Stored sample s
     - 16-bit signed, ``FBP_OUT_SHIFT`` = 0, 16 per corrected unit of ramp output
     - peak 7,184, a factor 4.6 below the limit for denser or sharper parts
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

The filter gain of 16 is set by the host through the table scale, which is
the largest that fits the table and gives a gain of at most 16. The smaller
transforms of the reduced geometries halve fewer times, and the table scale
follows, so the stored samples have the same gain at every N. At N = 64 and
N = 256 every forward stage is kept, because ``FBP_FWD_UNSCALED`` exceeds
the transform's stage count, and the table uses a quarter of its range. The
test cases in ``tests/cases`` never saturate (their largest value inside the
filter is 61,997).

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
forward transform can keep 8 of its 10 stages whole. The kernel becomes the
running sum g of the ramp, whose spectrum is nearly flat (0.16 to 0.25), so
the table's rounding is harmless at every bin. The running sum is nonzero
far from its centre (it falls off as 1/n), but the partitions reach 1,007
samples to the right of the centre and 1,040 to the left, and a stored
sample needs at most 784 on either side. The difference costs one
subtraction per sample at the filter's input and one sample more per row
(C + 1 <= 2L).

Butterfly rounding
------------------

Rounding half up makes the halved butterfly outputs about a quarter of a
bit too large on average, and the last stages of the inverse transform add
this up to about a third of a stored step on every stored sample. The
backprojection turns a constant on every sample into a constant on the
whole image, 0.13% of full scale for a uniform disc at a filter gain of 16
(variant I in the run record). Rounding half to even has no such bias. It
equals round half up with bit 0 of the result cleared whenever the unhalved
value is odd, so it costs one gate per butterfly output. Round half up with
the filter gain raised to 32 also meets the target (0.068% on the disc,
variant K), but with less than half the margin and half the stored
samples' headroom.

Kernel table
------------

The host scales the partition spectra by the largest factor that fits the
table and gives a filter gain of at most 16, and rounds each part to the
nearest integer. At N = 1,024 the factor is 2^17, the gain is exactly 16
and the table peaks at 32,340. For the plain row we had also rounded the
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
pixel of path (the host's calibration), G = 16 stored steps per corrected
unit (the filter gain from the table scale), 2^8 accumulator
counts per stored step and views / pi for the backprojection, so

    f = (pixel - SCALE_OFFSET) / (c SCALE_GAIN / 2^(16 + SCALE_SHIFT)),
    c = 30,000 / 512 x G x 2^8 x 720 / pi.

The same figure is also given for the accumulator A / c before the scaler.

Accuracy
--------

``python3 -m model.accuracy --stages`` on 2026-12-21 at 08:13 UTC, with the
formats of ``fbp_fixed.vh`` above, gave the figures below (about 2.5 minutes
on one core). The target is 0.1% of full scale.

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
     - 0.0307
     - 0.680
   * - casting, 481 pixels
     - full support
     - 1.822
     - 0.0130
     - 0.192
   * - casting, 481 pixels
     - cut to 513 taps
     - 1.822
     - 2.6055
     - 4.480
   * - Shepp-Logan head, 440 pixels tall
     - full support
     - 1.103
     - 0.0153
     - 0.141
   * - parcel, 205 pixels, off centre
     - full support
     - 1.606
     - 0.0075
     - 0.050

The kernel cut to 513 taps misses the target by a factor of 26, as the
design review found. The stage figures of the same run show where the
remaining error comes from. For the disc they are 0.028% from the raw
samples and the correction (integer raw values and 14-bit gains), 0.011%
from the filter, 0.003% from the backprojection and 0.001% from the
scaler, each measured with the other stages in double precision.

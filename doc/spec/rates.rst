Rates and budgets
=================

Input rate
----------

A rotation is 16 detector rows at each of 720 views, 11,520 rows. At 1.5
rotations per second the link delivers 17,280 rows per second, one every
57.87 us, which is 5,208 proc_clk cycles. A row of 768 16-bit samples is
12,288 bits, so the payload rate is 212.3 Mb/s. A frame is C + 6 = 774
words, and at one word per link_clk cycle it occupies the link for 7.74 us,
13.4 % of the row period. The fan-beam upgrade's 1,440 views per rotation
double the frame rate and give 27 % (the architecture's figure).

The filter takes rows in pairs, so a pair arrives every 10,416 cycles.

Backprojection rate and the stall budget
----------------------------------------

The board makes 24 slices per second (16 per rotation). A slice needs
512 x 512 x 720 = 188,743,680 pixel updates, and the product needs
4.53 G updates per second. The 64 lanes give 5.76 G per second at 90 MHz, so
a slice takes 188,743,680 / 64 = 2,949,120 cycles, 32.77 ms, with no lane
idle. The slice period is 41.67 ms, so lanes must update in 78.6 % of their
cycles, and the exact bound on lost lane cycles is 21.36 %. The budget is
the requirements' 21.0 % for every cause together (drain, load waits,
hand-offs between slices and flushes).

The stall fraction is measured as lane cycles without an update divided by
all lane cycles while the backprojector holds work (``busy``), and it is
counted by cause in the processing block's counters.

Latency
-------

The target is a rotation's 16th slice out within 800 ms of its last view.

At 21.0 % stall a slice takes 32.77 ms / 0.79 = 41.48 ms and a rotation
663.7 ms, against a rotation period of 666.7 ms. So the rotation before
rotation r finishes at least 3.0 ms before r's last view arrives, and r can
start as soon as it is ready. It is ready when its last row pair has passed
the filter and the row DMA. The filter takes about 132 us from the start of
a pair to its last word, so this is about 0.14 ms after the last view. Its
last slice then finishes 663.7 ms later. The last image leaves over the
network in about 4.5 ms (512 KB at the line rate less framing). The worst
case is therefore 0.14 + 663.7 + 4.5 = 668.4 ms, which leaves 131.6 ms of
margin.

Slice areas
-----------

The row store has 33 slice areas. A rotation fills 16 areas during its
666.7 ms and backprojects them during the next 663.7 ms at most, releasing
each area when the last segment of its slice has been read. Rotation r + 2
needs 16 free areas at its index pulse, 1,333.3 ms after r's. Rotation
r + 1 holds 16 areas then, so one area must be free from r. With exactly 32
areas r would have to be finished, which happens 2.9 ms before the pulse at
21.0 % stall (3.0 ms in the architecture's rounding) and late at a stall a
little higher. With 33 areas, r + 2 can start once 15 of r's 16 slices are
done, which happens a whole slice (41.5 ms) earlier. The margin is
therefore 44.4 ms at the 21.0 % budget.

Stall the areas cannot absorb
-----------------------------

Above 21.36 % a rotation takes longer than its period, so each rotation
starts later than the one before and the delay grows. The areas hide it only
for a while. Take rotations back to back from an idle backprojector, with a
total stall s that stays constant. A slice then takes
t = 32.77 ms / (1 - s), its 2,949,120 update cycles at 90 MHz stretched by
the stall, and rotation k (k = 0 for the first) is ready at
R + k P, where P = 666.7 ms and R is 0.14 ms after the first rotation's last
view. A rotation starts when it is ready or when the one before has done its
16 slices, whichever is later, so with 16 t > P rotation k starts at
R + 16 k t.

The index pulse of rotation k + 2 comes at about R + (k + 1) P - 0.14 ms.
Rotation k + 1 then holds 16 areas, so rotation k must have finished 15
slices, and rotation k + 2 is admitted only if

    16 k t + 15 t <= (k + 1) P - 0.14 ms.

.. list-table:: Longest slice and stall at which a pulse is still admitted
   :header-rows: 1

   * - Pulse
     - k
     - Longest slice
     - Highest stall
   * - third rotation
     - 0
     - (666.7 - 0.14) / 15 = 44.44 ms
     - 26.26 %
   * - fourth rotation
     - 1
     - (1,333.3 - 0.14) / 31 = 43.01 ms
     - 23.81 %
   * - many rotations later
     - large
     - 666.7 / 16 = 41.67 ms
     - 21.36 %

Four rotations back to back therefore come through up to 23.81 %, and above
it the fourth rotation's index pulse is refused and counted as an overrun.
For example, at 24.6 % a slice takes 43.46 ms. The first rotation has 15
slices done 14.6 ms before the third rotation's pulse, but the second has
only 14.68 done at the fourth rotation's pulse, so that rotation is
refused. Every stall above 21.36 % overruns sooner or later, so the areas do
not raise the sustained bound of the rate. What they buy is the margin at
the 21.0 % budget.

Fan-beam upgrade
----------------

The upgrade keeps the rate and latency and raises SDRAM traffic to the
customer's 265 MB/s (our own count is 258 MB/s). Every arbiter bound and
FIFO depth in this document is sized for 265 MB/s.

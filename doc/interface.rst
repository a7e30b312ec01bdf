Sweep velocity corrector interface
==================================

The sweep velocity corrector (``svc``) takes eight ADC streams on ``sample_clk``, finds where the
sweep's optical phase crosses each point of a uniform grid, and interpolates the four detector
streams at that point. Each point leaves on the east ports as four IEEE 754 binary32 words with its
grid index and flags. You program it over a 32-bit AHB-Lite slave on ``fabric_clk``, which is
asynchronous to ``sample_clk``.

This page gives what you see at the ports and in the registers. Numbers that a testbench needs are
given here once. The unit designs are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``sample_clk``
     - in
     -
     - sample clock, 90 MHz
   * - ``sample_rst_n``
     - in
     -
     - sample-domain reset, active low, taken through a two-stage synchroniser on both edges
   * - ``fabric_clk``
     - in
     -
     - AHB clock, 50 MHz at most, asynchronous to ``sample_clk``
   * - ``fabric_rst_n``
     - in
     -
     - AHB system reset, active low, released synchronously to ``fabric_clk`` by the system
   * - ``adc_ref_short_i``, ``adc_ref_short_q``
     - in
     - sample
     - short reference interferometer, I and Q, ``[13:0]`` two's complement
   * - ``adc_ref_long_i``, ``adc_ref_long_q``
     - in
     - sample
     - long reference interferometer, I and Q, ``[13:0]`` two's complement
   * - ``adc_det0`` to ``adc_det3``
     - in
     - sample
     - detector streams, ``[13:0]`` two's complement
   * - ``sweep_start``
     - in
     - sample
     - one-sample pulse on the sweep's first sample
   * - ``sweep_dir``
     - in
     - sample
     - level, 1 while the phase falls
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``trace_valid``
     - out
     - sample
     - one corrected point in this cycle
   * - ``trace_index[15:0]``
     - out
     - sample
     - grid number of the point, two's complement, 0 at the sweep's start
   * - ``trace_point0`` to ``trace_point3``
     - out
     - sample
     - detector 0 to 3 at the point, binary32
   * - ``trace_flags[3:0]``
     - out
     - sample
     - see `Point flags`_
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both 0 in operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains; ``scan_out`` is not defined in operation

``sweep_start`` and ``sweep_dir`` belong to the sample of ``adc_ref_short_i`` that arrives in the
same cycle. They follow that stream's skew setting, so give ``sweep_start`` together with the
short interferometer's I sample of the sweep's first sample.

``ahb_hburst`` and ``ahb_hprot`` are not used. There is no backpressure on ``trace_``: the
trace averager must take a point in every cycle in which ``trace_valid`` is 1. Between points the
``trace_`` outputs other than ``trace_valid`` hold the last point, and a sample reset sets them
all to 0.

Normal operation
----------------

1. Load the 256 coefficient words of each half (`Coefficients`_) while the corrector is stopped.
2. Write ``RATIO``, ``GRID_STEP``, ``LEAD``, ``REF_SKEW`` and ``DET_SKEW``.
3. Write 1 to ``CTRL.ENABLE``. The write completes once the sample domain has taken every setting.
4. Pulse ``sweep_start`` with the sweep's first sample. Points leave on ``trace_`` until the next
   ``sweep_start`` starts a new sweep, or until you write 0 to ``CTRL.ENABLE``.

The block takes all eight inputs in every cycle and gives at most one point per cycle, so with a
grid step of one sample's phase step it gives 1,000 points in every 1,000 cycles.

Registers
---------

Every register is 32 bits wide at a word address. Bits not listed read 0 and ignore writes.
A transfer whose ``hsize`` is not 2 (a word), or whose address is not in the table, gets an ERROR
response and changes nothing. Registers marked *fabric* answer with no wait state. Registers marked
*sample* are served by the sample domain through the settings hand-over: the transfer waits until
the sample domain answers, typically 6 to 9 ``fabric_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CTRL``
     - read fabric, write sample
     - 0 after a sample reset
     - bit 0 ``ENABLE``. A write loads all settings and starts (1) or stops (0) the corrector.
       A read gives the sample domain's running state, and a read that follows the write gives
       the state that the write set. A fabric reset alone leaves the read at the running state,
       from the first cycle after the reset (see `Resets`_).
   * - 0x004
     - ``STATUS``
     - sample
     - 0
     - bit 0 ``MERGE_HOLD`` and bit 1 ``GRID_SKIP``, sticky, write 1 to clear; bit 2 ``RUNNING``;
       bit 3 ``SWEEP`` (a sweep is in progress). ``MERGE_HOLD`` is set by every sample of a sweep
       after its start sample at which the merge holds, and ``GRID_SKIP`` by every such sample
       with b > 0 or c = 2 (`Grid crossing`_), whether or not a point is given. Samples still in
       the pipeline when a write to ``CTRL`` ends the sweep may set them or not.
   * - 0x008
     - ``POINTS``
     - read sample, write fabric
     - 0
     - points given on ``trace_`` since the last write of ``CTRL.ENABLE`` = 1 that was answered OKAY, 32 bits, wrapping
       from 0xFFFFFFFF to 0. A write is answered OKAY with no wait state and changes nothing.
   * - 0x00C
     - ``RATIO``
     - fabric
     - 0x2000
     - bits 15:0, delay ratio of the long to the short interferometer, unsigned with 8 fraction
       bits, 16.0 (0x1000) to 64.0 (0x4000) for the interferometers of the analyzer. Release 1.2
       refuses a start with any other value. Releases 1.0 and 1.1 use it as written, by the
       arithmetic of `Axis merge`_ (see `Refused starts`_).
   * - 0x010
     - ``GRID_STEP``
     - fabric
     - 0x004000
     - bits 23:0, grid pitch S in fine turns, unsigned with 16 fraction bits. 0 is not allowed:
       releases 1.1 and 1.2 refuse a start with it, and release 1.0 starts all the same (see
       `Refused starts`_).
   * - 0x014
     - ``LEAD``
     - fabric
     - 0
     - bits 9:0, fiber lead in samples, 0 to 960; larger values act as 960
   * - 0x018
     - ``REF_SKEW``
     - fabric
     - 0
     - skews of ``adc_ref_short_i`` (bits 3:0), ``adc_ref_short_q`` (7:4), ``adc_ref_long_i``
       (11:8) and ``adc_ref_long_q`` (15:12), 0 to 8 samples; larger values act as 8
   * - 0x01C
     - ``DET_SKEW``
     - fabric
     - 0
     - skews of ``adc_det0`` (bits 3:0) to ``adc_det3`` (15:12), as ``REF_SKEW``
   * - 0x020
     - ``COEF_ADDR``
     - fabric
     - 0
     - bits 7:0 phase, bit 8 half (0 low, 1 high); steps by one after each OKAY access to
       ``COEF_DATA``, from 0x0FF to 0x100 and from 0x1FF to 0x000
   * - 0x024
     - ``COEF_DATA``
     - sample
     - none
     - the coefficient word that ``COEF_ADDR`` selects

``RATIO``, ``GRID_STEP``, ``LEAD`` and the skews take effect only at the next write to ``CTRL``
that is answered OKAY.
A write to ``CTRL`` carries the values that the registers hold at its data phase, including one
written by the transfer just before.

The settings hand-over
~~~~~~~~~~~~~~~~~~~~~~

A transfer to a *sample* register becomes one request to the sample domain. The fabric side holds
the transfer's command, address and data in registers that stay unchanged until the sample domain
has answered. Requests are served one at a time in bus order, because the AHB transfer waits for
its answer. Each transfer that needs the hand-over is answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - request
     - answer
   * - write ``CTRL`` with ``ENABLE`` = 1
     - OKAY. Loads every setting, clears ``STATUS`` bits 1:0 and ``POINTS``, ends any sweep and
       starts the corrector. Points follow the next ``sweep_start``.
   * - write ``CTRL`` with ``ENABLE`` = 1 while ``GRID_STEP`` is 0 (releases 1.1 and 1.2)
     - ERROR, without a request. Nothing changes (see `Refused starts`_).
   * - write ``CTRL`` with ``ENABLE`` = 1 while ``RATIO`` is below 0x1000 or above 0x4000
       (release 1.2)
     - ERROR, without a request. Nothing changes (see `Refused starts`_).
   * - write ``CTRL`` with ``ENABLE`` = 0
     - OKAY. Stops the corrector and ends any sweep, whatever ``GRID_STEP`` and ``RATIO`` hold.
   * - read ``STATUS``, ``POINTS``
     - OKAY with the value at the moment of the request
   * - write ``STATUS``
     - OKAY. Clears each of bits 1:0 written as 1. A flag set by an event in the same cycle stays
       set.
   * - write or read ``COEF_DATA``, stopped
     - OKAY. Writes or reads the word.
   * - write or read ``COEF_DATA``, running
     - ERROR. Nothing changes, and ``COEF_ADDR`` does not step.
   * - any request while the sample domain is in reset
     - ERROR. Nothing changes.

A coefficient access while ``CTRL`` reads 1 gets ERROR at once, without a request. An ERROR is the
usual two-cycle AHB response.

Coefficients
~~~~~~~~~~~~

Each of the 256 phases has one coefficient word ``{high, low}`` of 64 bits, of which the taps use
the lowest 12 TAPS bits. Tap t (0 to TAPS-1) is the signed 12-bit coefficient in bits 12t+11 to
12t, with the value c / 2048. The block is built with TAPS = 5, so the high half's bits 31:28 are
stored and read back but not used. Coefficients survive a reset of
either domain.

Point flags
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 0
     - ``hold``
     - the merge held its turn correction at the point's sample
   * - 1
     - ``skip``
     - grid points were passed without a crossing since the previous crossing of the sweep, or
       two points were crossed in the point's sample
   * - 2
     - ``falling``
     - ``sweep_dir`` of the point's sample is 1
   * - 3
     - ``first``
     - the point is the first that the sweep gives

Datapath
--------

This section defines every number that leaves the block. All arithmetic is two's complement, a
shift right is arithmetic (towards minus infinity), and a width given for a sum means that the sum
wraps at that width.

Skew alignment
~~~~~~~~~~~~~~

Each stream is delayed by its own skew s (0 to 8). The streams of one *aligned sample* n are
``adc_x`` taken s_x samples before the rest, that is, the aligned sample n of stream x is the value
that stream x gave s_x cycles earlier than a stream with skew 0. ``sweep_start`` and ``sweep_dir``
take the skew of ``adc_ref_short_i``.

Phase
~~~~~

Each interferometer's phase p[n] is a 16-bit fraction of a turn from a vectoring CORDIC on its I
and Q:

1. x = 4 I, y = 4 Q, z = 0, as 18-bit values. If I < 0, then x = -4 I, y = -4 Q and z = 0x8000.
2. For i = 0 to 13, with x and y on the right taken before the step: if y >= 0, then
   x = x + (y >> i), y = y - (x >> i), z = z + A[i]; otherwise x = x - (y >> i),
   y = y + (x >> i), z = z - A[i]. z is 16 bits wide.
3. p[n] = z.

A[0..13] = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (round(2^16 atan(2^-i) / 2 pi)).

Unwrap
~~~~~~

Each phase is unwrapped into a 40-bit value U with 16 fraction bits. At the aligned sample s that
carries ``sweep_start``, U[s] = 0. After it, U[n] = U[n-1] + d, where d is p[n] - p[n-1] taken as
a signed 16-bit number (the step wrapped to [-1/2, 1/2) turn). U_c is the short (coarse)
interferometer's and U_f the long (fine) one's.

Axis merge
~~~~~~~~~~

1. P = (U_c x RATIO) >> 8, 40 bits: the coarse phase in fine turns.
2. D = P - U_f, 40 bits. e = D[15:0] as a signed 16-bit number, K = D[39:16] + D[15], 24 bits.
3. If -16384 <= e <= 16384 (a quarter turn), the correction C = K and ``hold`` = 0. Otherwise C
   keeps its value and ``hold`` = 1. C = 0 at the start sample s.
4. The merged phase M[n] = U_f[n] + C x 2^16, 40 bits, with C the value chosen in step 3. M[s] = 0.

Grid crossing
~~~~~~~~~~~~~

Grid point k lies at G_k = k S, and grid point 0 lies at the start sample's phase, M[s] = 0. Each
sample n after s gives the interval from M[n-1] to M[n], with the step
sigma = M[n] - M[n-1] saturated to 32 bits. A rising interval (``sweep_dir`` = 0 at sample n)
crosses G when M[n-1] <= G < M[n]. A falling one (``sweep_dir`` = 1) crosses G when
M[n-1] >= G > M[n].

The block keeps the number k of the next point, starting at 0. For each sample n after s:

1. If ``sweep_dir`` at n differs from that at n-1, k moves back one step against the new
   direction: k = k - 1 when it turns to falling, k = k + 1 when it turns to rising.
2. The candidates are the points k, k+1, ..., k+6 when rising, and k, k-1, ..., k-6 when
   falling, as j = 0 to 6. Only candidates 0 to 5 are tested, and candidate 6 can only become
   the next point.
3. A candidate is *behind* when it lies on the far side of M[n-1]: G < M[n-1] when rising,
   G > M[n-1] when falling. Let b be the number of leading candidates (from j = 0, at most 4)
   that are behind.
4. If candidate b is crossed, it is the sample's point. If candidate b + 1 is crossed too, it is
   passed without a point.
5. k becomes candidate b + c, where c is the number of crossed candidates among b and b + 1.
6. ``skip`` is raised for the sweep when b > 0 or c = 2.

The distance from M[n-1] to the next point is kept as a 32-bit value, so the merged phase must not
move by more than 2^15 turns in one sample. ``GRID_STEP`` must be at least half the largest step
abs(sigma), so that no more than two points are crossed in a sample while the merged phase moves
smoothly.

``GRID_STEP`` = 0 is not allowed, because it places every grid point at the start phase.

Refused starts
^^^^^^^^^^^^^^

The block comes in three releases with the same ports, registers and outlines. They differ only
in which starts they refuse.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - write of ``CTRL`` with ``ENABLE`` = 1
     - release 1.0: ``svc``, ``svc_reduced``
     - release 1.1: ``svc_eco``, ``svc_reduced_eco``, and ``svc_spare``, ``svc_reduced_spare``
       with spare cells added
     - release 1.2: ``svc_metal``, ``svc_reduced_metal``
   * - ``GRID_STEP`` = 0
     - taken
     - refused
     - refused
   * - ``RATIO`` below 0x1000 or above 0x4000
     - taken
     - taken
     - refused

A refused write gets an ERROR response and changes nothing. The values that decide are the ones
that ``GRID_STEP`` and ``RATIO`` hold at the write's data phase, so a value written by the
transfer just before counts. 0x1000 and 0x4000 themselves start. The running state, the shadow
settings, the sweep, ``STATUS``, ``POINTS`` and the ``CTRL`` read-back stay as they were, whether
the corrector was stopped or running. A write of ``CTRL`` with ``ENABLE`` = 0 is served as usual
whatever the two registers hold, and so is a later start with usable values.

A zero pitch places every grid point at the start phase. A ratio outside 16.0 to 64.0 fits no
interferometer of the analyzer, so the scaled coarse phase (`Axis merge`_) cannot pick the fine
phase's cycle count, and the sweep's points would carry held or wrong cycle counts.

The refusal is made on the fabric side and no request reaches the sample domain. The write's data
arrives 10 ns into its 20 ns data phase, which leaves no time for a decision on ``ahb_hwdata`` to
reach ``ahb_hreadyout`` or ``ahb_hresp`` in the same cycle. The hand-over already takes the data
into its held registers at the edge that ends the first data-phase cycle, so the refusal is
decided from the same data in that cycle and the slave's response registers take it at that edge.
A refusal on the sample side would also have met timing, but it would have waited for the
request's round trip and changed the sample side's load and clear logic. On the fabric side, no
new signal crosses between the clocks, and the crossings stay those that the hand-over already
has.

The refused write sees one wait state (``ahb_hreadyout`` 0 and ``ahb_hresp`` 0) and then the
two-cycle ERROR (``ahb_hresp`` 1 with ``ahb_hreadyout`` 0, then both 1). While the sample domain
still ends an earlier request, the wait lasts until that request has ended, as for every transfer
that needs the hand-over. Right behind a transfer to a *sample* register this adds 2
``fabric_clk`` cycles at 50 MHz (1 or 2 at a slower ``fabric_clk``), and one less for each idle
cycle between the two transfers. After a fabric reset a refused start cannot come before the
second cycle, because ``GRID_STEP`` and ``RATIO`` reset to usable values (0x004000 and 0x2000)
and one of them must be written first, and it then sees the single wait state. A sample reset
leaves both registers as they are, so a start in the first cycle after it ends is refused when
they hold an unusable value.

Where a release takes a start with a zero pitch, the rules above still hold, so the block does
not hang:
the sweep gives point 0 with ``skip`` at its first sample, and after that a point with ``skip``
only in a sample whose interval contains the start phase again. The grid numbers of those points
count the candidates passed and do not number the grid. The next write of ``CTRL`` with a pitch
that is not 0 starts normally.

Fraction and phase index
~~~~~~~~~~~~~~~~~~~~~~~~

For a point G crossed in the interval ending at sample n, the fraction is
f = (G - M[n-1]) / (M[n] - M[n-1]), in [0, 1). The phase index is
h = min(255, (q + 1) >> 1) with q = floor(512 abs(G - M[n-1]) / abs(sigma)).

Interpolation
~~~~~~~~~~~~~

The point of detector channel c is the exact sum

   sum = c_0 x_0 + c_1 x_1 + ... + c_(TAPS-1) x_(TAPS-1)

where c_t is tap t of the coefficient word of phase h, and x_t is the aligned detector sample
n - LEAD - t of channel c. ``LEAD`` is in aligned samples. Set it to the number of samples by
which a detector sees an optical frequency before the reference interferometers do. Lowering
``LEAD`` by one moves the window one sample later.

Conversion to binary32
~~~~~~~~~~~~~~~~~~~~~~

The point is the value sum / 2048 as binary32, rounded to nearest with ties to even. A sum of 0
gives 0x00000000. Otherwise, with m = abs(sum) and e = floor(log2 m): the sign bit is that of sum,
the exponent field is e + 116, and the fraction is m scaled to 24 bits and rounded; a rounding
carry raises the exponent by one. Every sum is a normal number.

When points are given
---------------------

A sweep starts at the first ``sweep_start`` whose aligned sample is taken after the write of
``CTRL.ENABLE`` = 1 has completed (for one taken during the write, see `Where requests meet`_),
and ends at the next ``sweep_start``, at a write to ``CTRL`` that is answered OKAY or at a sample
reset. A crossing of a sweep gives a point on ``trace_`` when all of these hold:

- the corrector is running;
- the aligned samples n - LEAD - TAPS + 1 to n - LEAD, which the taps use, all left the skew
  alignment after the settings were loaded. Their pins may have been taken up to their skews
  earlier.

No sample that the input register did not take, during or before a sample reset, reaches the
phases of a sweep, a ``STATUS`` flag or a point, because the sample domain serves no request
until such samples have left the skew alignment (see `Resets`_).

A crossing that fails the second rule still counts its grid number, and its point is not given.
The settings are loaded at one ``sample_clk`` edge between the first and the last cycle of the
write to ``CTRL``. Points of crossings whose taps reach into that window may be given or not.
After a write of ``ENABLE`` = 0 completes, crossings of samples taken 2 or more cycles later give
no point, and points of earlier ones may still leave.

A write of ``CTRL`` with ``ENABLE`` = 1 while the corrector runs must not change ``LEAD`` or a
skew, so stop the corrector first. Points of the old sweep that are still in the pipeline when the
settings are loaded again (crossings up to 40 samples before the write) may still leave, with
values that are not defined. With ``LEAD`` and the skews unchanged, only crossings that passed
the rules above leave as points. A changed ``LEAD`` is applied to those crossings at once, so
one that the old ``LEAD`` held back can leave as a point.

Latency
~~~~~~~

A point leaves ``trace_`` 32 + s cycles after the cycle in which the newest detector sample that it
uses (x_0, aligned sample n - LEAD) was taken by the input register, plus ``LEAD``, where s is that
detector's skew. The count of cycles is exact. The longest is 40 cycles beyond ``LEAD``, with
skew 8.

Resets
------

Both clocks must run during a reset of either domain.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - effect
   * - ``sample_rst_n``
     - 4 ``sample_clk`` cycles
     - The sample domain resets synchronously. Its registers clear at the third ``sample_clk``
       edge after the pin falls (the fourth when the pin changes close to an edge) and load
       normally again from the third edge after it rises. ``trace_valid`` falls within that time and the
       ``trace_`` outputs become 0. The datapath, the shadow settings, ``STATUS`` and ``POINTS``
       clear, and the corrector stops. ``CTRL`` reads 0 in every read whose address phase is
       taken at the second ``fabric_clk`` edge after the pin falls or later (the third when the
       pin changes close to an edge). The
       register file and the coefficients are kept. A request that has not been served ends
       with ERROR, and one that was served before the reset ends with OKAY. The ADC and sweep inputs
       are taken again from the third ``sample_clk`` edge after the pin rises. The first request
       after the reset is served no earlier than the 15th ``sample_clk`` edge after the pin rises
       (the 13th in test mode). A request that reaches the sample domain after its reset has
       ended and before that edge waits for it. The corrector stays stopped until
       ``CTRL.ENABLE`` is written again.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - The fabric domain resets asynchronously, and leaves reset with the pin. The register file
       returns to its reset values, and ``ahb_hreadyout`` is 1 during the reset. A running sweep goes
       on with the settings that it has, and ``CTRL`` reads its running state from the first cycle
       after the reset, so a coefficient access then gets ERROR at once. A request in progress
       is withdrawn: it is served once with the command, address and data that it held, or not
       at all, so a coefficient word holds either its old value or the whole new one. The first transfer after the reset is
       taken in the first cycle, and one that needs the sample domain waits until the withdrawn
       request has ended there.
   * - both
     - both minimums
     - Each acts as above. The corrector is stopped, and the coefficients are kept. At power-up
       ``sample_rst_n`` must fall at least 3 ``fabric_clk`` cycles before ``fabric_rst_n``
       rises. Until then the ``CTRL`` read and the coefficient guard follow the sample domain's
       unknown running state.

A request to the sample domain that starts while ``sample_rst_n`` is low, or within the first few
cycles after it rises, can meet the sample domain still in reset and then ends with ERROR. A
request that ends with ERROR changed nothing, and one that ends with OKAY took effect, so repeat a
request that ended with ERROR.

With ``test_mode`` = 1 and ``scan_en`` = 0 the block works as in operation, except that
``sample_rst_n`` drives the sample domain's reset without the synchroniser. The registers then
clear at the first ``sample_clk`` edge at which the pin is low and load normally from the first
edge at which it is high. Change the pin away from the ``sample_clk`` edges in test mode. The
``CTRL`` read-back and the reset of the fabric domain are the same in both modes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - coefficient access and interpolator reads
     - They never meet: the interpolator owns the coefficient memories while the corrector runs,
       and every coefficient access then gets ERROR.
   * - two AHB requests to the sample domain
     - Served in bus order, one at a time.
   * - write to a setting register while running
     - Stored at once, used at the next write to ``CTRL`` that is answered OKAY.
   * - ``STATUS`` clear and a new event in one cycle
     - The flag stays set.
   * - ``POINTS`` read and a point in one cycle
     - The read gives the count before that point.
   * - ``POINTS`` write and anything
     - The write is answered at once and changes nothing.
   * - sample reset and a request
     - ERROR if the request was not yet served, OKAY if it was (see `Resets`_).
   * - fabric reset and a request
     - The request is served once with its held data, or not at all.
   * - write to ``CTRL`` and a ``sweep_start`` near it
     - A ``sweep_start`` taken after the edge that loads the settings starts a sweep with the new
       settings, and one taken before it starts no sweep that outlasts the load. One taken
       during the write therefore starts a sweep with the new settings or none, and the points of
       such a sweep follow the rules of `When points are given`_.

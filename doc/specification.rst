Sweep velocity corrector specification
======================================

The laser's sweep is not linear in optical frequency, so the sweep velocity corrector (``svc``)
resamples the four detector streams onto a uniform frequency grid. Two reference interferometers
give the sweep's phase. The short one is coarse and unambiguous, and the long one, 16 to 64 times
longer, is fine. The block extracts both phases with a CORDIC each, merges them into one fine
axis, finds each crossing of the next grid point, and interpolates the four delayed detector
streams at that point with a polyphase filter. Each point leaves as four binary32 words.

The block is one flat level in sky130hd with six SRAM macros in an L-shaped outline. It takes
all eight ADC inputs in every cycle and gives at most one point per cycle. Its one parameter is
the tap count ``TAPS``, 3 to 5, which moves the area but not the throughput. The block is built
with five taps, the count whose first synthesis came nearest the planned size.
What you see at the ports and registers, with every number that a testbench needs, is in
:doc:`interface`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 14 26

   * - clock
     - source
     - period
     - setup uncertainty
     - drives
   * - ``sample_clk``
     - port ``sample_clk``, from the ADC capture neighbour
     - 11.111 ns (90 MHz)
     - 0.333 ns
     - datapath, macros, sample side of the hand-over
   * - ``fabric_clk``
     - port ``fabric_clk``, asynchronous to ``sample_clk``
     - 20 ns (50 MHz)
     - 0.6 ns
     - AHB slave, register file, fabric side of the hand-over
   * - ``shift_clk``
     - both clock ports, in mode ``shift`` only
     - 40 ns (25 MHz)
     - 1.2 ns
     - every scan chain

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps on every clock. Setup is
checked at ``ss_100C_1v60`` with 5% OCV derates, and hold at ``ss_100C_1v60`` and
``ff_n40C_1v95``. Signals are routed on met1 to met4.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - operation
   * - ``shift``
     - 1
     - 1
     - scan shift through the 16 chains

Pipeline
--------

Every datapath unit runs on ``sample_clk``, takes a new sample in every cycle and never stalls.
In the table below, t0 is the cycle in which the ``svc_align`` output register holds aligned
sample n, and s is a stream's skew.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 15 46

   * - unit
     - module
     - stages
     - sample n at
     - work
   * - input registers
     - ``svc_input``
     - 1
     - t0 - 1 - s
     - all 112 ADC bits and both sweep bits, beside the west pins
   * - skew alignment
     - ``svc_align``
     - 1 + s
     - t0
     - shift register and select per stream. ``sweep_start`` and ``sweep_dir`` take the skew of
       ``adc_ref_short_i``.
   * - phase, x2
     - ``svc_cordic``
     - 8
     - t0 + 1 to t0 + 8
     - quadrant fold, then the 14 micro-rotations, two a stage
   * - unwrap, x2
     - ``svc_unwrap``
     - 2
     - t0 + 9, t0 + 10
     - phase step wrapped to half a turn, then the accumulator
   * - axis merge
     - ``svc_merge``
     - 4
     - t0 + 11 to t0 + 14
     - coarse phase times ``RATIO``, turn correction and hold
   * - grid crossing
     - ``svc_grid``
     - 2
     - t0 + 15, t0 + 16
     - phase step and grid offsets, then the grid loop, the point count and the fill rule
   * - division
     - ``svc_divide``
     - 5
     - t0 + 17 to t0 + 21
     - phase index, two quotient bits a stage
   * - coefficient store
     - ``svc_coef``
     - 4
     - t0 + 22 to t0 + 25
     - address register, macro read, read register, one register copy per channel
   * - delay buffer
     - ``svc_delay``
     - 25 + ``LEAD``
     - t0 + 25
     - detector samples n - ``LEAD``, one macro per stream
   * - interpolator, x4
     - ``svc_interp``
     - 2
     - t0 + 26, t0 + 27
     - products, then their sum. The tap delay line shifts in every cycle.
   * - float conversion, x4
     - ``svc_float``
     - 3
     - t0 + 28 to t0 + 30
     - leading-zero count, normalisation, rounding to nearest even
   * - output registers
     - ``svc_output``
     - 1
     - t0 + 31
     - every ``trace_`` bit, beside the east pins

The unwrap accumulator and the grid loop are the only logic that must close in one cycle. Their
adders, and the CORDIC and divider stages that retire two bits, are parallel-prefix adders,
because a ripple carry of sky130 full adders closes only about 10 bits in a cycle at the slow
corner. The start, direction, hold, valid, index and flag bits travel beside their data in
``svc_pipe`` registers.

The grid loop follows the rules in :doc:`interface`. It moves the next point back first when
``sweep_dir`` changes and then tests the same sample's interval. It passes up to four points a
sample that lie behind the phase, and it can take two crossings in one sample. ``svc_grid``
also holds the fill rule. Its sample counter restarts at each settings load and saturates, and a
crossing gives a point only once the samples counted since the load cover ``LEAD`` plus the
taps. Samples that the delay buffer stored under the old skews therefore never reach a point.

Latency
~~~~~~~

A point leaves 32 + s + ``LEAD`` cycles after the input register took its newest detector
sample (aligned sample n - ``LEAD``), where s is that detector's skew. Without ``LEAD`` the
longest is 40 cycles at skew 8, well within the specification's limit of 56. The reference
skews do not add, because the axis path and the delay buffer both start from the aligned sample
at t0. The detector skew adds, because a detector sample enters the input register s cycles
before it is aligned.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 30 20 24

   * - instance
     - macro
     - organisation
     - content
   * - ``u_delay/u_delay0/u_macro`` to ``u_delay/u_delay3/u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um
     - 512 words of 32 bits
     - one detector stream each, two 14-bit samples a word in bits 27:0
   * - ``u_coef/u_coef_lo/u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.5 um
     - 256 words of 32 bits
     - coefficient bits 31:0 of each phase
   * - ``u_coef/u_coef_hi/u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.78 x 397.5 um
     - 256 words of 32 bits
     - coefficient bits 63:32 of each phase, of which TAPS x 12 - 32 are used

Every macro is clocked by ``sample_clk`` on ``clk0`` and uses port 0 only, with ``wmask0`` tied
high. Port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` constant) by tie cells in the
rows beside its pins. The macros sit behind the ``svc_sram_512x32`` and ``svc_sram_256x32``
wrappers, whose input registers for ``csb0``, ``web0``, ``addr0`` and ``din0`` have no reset.

A read takes one cycle. The wrapper presents the address from its input registers, the macro
latches it at the rising edge that starts the read, and ``dout0`` becomes valid after the
falling edge of that cycle. At the slow corner this is about 6.1 ns into the 11.1 ns cycle, an
estimate because the macros' Liberty is typical only and carries a 10% derate. The macro drives
unknown data outside a read, so every ``dout0`` bit goes straight into a read register that
loads only at the edge that ends a read and holds until the next one.

The macros' 0.04 ns slew limit on the address and mask pins cannot be met by any sky130hd cell.
It stays an open sign-off item with that reason.

Delay buffer
~~~~~~~~~~~~

Each delay macro holds one detector stream, two samples a word. The buffer writes a word and
reads a word in alternate cycles, so every macro sees one write of two samples and one read of
two samples in each pair of cycles. The read pointer trails the write pointer by at least one
word, so a read and a write never meet on one word. The delay is exactly 25 + ``LEAD`` cycles,
which matches the axis path from t0 to the coefficient copies. At ``LEAD`` = 960 the buffer
holds 985 samples, which take 493 words and leave room in the 512 for the one-word gap.

The buffer writes whenever the sample domain is out of reset, whether the corrector is enabled
or not. Whether the words it reads may give a point is decided by the fill rule in ``svc_grid``.

Coefficient store
~~~~~~~~~~~~~~~~~

The phase index h addresses both coefficient macros, and the word of phase h is
``{u_coef_hi, u_coef_lo}`` with tap t in bits 12t + 11 to 12t. The read register holds
TAPS x 12 bits (60 at TAPS = 5). Because the word fans out to 4 x TAPS multipliers in one
cycle, four register copies of it sit beside the four channels' multipliers. Synthesis must keep
all four copies.

The AHB reaches the coefficient macros through port 0 only while the corrector is stopped, and
a coefficient access while it runs gets ERROR. An AHB access therefore never meets an
interpolator read.

Control and crossings
---------------------

The settings (``ENABLE``, ``RATIO``, ``GRID_STEP``, ``LEAD`` and the eight skews) live in the
fabric-domain register file. Every access to a *sample* register becomes one request to the
sample domain, and a write to ``CTRL`` carries the settings into sample-domain shadow registers.
The shadow registers sit behind a clock gate that the settings load enables.

Each request crosses by a four-phase request-acknowledge handshake, one at a time in bus order.
The fabric side loads the command, address and data into held registers and then raises the
request. The sample side sees the request through a synchroniser, serves it, places the answer
and any read data in registers of its own, and raises the acknowledge. The fabric side sees the
acknowledge through a synchroniser, ends the AHB transfer with that answer, and drops the
request. A new request starts only once the fabric side sees the acknowledge low again.

The held command, address and data have no reset and change only when a request starts, or, in
releases 1.1 and 1.2, when a start is refused, so they stay unchanged for as long as the sample
side may take them. A fabric reset withdraws
only the request, and the fabric-side acknowledge synchroniser resets to busy. The first request
after a fabric reset therefore waits until the sample side has ended the withdrawn one.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - signal
     - from, to
     - crossing
   * - ``sample_rst_n``
     - pin, sample
     - ``svc_reset_sync``, two stages, synchronous on both edges
   * - request
     - fabric, sample
     - ``svc_sync``
   * - held command, address, data
     - fabric, sample
     - no synchroniser, unchanged while the sample side may take them
   * - acknowledge
     - sample, fabric
     - ``svc_sync``, reset to busy by ``fabric_rst_n``
   * - answer and read data
     - sample, fabric
     - no synchroniser, unchanged while the acknowledge is high
   * - running, in reset
     - sample, fabric
     - ``svc_sync`` without reset, refilled during a fabric reset because both clocks run
   * - fabric reset state
     - fabric, sample
     - ``svc_sync``. The sample side takes no request while it sees the fabric reset.

The returned sample state drives the ``CTRL`` read-back and the coefficient guard, and it ends
a request with ERROR while the sample domain is in reset. Its synchronisers have no reset, so a
fabric reset alone does not change the read-back in the first cycle after it. The answer to
every request, and what a reset of either domain does to one, is given in :doc:`interface`.

After a sample reset the sample side serves no request for 12 cycles. The input register clears
during the reset, and the alignment history, which has no reset, keeps those zeros for up to
eight cycles after the inputs are taken again. A settings load or a sweep start in that time
would count them as taken samples. With a skew of 8 the last of them is aligned eight cycles
after the inputs are taken again, and the first settings load after the wait comes four cycles
later.

Resets
------

``sample_rst_n`` passes through ``svc_reset_sync``, two flip-flops without reset, so the
sample domain resets synchronously on both edges. Every control register of the sample domain
(valid bits, counters, loop state, flags and the ``trace_`` outputs) has a synchronous reset.
Datapath pipeline registers have none, because the valid and sideband bits that travel with
them are cleared. When ``test_mode`` is 1, the raw pin drives the sample reset.

No register of the sample domain changes between clock edges, so no macro input can change
inside the macro's setup window (0.103 ns). The SRAM wrappers' input registers have no reset,
and the synchronised reset holds ``csb0`` high, so a reset cannot corrupt a stored word.

``fabric_rst_n`` is the AHB system reset, which the system already releases synchronously to
``fabric_clk``. It is used directly as an asynchronous reset, without a release synchroniser,
and its recovery and removal are timed. The slave therefore takes a transfer in the first cycle
after the reset.

The minimum lengths in :doc:`interface` follow from these structures:

- ``sample_rst_n`` low for 4 ``sample_clk`` cycles gives at least three clean edges at the
  synchroniser, so the synchronised reset is asserted for at least one edge. One edge clears
  every control register, because all of them reset synchronously.
- ``fabric_rst_n`` low for 4 ``fabric_clk`` cycles (80 ns) outlasts the sample side's request
  synchroniser and acknowledge register (3 ``sample_clk`` cycles, 33 ns). When the reset ends,
  a withdrawn request has been taken by the sample side or never will be.

Test and clock gating
---------------------

Every flip-flop is a scan flip-flop. The flip-flops are swapped for scan types after the
floorplan and stitched by location after the first global placement into 16 chains of about
equal length. One chain holds the fabric domain alone, so no chain crosses a clock domain. The
chains shift at 25 MHz with ``shift_clk`` on both clock ports. The scan ports are in the RTL,
with ``scan_out`` driven low until stitching, so that RTL, netlist and LEF agree.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_2`` cells behind the ``svc_clock_gate`` wrapper,
with ``scan_en`` on the test enable, so every gated register shifts during scan. The gated
registers are those that hold on an enable:

- the settings shadows, enabled by the settings load,
- the per-channel coefficient copies,
- the interpolator and float conversion stages, enabled by their valid bit.

A scan shift simulation through every chain and a four-state reset simulation are the project's
own scripts.

Floorplan
---------

The outline is an L: a square bounding box of side S less a notch at the northwest corner,
0.48 S high and, as built, 0.583 S wide (0.28 S\ :sup:`2`), in which the sweep-control block sits.
The die in the DEF, the GDS boundary and the abstract's footprint are this L, so the notch holds
no cell, wire, pin or obstruction of the block. The core is the L inset by the core margins,
about 0.72 S\ :sup:`2`. The macros decide the floorplan, since they take more than half of the core.

::

                                    north: ahb_ pins
                                  +---------------------------------+
                                  |  +-----------+                  |
                 notch            |  | u_coef_hi |                  |
            (sweep control)       |  +-----------+                  |
                                  |    channel -->     east column  |  east:
                                  |  +-----------+                  |  trace_
                                  |  | u_coef_lo |                  |  pins
                                  |  +-----------+                  |
            +---- sweep_start ----+ sweep_dir                       |
      west: |                                                       |
      adc_  |  passage: alignment, CORDICs, unwrap, merge, grid     |
      pins  |                                                       |
            |  +------+  +------+   +------+  +------+              |
            |  |delay0|ch|delay1|gap|delay2|ch|delay3|   keep-out   |
            |  +------+  +------+   +------+  +------+              |
            |                       tie row                         |
            +-------------------------------------------------------+
                              south: clocks and test

Sizes
~~~~~

S is set so that the standard-cell area A (tap, fill and decap cells excluded) is 44% of the
free area F, the core less the six macro footprints. With M the macro area,

.. code-block:: text

   M = 4 x 683.1 x 416.54 + 2 x 479.78 x 397.5 = 1,138,154 + 381,425 = 1,519,579 um2
   F = (1 - n) S^2 - M = A / 0.44
   S = sqrt((A / 0.44 + M) / (1 - n))

where n is the notch's share of the die, 0.25 in the plan.

The plan assumed about 0.5 mm\ :sup:`2` of cells. The frozen netlist at ``TAPS = 5`` has
345,959 um\ :sup:`2`, and the scan twins add 41,046 um\ :sup:`2`. With a 12% allowance for
placement, the clock tree and repair, A is taken as 433,446 um\ :sup:`2`, so F must be 985,105
um\ :sup:`2`. The floorplan script derived S from these figures (``flow/floorplan.tcl``), and
``flow/settings.tcl`` has held it since RTL freeze.

The delay macro row sets a floor on S:

.. code-block:: text

   row   = 4 x 416.54 + 2 channels + gap of 30
   S    >= 15 (west gap) + row + 60 (east keep-out) + 2 core margins

With the planned notch of 0.52 S by 0.48 S the area gives about 1,835 um, but the row with 55 um
channels needs about 1,886 um. The notch is therefore widened to its limit of 0.28 S\ :sup:`2`,
keeping its height, which raises S for the same free area, and the two delay channels are
narrowed to 48.56 um so that the row fits.

.. list-table:: Main sizes at S = 1,873 um
   :header-rows: 1
   :widths: 34 40 26

   * - size
     - rule
     - value
   * - die
     - S by S
     - 1,873 x 1,873 um
   * - notch
     - 0.28 S\ :sup:`2`, height 0.48 S
     - 1,092.96 x 899.24 um
   * - free area
     - L core less 1,519,579 um\ :sup:`2` of macros
     - 985,219 um\ :sup:`2`
   * - delay macro row
     - 4 x 416.54 + 2 x 48.56 + 30
     - 1,793.3 um
   * - passage height
     - from the row's top to the notch
     - about 250 um
   * - east column
     - east of the coefficient macros
     - about 274 um
   * - strip of the reduced revision
     - 0.07 F / core height
     - 36.9 um
   * - utilization after the strip
     - 44% / 0.93
     - 47.3%

The routed layout's cell area of 434,850 um\ :sup:`2` gives 44.1% of the free area, as the README
records with its run.

Macros
~~~~~~

The four delay macros stand upright (416.54 um wide, 683.1 um high) in one row 34.15 um above the
south edge, in two facing pairs. Each pair shares a channel of 48.56 um into which both
port-0 data edges face, and the port-0 control pins face north into the passage. The west macro
of each pair is the mirror image of the east one. The pairs are 30 um apart, and the clock and
test pins sit on the south edge in that gap. The rows under the macros hold the port-1 tie cells
and keep their taps.

Above the row and below the notch runs the passage. It carries the ADC streams from the west
pins, the alignment at its west end, the two CORDICs and the axis logic eastwards, the write data
down into the two channels and the read data east. It is the narrow leg of the L and the most
congested part of the block.

The two coefficient macros lie flat, stacked against the notch's east edge. The lower one's
port-0 edge faces the passage, and the upper one's faces a channel of about 60 um that opens
east. East of them, the east column holds the interpolators, float conversion and output
registers along the east pins, and the AHB slave and register file under the north pins.

No macro lies within 60 um of the east edge, so the strip of the reduced revision removes only
standard-cell area and leaves 17.7 um beside the nearest macro, more than its 15 um halo.

The floorplan script places each macro by name, orientation and an edge offset derived from S,
with a halo of at least 15 um, and places blockages over every channel mouth that the router
needs. Row segments beside a macro are at least 14 um long, so that each holds its taps, or
are not created. The trial placement and the global-route congestion map decide the final
offsets.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 36 10 36

   * - edge
     - ports
     - pins
     - position
   * - west, below the notch
     - ``adc_ref_short_i`` to ``adc_det3``
     - 112
     - above the macro row at the passage's west end, grouped by stream
   * - notch, south edge
     - ``sweep_start``
     - 1
     - near the inner corner
   * - notch, east edge
     - ``sweep_dir``
     - 1
     - near the inner corner
   * - north
     - ``ahb_``
     - 93
     - east of the coefficient macros and at least 60 um from the east edge
   * - east
     - ``trace_``
     - 149
     - beside the interpolator column, in channel order
   * - south
     - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 38
     - in the 30 um gap between the macro pairs

The pin order is kept in a file in the repository, and the floorplan script reads it.

Reduced revision
~~~~~~~~~~~~~~~~

The reduced revision removes a strip along the whole east edge equal to 7% of the free area.
It keeps the frozen netlist, leaves every pin that is not on the east edge exactly where it is,
and keeps the order of the east pins. With 7% less free area it runs at 47.3% utilization and
meets every target of the base. It has its own sign-off configuration with the same limits and
a ``[frozen]`` table.

Spare cells
~~~~~~~~~~~

From release 1.2 each ECO revision carries spare cells in its base layers, so that a fix found
after the base layers are made needs new metal masks only. The spare-cell revisions
(``svc_spare`` and ``svc_reduced_spare``) keep release 1.1's function, and the metal-only ECO
revisions made from them (``svc_metal`` and ``svc_reduced_metal``) are release 1.2. The spares are unused gates and
flip-flops in clusters, each cluster with its own tie cell. Every spare input is tied to the tie
cell's low output and every output is open. A spare flip-flop has its clock, data and reset pins
tied low, so it holds 0, joins no scan chain and takes no clock tree. The clusters go into free
sites of the routed ECO database, and no cell of release 1.1 moves (``flow/spares.tcl``).

A net whose li1 or met1 wire crosses a spare's pins is routed again, with every other wire held.
Round the held wiring such a net can come out far longer than before, so in the reduced outline
the stage works in up to six rounds (``flow/metal_eco.mk``). A net that one round routes past the
routed slew limit of 0.62 ns at ss (``flow/settings.tcl``) or the antenna rule keeps its wire in
every later round, because no spare is then placed under it. The last round's layout stands. An
antenna fault left by it stops the stage, and its slew is judged by sign-off. The base takes one
round, because the nets that it leaves over 0.62 ns meet sign-off's limit of 0.75 ns.

A late fix in this block is most often an inversion, a gating term, a select or a retimed bit, and
in the AHB slave and the settings hand-over a compare of a register field. In the axis logic it is
an adder's or a select's bit. Three recipes follow from that.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - recipe
     - cells
     - count
   * - general
     - 2 inv_2, 2 buf_2, nand2_2, nor2_2, nand3_1, nor3_1, a21oi_2, o21ai_2, mux2_2, xor2_1,
       and4_2, dfrtp_1
     - 14
   * - compare
     - 2 inv_2, 2 buf_2, 2 nand2_2, 2 nor2_2, 8 or4_1, 2 nor4_2, nand4_2, a21oi_2, o21ai_2,
       2 xnor2_1, mux2_2, dfrtp_1
     - 25
   * - datapath
     - 2 inv_2, 2 buf_2, 2 nand2_1, 2 nor2_1, 2 xor2_1, 2 xnor2_1, maj3_1, 2 a21oi_1,
       2 o21ai_1, 2 mux2_1, a22oi_1, 2 dfrtp_1
     - 22

The compare recipe holds the zero tests of two 16-bit fields (eight OR4s) and the gates to set a
field against two bounds or a constant. Wide ORs have an output stage and wide NORs and NANDs come
at twice the drive, because a NOR4 of the smallest size gives 0.84 ns of transition at the slow
corner into 10 fF, above the 0.75 ns limit. An output that leaves its cluster comes from a cell
with an output stage or of size 2 (an OR4, a buffer or an inverter), and a gate of size 1 drives
such a leg through one of them.

The general clusters sit on a grid whose pitch is half the delay macros' pitch (232.8 um). Its
columns pass the mouths of the delay channels and one of its rows passes the east mouth of the
coefficient channel, so the registers in the channels are served from the channels' ends. Every
grid point that lies on a row outside the macros, their halos, the channels and the blockages at
the channels' mouths takes a general cluster. This puts clusters in the middle strip, in the east
column, in the south rows and in the rows above ``u_coef_hi``. Two compare clusters sit beside
the AHB slave's and register file's registers and beside the hand-over's fabric side, and two
datapath clusters beside the merge and unwrap registers and beside the grid registers. No spare
lies in a channel between macros or in the notch.

The reach of a cluster is 500 um of Manhattan distance, and every register of the block must lie
within it of a spare cell. A fix reaches its cluster over met2 and met3 and comes back, and the
reach is set by what such a leg costs at the slow corner. Taking the mean of the two layers
(0.176 fF/um and 0.525 ohm/um), a leg of 500 um is 88 fF and 262 ohm. Driven by a spare buf_2
with a 0.3 ns input transition into one gate pin, it gives 0.69 ns of transition, within the
0.75 ns limit that about 540 um reaches. Its rising output is 0.48 ns later than into the pin
alone and its falling output 0.30 ns later, and the wire's own RC delay adds 9 ps. A leg therefore
costs 0.49 ns on the worse edge, 4.4% of the sample period and 2.4% of the fabric period, and a
fix that goes out and back costs about 0.97 ns. How many sample paths have that in hand was not
measured. A fix on the unwrap or grid loop takes its spares from the datapath cluster beside it.
The table gives the floorplan check's figures on the layouts of release 1.5, in which the
farthest register is a merge register in the base (``u_merge.merged[7]``) and a delay buffer's
write register in the reduced revision.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - revision
     - clusters
     - spare cells
     - spare area
     - farthest register
   * - base (``svc_spare``)
     - 33
     - 500
     - 4,043.9 um\ :sup:`2`
     - 499.8 um
   * - reduced (``svc_reduced_spare``)
     - 24
     - 374
     - 3,030.4 um\ :sup:`2`
     - 469.6 um

The base has about 1.1% of its 46,034 placed cells as spares and the reduced revision about 0.8% of
45,732. The reduced revision has fewer because its narrower east column leaves out the grid's
easternmost column. The spare area is reported apart from the function's cells, and the utilization
targets of 44% and 47% apply to the function's cells alone.

Power grid
----------

Standard-cell rails are on met1, tied to vertical met4 straps. Met5 carries supply only, as
horizontal straps at the chip grid's pitch (see :doc:`integration`), which the chip grid
continues at the block's edges. No signal is routed on met5.

The SRAMs' supply rings can be reached only from met5, because their met3 and met4 ring
segments are enclosed by obstructions and by the outer ring. Each upright delay macro gets met5
straps laid exactly over its north and south ring rows (1.6 um wide, about 1.8 um apart), which
join the grid through the met4 straps beside the macro. The ordinary met5 straps cross the flat
coefficient macros' vertical ring segments and connect there.

The feed points given to sign-off as ``power.sources`` are where the chip grid meets the block,
that is the ends of the ordinary met5 straps on the west edge, the notch's east edge and the east
edge. They are not the whole of every strap.

Static drop must stay within 3% of the supply on each rail, which is 54 mV at the 1.80 V
typical corner at which sign-off takes it. The cell power comes from the activity of the
workload run. Each macro counts as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - each
     - count
     - total
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8 mW
     - 4
     - 32 mW
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 5 mW
     - 2
     - 10 mW

The 32 mW of the delay row lies farthest from the feed points, at up to half the block's width
from the west and east edges.

Speed grade
-----------

The speed grade runs the sample clock at 100 MHz for the analyzer's faster model. It has two
revisions, ``svc_fast`` in the base outline and ``svc_reduced_fast`` in the reduced outline, each
a drop-in for the 90 MHz revision of the same outline: the same die, every pin in the same place
and shape, the same pin order and the same latency at the ports. Both carry the function of
release 1.2, so the RTL is release 1.0's with the refusals of releases 1.1 and 1.2, and both are
laid out from their own synthesis at 10 ns. The bench and its model are those of release 1.2,
run at a 10 ns sample clock.

Every target of this specification holds for the speed grade, with these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 90 MHz revisions
     - speed grade
   * - ``sample_clk`` period
     - 11.111 ns
     - 10.0 ns
   * - setup uncertainty of ``sample_clk``
     - 0.333 ns
     - 0.30 ns
   * - ``fabric_clk``, shift clock, hold uncertainty
     - 20 ns, 40 ns, 0.05 ns
     - the same
   * - ADC input, sweep input and trace output delays
     - 5.0, 4.4 and 4.4 ns
     - the same
   * - time left inside the block
     - 6.1 ns behind the ADC inputs, 6.7 ns behind the sweep inputs and ahead of the trace outputs
     - 5.0 ns and 5.6 ns
   * - SRAM power for the static drop
     - 8 mW and 5 mW a macro
     - 8.9 mW and 5.6 mW, scaled with the clock
   * - utilization of the free area, function's cells
     - 44% and 47% (at most 45.0% and 48.3%)
     - the same
   * - latency beyond ``LEAD``
     - 32 + detector skew
     - the same

The neighbours' launch and capture times do not scale with the clock, so the port delays stay in
nanoseconds and the block's own share of each port path is 1.111 ns shorter. The SRAM read is the
tightest macro path: the macros give read data after the falling edge, so a read has
10 - 5.0 - 0.529 x 1.10 - 0.30, about 4.1 ns, before the read register's setup.

No stage is added to reach 100 MHz, because the latency at the ports must stay as
:doc:`interface` gives it. Logic may move between existing stages, but only where a report of
the placed or routed layout shows that the layout cannot close the path. No such change was made.

Area budget
~~~~~~~~~~~

The die is fixed by the drop-in, so the speed grade must fit the 90 MHz revisions' free area of
983,314 um\ :sup:`2`. Synthesis at 10 ns gives 357,729 um\ :sup:`2` of cells, 11,770 more than at
90 MHz, and the scan flip-flops add 41,046. At 45.0% the function's cells may take 442,491
um\ :sup:`2`, which leaves 43,716 um\ :sup:`2` for placement, repair and the clock trees. The
first trial placement kept 24,754 um\ :sup:`2` of buffers and sizes that timing-driven placement
had planned early on, and repair of the whole design then sized up about 10,000 cells on paths
that met, which put the function's cells at 46.0%. The speed grade therefore keeps none of the
placer's own buffers and lets setup repair change only the cells of failing paths
(``flow/fast_settings.tcl``).

The reduced revision has the base's cells in a free area 7% smaller, so the base's 440,661
um\ :sup:`2` (44.8%) are already 48.2% of it, within 0.1 point of its upper bound, before the strip's
repair adds anything. Every placement of the reduced revision that was tried added 9,500 to
34,000 um\ :sup:`2` of repair round the east column, which the strip narrows by 37 um of its
270 um (``runs/fast.rst``). The reduced revision therefore gives that area back on its routed
design. Each cell whose outputs have more than 0.10 ns of setup slack is taken down one drive
strength, and keeps the smaller size only if its outputs still meet setup by 0.10 ns and stay
within 80% of the slew limit. The clock network, latches, delay cells, ties, spares and the
buffers of constant nets keep their sizes (``flow/downsize.tcl``).

Clock trees
~~~~~~~~~~~

The registers of each clock must arrive within 0.20 ns of one another at every corner, latency
measured without derates at the register clock pins, which is 2% of the sample period. The worst
setup paths run between registers of one clock in the axis merge, the grid test and the
interpolator, and a spread of 2% keeps what a tree can take from such a path within the margin
that the layouts showed at sign-off. It also keeps every port register well inside the 300 ps of
the mean arrival that sign-off allows. The tree builder is set to 0.10 ns and keeps the rest of
the target for legalizing and routing. ``make clock-report`` measures the target on the routed
layout and fails where a clock's registers spread wider.

The trees do not keep the builder's balance through routing. The routed clock nets extract with
12 to 27% more capacitance than the builder priced, most in the crowded east half, so both
revisions even out their trees again on the extracted wires of the detailed route
(``flow/clock_balance.tcl``). The balance resizes clock cells in rounds that keep each register
clock pin within 0.20 ns of slew at ss, which holds sign-off's limit of 150 ps at tt. It then
aligns the two trees' mean arrivals at ss and ff with the delay cells at the fabric clock's port,
since the shift mode drives both trees from one clock. ``svc_fast`` balances its trees after its
routed repair and repairs again to 0.05 ns of setup slack. ``svc_reduced_fast`` starts from the
base's routed design before that balance, because it builds trees of its own, and balances them
before its routed repair.

Spare cells
~~~~~~~~~~~

The speed grade carries the spare plan of release 1.2 (recipes, grid and reach) in both
revisions. The clusters are placed and fixed after the power grid and before global placement,
with the same ties, so no routed net is moved for them, and repair leaves them and their tie nets
alone. The denser clusters take the centroids of their registers from a placement for wire length
alone that the spare stage runs first. The west 45 um of the coefficient channel's dead end have
no rows in the speed grade, because a register placed there lay 526 um from the nearest cluster.
The reduced outline loses the grid's east column, and the reduced revision takes those nine
clusters out with their tie cells. They drive nothing, so sign-off's logic comparison counts no
change for them.

Reduced speed grade
~~~~~~~~~~~~~~~~~~~

``svc_reduced_fast`` goes on from the fast base's routed database with the netlist kept cell for
cell, as ``svc_reduced`` does from ``svc``. It takes that database before the base's tree balance,
which resizes only clock cells of trees that this revision builds again. Placing it anew in the
reduced core would need its chains stitched again, and at 90 MHz such a placement overflowed global
routing. Going on from the base keeps the chains and lets sign-off's frozen check compare the
netlist itself. The floorplan check holds every pin to those of ``svc_reduced``, which that frozen
check does not compare. Its placement runs at a density of 0.70, and its routed design gives area
back as the area budget describes.

Its clock trees are built balanced on placement wires, but the global router takes the clock nets
that cross the crowded east column round the congestion, and the tree builder's balance does not
survive routing there (0.54 ns of register spread at ss). The reduced speed grade therefore evens
out its routed trees on the extracted wires of the detailed route, before the routed repair, as
the section Clock trees describes (``runs/fast.rst``, attempt 8, and ``runs/fast_clock.rst``). The
routed repair then closes setup on the balanced trees, and the means are aligned again after the
area recovery. The target of the section Clock trees holds unchanged.

Southwest derivative
--------------------

The family's second analyzer chip has its sweep-control pads, and so its sweep-control block, at
the chip's southwest corner. For that chip the notch moves to the southwest corner of the same
square, while the ADC capture neighbour, the bus, the trace averager and the clock and test
sources stay on their sides. Mirroring ``svc`` about its horizontal axis would put the bus on the
south edge and the clocks on the north, and turning it would take the ADC and trace pins off the
west and east edges, so the block is laid out again as ``svc_southwest``. It carries the function
of release 1.2 (the RTL, bench and design description of the metal-only ECO), synthesized at
11.111 ns, and meets every target of this specification. It is a revision for the other chip, not
a drop-in for ``svc``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - ``svc``
     - ``svc_southwest``
   * - die and notch
     - 1,873 um square, notch of 1,092.96 x 899.24 um at the northwest
     - the same square and notch, the notch at the southwest (x 0 to 1,092.96 um, y 0 to 899.24 um)
   * - ADC pins
     - west edge below the notch, over the passage's height
     - west edge above the notch, over the passage's height
   * - ``sweep_start``, ``sweep_dir``
     - notch's south and east edges, at the inner corner
     - notch's north and east edges, at the inner corner
   * - AHB pins
     - north edge, east of the coefficient macros
     - north edge, spread over the openings of the delay row
   * - trace pins
     - east edge, beside the notch's height
     - east edge, below the notch's height
   * - clock and test pins
     - south edge, in the pair gap
     - south edge, below the column east of the coefficient macros
   * - limits and free area
     - ``signoff/svc.limits.toml``, 44% of the free area
     - the same file and share, spare cells counted apart

Along each edge the pins keep the order of ``flow/svc.pins``, so the neighbours' routes keep
their order. ``flow/southwest_settings.tcl`` names the notch's corner and the edge of the delay
row, and the floorplan script derives every offset from them and the outline.

Floorplan candidates
~~~~~~~~~~~~~~~~~~~~

The L's full-width side is now the north edge, and its narrow leg is the southeast part beside the
notch, 780 um wide and 899 um high. Two floorplans were placed and taken to global route.

- (a) The delay row along the north edge, as ``svc``'s row turned over, with the passage between
  the row and the notch, and the coefficient macros stacked in the leg against the notch's east
  edge. The bus reaches the register file through the row's gaps and channels.
- (b) The delay row along the notch's north edge, with the passage along the north edge under the
  bus pins, and the coefficient macros, the interpolators and the float and output column in the
  leg.

Floorplan (a) is kept. At its first global route setup had +0.58 ns at ss and 805 gcells were
over the adjusted capacity. Floorplan (b) ended 0.80 ns short of setup, on the interpolator's
products, which the placer put in the leg up to 1.4 mm from the delay row's read registers, and
1,277 gcells were over. ``runs/southwest.rst`` has the paths and congestion maps.

::

                              north: ahb_ pins in the row's gaps
            +-------------------------------------------------------+
            |                       tie rows                        |
            |  +------+  +------+   +------+  +------+              |
            |  |delay0|ch|delay1|gap|delay2|ch|delay3|   keep-out   |
            |  +------+  +------+   +------+  +------+              |
      west: |                                                       |
      adc_  |  passage: alignment, CORDICs, unwrap, merge, grid     |
      pins  |                                                       |
            +---- sweep_start ----+ sweep_dir                       |
                                  |  +-----------+                  |
                                  |  | u_coef_lo |                  |  east:
                 notch            |  +-----------+                  |  trace_
            (sweep control)       |    channel -->     east column  |  pins
                                  |  +-----------+                  |
                                  |  | u_coef_hi |                  |
                                  |  +-----------+                  |
                                  +---------------------------------+
                                    south: clocks and test

Derivative sizes
~~~~~~~~~~~~~~~~

The rows start at the south core edge on the 2.72 um row pitch, so the notch's core edge is lifted
from 901.96 um, the notch's height plus the core margin, to the next row boundary at 903.04 um.
That takes 1,181 um\ :sup:`2` from the L core, and the free area is 984,038 um\ :sup:`2` against
``svc``'s 985,219.

.. list-table:: Main sizes of the derivative
   :header-rows: 1
   :widths: 34 40 26

   * - size
     - rule
     - value
   * - tie rows
     - 6 rows under the core's north edge
     - 1,852.32 to 1,868.64 um
   * - delay row
     - tie rows less the 15 um halo and the macro height, down to the 0.68 um pin grid
     - 1,154.11 to 1,837.21 um
   * - channels and pair gap
     - as ``svc``, from the row's fit in S
     - 48.98 um and 30.12 um between macros
   * - passage height
     - from the notch's core edge to the row's halo
     - 236 um
   * - coefficient stack
     - upper macro level with the notch's north edge, 60 um channel
     - y 43.81 to 898.81 um, x 1,108.14 to 1,587.92 um
   * - rows under the stack
     - from the core's south edge to the lower halo
     - 26 um, which keep their taps
   * - east column
     - from the stack's halo to the core's east edge
     - 267 um

The bus enters from the north and must cross the delay row, whose macros block met1 to met4. Its
93 pins are spread over the row's five openings in proportion to their widths, west to east in
the pin file's order: 5 in the west gap, 25 over the first channel, 21 over the pair gap, 28 over
the second channel and 14 in the east gap, which ends at the reduced revision's strip. By the
design review's count (D4), the bus beside the macros' port-0 nets would take about 78% of the
raw vertical tracks of the channels and the pair gap, and about 53% spread over all five
openings. The halos fill the west gap and the pair gap, so the bus nets there run about 700 um
with no repeater, and the last routed repair holds their slew to 0.62 ns
(``runs/southwest.rst``). The clock and test pins sit 40 um wide at the
middle of the east column's south edge, so the clock, the resets, ``scan_en`` and ``test_mode``
climb the east column to the passage without crossing a macro. The trace pins take the leg's
east edge, beside the float and output column, and the ADC pins the passage's 170 um at the west
edge.

The six tie rows lie over the delay row, where the macros' port-1 pins face, and the port-1 ties
are pulled into the second row from the north core edge. The channel mouths on the passage side,
the coefficient channel's mouth and its dead end, and the rows east of the delay row carry soft
blockages as in ``svc``.

The power grid keeps ``svc``'s straps and pitch. Its feed points are the ends of the met5 straps
on the west edge above the notch, on the notch's east edge and on the east edge, 142 on each net
(``signoff/svc_southwest.sources.toml``, written by ``flow/pdn.tcl``). The spare grid of release
1.2 is laid again on the new L with the same recipes, pitch and reach, since the old grid's
southwest points fall in the new notch, and the 33 clusters are fixed before global placement.

Derivative clock trees
~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the leg's south edge. Its trunk climbs the east column and runs west along
the passage, about 2.6 mm to the passage's west end, against about 2.8 mm for ``svc``'s longest
run. The registers of each clock must arrive within 0.22 ns of one another at every corner,
measured as in the section Clock trees, which is 2% of the sample period, the share that the
speed grade holds. With a trunk as long as ``svc``'s, whose routed trees spread 0.153 ns at ss,
the share leaves about 0.07 ns for the detours that the global router takes round the passage.
It also keeps every port register well inside the 300 ps of the mean arrival that sign-off
allows, and below the 0.38 ns of setup slack that the interpolator's paths had at global route.
``make southwest-signoff`` runs the clock report with this target.

Known risks
-----------

- The passage carries about 250 long nets beside the two CORDICs.
- The unwrap and grid loops must close at the slow corner with scan flip-flops in them.
- The phase index and the coefficient word fan out to 4 x TAPS multipliers in one cycle, which
  the per-channel copies contain only if synthesis keeps them.
- The interpolator has two stages. If placed timing needs a third, the latency rises by one
  cycle, still well within the limit, and :doc:`interface` changes with it.
- The delay macro row fits the base notch by less than 1 um at the planned area.

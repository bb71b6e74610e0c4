Kedougou-DBF specification
==========================

Kedougou-DBF is the digital beamformer of an automotive imaging radar. It
forms 32 receive beams for every range-Doppler cell of a frame. Four
transmitters in time slots against four receivers give 16 virtual channels of
complex 12-bit samples per cell. Each sample is rotated to remove the phase
that target motion adds between transmit slots, multiplied by its channel's
calibration coefficient, and then multiplied by a 32 x 16 complex steering
matrix. The block is hardened flat on IHP SG13G2 with one functional clock
`clk` of 133 MHz (7.52 ns). The level and top module are named `dbf`.

Ports
-----

========================  ====  ======  ==============================================
port                      dir   width   function
========================  ====  ======  ==============================================
``clk``                   in    1       functional clock, 7.52 ns; 40 ns in scan shift
``rst_n``                 in    1       reset, active low, asserted asynchronously
``s_axis_tdata``          in    48      input beat
``s_axis_tuser``          in    2       bit 0 configuration beat, bit 1 start of frame
``s_axis_tlast``          in    1       last beat of a range bin or configuration packet
``s_axis_tvalid``         in    1       input beat valid
``s_axis_tready``         out   1       input beat accepted
``m_axis_tdata``          out   32      one beam result, I in 15:0, Q in 31:16
``m_axis_tuser``          out   1       first beat of a frame
``m_axis_tlast``          out   1       beam 31 of a cell
``m_axis_tvalid``         out   1       output beat valid
``m_axis_tready``         in    1       output beat accepted
``scan_en``               in    1       scan shift enable, also the clock gates' test enable
``test_mode``             in    1       bypasses the reset synchronizers
``scan_in``               in    8       scan chain inputs
``scan_out``              out   8       scan chain outputs, tied low in the RTL
========================  ====  ======  ==============================================

Both streams follow AXI4-Stream. A beat transfers on a rising edge of `clk`
where TVALID and TREADY are both high. Once `m_axis_tvalid` is high it stays
high, with the beat unchanged, until the beat transfers. The scan ports exist
in the RTL with no function. The chains are stitched by the flow after
placement.

Parameter
---------

``LANES`` is the number of beam lanes, 4 (the default) or 8. It must divide
the 32 beams, and the four matrices must fill the two coefficient macros
exactly, so only these two values are legal. With G = 32 / ``LANES`` beam
groups a cell takes 16 G cycles: 128 at 4 lanes and 64 at 8.

The block is built at 4 lanes. The trial synthesis counted 30,003 logic cells
at 4 lanes and 42,846 at 8 (buffers and ties left out), against an estimate of
32,000, and 4 lanes still finish a frame within 20 ms.

Stream formats
--------------

Input data beat
~~~~~~~~~~~~~~~

A range bin is 512 data beats in channel-major order: channel 0 Doppler bins
0 to 63, then channel 1, and so on to channel 15. Beat p of channel c (p from 0
to 31) is beat number 32 c + p of the bin and holds two samples:

=========  ====================================
bits       content
=========  ====================================
11:0       I of Doppler bin 2p
23:12      Q of Doppler bin 2p
35:24      I of Doppler bin 2p + 1
47:36      Q of Doppler bin 2p + 1
=========  ====================================

Samples are two's complement. Virtual channel c belongs to transmit slot
c[3:2] and receiver c[1:0]. A frame is 256 range bins of 64 Doppler cells.
`s_axis_tuser[1]` marks the first data beat of a frame and `s_axis_tlast` the
last beat of a range bin. `s_axis_tuser[0]` is low on data beats.
`s_axis_tuser[1]` is ignored on a beat with `s_axis_tuser[0]` high.

Output beat
~~~~~~~~~~~

Each cell gives one output packet of 32 beats, one for each beam in beam order,
with `m_axis_tlast` on beam 31. A beat holds the beam's I in bits 15:0 and Q in
bits 31:16, two's complement. `m_axis_tuser` is high on the first beat of the
first cell of a frame and low elsewhere. Cells leave in the order range bin,
then Doppler bin 0 to 63. Every range bin, complete or not, gives 64 cells.

Processing
----------

Corner turn
~~~~~~~~~~~

Four 256 x 48 banks hold two range bins. Banks CT0 and CT1 form pair 0 and CT2
and CT3 pair 1. The first bin after reset is written to pair 0, and bins then
alternate between the pairs. Within a pair, channels 0 to 7 go to the first
bank and channels 8 to 15 to the second, at address {c[2:0], p}. The write side
fills one pair while the read side works through the other. A pair is handed to
the read side when its bin ends and is returned to the write side once the
data of its last read has been registered. When a bin starts and the next pair
has not been returned, the input waits with `s_axis_tready` low.

Each pair carries the tags of its bin: the number of stored beats n (1 to 512),
the frame's matrix select and output shift, and whether the bin is the first
of a frame.

Read order
~~~~~~~~~~

The read side issues one read per cycle in this order: for each cell d from 0
to 63, for each beam group k from 0 to G - 1, for each channel c from 0 to 15,
the word (c, d >> 1), of which the half d[0] is used. A sample whose beat
number 32 c + (d >> 1) is n or more is replaced by zero, so a short bin reads
as if it had been completed with zero samples.

Motion compensation
~~~~~~~~~~~~~~~~~~~

The rotation angle of a sample is a 12-bit binary angle (4096 is one turn):

    a = (phase_step[s] * e) mod 4096

where s = c[3:2] is the sample's transmit slot and e is the signed Doppler
index (d for d below 32, d - 64 otherwise). The sample (I, Q) is rotated by a
through an exact quadrant step and 12 CORDIC iterations in rotation mode, as
described in "Hybrid CORDIC Algorithms" (Wang, Piuri and Swartzlander),
Section 1. All directions come from the residual angle register, one iteration
after another. The steps are exactly these, with >>> an arithmetic shift right
(truncation towards minus infinity):

1. q = ((a + 512) >> 10) mod 4 and r = ((a + 512) mod 1024) - 512, so r lies
   from -512 to 511.
2. (x, y) is (I, Q) for q = 0, (-Q, I) for q = 1, (-I, -Q) for q = 2 and
   (Q, -I) for q = 3, in 13 bits.
3. X0 = 8 x, Y0 = 8 y (17 bits, three fraction bits) and Z0 = 16 r (16 bits,
   units of one 65536th of a turn).
4. For i from 0 to 11: if Z is 0 or more, X' = X - (Y >>> i),
   Y' = Y + (X >>> i) and Z' = Z - T[i]. Otherwise X' = X + (Y >>> i),
   Y' = Y - (X >>> i) and Z' = Z + T[i].
5. The result is (X12 >>> 3, Y12 >>> 3), 14 bits each.

The angle table is T[i] = round(65536 atan(2^-i) / (2 pi)):

=====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==
8192   4836  2555  1297  651  326  163  81  41  20  10  5
=====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==

The gain K of the 12 iterations is 1.6467602 and is not corrected, because the
calibration coefficients absorb it. No register overflows. With a complex input
of magnitude at most 2048 sqrt 2 the result stays below 4771 in magnitude, and
each component lies within 5 LSB of K times the exact rotation of (I, Q) by
2 pi a / 4096. The model's own check holds the model to this bound over all
4096 angles.

Calibration
~~~~~~~~~~~

Each channel c has a complex coefficient (CI, CQ) of 16 bits each, a signed
value with 14 fraction bits. With (X, Y) the CORDIC result:

    PI = X CI - Y CQ and PQ = X CQ + Y CI

and the broadcast sample is (sat12((PI + 8192) >>> 14), sat12((PQ + 8192) >>> 14)),
where sat12 limits to -2048 and 2047. This rounds half up.

Beam lanes
~~~~~~~~~~

The broadcast sample goes to all lanes in the same cycle. Lane l of group k
multiplies it by the steering coefficient (AI, AQ) of beam b = k ``LANES`` + l
and channel c of the selected matrix m:

    product = (SI AI - SQ AQ, SI AQ + SQ AI)

which is 21 bits per component. The lane adds the products of channels 0 to
15 into a 25-bit accumulator that channel 0 clears, and after channel 15 hands
the sum to the output stage. The lanes therefore finish ``LANES`` beams
together every 16 cycles.

Output
~~~~~~

With output shift h (0 to 15), each 25-bit component A becomes

    sat16((A + R) >>> h), with R = 2^(h-1) for h above 0 and R = 0 for h = 0

which rounds half up and limits to -32768 and 32767. Two results are packed
into one 64-bit word, the even beam in bits 31:0, and written to the 64 x 64
output FIFO. The FIFO's read side feeds the `m_axis` registers, low half first.

Steering store
~~~~~~~~~~~~~~

Two 256 x 64 macros, COEF0 and COEF1, hold four matrices of 32 beams by 16
channels. A coefficient is 16 bits in a word, AI in the low byte and AQ in the
high byte, both two's complement, and each word holds four 16-bit fields.
Coefficient (m, b, c) lies at:

======  ===================  ========================  =================  =======
LANES   lane l, group k      macro                     address            field
======  ===================  ========================  =================  =======
8       b mod 8, b div 8     COEF0 for l < 4, else 1    64 m + 16 k + c    l mod 4
4       b mod 4, b div 4     COEF0 for m < 2, else 1    128 (m mod 2) +    l
                                                        16 k + c
======  ===================  ========================  =================  =======

The field f is bits 16 f + 15 to 16 f. The store is read once per cycle in step
with the broadcast sample: at 8 lanes both macros, at 4 lanes the one that
holds matrix m.

Configuration
-------------

Packets
~~~~~~~

A configuration packet is a header beat and data beats, all with
`s_axis_tuser[0]` high, ending at `s_axis_tlast`. The header is the first beat
with `s_axis_tuser[0]` high after a data beat, a completed packet or reset.

=========  ===================================================
bits       header field
=========  ===================================================
3:0        target
14:4       start index
27:16      length, the number of entries to write
others     ignored
=========  ===================================================

Each data beat writes the target's entries at the current index, starting at
the start index and counting up by one for each entry, until the header's
length of entries has been written:

======  =========================  =========  ===========  ==========================================================================================  =============
target  registers                  entries    per beat     data bits                                                                                   reset value
======  =========================  =========  ===========  ==========================================================================================  =============
0       calibration coefficients   16         1            CI 15:0, CQ 31:16                                                                           CI 9949, CQ 0
1       phase steps                4          1            11:0                                                                                        0
2       output shift               1          1            3:0                                                                                         0
3       matrix select              1          1            1:0                                                                                         0
4       steering coefficients      2048       3            15:0, 31:16, 47:32, each with AI in its low byte and AQ in its high byte, two's complement  not reset
======  =========================  =========  ===========  ==========================================================================================  =============

A calibration coefficient of 9949 is 1/K, so a channel after reset passes its
sample with unit gain. The index of steering coefficient (m, b, c) is
512 m + 16 b + c. A steering beat writes entries i, i + 1 and i + 2 from its
three fields in that order, taking one cycle and one macro write for each
entry, with the bit mask of the entry's field, so no other coefficient
changes. The last beat of a packet writes only the entries that remain of the
length, so a single coefficient can be written alone. The steering
macros keep their contents through reset. A reset during a steering beat
leaves each of its entries with its old or its new word and changes no other
entry.

Order with the data
~~~~~~~~~~~~~~~~~~~

A configuration packet is applied in stream order. Before its header is
accepted, the input ends the current bin and holds `s_axis_tready` low until
every earlier result has been written to the output FIFO. Every bin before
the packet is therefore processed with the old values and every bin after it
with the new ones, and no configuration write meets a read of the same
register or macro. The matrix select and the output shift are sampled with the
first data beat of a frame and travel with that frame's bank pairs, so a change
takes effect from the next frame on. Calibration coefficients, phase steps and
steering coefficients take effect from the next bin.

Malformed packets
~~~~~~~~~~~~~~~~~

======================================================  ============================================
case                                                    outcome
======================================================  ============================================
data beats after the last entry of the length           dropped up to `s_axis_tlast`
`s_axis_tlast` before the header's length is reached    the packet ends; beats already written stay
an entry index past the target's last entry             that entry is not written; the index goes on
a target above 4                                        every beat of the packet is dropped
a beat with `s_axis_tuser[0]` low before the last beat  the packet ends, and the beat is a data beat
header with `s_axis_tlast` high                         a packet with no data beats
======================================================  ============================================

Range bins and frames
---------------------

A data beat is stored in the current bin unless a rule below drops it. A bin
ends, and its pair is handed to the read side with n set to its stored beats,
at the first of these events:

==========================================  ======================================  ============================
event                                       the beat that causes it                 afterwards
==========================================  ======================================  ============================
data beat with `s_axis_tlast`               stored as the bin's last beat           next data beat starts a bin
512th stored beat without `s_axis_tlast`    stored                                  data beats dropped
configuration header                        not stored (it starts the packet)       next data beat starts a bin
data beat with `s_axis_tuser[1]`            stored as beat 0 of a new bin           the new bin goes on
==========================================  ======================================  ============================

Dropping after the 512th beat stops at the first beat with `s_axis_tlast`
(which is dropped too), at a configuration header or at a data beat with
`s_axis_tuser[1]` (which is stored). After reset, data beats are dropped until
one with `s_axis_tuser[1]` arrives. Dropped beats are accepted
(`s_axis_tready` high) and counted nowhere. An event that would end an empty
bin ends nothing. Every bin that ends gives 64 cells, however short it was.

A data beat with `s_axis_tuser[1]` starts a frame: the matrix select and the
output shift are sampled, and its bin is tagged as the first of a frame. Its
first cell's first beat leaves with `m_axis_tuser` high. Later bins take the
same frame values. The block counts no range bins, so a frame ends only where
the next one starts.

Pipeline
--------

The read side issues one read a cycle, and each read moves one stage a cycle
through the registers below unless the stall holds it. A read issued at one
clock edge (stage 0) reaches the lane accumulators at the 17th edge after it.

========  ==============  =========================================================
stage     unit            registers
========  ==============  =========================================================
0         corner turn     read order, macro address and read enable
1         corner turn     macro read, read tags
1 to 2    motion          rotation angle a, then the same angle a stage later
2         corner turn     bank data registers at the macro pins
3         corner turn     selected sample (half and zero applied) and its tags
3         motion          quadrant q and Z0
4         motion          X0 and Y0 after the quadrant step, first two directions
5 to 10   motion          two CORDIC iterations a stage
10        calibration     channel coefficient, selected a stage ahead
11 to 13  steering store  coefficient macro address, macro read, read data register
11 to 13  calibration     partial products, rounded sums, broadcast sample
14        lanes           lane copies of the broadcast sample and coefficient
15 to 16  lanes           products
17        lanes           accumulator
========  ==============  =========================================================

The selected sample is registered beside the corner-turn banks, so the bus to
the CORDIC has a whole cycle and the quadrant step starts from a register.

Stall and clock gating
----------------------

Stall
~~~~~

The stall stops the whole pipeline, from the corner-turn read address to the
output stage's FIFO write, in the same cycle. It is a function of registers
only: it is asserted when the output FIFO's registered occupancy is at least 60
words, or at least 56 words while `m_axis_tready` was low in the previous
cycle. The output stage writes at most one word a cycle, so the 4 words of
margin above 60 cover the cycle in which the stall is decided.

The stall also drives the read enables of the corner-turn and coefficient
macros low:

    A_REN = read and not stall, A_MEN = write or (read and not stall)

A macro's output register is a pipeline stage of its own, so a repeated read
would overwrite the word still in flight behind the frozen DOUT register. With
the read enables low the macro holds its output. Writes go on during a stall:
the input keeps filling the other pair, and a configuration packet can write
the coefficient macros.

The FIFO's read side runs on the output handshake alone and never sees the
stall, since only its reads can end one. The FIFO is a single-port macro, so a
read and a write cannot share a cycle. The read has priority, and the output
stage holds its words until a cycle without a read.

Clock gates
~~~~~~~~~~~

The pipeline registers are grouped by stage, and each group sits behind a
`dbf_clock_gate`. The gate of stage s is enabled when stage s - 1 or stage s
holds valid data and there is no stall. The valid bits themselves are not
gated: the valid of stage s loads the valid of stage s - 1 when there is no
stall and holds otherwise. The lane accumulator is the exception: its gate
opens only when the product register is valid and there is no stall, because
clocking it again would add the same product twice. With no data in flight every pipeline gate is
closed, and the only registers still clocked are the input skid buffer, the
control state, the valid bits and the gates' latches. The configuration
registers are gated by their write enables and the output registers by the
output handshake.

Reset
-----

`rst_n` enters through `dbf_reset_sync`, which gives two resets of the one
clock domain from one synchronizer.

=================  ==========================================================
flops              function
=================  ==========================================================
release_stages     cleared by `rst_n` at once. `release_stages[1]` is the port
                   reset. `release_stages[0]` is set at a rising edge at
                   which `rst_n` is high only while the internal reset is
                   asserted.
assert_stages      cleared while the port reset is released, set two edges
                   after the port reset asserts. `assert_stages[1]` is the
                   internal reset.
=================  ==========================================================

The port reset clears the four output flops of the stream ports
(`s_axis_tready`, `m_axis_tvalid`, `m_axis_tuser` and `m_axis_tlast`) as soon
as `rst_n` falls. The internal reset asserts on the second rising edge after
`rst_n` falls and releases on the same edge as the port reset, because the
release of the port reset clears `assert_stages`. The release waits for the
internal reset, so every fall of `rst_n` resets the whole block, even a pulse
that no edge samples. `release_stages[0]` is the only flop that `rst_n` reaches, so the two resets
cannot take one rise of `rst_n` at different edges. Every other register
takes the internal reset, and no logic reads the port flops: the input stage
keeps its own copy of `s_axis_tready` and the output stage its own copy of
`m_axis_tvalid`. A fall of `rst_n` therefore changes no register between
clock edges but the port flops, and every macro pin changes only just after a
rising edge of `clk`, never inside the macros' setup and hold window. In
`test_mode` both resets follow `rst_n`.

Between the fall of `rst_n` and the internal reset the block runs on for two
edges with its ports closed, and in them the internal copy of
`s_axis_tready` can take a beat that the port did not transfer. A steering
write in those edges is one of the packet's own entries, at its own address
and field.

While the port reset is asserted, `s_axis_tready` and `m_axis_tvalid`
are low, so no port accepts or offers a transfer. Reset returns every register
to its reset value: configuration registers as given above, both pairs free,
the FIFO empty, the pipeline empty and the input dropping data beats until a
start of frame. Results in flight are lost, and a packet cut off by reset is
not completed. The macros keep their contents. While the port reset is
asserted `m_axis_tuser` and `m_axis_tlast` are low as well. With nothing else
holding it low, `s_axis_tready` first rises at the rising edge of `clk` after
the release, at the edge that the interface manual gives (Clock and reset),
and a beat offered from the moment `rst_n` rises is taken like any other.

Timing structures
-----------------

The macros' read data arrives 5.15 to 5.3 ns after the clock at the slow corner
(5.4 to 5.55 ns with the 5% derate). Each DOUT bit therefore goes straight into
a register at the macro's pin edge with no logic between, and address, enable
and write data come straight from registers. The macros' clock pins are
clocked early, at least 0.8 ns ahead of the registers around them at the slow
corner and 0.4 ns at the fast one, which covers the macros' input hold (1.06 to
1.09 ns on DIN and 0.89 to 0.97 ns on ADDR at the slow corner at the slews
expected here, 0.41 ns on DIN at the fast one) and gives the DOUT path that
time. The flow builds this lead after clock tree synthesis.

The stall reaches some 4,000 pipeline registers through a few dozen clock gate
enables and the macro read enables. REN and MEN setup is at most 0.65 ns, so
that path has about 5.8 ns after the register that drives it.

The raw `m_axis_tready` drives only the enables of the output registers beside
the east pins, because the AXI handshake needs it in the same cycle. Every
other input is registered at the port, and every output comes from a register.
`s_axis_tvalid` and `s_axis_tuser[0]` also reach the `s_axis_tready` register
through a few gates, so that a waiting configuration header is seen before it
transfers.

The lane accumulator is a 25-bit complex add with its clear mux, fed from the
product register, and closes in one cycle. The multipliers and the CORDIC are
pipelined as deep as the clock needs. The broadcast sample and the coefficient
buses are registered at their source and again at each lane, so their wires
across the die have a whole cycle. Synthesis keeps each lane's copy of these
registers.

Clock tree
----------

The clock tree is built by the flow's own scripts at the tree step, and the
tool's tree builder is not run. It has four parts:

- a top tree from the clock port to every clock gate and every group of
  ungated registers,
- a subtree below each gate and each group,
- a chain of buffers from the root to each of the seven macros,
- delay buffers at the root of the register tree, which set the macro clock
  lead.

The groups are balanced on the timer once the tree is built and again on the
routed database. The tree builder's tree of release 1.1 had 1,431 buffers
and 126 dummy loads for 3,437 registers behind 85 clock gates, a
separate H-tree below every gate and one across the die for the 167 ungated
registers, a buffer every 100 um, 11 to 17 levels, 148 mm of clock wire and
38.3 pF at the typical corner, and 1.55 ns of skew across registers at the
slow corner. Its figures, gate by gate, are in the run record of the 1.1
clock tree (run K1).

Plan
~~~~

Each decision is listed with the figure of the 1.1 tree that called for it,
its expected effect and its risk. The trials behind it were judged at the
tree step with the power report and the clock tree report (run record of the
clock tree trials).

==========================  ===============================  ==========================  ==========================
decision                    cause in the 1.1 figures         expected effect             risk
==========================  ===============================  ==========================  ==========================
gates stay where placed,    every gate within 133 um of      none needed                 none
none cloned                 the centre of its registers;
                            no gate's registers in more
                            than one unit, and the 38 wide
                            boxes are single regions
gates of one enable not     62 enables for 85 gates; four    merging them saved          a netlist change for
merged                      small gates lie near a larger    0.01 mW (trial D10)         nothing measurable
                            gate of their enable
ungated registers in 15     167 ungated registers on one     each group built and        none
groups of at most 32        tree 15 levels deep across the   balanced like a gated one;
within 250 um               die; its west branch held the    port registers at the mean
                            latest registers (3.85 ns)       by construction
top tree of halves, equal   the gates stood 6 to 16 cells    64 buffers, seven cells     long upper nets; checked
depth, at most four sinks   down a 205-buffer top tree and   from the port to every      by slew and by the
a leaf                      were reached from 1.46 to        gate or group               balance after routing
                            2.83 ns (routed, slow)
subtree leaves of at most   the Liberty fanout limit of 8    about 430 leaves at least;  clock pin slew: 105 ps at
eight within 100 um,        holds on clock nets; 1,226       767 subtree buffers         the tree step against 150
sg13g2_buf_2                buffers below the gates          against 1,226               (limit at the typical
                                                                                         corner)
branches of at most eight,  H-trees of two-way branches      one to three buffers below  wide branches on one
sg13g2_buf_8 over 150 um,   and a buffer every 100 um        the gate for every group    buffer
sg13g2_buf_4 below
balance on the timer to     the tree builder's delay         group means within 0.08 ns  padding costs power
the 80th percentile of the  buffers left the groups 0.75 ns  of the target; 109 padding  (about 0.2 mW)
group means                 apart at the tree step           stages
clock wires estimated at    the branches with long wires     the tree step's balance     none; the ECO balance
0.44 ohm/um                 came out up to 0.6 ns earlier    holds after routing         corrects what remains
                            after routing than estimated
balance again in the ECO    detours around the macros move   skew across registers       the edited nets take a
stage, extracted            the groups after routing         within 0.73 ns at slow      placement estimate
                                                                                         until sign-off
port registers not hung     0.68 ns late, hung at two        within 0.13 ns of the mean  none; the steps stay as a
                            stages in 1.1                    at the tree step            guard and hang none
macro lead aim 1.1 ns       0.437 ns at the fast corner      at least 0.45 ns at fast    slow lead higher than
(slow) and 0.62 ns (fast)   against 0.4, with an aim of                                  needed (1.59 ns)
                            0.55 ns
hold repair to 0.08 ns in   +0.019 ns at the fast corner     at least +0.05 ns at every  more hold cells than with
the ECO stage               with a margin of 0.03 ns         corner and in scan shift    the smaller margin
==========================  ===============================  ==========================  ==========================

Levels
~~~~~~

From the clock port a register is reached through the delay buffers of the
macro lead, seven cells of the top tree, the padding stages of its group, its
gate and one to three buffers below it. Each buffer's size follows from what
it drives:

=====================================  ==============  ===================================
stage                                  cell            drives
=====================================  ==============  ===================================
macro lead delay, at the port          sg13g2_buf_4    the next delay buffer or the trunk
top tree trunk, at the port            sg13g2_buf_8    the top tree's root
top tree, net over 400 um              sg13g2_buf_8    two halves, or four gates or groups
top tree, net up to 400 um             sg13g2_buf_4    the same
padding stage                          sg13g2_buf_2    one gate or group buffer
ungated group                          sg13g2_buf_8    up to eight branches or leaves
gate root, beside the gate             sg13g2_buf_8    up to eight branches or leaves
branch over 150 um                     sg13g2_buf_8    up to eight branches or leaves
branch up to 150 um                    sg13g2_buf_4    the same
leaf                                   sg13g2_buf_2    up to eight registers within 100 um
=====================================  ==============  ===================================

A leaf is clustered from the register farthest from the centre of those left,
which takes its nearest neighbours while they fit in eight and 100 um (half
perimeter). Every register of a group sits the same number of buffers below
its gate. A gate whose registers fit in one leaf drives that leaf directly.

Balance
~~~~~~~

At the tree step, with the placement estimate at the slow corner, each group's
mean arrival is brought within 0.08 ns of the 80th percentile of the means. A
later group's root is hung from an earlier net of the top tree, joining it
directly within 300 um of its driver and through an sg13g2_buf_4 beyond, and
an earlier group gets sg13g2_buf_2 stages in front of its root. Balancing to
the median instead hung 44 groups from far nets in place of 14 and left the
means 0.45 ns apart in place of 0.26 (trials D3 and D4). The estimate takes
clock wires at 0.44 ohm/um, the extracted figure of the routing layers, where
the platform's figure of 2.5 ohm/um made the long branches of the 1.1 tree
look up to 0.6 ns slower than they were after routing.

Routing still moves the groups, because clock nets detour around the macros,
so the ECO stage balances them again with sign-off's parasitics: each group's
mean is brought within 0.08 ns of the median. A later group first loses
padding stages and is hung from an earlier net once it has none, and an
earlier one gets more stages. A buffer left without loads by either step is
removed with its net, and an antenna diode on that net moves to the net
above, because the global router's antenna repair still holds it.

Registers on port paths must lie within 0.5 ns of the registers' mean clock
arrival at every corner, because the port budgets count from that mean. With
the groups balanced they lie within 0.13 ns of it at the tree step. A port
register more than 0.15 ns after the mean at the tree step, or 0.3 ns in the
ECO stage, would be hung from an earlier net of its own branch.

Useful skew
~~~~~~~~~~~

The ECO stage clocks a group or an SRAM later than the balance put it where
its paths in have less setup slack than its paths out
(``flow/group_skew.tcl``, set by ``DBF_GROUP_SKEW_STAGES`` in
``flow/dbf.mk`` from release 1.3 of ``dbf`` and in ``flow/dbf8.mk`` from
release 1.1 of ``dbf8``). It
works on the routed layout with sign-off's parasitics, after the balance,
because at the tree step the placement estimate misjudged the slack of the
same paths by 0.3 to 0.56 ns and in a different order: there the worst paths
were into the SRAMs and between CORDIC stages 6 and 7, after routing those
into the calibration multiply.

The stage takes, for each pair of nodes (groups and SRAMs), the worst setup
slack at the slow corner of the paths between them, and chooses whole stages
of sg13g2_buf_2 (about 0.12 ns each at the slow corner) in front of each
node's root: the largest slack that every path between two nodes then keeps,
with no path to an output port made worse below it. A group may take up to
three stages, as long as its registers on port paths stay within 0.25 ns
after the registers' mean arrival, below the 0.3 ns from which the port step
hangs them from an earlier net, and its latest register stays within 0.68 ns
(``DBF_GROUP_SKEW_SPREAD``) after the earliest register, antenna diodes on
the clock nets aside. That bound keeps
the skew across registers within its limit of 0.73 ns, since the stage's
arrivals read about 0.04 ns more spread than sign-off's. An SRAM takes at
most two stages in ``dbf`` and one in ``dbf8``, in front of the last buffer
of its chain. Each stage lowers its lead by about 0.12 ns (slow) and 0.05 ns
(fast) and leaves its routed clock pin net as it was. The stages
are named ``dbf_group_skew_*``. Hold repair follows in the same stage, so the
hold that a later clock takes from the paths into its group is repaired
there.

Macro clock lead
~~~~~~~~~~~~~~~~

Each macro is fed from a root buffer beside the clock port by a chain of
sg13g2_buf_4 with the same number of stages for every macro and at most
400 um between them. The macros then see about the same latency, made of
buffer delay that scales between corners as the register tree does. Delay
buffers at the root of the register tree then add latency until every macro
leads each register around it by the aim. A register around a macro is one
that drives a macro input or takes its read data.

The lead is sized from the macros' input hold. The largest DIN hold at the
slow corner is 1.09 ns at the expected slews, of which a lead of 0.8 ns leaves
0.29 ns to the register's clock-to-output and the path delay, and at the fast
corner 0.41 ns of hold leaves 0.01 ns at a lead of 0.4 ns. The aim is 1.1 ns
(slow) and 0.62 ns (fast) on the placement estimate, because the routed chain
to the farthest macro came out up to 0.26 ns (slow) and 0.14 ns (fast) slower
than its estimate (run 4, release 1.1). The lead is measured on the routed
database with sign-off's extracted parasitics. A lead of 0.8 ns gives that
time to the read path, whose DOUT register then has 7.52 - 5.55 + 0.8 - 0.23
= 2.54 ns less its setup at the slow corner with the derate, and takes it from
the paths into the macros, which have 7.52 - 0.8 - 0.65 - 0.23 = 5.84 ns after
the launching register at most.

Hold repair
~~~~~~~~~~~

The ECO stage repairs hold at all three corners to 0.08 ns on the extracted
parasitics, where 1.1 repaired to 0.03 ns and met +0.019 ns at sign-off. With
the skew across registers back near that of release 1.0.1 (0.73 ns, 270 hold
cells), about 300 hold cells were expected. The record run has 182,
because the skew came out at 0.314 ns.

The repair sees the routed nets with their extracted parasitics, and every
net that the stage changes (clock nets of the group balance, hold cells and
their nets) with a placement estimate. Routing those nets then took about
25 ps of hold back in release 1.2 (0.080 ns before routing, 0.052 ns
extracted, 0.056 ns at sign-off). From release 1.3 ``dbf`` therefore runs up
to three hold passes after the ECO stage (``flow/eco_hold.tcl``). A pass
times the extracted layout of the stage or pass before it, and stops if hold
is at least 0.085 ns at all three corners (``DBF_HOLD_TARGET``), with
``scan_en`` and ``test_mode`` free so that the shift paths count. Otherwise
it repairs hold to 0.095 ns (``DBF_HOLD_MARGIN``), a scan input first with a
delay cell of its own as in the ECO stage, routes the changed nets and
extracts again. It reports setup in functional mode, with ``scan_en`` and
``test_mode`` held at 0 as sign-off holds them, and repairs no setup: a setup
repair in the pass raised the estimate from 0.715 to 0.777 ns, and the
extraction after routing read 0.702 ns (run 16). The clock nets are routed
and extracted by then, so a pass changes only data nets, and its estimate and
its extraction agree within a few picoseconds.

Eight lanes
~~~~~~~~~~~

``dbf8`` is built by the same tree scripts with one limit more: a register or
group is hung from an earlier clock net only within 400 um
(``DBF_HANG_FARTHEST``), at the tree step and in the ECO stage. Without it, a
record build hung two port registers across 624 and 629 um of wire from leaf
nets of the output stage's gate at the tree step. Those long branches made
the gate's group 1 ns late after routing, and the ECO stage then hung the gate
from the root of the register tree across 1.3 mm, which slowed the root and
every group behind it (dbf8 run record, run 8-3). The two registers now stay
where the tree put them, 0.16 ns after the mean, within the port bound of
0.5 ns.

Figures of the tree in the ``dbf8`` record run of commit 58e5753, beside those of ``dbf``
release 1.2 (``make DESIGN=dbf8 clock-tree-report`` with the hand-off
parasitics):

====================================  ==============================  ==============================
figure                                dbf8                            dbf 1.2
====================================  ==============================  ==============================
clock gates                           98                              85
ungated registers, groups             168 in 12 groups                167 in 15 groups
groups balanced                       110                             100
subtree buffers                       874 at the tree step            not reported
tree cells by size                    868 sg13g2_buf_2, 68 buf_4,     759 sg13g2_buf_2, 62 buf_4,
                                      162 buf_8                       154 buf_8
levels from ``clk`` to a register     16 to 21                        16 to 21
macro lead delay buffers              7                               not reported
clock wire, routed                    142.7 mm                        124.1 mm
clock net capacitance, typical        39.65 pF                        32.58 pF
insertion delay at slow, mean         2.871 ns, 0.346 ns spread       2.812 ns, 0.314 ns spread
insertion delay at fast, mean         1.166 ns, 0.137 ns spread       1.144 ns, 0.108 ns spread
least macro clock lead, slow / fast   1.524 / 0.658 ns                1.403 / 0.612 ns
====================================  ==============================  ==============================

The longest macro chain runs 1,831 um, and the
lead takes seven delay buffers at the root of the register tree against the
aim of 1.1 ns slow and 0.62 ns fast.

Power
-----

Power is judged on the bench's sustained workload, which gives the activity of
every pin for a gate-level simulation of the netlist. The figures below are at
the typical corner over the workload's load window, standard cells alone,
unless a row says otherwise. They come from the power report
(``make power-report``), which sorts every instance into a group and a unit.
The clock network is every instance with an output that carries a clock,
which is also how sign-off counts it.

In release 1.0.1 the standard cells took 58.4 mW under load and 7.1 mW in the
idle gap (12.2%), and sign-off read 52.4 mW for the whole workload run with
the SRAMs. The clock network took 23.7 mW of the load (41%) and 6.1 mW of the
idle gap (86%), the registers 18.8 mW, the combinational logic 15.8 mW and the
hold cells 0.08 mW. Of the clock network, 22.8 mW was in its 1,419 tree
buffers, every one an sg13g2_buf_16.

The plan took the clock network first. Each lever is listed with the figure
that called for it, the saving that a trial at the tree step showed, what it
risks, and what was done.

=========================  ====================================  ======================  ===========================  ==========================
lever                      cause in the figures                  saving at the tree      risk                         outcome
                                                                 step (clock network)
=========================  ====================================  ======================  ===========================  ==========================
tree buffer size           every tree buffer sg13g2_buf_16,      23.8 to 9.4 mW with     slower, less even tree:      taken, sg13g2_buf_4
                           22.8 mW, worst clock pin 57 ps        sg13g2_buf_4            port register skew, clock    throughout
                           against 150                           throughout              slew, more hold cells
larger buffers in the      the branches of the top tree carry    12.8 mW (sg13g2_buf_8   none beyond the above        not taken, 1.8 to 3.3 mW
tree or at the leaves      the longest wires                     leaves), 11.3 mW        (routed, port registers      more than sg13g2_buf_4
                                                                 (sg13g2_buf_8           0.78 ns late with
                                                                 branches)               sg13g2_buf_8 leaves)
buffer spacing and         1,419 tree buffers for 3,437          about 1% (100 um        port register spread grew    not taken
cluster diameter           registers and 85 gates, 439 of them   cluster diameter and    by 0.19 ns at the tree step
                           with two loads and 144 with one       200 um spacing)
depth below the clock      every clock gate drives an H-tree     9.46 to 6.64 mW with    the tree builder balances    taken in 1.2, with the
gates                      of its own, two to five levels deep   the tree of release     the gated branches; a tree   balance on the timer
                                                                 1.2 (trial D11)         of the project's own needs   (Clock tree)
                                                                                         its own balancing
delay buffers for the      3 sg13g2_buf_4 at the register root,  none                    macro clock lead             no lever; the slower
macro clock lead           0.04 mW                                                                                    tree needs none
enables for ungated        the 166 ungated registers take about  under 1 mW              an RTL change for registers  RTL stays frozen
registers                  1 mW (registers in the idle gap,                              that must see every cycle
                           0.97 mW)                                                      (valid bits, skid buffer,
                                                                                         control state)
data-path toggling         15.8 mW of combinational logic, of    none found              an RTL change                RTL stays frozen
                           which calibration 8.6 mW and each
                           lane 4.0 mW
hold cells                 270 cells, 0.08 mW                    none                    the smaller tree adds hold   no lever
                                                                                         cells
=========================  ====================================  ======================  ===========================  ==========================

Under the sustained workload the read side issues a read in every cycle, so
every pipeline stage holds valid data in every cycle and each result is used.
A stage's clock gate closes with its data, so an operand changes only when the
stage has work, and the combinational power is that of the work done. The
gated registers are clocked only with valid data, and the idle gap shows what
the ungated ones take. Neither called for an RTL change.

The smaller tree came with its own faults, which the flow now handles. The
ungated registers of the input stage sit on the deepest branch and came out
up to 0.66 ns after the mean arrival, so late port registers are hung from an
earlier net at the tree step and again in the ECO stage (Clock tree section).
Hold repair adds more cells than before, because the branches differ more in
delay, and the register clock pins see up to 129 ps at the typical corner
against 57 before, within the 150 ps limit.

Release 1.2 built the tree to the plan in the Clock tree section, with leaves
of sg13g2_buf_2 and about a third fewer clock cells than 1.1. The clock
network under load at the typical corner fell from 9.36 to 6.575 mW, and
sign-off's workload power from 40.64 to 38.110 mW, while the skew across
registers fell from 1.55 to 0.314 ns and no register is hung on its own.

Performance
-----------

A cell takes 16 G cycles, 128 at 4 lanes, so a 256 x 64 frame takes
256 x 64 x 128 cycles of 7.52 ns, or 15.8 ms, against the 20 ms limit (7.9 ms
at 8 lanes). The input then needs one beat in 16 cycles on average and the
output one beat in four. The testbench's sustained workload prints the measured
figure as ``FIGURE cycles_per_cell N``.

Test
----

Every flop is replaced by a scan flop after synthesis and stitched into eight
chains after placement. `scan_en` is the shift enable of every chain and the
test enable of every clock gate. In scan shift (`shift` mode, 40 ns) `scan_en`,
`test_mode` and `rst_n` are held at 1. In functional mode (`func`, 7.52 ns)
`scan_en` and `test_mode` are held at 0.

Floorplan
---------

The seven macros take 0.520 mm2:

========  ====================================  ======  ==================  ===========
name      macro                                 count   size (um)           area (um2)
========  ====================================  ======  ==================  ===========
CT0-CT3   RM_IHPSG13_1P_256x48_c2_bm_bist        4      596.48 x 118.78      70,850
COEF0-1   RM_IHPSG13_1P_256x64_c2_bm_bist        2      784.48 x 118.78      93,181
OBUF      RM_IHPSG13_1P_64x64_c2_bm_bist         1      784.48 x 64.36       50,489
========  ====================================  ======  ==================  ===========

With 0.55 to 0.65 mm2 of placed standard cells, a utilization of 53% (cells and
macros over the core) gives a core near 2.1 mm2, and an outline 1.5 times as
wide as tall gives a die near 1,780 x 1,190 um. The outline is fixed at RTL
freeze from the trial placement.

The corner-turn banks stand in a column on the west side, CT0 at the bottom,
each facing its pins to its pair's channel: pair 0 (CT0, CT1) faces the channel
between them and pair 1 (CT2, CT3) likewise. CORDIC, calibration and control
sit east of the column, at the mouths of the two channels, where the read data
comes out and the broadcast spine starts. The coefficient macros lie along the
north edge with their pins facing south to the lanes. At 4 lanes every lane
takes its coefficient from the macro that holds the selected matrix, so no
lane belongs under one macro. The lanes are left to the placer in the band
below the macros, and the coefficient buses have a whole cycle to reach them. The output FIFO lies along the south edge in
the east half, facing north to the output stage. With 80 um pair channels the
column is about 635 um tall.

Input pins sit on the west edge above the corner-turn column, output pins on
the east edge above the FIFO, and `clk`, `rst_n` and the test ports on the
south edge between the two. No bus crosses a macro.

The grid has Metal1 rails and TopMetal1 stripes, which are the block's supply
pins. Metal5 stripes cross every macro and join its Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) to TopMetal1. Signals use Metal1 to Metal5, and TopMetal2
is left to the SoC. The static drop is at most 3% of the supply on each rail.

Eight lanes
~~~~~~~~~~~

``dbf8`` holds the same RTL with ``LANES`` = 8 and keeps the floorplan of
``dbf`` where it can: the corner-turn column on the west side, the
coefficient macros along the north edge facing south, the output FIFO in the
south-east corner, and the same pin edges. Its outline is 1,872 x 1,248 um
(2,336,256 um2, 1.5 : 1), the floorplan step's sizing of the eight-lane trial,
fixed in the flow settings of ``dbf8``. The floorplan step of the frozen RTL's
``dbf8`` netlist counts 689,240 um2 of cells (scan flops and one tie a load
included) and 520,250 um2 of macros, 53.2% of the 1,852 x 1,228 um core.

At eight lanes lanes 0 to 3 read only COEF0 and lanes 4 to 7 only COEF1, so
each group of four lanes is placed in the band under its own macro and no
coefficient bus leaves its half of the die. The band under COEF0 is about
926 x 441 um between the top of the column and the macro. Calibration, input
and configuration logic sit there in ``dbf``, and together with lanes 0 to 3
they would be about 319,000 um2 of cells in 400,000 um2 of rows (80%, against
a placement density of 0.6). The calibration multiply therefore moves
south-east of the pair channels' mouths, between the CORDIC and the two lane
groups, where the broadcast sample starts from the middle of the die.

The budget below gives each region its units, from the cells by unit at the
floorplan step, before any placement. The last column is the trial placement
(run P6 of the dbf8 trial placement record).

==========================  ============  ======================================  ===========  ======  =======
region                      rows (um2)    units                                   cells (um2)  budget  trial
==========================  ============  ======================================  ===========  ======  =======
band under COEF0            400,304       lanes 0 to 3, input, half the steering  189,608      47%     48.6%
band under COEF1            406,612       lanes 4 to 7, half the steering         183,261      45%     46.7%
pair channels               78,914        corner turn                             35,618       45%     50.8%
column mouths and below     265,418       CORDIC, configuration, control          114,227      43%     53.0%
calibration                 175,500       calibration multiply                    94,269       54%     54.1%
east, above the FIFO        316,047       output stage                            71,961       23%     17.7%
==========================  ============  ======================================  ===========  ======  =======

The column mouths are the region between the column and x = 867 um, and the
region below them reaches to x = 1,317 um under the calibration region. The
CORDIC and the configuration unit fill the mouths to 60%, and the rest of the
CORDIC lies below the calibration region.

Global placement holds three groups in regions, which are removed again
before legalization so that repair buffers and the clock tree are placed
freely:

==================  ==========================  ==============================================
region              box (um)                    cells
==================  ==========================  ==============================================
lanes 0 to 3        204 to 936, 676 to 1,107    lanes 0 to 3, COEF0's read registers and gate
lanes 4 to 7        936 to 1,862, 676 to 1,107  lanes 4 to 7, COEF1's read registers and gate
calibration         867 to 1,317, 276 to 676    the calibration multiply
==================  ==========================  ==============================================

The west 194 um of the band under COEF0 is left to the input stage, beside
the input pins. The read registers of each coefficient macro are held with
its lanes because they follow their clock gate, and the gate's enable comes
from the stall logic: without the region, COEF1's registers for lanes 6 and 7
were placed up to 1.5 mm from the macro, beside the output stage (run P5).

The pair channels are 90 um wide at eight lanes, against 80 um in ``dbf``, so
the column is 655 um tall. The mouth of pair 1 carries the input beats to the
configuration unit and the corner-turn write data besides the read data, and
with 80 um channels global routing left six GCells of Metal3 and Metal5
overflow there (run P2).

Bus lengths at the trial placement, from each driver to its farthest load,
traced through repair buffers (``scripts/report_buses.tcl``, run P6):

=============================================  =========  =========  ============
bus                                            mean (um)  max (um)   load spread
=============================================  =========  =========  ============
COEF0 read data to its registers               69         195
COEF1 read data to its registers               88         203
COEF0 registers to lanes 0 to 3                95         223        169 um
COEF1 registers to lanes 4 to 7                80         238        167 um
broadcast sample to the eight lanes            1,169      1,400      1,795 um
lanes 0 to 3 results to the output stage       199        1,053      222 um
lanes 4 to 7 results to the output stage       144        526        205 um
=============================================  =========  =========  ============

The broadcast sample and the lane results are registered at both ends, so
each has a whole cycle for its wire. The path from the west lanes to the
output stage is the longest bus of the block, up to 1,053 um, with 5.6 ns of
setup slack at the trial placement.

At global routing (run P6) Metal2 is 47.9% used, Metal3 41.6%, Metal4 10.4%
and Metal5 12.2%, with no overflow.

Antenna protection
------------------

The kit's rule Ant.b limits the ratio of the metal joined to a gate, summed
from Metal1 up to the layer being etched, to 200 times the gate area while no
diffusion is joined to that gate. Once a driver's diffusion is joined, the
limit rises with its area. Every input gate of the block is held to that rule,
including the input gates inside the SRAMs.

Three readings of the rule differ on the SRAM inputs:

- The flow's check (check_antennas) sums the routed wires up to the SRAM pin.
  The SRAM LEF gives every input the metal inside the macro between its pin
  and its gate (ANTENNAPARTIALMETALAREA on Metal2, with a cumulative ratio of
  ANTENNAMAXAREACAR), and the check adds none of it. That metal is a ratio of
  9.4 to 70.2 on the address inputs, 9.8 on a data input, 4.5 on a mask input
  and 15 to 22 on the clock and control inputs, so the check reads every SRAM
  input short by that much.
- The kit's deck counts a driver's diffusion as protection at every layer once
  any metal joins it, and then holds the gate to 20,000 (Ant.e). A driven net
  therefore never fails Ant.b there, even where the driver is only joined on
  Metal4 or Metal5.
- The stricter form of the deck counts a diffusion only from the layer that
  joins it, and sums the SRAM's own metal with the routed wires. This is the
  reading that the block is held to.

On release 1.0 the stricter deck marked three SRAM inputs that the flow's check
passed. Their figures per layer, from ``check_antennas -verbose`` on the routed
database and from the deck's markers on the GDS, are ratios to the gate area
of 0.20085 um2 that both give,
and each net is driven by an sg13g2_buf_4 (diffusion 1.41 um2) that the route
joins only on the layer named last.

=====================  ========  =======  =======  =======  ========  =========  =============
input                  reading   Metal1   Metal2   Metal3   Metal4    worst sum  driver joined
=====================  ========  =======  =======  =======  ========  =========  =============
ct[1] ``A_ADDR[6]``    flow      \-       4.55     182.41   (15.34)   186.96     Metal4
ct[1] ``A_ADDR[6]``    deck      0.91     59.42    182.41   \-        242.73     Metal4
coef[1] ``A_DIN[60]``  flow      \-       9.44     179.54   4.75      193.73     Metal5
coef[1] ``A_DIN[60]``  deck      0.91     18.71    179.54   4.75      203.91     Metal5
coef[1] ``A_DIN[49]``  flow      \-       8.36     179.06   4.54      191.97     Metal5
coef[1] ``A_DIN[49]``  deck      0.91     17.63    179.06   4.54      202.15     Metal5
=====================  ========  =======  =======  =======  ========  =========  =============

A figure in brackets is joined by then to a diffusion, so it counts towards no
limit of 200.

The Metal3 and Metal4 figures agree, and the Metal1 and Metal2 figures differ
by the pin's ANTENNAMAXAREACAR (55.4 and 9.8) to within 0.4. The ECO stage
therefore adds that figure to the flow's cumulative ratio at every layer below
the one that joins a diffusion, which matched the stricter deck to within 0.3
on the three inputs. Every SRAM input whose ratio reaches 140 by that sum gets
an sg13g2_antennanp diode in the first free row in front of its pin. The
margin to 200 covers the difference between the two readings, and the
stricter deck's own report starts at 150. In release 1.0.1 nine inputs took a
diode, and the stricter deck lists no SRAM input from 150.

Standard-cell inputs of ``dbf8``. The flow's antenna repair holds every gate
to 200 as check_antennas reads it, and that reading leaves out the pin's own
Metal1, which the stricter deck counts. On the record and release GDS of
commit fa70b63 the deck therefore marked one gate at 200.2 that
check_antennas read at 199.3. For the standard-cell inputs the two readings
otherwise agree: the largest cumulative ratio of check_antennas at a layer
whose required ratio is still 200 (no diffusion joined) named the same 53
gates from 150 on the routed database of that build as the deck did on its
GDS, each 0.3 to 1.3 lower than the deck's figure. The ECO stage of ``dbf8``
therefore gives every standard-cell input whose ratio by that reading reaches
175 (``DBF_GATE_DIODE_RATIO`` in the flow settings of ``dbf8``) an
sg13g2_antennanp beside its cell, on nets whose pins span at least 20 um; a
shorter net would need a detour of several times its span to reach 150.
Clock nets are left out, since routing one again drops its non-default rule;
none reached 150 on that GDS. The margin of 25 covers the pin's Metal1 and the
changes that routing the diodes' nets brings to their neighbours. ``dbf``
sets no threshold, and its ECO stage is unchanged.

Constant pins
-------------

Synthesis leaves one tie cell of each kind per module. In ``dbf`` the
constant inputs are the ``RESET_B`` pins of the datapath scan flops, which
have no reset and are held high (2,736 pins in release 1.2), and 1,120 SRAM
pins: the BIST port of every macro held low, and ``A_BM`` and ``A_DLY`` held
high. Up to release 1.2 every such pin had a tie cell of its own (3,857 cells,
27,993 um2). From release 1.3 that is still so through global placement, so
that the placer sees the netlist of 1.2, and the flow then shares the ties
out by place, before the scan chains are stitched:

- The loads fall into classes by constant: the standard-cell inputs form one
  class, and the pins of each macro a class of their own.
- Within a class, the load nearest the lower left corner of those left
  starts a group, which takes the loads nearest to it while the group keeps
  to the bounds below, less 15 um for the step to a free site and for
  legalization, which still moves the loads afterwards.
- The tie is fixed (FIRM) on the free site nearest the centre of its group's
  pins. A centre that falls in a macro's halo steps out across the nearer
  edge of the halo first. A load that the step leaves farther than the reach
  less 8 um goes back to the pool.
- A port that a constant drives keeps a tie of its own at its pin. These are
  the eight scan outputs, whose ties go when the chains are stitched.

================================  ============  ============================================
bound                             value         reason
================================  ============  ============================================
loads on one tie                  32            drive
farthest load from its tie        75 um         drive, antenna ratio
loads of one tie                  one class     a later fix that needs one pin alone
input tied to a supply rail       none          gate oxide
================================  ============  ============================================

A tie cell has no timing arc, so the timer checks neither its fanout nor its
slew. What holds a tied pin at its level is the tie's output device against
the charge that neighbouring wires couple into the net, and a glitch on a
shared ``RESET_B`` net would clear every flop on it. The two bounds keep the
capacitance that one small device holds, and the length of wire beside which
a glitch can be coupled in, to those of a local net. The bounds were set from
the SRAM edges and the flop density, and no noise analysis of the tie nets
has been run.

The tie joins its net to a diffusion on Metal1. More gates on a net lower its
antenna ratio, but a long route on the upper layers can reach a gate before
it reaches the tie. The reach keeps every tie net local, and the stricter
antenna deck judges these nets with every other net.

A metal-only fix that needs one of these pins driven by logic cuts the pin's
branch off its tie net and wires it to a spare cell. With at most 32 loads in
one class within 75 um, the cut is a local edit of one net, and no other
macro or cell class loses its tie. ``make tie-report`` lists every tie with
its fanout, farthest load and classes, and fails on a net beyond the bounds,
a net that mixes classes or an input on a supply net. ``dbf8`` keeps a tie
for every load.

Spare cells
-----------

``dbf`` carries clusters of unused cells from release 1.3 on, so that a later
functional fix can be made in metal alone. Every cluster holds the same
cells:

==============  ==================  ======  ============================================
kind            cell                count   fix that it serves
==============  ==================  ======  ============================================
scan flop       sg13g2_sdfrbpq_1    1       a missing register or pipeline stage
2:1 mux         sg13g2_mux2_1       2       a select, or a register's hold
NAND2           sg13g2_nand2_1      2       a term gated by a condition
NOR2            sg13g2_nor2_1       2       a term gated by a condition
XOR2, XNOR2     sg13g2_xor2_1,      1 each  a polarity chosen by a signal, a compare
                sg13g2_xnor2_1
AOI21, OAI21    sg13g2_a21oi_1,     1 each  a term added to an and-or or or-and
                sg13g2_o21ai_1
inverter        sg13g2_inv_1,       1 each  a polarity, a weak or a strong drive
                sg13g2_inv_4
buffer          sg13g2_buf_1,       1 each  a repeated or split wire
                sg13g2_buf_4
==============  ==================  ======  ============================================

A cluster takes 214.1 um2 in three rows. The flow places the clusters right
after global placement (``flow/spare_cells.tcl``), before the ties are
shared, and fixes them (FIRM) at once, so that detailed placement, the tree step, repair and the ECO stage
legalize around them and never move them.

Places. Every point of the standard-cell area must lie within 200 um
(Manhattan) of a cluster's centre. The flow samples the rows every 10 um along
every third row, so that no point is more than 11 um from a sample, and brings
every sample within 170 um of a cluster (``DBF_SPARE_SITE_REACH``): each pick
is the place that reaches most samples still unreached, the one with more
logic within 100 um on a tie. A pick whose samples the other picks all
reach is then dropped, the latest first, since the greedy picks can leave
such a pick behind. The clusters that the area allows beyond these,
``DBF_SPARE_AREA_PCT`` (2.4%) of the standard-cell area of the global
placement without its ties, go where most logic is still farther than 100 um
from any cluster. At this outline the reach alone took 52 to 60 clusters in
the trials without the drop, so the area leaves few or none to follow the
logic, and the clusters spread almost evenly over the rows.

Connections. Every input of a spare cell hangs on a shared tie, low for the
logic inputs and the flop's ``D`` (its functional input), high for the flop's
``RESET_B``, and the outputs are open but for the flop's ``Q``. The spare flop
takes ``scan_en`` on ``SCE``, and joins a scan chain with the other flops, by
place, so its ``Q`` drives the next scan input of its chain. A fix that uses
the flop keeps full scan without a new chain. At the tree step the flop hangs
from the nearest leaf of the clock tree with fewer than eight loads within 100
um, gated or not, as the leaves' own registers do. A flop farther than that
from every such leaf gets a leaf of its own, an sg13g2_buf_2 beside it on the
nearest net one level up with fewer than eight loads, so it sits as deep in
the tree as the registers around it. A fix that needs the flop on another
clock moves its ``CLK`` wire to another leaf.

Names. Spare cells are named ``spare_NN_KIND`` (``spare_07_nand2_1``), so
that a later check of a frozen base can leave them out with ``spare*``. The
spare map in the hand-off views (``dbf_spares.csv``, ``make spare-map``)
gives every spare cell with its cell, place, cluster, tie, clock net and
scan neighbours, from the released database.

RTL freeze
----------

The RTL was first frozen at commit d173556, the four-lane build, and the
outline of 1,720.74 x 1,147.16 um (1,974,000 um2) was fixed with it. The
floorplan takes the outline as a fixed figure, so a later netlist changes only
the utilization. A later change to the RTL needs a reason from a report, a
review or a failing test, and a change to the architecture is reviewed as the
plan was.

The freeze was reopened once, for the register stage of the selected sample
(stage 3 in the Pipeline section), and again for two faults of the output
rounding and of the steering macros' enables at reset (commit 5481638), and
for the reset of every register that feeds a macro pin, at which the RTL is
now frozen.
The routed runs 2 to 4 showed the path from the corner-turn data registers
through the sample select, a long wire and the quadrant step into
the first CORDIC stage 0.36 ns short at the slow corner (run 3). Run 4 met it
only by delaying the clock of that stage by five buffers, which moved two scan
chain ends 0.86 ns from the mean clock arrival, over the port skew limit. The
new stage adds one cycle of latency and 50 registers, and changes nothing at
the ports.


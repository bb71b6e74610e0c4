Kedougou-DBF interface
======================

This is what is seen at the ports and registers of `dbf`, written so that the
block can be verified from it. The stream formats, the configuration packet
layout and the arithmetic are given in the specification (Stream formats,
Processing and Configuration sections) and are not repeated here.

Clock and reset
---------------

=============  ==========================================================
item           behaviour
=============  ==========================================================
`clk`          every register is clocked on its rising edge
`rst_n` low    clears the port flops at once, without a clock edge, and
               asserts the internal reset on the second rising edge of `clk`
`rst_n` high   both resets are released on the same rising edge of `clk`,
               the second after `rst_n` rises or the fourth after it fell,
               whichever is later
`test_mode`    1 bypasses the reset synchronizers (scan only)
=============  ==========================================================

Every fall of `rst_n` resets the whole block, also a low pulse that no rising
edge of `clk` samples. From the fall of `rst_n` to the release
`s_axis_tready` and `m_axis_tvalid` are low. After release `s_axis_tready`
rises at the next rising edge at the earliest. After a reset that was low at
two or more rising edges this is the third edge after `rst_n` rises, so a
beat offered from the rise of `rst_n` transfers at the fourth. Reset has the
effects listed in the specification's Reset section. A reset during a packet ends it without
`m_axis_tlast`, and the receiver must discard a packet cut short in this way.

Input stream
------------

`s_axis_tready` comes from a register, and the input holds one beat at a time.
`s_axis_tready` is low in the cycle after every transfer. It rises again once
the held beat has moved on and the beat now offered is seen not to be a
configuration header, or once a header may be taken. A header is taken at the
earliest three cycles after the beat before it. The input therefore
takes at most one beat every two cycles, eight times the average rate that
four lanes need. `s_axis_tready` is low in these cases:

====================================================================  ======================================================================
case                                                                  until
====================================================================  ======================================================================
port reset asserted, from the fall of `rst_n`                         release
the cycle after a transfer                                            the next cycle at the earliest
a start of frame has ended an open bin                                one cycle more
the first beat of a bin is held because its pair is still being read  the read side returns the pair; beats that are dropped are still taken
a configuration header is offered                                     every earlier result is in the FIFO
a steering beat is being written                                      its writes are done
====================================================================  ======================================================================

A header offered at the port ends the open bin at once, so that the read side
can drain it while the header waits. Dropped beats (before the first start of
frame, after the 512th beat of a bin, and malformed configuration beats) are
accepted like any other beat.

Output stream
-------------

`m_axis_tvalid`, `m_axis_tdata`, `m_axis_tlast` and `m_axis_tuser` come from
registers beside the east pins. `m_axis_tready` drives only the enables of
these registers. A beat, once offered, is held unchanged until it transfers.
With `m_axis_tready` high in every cycle the block delivers one packet of 32
beats per cell, with no gaps inside a packet as long as the FIFO holds data.

Registers
---------

The registers are written by configuration packets only and cannot be read
back. Their layout and reset values are in the specification's Configuration
section.

=======================  =======  ===================  ==================================
register                 bits     written by target    takes effect
=======================  =======  ===================  ==================================
calibration, 16 entries  2 x 16   0                    from the next bin
phase step, 4 entries    12       1                    from the next bin
output shift             4        2                    from the next start of frame
matrix select            2        3                    from the next start of frame
steering, 2,048 entries  2 x 8    4                    from the next bin
=======================  =======  ===================  ==================================

Shared resources
----------------

Each case below is a place where two requests can meet on one address or
resource, with the outcome.

=============================================  ================================================
requests that can meet                         outcome
=============================================  ================================================
configuration write and a read of the same     cannot meet: the input holds the header until
register or steering macro                     every earlier result has been written to the
                                               output FIFO, and accepts no data beat until the
                                               packet has ended, so no read is in flight
configuration packet and the pipeline drain    the packet waits for the drain, including the
                                               output stage's last FIFO writes, so a packet
                                               never changes an earlier bin's results; a stall
                                               during the drain delays the packet, never
                                               the reverse
matrix select or output shift written while    the frame in flight keeps the values sampled
a frame is in flight                           with its first data beat
stall and a corner-turn or steering read       the read enables are low during the stall, so
                                               the macro holds its output and the read is
                                               repeated when the stall ends; no word is lost
                                               or used twice
stall and a corner-turn write                  the write goes ahead; the stall masks reads only
stall and a steering configuration write       the write goes ahead; the stall masks reads only
write side and read side of the corner turn    cannot meet: they always work on different pairs
FIFO read and FIFO write in the same cycle     the read goes first; the write waits for the
                                               next cycle without a read. Reads take at most
                                               one cycle in two, so every write is done within
                                               the 16 cycles between two sets of results
two events ending a bin on one beat            a beat that is both the 512th and has TLAST ends
                                               the bin once and starts no dropping; a start of
                                               frame with TLAST is a bin of one beat
=============================================  ================================================

Throughput
----------

In steady state a cell takes 16 G cycles (G = 32 / ``LANES``), 128 at 4 lanes.
The input must deliver a range bin of 512 beats within the 64 cells of the
bin before it (8,192 cycles at 4 lanes), and the output must take 32 beats per
cell. When the output takes fewer, the FIFO fills, the stall stops the
pipeline, and once the write side has filled the free pair the input is held.

Orsay-EQ interface
==================

This is what an integrator and a testbench see of ``orsay_eq`` and of the
two-lane part ``orsay_eq_l2``: their ports,
clocks, resets, registers, and the outcome wherever two requests meet on one
address or resource. The processing itself is in ``specification.rst``. The
two parts have the same ports, clocks, resets and registers, and differ only
in their rate and in what ``CONFIG`` reads.

Clocks and resets
-----------------

===============  ==========  ================================================
port             direction   description
===============  ==========  ================================================
``core_clk``     in          core clock, 1.0 GHz (10 ns in scan shift)
``core_rst_n``   in          core reset, active low, synchronous to core_clk
``hclk``         in          AHB-Lite clock, 400 MHz, asynchronous to core_clk
``hresetn``      in          AHB-Lite reset, active low, synchronous to hclk
===============  ==========  ================================================

Both resets are synchronous, because ASAP7 scan flops have no asynchronous
reset. Each reset acts on its own domain only.

A core reset (``core_rst_n`` low for one or more ``core_clk`` edges) is
stretched inside the block to 4 cycles, with every pipeline clock gate forced
open, so a reset as short as one cycle clears the pipeline even while the
stall holds the gates closed. While it lasts and until it has ended:

* ``cin_ready``, ``dec_valid`` and ``perr_valid`` are low;
* every register returns to its reset value, every channel is disabled, and
  the decision FIFO and input FIFO are emptied;
* the AHB slave answers every access with an ERROR response;
* an AHB write that was open is not performed, before or after the reset.

The core reports itself in reset to the slave until 15 cycles after the
stretched reset and until it has seen the request line low, so accesses keep
getting ERROR for about 20 ``hclk`` cycles after ``core_rst_n`` rises. The
15-cycle guard covers the slave's slowest request drop for an ``hclk`` period of
up to 3.75 core periods (the functional ratio is 2.5). An access that completed
with OKAY just before a core reset is cleared by that reset like any other
register contents.

A fabric reset (``hresetn`` low) returns the AHB slave to idle and leaves the
core and its registers running. An access that was open is dropped. A write
that was open may or may not have been performed, and software that resets
the fabric in the middle of a write must write that register again. After ``hresetn`` rises the
slave accepts the address phase of the next access at once, but holds
``hreadyout`` low until 7 ``hclk`` cycles have passed and the acknowledge from
the core is seen low, so an acknowledge from before the reset can never
complete the new access. The 7 cycles cover the core's acknowledge drop (within
5 core cycles), one metastable sample and the two synchronizer stages, for any
core clock at least as fast as ``hclk``.

Channelizer input
-----------------

=============  ====  =========================================================
port           dir   description
=============  ====  =========================================================
``cin_valid``  in    a sample is offered
``cin_ready``  out   registered; a transfer happens when valid and ready are high
``cin_chan``   in    channel number, 3 bits
``cin_i``      in    I sample, 10-bit two's complement
``cin_q``      in    Q sample, 10-bit two's complement
=============  ====  =========================================================

Samples of one channel are taken in order. Samples of a channel that is
disabled when they reach the head of the input FIFO are dropped. Samples of a
channel whose ring is full (16 samples from the current window start) or whose
start is pending wait at the head of the FIFO, and ``cin_ready`` falls once the
FIFO is full. Because the scheduler always issues a channel with a full ring,
such a wait ends within a few slots unless the framer stalls the pipeline.

Phase error output
------------------

==============  ====  =======================================================
port            dir   description
==============  ====  =======================================================
``perr_valid``  out   one cycle per decided symbol
``perr_chan``   out   channel number
``perr_phase``  out   carrier phase error, 10-bit two's complement
==============  ====  =======================================================

There is no back-pressure on this port. ``perr_valid`` is high for exactly one
cycle per symbol, even when a stall holds the slicer.

Decision output
---------------

=============  ====  =========================================================
port           dir   description
=============  ====  =========================================================
``dec_valid``  out   a decision is offered
``dec_ready``  in    the framer takes it when valid and ready are high
``dec_chan``   out   channel number
``dec_i``      out   level code of the I rail (0..15; 0..7 for 64-QAM)
``dec_q``      out   level code of the Q rail
``dec_lock``   out   the channel was locked when the decision was made
=============  ====  =========================================================

Decisions of one channel leave in symbol order. Decisions of different
channels leave in the order of their issue. A decision and the phase error of
the same symbol may leave in either order.

Scan
----

==============  ====  =======================================================
port            dir   description
==============  ====  =======================================================
``scan_en``     in    shift enable, also the test enable of every clock gate
``scan_in``     in    9 chain inputs: 0 to 7 on core_clk, 8 on hclk
``scan_out``    out   9 chain outputs, low until the chains are stitched
==============  ====  =======================================================

``scan_en`` must be low in functional mode.

AHB-Lite slave
--------------

The slave has 32-bit registers on word addresses in a 4 KB window
(``haddr[11:0]``). Only 32-bit transfers (``hsize = 2``) to a mapped, aligned
address get an OKAY response. Anything else gets a two-cycle ERROR response and
changes nothing. ``hburst`` and ``hprot`` are not connected. Every access is
carried to the core domain through a four-phase handshake, so an access takes
a few ``hclk`` cycles of wait states but never waits on the core pipeline or on
the framer.

Registers
~~~~~~~~~

==========  ==========  ======  =================================================
address     name        access  contents
==========  ==========  ======  =================================================
0x000       ID          RO      0x4F455131
0x004       CONFIG      RO      7:0 lanes (3 on ``orsay_eq``, 2 on
                                ``orsay_eq_l2``), 15:8 channels (8), 16 the
                                part has FREEZE (1 on release 1.3 and on
                                ``orsay_eq_l2``, 0 on 1.2)
0x008       STATUS      RO      7:0 active, 15:8 locked, 23:16 start pending
0x00C       CHAN_EN     RW      7:0 channel enable
0x010       RB_CMD      RW      2:0 channel, 12:8 tap (0 to 23), 16 bank
                                (0 FF, 1 DFE); a write starts a readback,
                                and a tap above 23 gets ERROR
0x014       RB_STATUS   RO      0 done
0x018       RB_DATA     RO      31:16 coefficient I, 15:0 coefficient Q of
                                the last completed readback (reset 0)
0x01C       FREEZE      RW      7:0 freeze the adaptation of channel c
                                (reset 0), 15:8 read only, bit 8+c set while
                                bit c is set and every symbol of channel c in
                                flight issued with it set (release 1.3 and
                                ``orsay_eq_l2``; on 1.2 an access gets ERROR)
0x100+32c   MODE        RW*     0 set for 256-QAM, clear for 64-QAM (reset 1)
0x104+32c   STEP        RW*     21:0 samples per symbol, 2.20 (reset 0x266666);
                                a value below 0x100000 is stored as 0x100000
0x108+32c   GAIN        RW*     3:0 MU_FF, 7:4 MU_FB, 11:8 KP, 15:12 KI
                                (reset 0xA1BA: 10, 11, 1, 10)
0x10C+32c   MSE_THR     RW*     15:0 LOCK_THR, 31:16 RESTART_THR
                                (reset 0x04B000A0: 160, 1200)
0x110+32c   SETTLE      RW*     7:0 symbols before lock or restart is judged
                                (reset 0xA0: 160)
0x114+32c   MSE         RO      15:0 current mse of the channel
==========  ==========  ======  =================================================

``c`` is the channel number (0 to 7). Unused bits read as zero, and a write
to a read-only register is answered OKAY and changes nothing. The reset
values of GAIN, MSE_THR and SETTLE suit a 256-QAM channel. The errors of a
64-QAM channel are twice as large, so its LOCK_THR and RESTART_THR are normally
set four times higher.

A channel is active from its enable until it is disabled and its last symbol
has retired. The registers marked RW* configure one channel and can be written
only while it is not active. A write to an active channel's RW* register is not
performed and gets an ERROR response, so a running channel never sees its
configuration change.

Software tells the parts apart by ``CONFIG``. Bits 7:0 read 3 on ``orsay_eq``
and 2 on ``orsay_eq_l2``, whose rate is 41.7 Msym/s at most, enough for seven
Annex B channels, and bit 16 says whether FREEZE is there. The ID register
reads the same on every part. Driver code that plans the channels of a modem
from the symbol rates must read the lane count first, because the two-lane
part accepts all eight channel enables, and when the channels' symbol rates
add up to more than it carries, ``cin_ready`` holds the channelizer back.

Requests that meet
------------------

===========================================  ===============================================
case                                         outcome
===========================================  ===============================================
readback of a coefficient that a pass        the value before or after that pass, never a
is updating                                  mix of the two; which one is not specified
a second RB_CMD write before done            the new request replaces the old one; done
                                             refers to the new one
readback while the stall is set              waits for the first free read cycle after the
                                             stall; the AHB access itself completes at once
write to CHAN_EN that enables a channel      the start is applied when the channel's symbol
with a symbol in flight                      retires; its samples wait meanwhile
write to CHAN_EN that disables a channel     no new issue; the symbol in flight completes,
                                             and its decision and phase error are sent
samples of a disabled channel                dropped at the head of the input FIFO
write to an RW* register of an active        not performed, ERROR response
channel
any access during a core reset               ERROR response, nothing written
any access in the first hclk cycle after     served normally once the crossing's round trip
hresetn rises                                has passed
FREEZE bit set while a symbol of the         that symbol completes with its own error and
channel is in flight                         adapts; the settled bit rises after it retires,
                                             and every later symbol of the channel is frozen
FREEZE bit set during the stall              written at once; the symbol in flight is held
                                             with the pipeline and completes with its own
                                             error after the stall, and the settled bit waits
                                             for it
FREEZE bit set during a readback             order free: the readback returns the value
                                             before or after the pass in flight, as any
                                             readback does; readbacks after the settled bit
                                             return the frozen set
enable start of a frozen channel             taken; pass 0 writes the initial coefficients,
                                             which stay until the bit is cleared
MSE restart due while frozen                 not taken; mse, count and lock go on, and the
                                             first symbol decided after the clear restarts
                                             the channel if mse is still above RESTART_THR
FREEZE bit cleared                           the settled bit falls; a symbol in flight
                                             completes frozen, and the next symbol that
                                             issues adapts with the latest stored error
core reset while a channel is frozen         FREEZE and the settled bits clear with every
                                             other register
fabric reset while a channel is frozen       FREEZE is kept and the channel stays frozen;
                                             a FREEZE write that was open may or may not
                                             have been performed, as for every register
access to FREEZE in the first core_clk       ERROR response, nothing written, as for every
cycle after a core reset ends                register until the reset guard has passed
access to FREEZE in the first hclk cycle     served normally once the crossing's round trip
after hresetn rises                          has passed, as for every register
===========================================  ===============================================
